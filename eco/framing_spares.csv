instance,pin,net,function
spare_mem_rx_flop0,Q,u_mem_link.rd_last_q,last flag edge register (D is mem_rd_last since release 1.1)
spare_grid_03_04_flop0,D,net85151,valid edge register
spare_grid_03_04_flop0,Q,u_mem_link.rd_valid_q,valid edge register
spare_grid_03_04_nor0,A,u_mem_link.rx_write[0],beat position 0 after a beat: rx_write[1:0] == 0
spare_grid_03_04_nor0,B,u_mem_link.rx_write[1],
spare_grid_03_04_nor0,Y,framing_line_end,
spare_grid_03_04_xor,A,u_mem_link.rd_last_q,last flag disagrees with the position
spare_grid_03_04_xor,B,framing_line_end,
spare_grid_03_04_xor,X,framing_mismatch,
spare_grid_03_04_nand0,A,u_mem_link.rd_valid_q,framing error (active low)
spare_grid_03_04_nand0,B,framing_mismatch,
spare_grid_03_04_nand0,Y,framing_error_local_n,
spare_grid_03_04_buffer,A,framing_error_local_n,drives the framing error to the flag
spare_grid_03_04_buffer,X,framing_error_n,
spare_grid_03_03_nor0,A,framing_error_n,framing event: error while the flag is clear
spare_grid_03_03_nor0,B,u_csr.frame_flag,
spare_grid_03_03_nor0,Y,framing_event,
spare_grid_03_03_buffer,A,framing_event,drives the event to the counter
spare_grid_03_03_buffer,X,framing_event_buf,
spare_grid_03_03_nor1,A,u_csr.frame_flag,flag or event (active low)
spare_grid_03_03_nor1,B,framing_event,
spare_grid_03_03_nor1,Y,framing_flag_hold_n,
spare_grid_03_02_nor0,A,framing_flag_hold_n,flag next state: held or set unless CLEAR
spare_grid_03_02_nor0,B,u_csr.clear_pulse,
spare_grid_03_02_nor0,Y,framing_flag_next,
spare_grid_03_03_flop0,D,framing_flag_next,framing error flag
spare_grid_03_03_flop0,Q,u_csr.frame_flag,framing error flag
spare_grid_03_03_mux,A0,framing_event,event while the log is empty (A1 stays tied low)
spare_grid_03_03_mux,S,u_csr.log_valid,
spare_grid_03_03_mux,X,log_frame_load,
spare_grid_03_03_andor,A1,log_frame_load,log load: the old load or the event
spare_grid_03_03_andor,A2,log_frame_load,
spare_grid_03_03_andor,B1,_014380_,
spare_grid_03_03_andor,X,log_load,
rebuffer7932,A,log_load,log hold select follows the new load
fanout76301,A,log_load,log clock gate enable follows the new load
_061240_,A2,log_load,log address hold follows the new load
_061241_,A2,log_load,
_061244_,A2,log_load,
_061245_,A2,log_load,
_061246_,A2,log_load,
spare_grid_03_02_andor,A1,framing_event_buf,log valid next state: set by the event unless CLEAR
spare_grid_03_02_andor,A2,net4051,
spare_grid_03_02_andor,B1,_012957_,
spare_grid_03_02_andor,X,log_valid_next,
u_csr.log_valid$_DFFE_PP0P_,D,log_valid_next,
spare_grid_03_03_nand0,A,_004627_,no other error and the log empty (active low)
spare_grid_03_03_nand0,B,_004480_,
spare_grid_03_03_nand0,Y,log_quiet_n,
spare_grid_03_03_nand1,A,framing_event,event without CLEAR (active low)
spare_grid_03_03_nand1,B,net4051,
spare_grid_03_03_nand1,Y,log_frame_n,
spare_grid_03_02_nor1,A,log_quiet_n,source 3 selected
spare_grid_03_02_nor1,B,log_frame_n,
spare_grid_03_02_nor1,Y,log_frame_select,
spare_grid_03_03_xor,A,_018627_,source bit 0 set by source 3 (the old term is 0 then)
spare_grid_03_03_xor,B,log_frame_select,
spare_grid_03_03_xor,X,log_source0_next,
u_csr.log_source[0]$_DFFE_PP0P_,D,log_source0_next,
spare_grid_03_02_mux,A0,_018628_,source bit 1 set by source 3 (mux as OR)
spare_grid_03_02_mux,A1,log_frame_select,
spare_grid_03_02_mux,S,log_frame_select,
spare_grid_03_02_mux,X,log_source1_next,
u_csr.log_source[1]$_DFFE_PP0P_,D,log_source1_next,
spare_counters_xor,A,_011316_,increment bit 0: reserved codes XOR event
spare_counters_xor,B,framing_event_buf,
spare_counters_xor,X,proto_increment0,
_053965_,B,proto_increment0,count bit 0 adds the new increment bit
spare_grid_02_03_xor,A,u_csr.u_proto_count.count[0],count bit 0 against the first reserved code
spare_grid_02_03_xor,B,net59892,
spare_grid_02_03_xor,X,proto_c0_p0,
spare_counters_nor0,A,_011316_,bit 1 addend with the event (active low)
spare_counters_nor0,B,proto_c0_p0,
spare_counters_nor0,Y,proto_event_bit1_n,
spare_counters_mux,A0,_011317_,bit 1 addend (active low): the old one or the one with the event
spare_counters_mux,A1,proto_event_bit1_n,
spare_counters_mux,S,framing_event_buf,
spare_counters_mux,X,proto_bit1_n,
_053949_,A,proto_bit1_n,carry into bit 2 from the new addend
_053967_,B,proto_bit1_n,count bit 1 adds the new addend
spare_counters_nand0,A,framing_event_buf,event with count bit 0 (active low)
spare_counters_nand0,B,u_csr.u_proto_count.count[0],
spare_counters_nand0,Y,proto_event_c0_n,
spare_counters_nand1,A,net59892,both reserved codes (active low)
spare_counters_nand1,B,u_csr.proto_q[1],
spare_counters_nand1,Y,proto_both_n,
spare_counters_nor1,A,proto_event_c0_n,three events on an odd count: a second carry into bit 2
spare_counters_nor1,B,proto_both_n,
spare_counters_nor1,Y,proto_carry2_extra,
spare_counters_andor,A1,proto_carry2_extra,carry into bit 2: the old one or the extra one
spare_counters_andor,A2,proto_carry2_extra,
spare_counters_andor,B1,_011318_,
spare_counters_andor,X,proto_carry2,
_053950_,A,proto_carry2,
_053969_,B,proto_carry2,
spare_grid_02_03_nor0,A,u_csr.clear_pulse,counter clock gate held off only without CLEAR and event
spare_grid_02_03_nor0,B,framing_event_buf,
spare_grid_02_03_nor0,Y,proto_idle_n,
_047120_,B,proto_idle_n,counter clock gate enable adds the event

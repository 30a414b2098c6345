# =============================================================================
# framing_mutants.txt  Mutants of the release 1.2 patch
# =============================================================================
# number | file | text in the patched copy | mutated text | change
# "\n" is a line break. Each text occurs once in its file, on lines that the
# patch adds. The last flag register's reset value is left out: the register
# is read only with the valid register, which resets to 0, so that mutant
# changes no output.
1  | scu_csr.sv      | assign frame_event = frame_error && !frame_flag; | assign frame_event = frame_error && 1'b1; | event: flag term stuck at 1
2  | scu_csr.sv      | assign frame_event = frame_error && !frame_flag; | assign frame_event = frame_error && 1'b0; | event: flag term stuck at 0
3  | scu_csr.sv      | assign frame_event = frame_error && !frame_flag; | assign frame_event = 1'b1 && !frame_flag; | event: error term stuck at 1
4  | scu_csr.sv      |       frame_flag <= 1'b0;\n    end else if (clear_pulse) |       frame_flag <= 1'b1;\n    end else if (clear_pulse) | flag: reset value inverted
5  | scu_csr.sv      |     end else if (clear_pulse) begin\n      frame_flag <= 1'b0; |     end else if (1'b0) begin\n      frame_flag <= 1'b0; | flag: CLEAR condition stuck at 0
6  | scu_csr.sv      |     end else if (clear_pulse) begin\n      frame_flag <= 1'b0; |     end else if (clear_pulse) begin\n      frame_flag <= 1'b1; | flag: value on CLEAR inverted
7  | scu_csr.sv      |     end else if (frame_error) begin\n      frame_flag <= 1'b1; |     end else if (1'b0) begin\n      frame_flag <= 1'b1; | flag: set condition stuck at 0
8  | scu_csr.sv      |     end else if (frame_error) begin\n      frame_flag <= 1'b1; |     end else if (frame_error) begin\n      frame_flag <= 1'b0; | flag: set value inverted
9  | scu_csr.sv      |     end else if (frame_error) begin\n      frame_flag <= 1'b1; |     end else if (1'b1) begin\n      frame_flag <= 1'b1; | flag: set condition stuck at 1
10 | scu_csr.sv      | {1'b0, proto_q[1]} + {1'b0, frame_event}) | {1'b0, proto_q[1]} + {1'b0, 1'b0}) | counter: event addend stuck at 0
11 | scu_csr.sv      | {1'b0, proto_q[1]} + {1'b0, frame_event}) | {1'b0, proto_q[1]} + {1'b1, frame_event}) | counter: event addend's upper bit inverted
12 | scu_csr.sv      | buf_ue_q != 2'b00 || frame_event)); | buf_ue_q != 2'b00 || 1'b0)); | log load: event term stuck at 0
13 | scu_csr.sv      |       end else if (frame_event) begin |       end else if (1'b0) begin | log: framing branch condition stuck at 0
14 | scu_csr.sv      |       end else if (frame_event) begin\n        log_valid  <= 1'b1; |       end else if (frame_event) begin\n        log_valid  <= 1'b0; | log: valid on a framing error inverted
15 | scu_csr.sv      |         log_addr   <= '0;\n        log_source <= SOURCE_LINK; |         log_addr   <= 27'd1;\n        log_source <= SOURCE_LINK; | log: address bit 0 on a framing error inverted
16 | scu_csr.sv      |   localparam logic [1:0]  SOURCE_LINK    = 2'd3; |   localparam logic [1:0]  SOURCE_LINK    = 2'd2; | log: source code bit 0 inverted
17 | scu_csr.sv      |   localparam logic [1:0]  SOURCE_LINK    = 2'd3; |   localparam logic [1:0]  SOURCE_LINK    = 2'd1; | log: source code bit 1 inverted
18 | scu_mem_link.sv |       rd_valid_q <= 1'b0;\n    end else begin |       rd_valid_q <= 1'b1;\n    end else begin | link: valid register reset value inverted
19 | scu_mem_link.sv |       rd_last_q  <= mem_rd_last; |       rd_last_q  <= !mem_rd_last; | link: last flag register input inverted
20 | scu_mem_link.sv |       rd_valid_q <= mem_rd_valid; |       rd_valid_q <= !mem_rd_valid; | link: valid register input inverted
21 | scu_mem_link.sv | assign frame_error = rd_valid_q && | assign frame_error = 1'b1 && | link: error's valid term stuck at 1
22 | scu_mem_link.sv | (rd_last_q != (rx_write[1:0] == 2'd0)); | (rd_last_q == (rx_write[1:0] == 2'd0)); | link: comparison inverted
23 | scu_mem_link.sv | (rd_last_q != (rx_write[1:0] == 2'd0)); | (rd_last_q != (rx_write[1:0] == 2'd1)); | link: position constant bit 0 inverted
24 | scu_mem_link.sv | (rd_last_q != (rx_write[1:0] == 2'd0)); | (rd_last_q != (rx_write[1:0] == 2'd2)); | link: position constant bit 1 inverted
25 | scu_mem_link.sv | (rd_last_q != (rx_write[1:0] == 2'd0)); | (rd_last_q != 1'b0); | link: position term stuck at 0
26 | scu_mem_link.sv | (rd_last_q != (rx_write[1:0] == 2'd0)); | (1'b0 != (rx_write[1:0] == 2'd0)); | link: last flag term stuck at 0
27 | scu_mem_link.sv | (rd_last_q != (rx_write[1:0] == 2'd0)); | (rd_last_q != (rx_write[0] == 1'b0)); | link: position bit 1 left out
28 | scu.sv          |     .frame_error    (frame_error)\n  ); |     .frame_error    ()\n  ); | top: link's error output left open
29 | scu.sv          |     .frame_error    (frame_error),\n    .scrub_enable |     .frame_error    (1'b0),\n    .scrub_enable | top: control's error input stuck at 0

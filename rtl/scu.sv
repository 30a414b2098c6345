// =============================================================================
// scu.sv              Top level of the snoop control unit
// =============================================================================

module scu
  import scu_pkg::*;
(
  // Clocks and resets
  input  logic                  clk_core,
  input  logic                  clk_axi,
  input  logic                  rst_core_n,
  input  logic                  rst_axi_n,

  // Core 0
  input  logic                  core0_req_valid,
  output logic                  core0_req_ready,
  input  logic [ADDR_W-1:0]     core0_req_addr,
  input  logic [2:0]            core0_req_op,
  input  logic [1:0]            core0_req_id,
  output logic                  core0_snp_valid,
  input  logic                  core0_snp_ready,
  output logic [ADDR_W-1:0]     core0_snp_addr,
  output logic [1:0]            core0_snp_op,
  input  logic                  core0_rsp_valid,
  output logic                  core0_rsp_ready,
  input  logic [1:0]            core0_rsp_status,
  input  logic                  core0_wd_valid,
  output logic                  core0_wd_ready,
  input  logic [DATA_W-1:0]     core0_wd_data,
  input  logic                  core0_wd_last,
  input  logic                  core0_wd_void,
  output logic                  core0_rd_valid,
  input  logic                  core0_rd_ready,
  output logic [DATA_W-1:0]     core0_rd_data,
  output logic                  core0_rd_last,
  output logic [1:0]            core0_rd_id,
  output logic [1:0]            core0_rd_state,
  output logic                  core0_rd_nodata,

  // Core 1
  input  logic                  core1_req_valid,
  output logic                  core1_req_ready,
  input  logic [ADDR_W-1:0]     core1_req_addr,
  input  logic [2:0]            core1_req_op,
  input  logic [1:0]            core1_req_id,
  output logic                  core1_snp_valid,
  input  logic                  core1_snp_ready,
  output logic [ADDR_W-1:0]     core1_snp_addr,
  output logic [1:0]            core1_snp_op,
  input  logic                  core1_rsp_valid,
  output logic                  core1_rsp_ready,
  input  logic [1:0]            core1_rsp_status,
  input  logic                  core1_wd_valid,
  output logic                  core1_wd_ready,
  input  logic [DATA_W-1:0]     core1_wd_data,
  input  logic                  core1_wd_last,
  input  logic                  core1_wd_void,
  output logic                  core1_rd_valid,
  input  logic                  core1_rd_ready,
  output logic [DATA_W-1:0]     core1_rd_data,
  output logic                  core1_rd_last,
  output logic [1:0]            core1_rd_id,
  output logic [1:0]            core1_rd_state,
  output logic                  core1_rd_nodata,

  // Core 2
  input  logic                  core2_req_valid,
  output logic                  core2_req_ready,
  input  logic [ADDR_W-1:0]     core2_req_addr,
  input  logic [2:0]            core2_req_op,
  input  logic [1:0]            core2_req_id,
  output logic                  core2_snp_valid,
  input  logic                  core2_snp_ready,
  output logic [ADDR_W-1:0]     core2_snp_addr,
  output logic [1:0]            core2_snp_op,
  input  logic                  core2_rsp_valid,
  output logic                  core2_rsp_ready,
  input  logic [1:0]            core2_rsp_status,
  input  logic                  core2_wd_valid,
  output logic                  core2_wd_ready,
  input  logic [DATA_W-1:0]     core2_wd_data,
  input  logic                  core2_wd_last,
  input  logic                  core2_wd_void,
  output logic                  core2_rd_valid,
  input  logic                  core2_rd_ready,
  output logic [DATA_W-1:0]     core2_rd_data,
  output logic                  core2_rd_last,
  output logic [1:0]            core2_rd_id,
  output logic [1:0]            core2_rd_state,
  output logic                  core2_rd_nodata,

  // Core 3
  input  logic                  core3_req_valid,
  output logic                  core3_req_ready,
  input  logic [ADDR_W-1:0]     core3_req_addr,
  input  logic [2:0]            core3_req_op,
  input  logic [1:0]            core3_req_id,
  output logic                  core3_snp_valid,
  input  logic                  core3_snp_ready,
  output logic [ADDR_W-1:0]     core3_snp_addr,
  output logic [1:0]            core3_snp_op,
  input  logic                  core3_rsp_valid,
  output logic                  core3_rsp_ready,
  input  logic [1:0]            core3_rsp_status,
  input  logic                  core3_wd_valid,
  output logic                  core3_wd_ready,
  input  logic [DATA_W-1:0]     core3_wd_data,
  input  logic                  core3_wd_last,
  input  logic                  core3_wd_void,
  output logic                  core3_rd_valid,
  input  logic                  core3_rd_ready,
  output logic [DATA_W-1:0]     core3_rd_data,
  output logic                  core3_rd_last,
  output logic [1:0]            core3_rd_id,
  output logic [1:0]            core3_rd_state,
  output logic                  core3_rd_nodata,

  // Core 4
  input  logic                  core4_req_valid,
  output logic                  core4_req_ready,
  input  logic [ADDR_W-1:0]     core4_req_addr,
  input  logic [2:0]            core4_req_op,
  input  logic [1:0]            core4_req_id,
  output logic                  core4_snp_valid,
  input  logic                  core4_snp_ready,
  output logic [ADDR_W-1:0]     core4_snp_addr,
  output logic [1:0]            core4_snp_op,
  input  logic                  core4_rsp_valid,
  output logic                  core4_rsp_ready,
  input  logic [1:0]            core4_rsp_status,
  input  logic                  core4_wd_valid,
  output logic                  core4_wd_ready,
  input  logic [DATA_W-1:0]     core4_wd_data,
  input  logic                  core4_wd_last,
  input  logic                  core4_wd_void,
  output logic                  core4_rd_valid,
  input  logic                  core4_rd_ready,
  output logic [DATA_W-1:0]     core4_rd_data,
  output logic                  core4_rd_last,
  output logic [1:0]            core4_rd_id,
  output logic [1:0]            core4_rd_state,
  output logic                  core4_rd_nodata,

  // Core 5
  input  logic                  core5_req_valid,
  output logic                  core5_req_ready,
  input  logic [ADDR_W-1:0]     core5_req_addr,
  input  logic [2:0]            core5_req_op,
  input  logic [1:0]            core5_req_id,
  output logic                  core5_snp_valid,
  input  logic                  core5_snp_ready,
  output logic [ADDR_W-1:0]     core5_snp_addr,
  output logic [1:0]            core5_snp_op,
  input  logic                  core5_rsp_valid,
  output logic                  core5_rsp_ready,
  input  logic [1:0]            core5_rsp_status,
  input  logic                  core5_wd_valid,
  output logic                  core5_wd_ready,
  input  logic [DATA_W-1:0]     core5_wd_data,
  input  logic                  core5_wd_last,
  input  logic                  core5_wd_void,
  output logic                  core5_rd_valid,
  input  logic                  core5_rd_ready,
  output logic [DATA_W-1:0]     core5_rd_data,
  output logic                  core5_rd_last,
  output logic [1:0]            core5_rd_id,
  output logic [1:0]            core5_rd_state,
  output logic                  core5_rd_nodata,

  // Core 6
  input  logic                  core6_req_valid,
  output logic                  core6_req_ready,
  input  logic [ADDR_W-1:0]     core6_req_addr,
  input  logic [2:0]            core6_req_op,
  input  logic [1:0]            core6_req_id,
  output logic                  core6_snp_valid,
  input  logic                  core6_snp_ready,
  output logic [ADDR_W-1:0]     core6_snp_addr,
  output logic [1:0]            core6_snp_op,
  input  logic                  core6_rsp_valid,
  output logic                  core6_rsp_ready,
  input  logic [1:0]            core6_rsp_status,
  input  logic                  core6_wd_valid,
  output logic                  core6_wd_ready,
  input  logic [DATA_W-1:0]     core6_wd_data,
  input  logic                  core6_wd_last,
  input  logic                  core6_wd_void,
  output logic                  core6_rd_valid,
  input  logic                  core6_rd_ready,
  output logic [DATA_W-1:0]     core6_rd_data,
  output logic                  core6_rd_last,
  output logic [1:0]            core6_rd_id,
  output logic [1:0]            core6_rd_state,
  output logic                  core6_rd_nodata,

  // Core 7
  input  logic                  core7_req_valid,
  output logic                  core7_req_ready,
  input  logic [ADDR_W-1:0]     core7_req_addr,
  input  logic [2:0]            core7_req_op,
  input  logic [1:0]            core7_req_id,
  output logic                  core7_snp_valid,
  input  logic                  core7_snp_ready,
  output logic [ADDR_W-1:0]     core7_snp_addr,
  output logic [1:0]            core7_snp_op,
  input  logic                  core7_rsp_valid,
  output logic                  core7_rsp_ready,
  input  logic [1:0]            core7_rsp_status,
  input  logic                  core7_wd_valid,
  output logic                  core7_wd_ready,
  input  logic [DATA_W-1:0]     core7_wd_data,
  input  logic                  core7_wd_last,
  input  logic                  core7_wd_void,
  output logic                  core7_rd_valid,
  input  logic                  core7_rd_ready,
  output logic [DATA_W-1:0]     core7_rd_data,
  output logic                  core7_rd_last,
  output logic [1:0]            core7_rd_id,
  output logic [1:0]            core7_rd_state,
  output logic                  core7_rd_nodata,

  // Memory link
  output logic                  mem_req_valid,
  output logic [26:0]           mem_req_addr,
  output logic                  mem_req_write,
  output logic [TAG_W-1:0]      mem_req_tag,
  input  logic                  mem_req_credit,
  output logic                  mem_wd_valid,
  output logic [71:0]           mem_wd_data,
  output logic                  mem_wd_last,
  input  logic                  mem_wd_credit,
  input  logic                  mem_rd_valid,
  input  logic [71:0]           mem_rd_data,
  input  logic                  mem_rd_last,
  input  logic [TAG_W-1:0]      mem_rd_tag,
  output logic                  mem_rd_credit,

  // AXI4-Lite control port
  input  logic [11:0]           axi_awaddr,
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  output logic [1:0]            axi_bresp,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  input  logic [11:0]           axi_araddr,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic                  irq_err,

  // Test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // ---------------------------------------------------------------------------
  // Fabric reset
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic status_rst_n;

  // The register file's clk_core side and command levels take the copy that
  // asserts at a clock edge, because clk_axi registers sample them.
  scu_reset_sync u_rst_core (
    .clk             (clk_core),
    .rst_in_n        (rst_core_n),
    .test_mode       (test_mode),
    .rst_out_n       (core_rst_n),
    .rst_timed_out_n (status_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Cluster 0 nets
  // ---------------------------------------------------------------------------

  // Core ports and local bus
  logic [CLUSTER_CORES-1:0]                 c0_port_req_valid;
  logic [CLUSTER_CORES-1:0]                 c0_port_req_ready;
  logic [CLUSTER_CORES-1:0][ADDR_W-1:0]     c0_port_req_addr;
  logic [CLUSTER_CORES-1:0][2:0]            c0_port_req_op;
  logic [CLUSTER_CORES-1:0][1:0]            c0_port_req_id;
  logic [CLUSTER_CORES-1:0]                 c0_port_snp_valid;
  logic [CLUSTER_CORES-1:0]                 c0_port_snp_ready;
  logic [ADDR_W-1:0]                        c0_port_snp_addr;
  logic [1:0]                               c0_port_snp_op;
  logic [CLUSTER_CORES-1:0]                 c0_port_rsp_valid;
  logic [CLUSTER_CORES-1:0]                 c0_port_rsp_ready;
  logic [CLUSTER_CORES-1:0][1:0]            c0_port_rsp_status;
  logic [CLUSTER_CORES-1:0]                 c0_port_wd_valid;
  logic [CLUSTER_CORES-1:0]                 c0_port_wd_ready;
  logic [CLUSTER_CORES-1:0][DATA_W-1:0]     c0_port_wd_data;
  logic [CLUSTER_CORES-1:0]                 c0_port_wd_last;
  logic [CLUSTER_CORES-1:0]                 c0_port_wd_void;
  logic [CLUSTER_CORES-1:0]                 c0_port_rd_valid;
  logic [CLUSTER_CORES-1:0]                 c0_port_rd_ready;
  logic [CLUSTER_CORES-1:0][DATA_W-1:0]     c0_port_rd_data;
  logic [CLUSTER_CORES-1:0]                 c0_port_rd_last;
  logic [CLUSTER_CORES-1:0][1:0]            c0_port_rd_id;
  logic [CLUSTER_CORES-1:0][1:0]            c0_port_rd_state;
  logic [CLUSTER_CORES-1:0]                 c0_port_rd_nodata;
  logic [CLUSTER_CORES-1:0]                 c0_port_snp_taken;
  logic [CLUSTER_CORES-1:0]                 c0_port_go_taken;
  logic [CLUSTER_CORES-1:0]                 c0_port_fill_taken;

  // Local bus and bridge
  logic                                     c0_breq_valid;
  logic                                     c0_breq_ready;
  logic                                     c0_breq_wb_ready;
  logic [ADDR_W-1:0]                        c0_breq_addr;
  logic [2:0]                               c0_breq_op;
  logic [1:0]                               c0_breq_core;
  logic [1:0]                               c0_breq_id;
  logic                                     c0_bsnp_valid;
  logic                                     c0_bsnp_ready;
  logic [ADDR_W-1:0]                        c0_bsnp_addr;
  logic [1:0]                               c0_bsnp_kind;
  logic [TAG_W-1:0]                         c0_bsnp_entry;
  logic [2:0]                               c0_bsnp_core;
  logic [1:0]                               c0_bsnp_id;
  logic                                     c0_bsnp_answer_valid;
  logic                                     c0_bsnp_answer_data;
  logic                                     c0_bsnp_release_valid;
  logic                                     c0_bsnp_release_send;
  logic                                     c0_bsnp_supplied;
  logic                                     c0_go_valid;
  logic                                     c0_go_ready;
  logic [1:0]                               c0_go_core;
  logic [1:0]                               c0_go_id;
  logic [ADDR_W-1:0]                        c0_go_addr;
  logic [BUF_LINE_W-1:0]                    c0_go_line;
  logic                                     c0_bwr_valid;
  logic [BUF_LINE_W-1:0]                    c0_bwr_line;
  logic [1:0]                               c0_bwr_beat;
  logic [DATA_W-1:0]                        c0_bwr_data;
  logic                                     c0_bwr_void;
  logic                                     c0_bwr_copy;
  logic                                     c0_copy_release;
  logic                                     c0_bline_valid;
  logic                                     c0_bline_ready;
  logic [DATA_W-1:0]                        c0_bline_data;
  logic                                     c0_bline_last;
  logic                                     c0_bline_to_req;
  logic [2:0]                               c0_bline_core;
  logic [1:0]                               c0_bline_id;
  logic [1:0]                               c0_bline_state;
  logic                                     c0_bline_to_mem;
  logic [TAG_W-1:0]                         c0_bline_entry;

  // Bridge and global bus
  logic                                     c0_gq_valid;
  logic                                     c0_gq_ready;
  logic [ADDR_W-1:0]                        c0_gq_addr;
  logic [2:0]                               c0_gq_op;
  logic [2:0]                               c0_gq_core;
  logic [1:0]                               c0_gq_id;
  logic                                     c0_gq_buf_hit;
  logic [BUF_LINE_W-1:0]                    c0_gq_buf_line;
  logic [2:0]                               c0_gq_slot;
  logic                                     c0_gres_valid;
  logic [2:0]                               c0_gres_slot;
  logic                                     c0_gres_accept;
  logic                                     c0_entry_freed;
  logic                                     c0_bcmd_valid;
  logic                                     c0_bcmd_ready;
  logic [BUF_LINE_W-1:0]                    c0_bcmd_line;
  logic                                     c0_bcmd_drain;
  logic [TAG_W-1:0]                         c0_bcmd_entry;
  logic [2:0]                               c0_bcmd_core;
  logic [1:0]                               c0_bcmd_id;
  logic [1:0]                               c0_bcmd_state;
  logic                                     c0_bcmd_mem;

  // Local bus and global bus
  logic                                     c0_snp_valid;
  logic                                     c0_snp_ready;
  logic [ADDR_W-1:0]                        c0_snp_addr;
  logic [1:0]                               c0_snp_op;
  logic [CLUSTER_CORES-1:0]                 c0_snp_targets;
  logic [TAG_W-1:0]                         c0_snp_entry;
  logic [2:0]                               c0_snp_core;
  logic [1:0]                               c0_snp_id;
  logic [1:0]                               c0_snp_kind;
  logic                                     c0_crsp_valid;
  logic                                     c0_crsp_ready;
  logic [TAG_W-1:0]                         c0_crsp_entry;
  logic                                     c0_crsp_supplied;
  logic                                     c0_crsp_dirty;
  logic                                     c0_gout_valid;
  logic                                     c0_gout_ready;
  logic [DATA_W-1:0]                        c0_gout_data;
  logic                                     c0_gout_last;
  logic [TAG_W-1:0]                         c0_gout_entry;
  logic                                     c0_gout_to_core;
  logic [2:0]                               c0_gout_core;
  logic [1:0]                               c0_gout_id;
  logic [1:0]                               c0_gout_state;
  logic                                     c0_gout_to_mem;
  logic                                     c0_gin_valid;
  logic                                     c0_gin_ready;
  logic [DATA_W-1:0]                        c0_gin_data;
  logic                                     c0_gin_last;
  logic                                     c0_gin_nodata;
  logic [1:0]                               c0_gin_core;
  logic [1:0]                               c0_gin_id;
  logic [1:0]                               c0_gin_state;
  logic [TAG_W-1:0]                         c0_gin_entry;
  logic                                     c0_fdone_valid;
  logic [TAG_W-1:0]                         c0_fdone_entry;

  // Status
  logic                                     c0_buf_ce;
  logic                                     c0_buf_ue;
  logic [ADDR_W-1:0]                        c0_buf_ue_addr;
  logic [2:0]                               c0_proto_events;
  logic                                     c0_local_voter_error;

  // ---------------------------------------------------------------------------
  // Cluster 1 nets
  // ---------------------------------------------------------------------------

  // Core ports and local bus
  logic [CLUSTER_CORES-1:0]                 c1_port_req_valid;
  logic [CLUSTER_CORES-1:0]                 c1_port_req_ready;
  logic [CLUSTER_CORES-1:0][ADDR_W-1:0]     c1_port_req_addr;
  logic [CLUSTER_CORES-1:0][2:0]            c1_port_req_op;
  logic [CLUSTER_CORES-1:0][1:0]            c1_port_req_id;
  logic [CLUSTER_CORES-1:0]                 c1_port_snp_valid;
  logic [CLUSTER_CORES-1:0]                 c1_port_snp_ready;
  logic [ADDR_W-1:0]                        c1_port_snp_addr;
  logic [1:0]                               c1_port_snp_op;
  logic [CLUSTER_CORES-1:0]                 c1_port_rsp_valid;
  logic [CLUSTER_CORES-1:0]                 c1_port_rsp_ready;
  logic [CLUSTER_CORES-1:0][1:0]            c1_port_rsp_status;
  logic [CLUSTER_CORES-1:0]                 c1_port_wd_valid;
  logic [CLUSTER_CORES-1:0]                 c1_port_wd_ready;
  logic [CLUSTER_CORES-1:0][DATA_W-1:0]     c1_port_wd_data;
  logic [CLUSTER_CORES-1:0]                 c1_port_wd_last;
  logic [CLUSTER_CORES-1:0]                 c1_port_wd_void;
  logic [CLUSTER_CORES-1:0]                 c1_port_rd_valid;
  logic [CLUSTER_CORES-1:0]                 c1_port_rd_ready;
  logic [CLUSTER_CORES-1:0][DATA_W-1:0]     c1_port_rd_data;
  logic [CLUSTER_CORES-1:0]                 c1_port_rd_last;
  logic [CLUSTER_CORES-1:0][1:0]            c1_port_rd_id;
  logic [CLUSTER_CORES-1:0][1:0]            c1_port_rd_state;
  logic [CLUSTER_CORES-1:0]                 c1_port_rd_nodata;
  logic [CLUSTER_CORES-1:0]                 c1_port_snp_taken;
  logic [CLUSTER_CORES-1:0]                 c1_port_go_taken;
  logic [CLUSTER_CORES-1:0]                 c1_port_fill_taken;

  // Local bus and bridge
  logic                                     c1_breq_valid;
  logic                                     c1_breq_ready;
  logic                                     c1_breq_wb_ready;
  logic [ADDR_W-1:0]                        c1_breq_addr;
  logic [2:0]                               c1_breq_op;
  logic [1:0]                               c1_breq_core;
  logic [1:0]                               c1_breq_id;
  logic                                     c1_bsnp_valid;
  logic                                     c1_bsnp_ready;
  logic [ADDR_W-1:0]                        c1_bsnp_addr;
  logic [1:0]                               c1_bsnp_kind;
  logic [TAG_W-1:0]                         c1_bsnp_entry;
  logic [2:0]                               c1_bsnp_core;
  logic [1:0]                               c1_bsnp_id;
  logic                                     c1_bsnp_answer_valid;
  logic                                     c1_bsnp_answer_data;
  logic                                     c1_bsnp_release_valid;
  logic                                     c1_bsnp_release_send;
  logic                                     c1_bsnp_supplied;
  logic                                     c1_go_valid;
  logic                                     c1_go_ready;
  logic [1:0]                               c1_go_core;
  logic [1:0]                               c1_go_id;
  logic [ADDR_W-1:0]                        c1_go_addr;
  logic [BUF_LINE_W-1:0]                    c1_go_line;
  logic                                     c1_bwr_valid;
  logic [BUF_LINE_W-1:0]                    c1_bwr_line;
  logic [1:0]                               c1_bwr_beat;
  logic [DATA_W-1:0]                        c1_bwr_data;
  logic                                     c1_bwr_void;
  logic                                     c1_bwr_copy;
  logic                                     c1_copy_release;
  logic                                     c1_bline_valid;
  logic                                     c1_bline_ready;
  logic [DATA_W-1:0]                        c1_bline_data;
  logic                                     c1_bline_last;
  logic                                     c1_bline_to_req;
  logic [2:0]                               c1_bline_core;
  logic [1:0]                               c1_bline_id;
  logic [1:0]                               c1_bline_state;
  logic                                     c1_bline_to_mem;
  logic [TAG_W-1:0]                         c1_bline_entry;

  // Bridge and global bus
  logic                                     c1_gq_valid;
  logic                                     c1_gq_ready;
  logic [ADDR_W-1:0]                        c1_gq_addr;
  logic [2:0]                               c1_gq_op;
  logic [2:0]                               c1_gq_core;
  logic [1:0]                               c1_gq_id;
  logic                                     c1_gq_buf_hit;
  logic [BUF_LINE_W-1:0]                    c1_gq_buf_line;
  logic [2:0]                               c1_gq_slot;
  logic                                     c1_gres_valid;
  logic [2:0]                               c1_gres_slot;
  logic                                     c1_gres_accept;
  logic                                     c1_entry_freed;
  logic                                     c1_bcmd_valid;
  logic                                     c1_bcmd_ready;
  logic [BUF_LINE_W-1:0]                    c1_bcmd_line;
  logic                                     c1_bcmd_drain;
  logic [TAG_W-1:0]                         c1_bcmd_entry;
  logic [2:0]                               c1_bcmd_core;
  logic [1:0]                               c1_bcmd_id;
  logic [1:0]                               c1_bcmd_state;
  logic                                     c1_bcmd_mem;

  // Local bus and global bus
  logic                                     c1_snp_valid;
  logic                                     c1_snp_ready;
  logic [ADDR_W-1:0]                        c1_snp_addr;
  logic [1:0]                               c1_snp_op;
  logic [CLUSTER_CORES-1:0]                 c1_snp_targets;
  logic [TAG_W-1:0]                         c1_snp_entry;
  logic [2:0]                               c1_snp_core;
  logic [1:0]                               c1_snp_id;
  logic [1:0]                               c1_snp_kind;
  logic                                     c1_crsp_valid;
  logic                                     c1_crsp_ready;
  logic [TAG_W-1:0]                         c1_crsp_entry;
  logic                                     c1_crsp_supplied;
  logic                                     c1_crsp_dirty;
  logic                                     c1_gout_valid;
  logic                                     c1_gout_ready;
  logic [DATA_W-1:0]                        c1_gout_data;
  logic                                     c1_gout_last;
  logic [TAG_W-1:0]                         c1_gout_entry;
  logic                                     c1_gout_to_core;
  logic [2:0]                               c1_gout_core;
  logic [1:0]                               c1_gout_id;
  logic [1:0]                               c1_gout_state;
  logic                                     c1_gout_to_mem;
  logic                                     c1_gin_valid;
  logic                                     c1_gin_ready;
  logic [DATA_W-1:0]                        c1_gin_data;
  logic                                     c1_gin_last;
  logic                                     c1_gin_nodata;
  logic [1:0]                               c1_gin_core;
  logic [1:0]                               c1_gin_id;
  logic [1:0]                               c1_gin_state;
  logic [TAG_W-1:0]                         c1_gin_entry;
  logic                                     c1_fdone_valid;
  logic [TAG_W-1:0]                         c1_fdone_entry;

  // Status
  logic                                     c1_buf_ce;
  logic                                     c1_buf_ue;
  logic [ADDR_W-1:0]                        c1_buf_ue_addr;
  logic [2:0]                               c1_proto_events;
  logic                                     c1_local_voter_error;

  // ---------------------------------------------------------------------------
  // Global nets
  // ---------------------------------------------------------------------------

  // Directory state
  logic                     init_done;
  logic                     lookup_slot;

  // Lookup
  logic                     lk_next_valid;
  logic [9:0]               lk_next_set;
  logic                     lk_valid;
  logic                     lk_scrub;
  logic [2:0]               lk_op;
  logic [ADDR_W-1:0]        lk_addr;
  logic [2:0]               lk_core;
  logic [1:0]               lk_id;
  logic                     lk_buf_hit;
  logic [BUF_LINE_W-1:0]    lk_buf_line;
  logic [2:0]               lk_slot;
  logic                     lk_cluster;

  // Decision
  logic                     dec_valid;
  logic                     dec_cluster;
  logic [2:0]               dec_slot;
  logic                     dec_accept;
  logic                     dec_req_alloc;
  logic [TAG_W-1:0]         dec_req_entry;
  logic [ADDR_W-1:0]        dec_req_addr;
  logic [1:0]               dec_req_way;
  logic [1:0]               dec_req_kind;
  logic [2:0]               dec_req_core;
  logic [1:0]               dec_req_id;
  logic                     dec_req_shared;
  logic [7:0]               dec_req_snp;
  logic                     dec_req_mem_rd;
  logic                     dec_req_mem_wr;
  logic                     dec_req_fill;
  logic                     dec_req_grant;
  logic                     dec_vic_alloc;
  logic [TAG_W-1:0]         dec_vic_entry;
  logic [ADDR_W-1:0]        dec_vic_addr;
  logic [7:0]               dec_vic_snp;
  logic                     dec_bcmd_valid;
  logic                     dec_bcmd_drain;
  logic [BUF_LINE_W-1:0]    dec_bcmd_line;
  logic [1:0]               dec_bcmd_state;
  logic                     dec_bcmd_mem;

  // Room downstream
  logic [1:0]               snp_room;
  logic [1:0]               bcmd_room;
  logic [3:0]               copy_room;
  logic [3:0]               copy_promise;
  logic                     mem_room;
  logic                     wd_room;
  logic                     wd_reserve;

  // In-flight table compare and free entries
  logic                     cmp_conflict;
  logic [TAG_W-1:0]         cmp_entry;
  logic [3:0]               cmp_live_ways;
  logic [TAG_W-1:0]         free_entry0;
  logic [TAG_W-1:0]         free_entry1;
  logic                     free_request_ok;
  logic                     free_drain_ok;

  // In-flight table progress events
  logic [1:0]               rsp_valid;
  logic [TAG_W-1:0]         rsp_entry0;
  logic [TAG_W-1:0]         rsp_entry1;
  logic [1:0]               rsp_supplied;
  logic [1:0]               rsp_dirty;
  logic [1:0]               fill_done_valid;
  logic [TAG_W-1:0]         fill_done_entry0;
  logic [TAG_W-1:0]         fill_done_entry1;
  logic                     rd_done_valid;
  logic [TAG_W-1:0]         rd_done_entry;
  logic                     wr_done_valid;
  logic [TAG_W-1:0]         wr_done_entry;

  // In-flight table read ports
  logic [TAG_W-1:0]         snp_rd_entry;
  logic [TAG_W-1:0]         rx_rd_entry;
  logic [ADDR_W-1:0]        snp_rd_addr;
  logic [2:0]               snp_rd_core;
  logic [1:0]               snp_rd_id;
  logic [1:0]               snp_rd_kind;
  logic                     rx_rd_pending;
  logic                     rx_rd_supplied;
  logic [2:0]               rx_rd_core;
  logic [1:0]               rx_rd_id;
  logic                     rx_rd_shared;

  // Dataless grants
  logic                     grant_taken;
  logic                     grant_valid;
  logic [TAG_W-1:0]         grant_entry;
  logic [2:0]               grant_core;
  logic [1:0]               grant_id;
  logic                     ift_freed;

  // Scrubber
  logic                     scrub_ready;
  logic                     scrub_ce;
  logic                     scrub_valid;
  logic [9:0]               scrub_set;
  logic [15:0]              scrub_corrected;

  // Memory link
  logic                     rx_pop;
  logic                     wr_valid;
  logic [DATA_W-1:0]        wr_data;
  logic                     wr_last;
  logic [TAG_W-1:0]         wr_entry;
  logic [ADDR_W-1:0]        wr_addr;
  logic                     rd_req_valid;
  logic [ADDR_W-1:0]        rd_req_addr;
  logic [TAG_W-1:0]         rd_req_tag;
  logic                     rx_valid;
  logic [DATA_W-1:0]        rx_data;
  logic                     rx_last;
  logic [TAG_W-1:0]         rx_tag;
  logic                     wr_ready;

  // Errors
  logic                     filter_ce;
  logic                     filter_ue;
  logic [9:0]               filter_ue_set;

  // Control and voters
  logic                     scrub_enable;
  logic [1:0]               inject_filter;
  logic [1:0]               inject_buffer;
  logic                     global_voter_error;
  logic                     inflight_voter_error;
  logic                     mem_link_voter_error;
  logic                     voter_mismatch;

  // ---------------------------------------------------------------------------
  // Core ports
  // ---------------------------------------------------------------------------

  scu_core_port u_port0 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .req_valid      (core0_req_valid),
    .req_ready      (core0_req_ready),
    .req_addr       (core0_req_addr),
    .req_op         (core0_req_op),
    .req_id         (core0_req_id),
    .snp_valid      (core0_snp_valid),
    .snp_ready      (core0_snp_ready),
    .snp_addr       (core0_snp_addr),
    .snp_op         (core0_snp_op),
    .rsp_valid      (core0_rsp_valid),
    .rsp_ready      (core0_rsp_ready),
    .rsp_status     (core0_rsp_status),
    .wd_valid       (core0_wd_valid),
    .wd_ready       (core0_wd_ready),
    .wd_data        (core0_wd_data),
    .wd_last        (core0_wd_last),
    .wd_void        (core0_wd_void),
    .rd_valid       (core0_rd_valid),
    .rd_ready       (core0_rd_ready),
    .rd_data        (core0_rd_data),
    .rd_last        (core0_rd_last),
    .rd_id          (core0_rd_id),
    .rd_state       (core0_rd_state),
    .rd_nodata      (core0_rd_nodata),
    .bus_req_valid  (c0_port_req_valid[0]),
    .bus_req_ready  (c0_port_req_ready[0]),
    .bus_req_addr   (c0_port_req_addr[0]),
    .bus_req_op     (c0_port_req_op[0]),
    .bus_req_id     (c0_port_req_id[0]),
    .bus_snp_valid  (c0_port_snp_valid[0]),
    .bus_snp_ready  (c0_port_snp_ready[0]),
    .bus_snp_addr   (c0_port_snp_addr),
    .bus_snp_op     (c0_port_snp_op),
    .bus_rsp_valid  (c0_port_rsp_valid[0]),
    .bus_rsp_ready  (c0_port_rsp_ready[0]),
    .bus_rsp_status (c0_port_rsp_status[0]),
    .bus_wd_valid   (c0_port_wd_valid[0]),
    .bus_wd_ready   (c0_port_wd_ready[0]),
    .bus_wd_data    (c0_port_wd_data[0]),
    .bus_wd_last    (c0_port_wd_last[0]),
    .bus_wd_void    (c0_port_wd_void[0]),
    .bus_rd_valid   (c0_port_rd_valid[0]),
    .bus_rd_ready   (c0_port_rd_ready[0]),
    .bus_rd_data    (c0_port_rd_data[0]),
    .bus_rd_last    (c0_port_rd_last[0]),
    .bus_rd_id      (c0_port_rd_id[0]),
    .bus_rd_state   (c0_port_rd_state[0]),
    .bus_rd_nodata  (c0_port_rd_nodata[0]),
    .bus_snp_taken  (c0_port_snp_taken[0]),
    .bus_go_taken   (c0_port_go_taken[0]),
    .bus_fill_taken (c0_port_fill_taken[0])
  );

  scu_core_port u_port1 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .req_valid      (core1_req_valid),
    .req_ready      (core1_req_ready),
    .req_addr       (core1_req_addr),
    .req_op         (core1_req_op),
    .req_id         (core1_req_id),
    .snp_valid      (core1_snp_valid),
    .snp_ready      (core1_snp_ready),
    .snp_addr       (core1_snp_addr),
    .snp_op         (core1_snp_op),
    .rsp_valid      (core1_rsp_valid),
    .rsp_ready      (core1_rsp_ready),
    .rsp_status     (core1_rsp_status),
    .wd_valid       (core1_wd_valid),
    .wd_ready       (core1_wd_ready),
    .wd_data        (core1_wd_data),
    .wd_last        (core1_wd_last),
    .wd_void        (core1_wd_void),
    .rd_valid       (core1_rd_valid),
    .rd_ready       (core1_rd_ready),
    .rd_data        (core1_rd_data),
    .rd_last        (core1_rd_last),
    .rd_id          (core1_rd_id),
    .rd_state       (core1_rd_state),
    .rd_nodata      (core1_rd_nodata),
    .bus_req_valid  (c0_port_req_valid[1]),
    .bus_req_ready  (c0_port_req_ready[1]),
    .bus_req_addr   (c0_port_req_addr[1]),
    .bus_req_op     (c0_port_req_op[1]),
    .bus_req_id     (c0_port_req_id[1]),
    .bus_snp_valid  (c0_port_snp_valid[1]),
    .bus_snp_ready  (c0_port_snp_ready[1]),
    .bus_snp_addr   (c0_port_snp_addr),
    .bus_snp_op     (c0_port_snp_op),
    .bus_rsp_valid  (c0_port_rsp_valid[1]),
    .bus_rsp_ready  (c0_port_rsp_ready[1]),
    .bus_rsp_status (c0_port_rsp_status[1]),
    .bus_wd_valid   (c0_port_wd_valid[1]),
    .bus_wd_ready   (c0_port_wd_ready[1]),
    .bus_wd_data    (c0_port_wd_data[1]),
    .bus_wd_last    (c0_port_wd_last[1]),
    .bus_wd_void    (c0_port_wd_void[1]),
    .bus_rd_valid   (c0_port_rd_valid[1]),
    .bus_rd_ready   (c0_port_rd_ready[1]),
    .bus_rd_data    (c0_port_rd_data[1]),
    .bus_rd_last    (c0_port_rd_last[1]),
    .bus_rd_id      (c0_port_rd_id[1]),
    .bus_rd_state   (c0_port_rd_state[1]),
    .bus_rd_nodata  (c0_port_rd_nodata[1]),
    .bus_snp_taken  (c0_port_snp_taken[1]),
    .bus_go_taken   (c0_port_go_taken[1]),
    .bus_fill_taken (c0_port_fill_taken[1])
  );

  scu_core_port u_port2 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .req_valid      (core2_req_valid),
    .req_ready      (core2_req_ready),
    .req_addr       (core2_req_addr),
    .req_op         (core2_req_op),
    .req_id         (core2_req_id),
    .snp_valid      (core2_snp_valid),
    .snp_ready      (core2_snp_ready),
    .snp_addr       (core2_snp_addr),
    .snp_op         (core2_snp_op),
    .rsp_valid      (core2_rsp_valid),
    .rsp_ready      (core2_rsp_ready),
    .rsp_status     (core2_rsp_status),
    .wd_valid       (core2_wd_valid),
    .wd_ready       (core2_wd_ready),
    .wd_data        (core2_wd_data),
    .wd_last        (core2_wd_last),
    .wd_void        (core2_wd_void),
    .rd_valid       (core2_rd_valid),
    .rd_ready       (core2_rd_ready),
    .rd_data        (core2_rd_data),
    .rd_last        (core2_rd_last),
    .rd_id          (core2_rd_id),
    .rd_state       (core2_rd_state),
    .rd_nodata      (core2_rd_nodata),
    .bus_req_valid  (c0_port_req_valid[2]),
    .bus_req_ready  (c0_port_req_ready[2]),
    .bus_req_addr   (c0_port_req_addr[2]),
    .bus_req_op     (c0_port_req_op[2]),
    .bus_req_id     (c0_port_req_id[2]),
    .bus_snp_valid  (c0_port_snp_valid[2]),
    .bus_snp_ready  (c0_port_snp_ready[2]),
    .bus_snp_addr   (c0_port_snp_addr),
    .bus_snp_op     (c0_port_snp_op),
    .bus_rsp_valid  (c0_port_rsp_valid[2]),
    .bus_rsp_ready  (c0_port_rsp_ready[2]),
    .bus_rsp_status (c0_port_rsp_status[2]),
    .bus_wd_valid   (c0_port_wd_valid[2]),
    .bus_wd_ready   (c0_port_wd_ready[2]),
    .bus_wd_data    (c0_port_wd_data[2]),
    .bus_wd_last    (c0_port_wd_last[2]),
    .bus_wd_void    (c0_port_wd_void[2]),
    .bus_rd_valid   (c0_port_rd_valid[2]),
    .bus_rd_ready   (c0_port_rd_ready[2]),
    .bus_rd_data    (c0_port_rd_data[2]),
    .bus_rd_last    (c0_port_rd_last[2]),
    .bus_rd_id      (c0_port_rd_id[2]),
    .bus_rd_state   (c0_port_rd_state[2]),
    .bus_rd_nodata  (c0_port_rd_nodata[2]),
    .bus_snp_taken  (c0_port_snp_taken[2]),
    .bus_go_taken   (c0_port_go_taken[2]),
    .bus_fill_taken (c0_port_fill_taken[2])
  );

  scu_core_port u_port3 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .req_valid      (core3_req_valid),
    .req_ready      (core3_req_ready),
    .req_addr       (core3_req_addr),
    .req_op         (core3_req_op),
    .req_id         (core3_req_id),
    .snp_valid      (core3_snp_valid),
    .snp_ready      (core3_snp_ready),
    .snp_addr       (core3_snp_addr),
    .snp_op         (core3_snp_op),
    .rsp_valid      (core3_rsp_valid),
    .rsp_ready      (core3_rsp_ready),
    .rsp_status     (core3_rsp_status),
    .wd_valid       (core3_wd_valid),
    .wd_ready       (core3_wd_ready),
    .wd_data        (core3_wd_data),
    .wd_last        (core3_wd_last),
    .wd_void        (core3_wd_void),
    .rd_valid       (core3_rd_valid),
    .rd_ready       (core3_rd_ready),
    .rd_data        (core3_rd_data),
    .rd_last        (core3_rd_last),
    .rd_id          (core3_rd_id),
    .rd_state       (core3_rd_state),
    .rd_nodata      (core3_rd_nodata),
    .bus_req_valid  (c0_port_req_valid[3]),
    .bus_req_ready  (c0_port_req_ready[3]),
    .bus_req_addr   (c0_port_req_addr[3]),
    .bus_req_op     (c0_port_req_op[3]),
    .bus_req_id     (c0_port_req_id[3]),
    .bus_snp_valid  (c0_port_snp_valid[3]),
    .bus_snp_ready  (c0_port_snp_ready[3]),
    .bus_snp_addr   (c0_port_snp_addr),
    .bus_snp_op     (c0_port_snp_op),
    .bus_rsp_valid  (c0_port_rsp_valid[3]),
    .bus_rsp_ready  (c0_port_rsp_ready[3]),
    .bus_rsp_status (c0_port_rsp_status[3]),
    .bus_wd_valid   (c0_port_wd_valid[3]),
    .bus_wd_ready   (c0_port_wd_ready[3]),
    .bus_wd_data    (c0_port_wd_data[3]),
    .bus_wd_last    (c0_port_wd_last[3]),
    .bus_wd_void    (c0_port_wd_void[3]),
    .bus_rd_valid   (c0_port_rd_valid[3]),
    .bus_rd_ready   (c0_port_rd_ready[3]),
    .bus_rd_data    (c0_port_rd_data[3]),
    .bus_rd_last    (c0_port_rd_last[3]),
    .bus_rd_id      (c0_port_rd_id[3]),
    .bus_rd_state   (c0_port_rd_state[3]),
    .bus_rd_nodata  (c0_port_rd_nodata[3]),
    .bus_snp_taken  (c0_port_snp_taken[3]),
    .bus_go_taken   (c0_port_go_taken[3]),
    .bus_fill_taken (c0_port_fill_taken[3])
  );

  scu_core_port u_port4 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .req_valid      (core4_req_valid),
    .req_ready      (core4_req_ready),
    .req_addr       (core4_req_addr),
    .req_op         (core4_req_op),
    .req_id         (core4_req_id),
    .snp_valid      (core4_snp_valid),
    .snp_ready      (core4_snp_ready),
    .snp_addr       (core4_snp_addr),
    .snp_op         (core4_snp_op),
    .rsp_valid      (core4_rsp_valid),
    .rsp_ready      (core4_rsp_ready),
    .rsp_status     (core4_rsp_status),
    .wd_valid       (core4_wd_valid),
    .wd_ready       (core4_wd_ready),
    .wd_data        (core4_wd_data),
    .wd_last        (core4_wd_last),
    .wd_void        (core4_wd_void),
    .rd_valid       (core4_rd_valid),
    .rd_ready       (core4_rd_ready),
    .rd_data        (core4_rd_data),
    .rd_last        (core4_rd_last),
    .rd_id          (core4_rd_id),
    .rd_state       (core4_rd_state),
    .rd_nodata      (core4_rd_nodata),
    .bus_req_valid  (c1_port_req_valid[0]),
    .bus_req_ready  (c1_port_req_ready[0]),
    .bus_req_addr   (c1_port_req_addr[0]),
    .bus_req_op     (c1_port_req_op[0]),
    .bus_req_id     (c1_port_req_id[0]),
    .bus_snp_valid  (c1_port_snp_valid[0]),
    .bus_snp_ready  (c1_port_snp_ready[0]),
    .bus_snp_addr   (c1_port_snp_addr),
    .bus_snp_op     (c1_port_snp_op),
    .bus_rsp_valid  (c1_port_rsp_valid[0]),
    .bus_rsp_ready  (c1_port_rsp_ready[0]),
    .bus_rsp_status (c1_port_rsp_status[0]),
    .bus_wd_valid   (c1_port_wd_valid[0]),
    .bus_wd_ready   (c1_port_wd_ready[0]),
    .bus_wd_data    (c1_port_wd_data[0]),
    .bus_wd_last    (c1_port_wd_last[0]),
    .bus_wd_void    (c1_port_wd_void[0]),
    .bus_rd_valid   (c1_port_rd_valid[0]),
    .bus_rd_ready   (c1_port_rd_ready[0]),
    .bus_rd_data    (c1_port_rd_data[0]),
    .bus_rd_last    (c1_port_rd_last[0]),
    .bus_rd_id      (c1_port_rd_id[0]),
    .bus_rd_state   (c1_port_rd_state[0]),
    .bus_rd_nodata  (c1_port_rd_nodata[0]),
    .bus_snp_taken  (c1_port_snp_taken[0]),
    .bus_go_taken   (c1_port_go_taken[0]),
    .bus_fill_taken (c1_port_fill_taken[0])
  );

  scu_core_port u_port5 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .req_valid      (core5_req_valid),
    .req_ready      (core5_req_ready),
    .req_addr       (core5_req_addr),
    .req_op         (core5_req_op),
    .req_id         (core5_req_id),
    .snp_valid      (core5_snp_valid),
    .snp_ready      (core5_snp_ready),
    .snp_addr       (core5_snp_addr),
    .snp_op         (core5_snp_op),
    .rsp_valid      (core5_rsp_valid),
    .rsp_ready      (core5_rsp_ready),
    .rsp_status     (core5_rsp_status),
    .wd_valid       (core5_wd_valid),
    .wd_ready       (core5_wd_ready),
    .wd_data        (core5_wd_data),
    .wd_last        (core5_wd_last),
    .wd_void        (core5_wd_void),
    .rd_valid       (core5_rd_valid),
    .rd_ready       (core5_rd_ready),
    .rd_data        (core5_rd_data),
    .rd_last        (core5_rd_last),
    .rd_id          (core5_rd_id),
    .rd_state       (core5_rd_state),
    .rd_nodata      (core5_rd_nodata),
    .bus_req_valid  (c1_port_req_valid[1]),
    .bus_req_ready  (c1_port_req_ready[1]),
    .bus_req_addr   (c1_port_req_addr[1]),
    .bus_req_op     (c1_port_req_op[1]),
    .bus_req_id     (c1_port_req_id[1]),
    .bus_snp_valid  (c1_port_snp_valid[1]),
    .bus_snp_ready  (c1_port_snp_ready[1]),
    .bus_snp_addr   (c1_port_snp_addr),
    .bus_snp_op     (c1_port_snp_op),
    .bus_rsp_valid  (c1_port_rsp_valid[1]),
    .bus_rsp_ready  (c1_port_rsp_ready[1]),
    .bus_rsp_status (c1_port_rsp_status[1]),
    .bus_wd_valid   (c1_port_wd_valid[1]),
    .bus_wd_ready   (c1_port_wd_ready[1]),
    .bus_wd_data    (c1_port_wd_data[1]),
    .bus_wd_last    (c1_port_wd_last[1]),
    .bus_wd_void    (c1_port_wd_void[1]),
    .bus_rd_valid   (c1_port_rd_valid[1]),
    .bus_rd_ready   (c1_port_rd_ready[1]),
    .bus_rd_data    (c1_port_rd_data[1]),
    .bus_rd_last    (c1_port_rd_last[1]),
    .bus_rd_id      (c1_port_rd_id[1]),
    .bus_rd_state   (c1_port_rd_state[1]),
    .bus_rd_nodata  (c1_port_rd_nodata[1]),
    .bus_snp_taken  (c1_port_snp_taken[1]),
    .bus_go_taken   (c1_port_go_taken[1]),
    .bus_fill_taken (c1_port_fill_taken[1])
  );

  scu_core_port u_port6 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .req_valid      (core6_req_valid),
    .req_ready      (core6_req_ready),
    .req_addr       (core6_req_addr),
    .req_op         (core6_req_op),
    .req_id         (core6_req_id),
    .snp_valid      (core6_snp_valid),
    .snp_ready      (core6_snp_ready),
    .snp_addr       (core6_snp_addr),
    .snp_op         (core6_snp_op),
    .rsp_valid      (core6_rsp_valid),
    .rsp_ready      (core6_rsp_ready),
    .rsp_status     (core6_rsp_status),
    .wd_valid       (core6_wd_valid),
    .wd_ready       (core6_wd_ready),
    .wd_data        (core6_wd_data),
    .wd_last        (core6_wd_last),
    .wd_void        (core6_wd_void),
    .rd_valid       (core6_rd_valid),
    .rd_ready       (core6_rd_ready),
    .rd_data        (core6_rd_data),
    .rd_last        (core6_rd_last),
    .rd_id          (core6_rd_id),
    .rd_state       (core6_rd_state),
    .rd_nodata      (core6_rd_nodata),
    .bus_req_valid  (c1_port_req_valid[2]),
    .bus_req_ready  (c1_port_req_ready[2]),
    .bus_req_addr   (c1_port_req_addr[2]),
    .bus_req_op     (c1_port_req_op[2]),
    .bus_req_id     (c1_port_req_id[2]),
    .bus_snp_valid  (c1_port_snp_valid[2]),
    .bus_snp_ready  (c1_port_snp_ready[2]),
    .bus_snp_addr   (c1_port_snp_addr),
    .bus_snp_op     (c1_port_snp_op),
    .bus_rsp_valid  (c1_port_rsp_valid[2]),
    .bus_rsp_ready  (c1_port_rsp_ready[2]),
    .bus_rsp_status (c1_port_rsp_status[2]),
    .bus_wd_valid   (c1_port_wd_valid[2]),
    .bus_wd_ready   (c1_port_wd_ready[2]),
    .bus_wd_data    (c1_port_wd_data[2]),
    .bus_wd_last    (c1_port_wd_last[2]),
    .bus_wd_void    (c1_port_wd_void[2]),
    .bus_rd_valid   (c1_port_rd_valid[2]),
    .bus_rd_ready   (c1_port_rd_ready[2]),
    .bus_rd_data    (c1_port_rd_data[2]),
    .bus_rd_last    (c1_port_rd_last[2]),
    .bus_rd_id      (c1_port_rd_id[2]),
    .bus_rd_state   (c1_port_rd_state[2]),
    .bus_rd_nodata  (c1_port_rd_nodata[2]),
    .bus_snp_taken  (c1_port_snp_taken[2]),
    .bus_go_taken   (c1_port_go_taken[2]),
    .bus_fill_taken (c1_port_fill_taken[2])
  );

  scu_core_port u_port7 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .req_valid      (core7_req_valid),
    .req_ready      (core7_req_ready),
    .req_addr       (core7_req_addr),
    .req_op         (core7_req_op),
    .req_id         (core7_req_id),
    .snp_valid      (core7_snp_valid),
    .snp_ready      (core7_snp_ready),
    .snp_addr       (core7_snp_addr),
    .snp_op         (core7_snp_op),
    .rsp_valid      (core7_rsp_valid),
    .rsp_ready      (core7_rsp_ready),
    .rsp_status     (core7_rsp_status),
    .wd_valid       (core7_wd_valid),
    .wd_ready       (core7_wd_ready),
    .wd_data        (core7_wd_data),
    .wd_last        (core7_wd_last),
    .wd_void        (core7_wd_void),
    .rd_valid       (core7_rd_valid),
    .rd_ready       (core7_rd_ready),
    .rd_data        (core7_rd_data),
    .rd_last        (core7_rd_last),
    .rd_id          (core7_rd_id),
    .rd_state       (core7_rd_state),
    .rd_nodata      (core7_rd_nodata),
    .bus_req_valid  (c1_port_req_valid[3]),
    .bus_req_ready  (c1_port_req_ready[3]),
    .bus_req_addr   (c1_port_req_addr[3]),
    .bus_req_op     (c1_port_req_op[3]),
    .bus_req_id     (c1_port_req_id[3]),
    .bus_snp_valid  (c1_port_snp_valid[3]),
    .bus_snp_ready  (c1_port_snp_ready[3]),
    .bus_snp_addr   (c1_port_snp_addr),
    .bus_snp_op     (c1_port_snp_op),
    .bus_rsp_valid  (c1_port_rsp_valid[3]),
    .bus_rsp_ready  (c1_port_rsp_ready[3]),
    .bus_rsp_status (c1_port_rsp_status[3]),
    .bus_wd_valid   (c1_port_wd_valid[3]),
    .bus_wd_ready   (c1_port_wd_ready[3]),
    .bus_wd_data    (c1_port_wd_data[3]),
    .bus_wd_last    (c1_port_wd_last[3]),
    .bus_wd_void    (c1_port_wd_void[3]),
    .bus_rd_valid   (c1_port_rd_valid[3]),
    .bus_rd_ready   (c1_port_rd_ready[3]),
    .bus_rd_data    (c1_port_rd_data[3]),
    .bus_rd_last    (c1_port_rd_last[3]),
    .bus_rd_id      (c1_port_rd_id[3]),
    .bus_rd_state   (c1_port_rd_state[3]),
    .bus_rd_nodata  (c1_port_rd_nodata[3]),
    .bus_snp_taken  (c1_port_snp_taken[3]),
    .bus_go_taken   (c1_port_go_taken[3]),
    .bus_fill_taken (c1_port_fill_taken[3])
  );

  // ---------------------------------------------------------------------------
  // Cluster 0
  // ---------------------------------------------------------------------------

  scu_local_bus #(.CLUSTER(0)) u_local0 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .port_req_valid     (c0_port_req_valid),
    .port_req_ready     (c0_port_req_ready),
    .port_req_addr      (c0_port_req_addr),
    .port_req_op        (c0_port_req_op),
    .port_req_id        (c0_port_req_id),
    .port_snp_valid     (c0_port_snp_valid),
    .port_snp_ready     (c0_port_snp_ready),
    .port_snp_addr      (c0_port_snp_addr),
    .port_snp_op        (c0_port_snp_op),
    .port_rsp_valid     (c0_port_rsp_valid),
    .port_rsp_ready     (c0_port_rsp_ready),
    .port_rsp_status    (c0_port_rsp_status),
    .port_wd_valid      (c0_port_wd_valid),
    .port_wd_ready      (c0_port_wd_ready),
    .port_wd_data       (c0_port_wd_data),
    .port_wd_last       (c0_port_wd_last),
    .port_wd_void       (c0_port_wd_void),
    .port_rd_valid      (c0_port_rd_valid),
    .port_rd_ready      (c0_port_rd_ready),
    .port_rd_data       (c0_port_rd_data),
    .port_rd_last       (c0_port_rd_last),
    .port_rd_id         (c0_port_rd_id),
    .port_rd_state      (c0_port_rd_state),
    .port_rd_nodata     (c0_port_rd_nodata),
    .port_snp_taken     (c0_port_snp_taken),
    .port_go_taken      (c0_port_go_taken),
    .port_fill_taken    (c0_port_fill_taken),
    .breq_valid         (c0_breq_valid),
    .breq_ready         (c0_breq_ready),
    .breq_wb_ready      (c0_breq_wb_ready),
    .breq_addr          (c0_breq_addr),
    .breq_op            (c0_breq_op),
    .breq_core          (c0_breq_core),
    .breq_id            (c0_breq_id),
    .bsnp_valid         (c0_bsnp_valid),
    .bsnp_ready         (c0_bsnp_ready),
    .bsnp_addr          (c0_bsnp_addr),
    .bsnp_kind          (c0_bsnp_kind),
    .bsnp_entry         (c0_bsnp_entry),
    .bsnp_core          (c0_bsnp_core),
    .bsnp_id            (c0_bsnp_id),
    .bsnp_answer_valid  (c0_bsnp_answer_valid),
    .bsnp_answer_data   (c0_bsnp_answer_data),
    .bsnp_release_valid (c0_bsnp_release_valid),
    .bsnp_release_send  (c0_bsnp_release_send),
    .bsnp_supplied      (c0_bsnp_supplied),
    .go_valid           (c0_go_valid),
    .go_ready           (c0_go_ready),
    .go_core            (c0_go_core),
    .go_id              (c0_go_id),
    .go_addr            (c0_go_addr),
    .go_line            (c0_go_line),
    .bwr_valid          (c0_bwr_valid),
    .bwr_line           (c0_bwr_line),
    .bwr_beat           (c0_bwr_beat),
    .bwr_data           (c0_bwr_data),
    .bwr_void           (c0_bwr_void),
    .bwr_copy           (c0_bwr_copy),
    .copy_release       (c0_copy_release),
    .bline_valid        (c0_bline_valid),
    .bline_ready        (c0_bline_ready),
    .bline_data         (c0_bline_data),
    .bline_last         (c0_bline_last),
    .bline_to_req       (c0_bline_to_req),
    .bline_core         (c0_bline_core),
    .bline_id           (c0_bline_id),
    .bline_state        (c0_bline_state),
    .bline_to_mem       (c0_bline_to_mem),
    .bline_entry        (c0_bline_entry),
    .snp_valid          (c0_snp_valid),
    .snp_ready          (c0_snp_ready),
    .snp_addr           (c0_snp_addr),
    .snp_op             (c0_snp_op),
    .snp_targets        (c0_snp_targets),
    .snp_entry          (c0_snp_entry),
    .snp_core           (c0_snp_core),
    .snp_id             (c0_snp_id),
    .snp_kind           (c0_snp_kind),
    .crsp_valid         (c0_crsp_valid),
    .crsp_ready         (c0_crsp_ready),
    .crsp_entry         (c0_crsp_entry),
    .crsp_supplied      (c0_crsp_supplied),
    .crsp_dirty         (c0_crsp_dirty),
    .gout_valid         (c0_gout_valid),
    .gout_ready         (c0_gout_ready),
    .gout_data          (c0_gout_data),
    .gout_last          (c0_gout_last),
    .gout_entry         (c0_gout_entry),
    .gout_to_core       (c0_gout_to_core),
    .gout_core          (c0_gout_core),
    .gout_id            (c0_gout_id),
    .gout_state         (c0_gout_state),
    .gout_to_mem        (c0_gout_to_mem),
    .gin_valid          (c0_gin_valid),
    .gin_ready          (c0_gin_ready),
    .gin_data           (c0_gin_data),
    .gin_last           (c0_gin_last),
    .gin_nodata         (c0_gin_nodata),
    .gin_core           (c0_gin_core),
    .gin_id             (c0_gin_id),
    .gin_state          (c0_gin_state),
    .gin_entry          (c0_gin_entry),
    .fdone_valid        (c0_fdone_valid),
    .fdone_entry        (c0_fdone_entry),
    .proto_events       (c0_proto_events),
    .voter_error        (c0_local_voter_error)
  );

  scu_bridge #(.CLUSTER(0)) u_bridge0 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .breq_valid         (c0_breq_valid),
    .breq_ready         (c0_breq_ready),
    .breq_wb_ready      (c0_breq_wb_ready),
    .breq_addr          (c0_breq_addr),
    .breq_op            (c0_breq_op),
    .breq_core          (c0_breq_core),
    .breq_id            (c0_breq_id),
    .bsnp_valid         (c0_bsnp_valid),
    .bsnp_ready         (c0_bsnp_ready),
    .bsnp_addr          (c0_bsnp_addr),
    .bsnp_kind          (c0_bsnp_kind),
    .bsnp_entry         (c0_bsnp_entry),
    .bsnp_core          (c0_bsnp_core),
    .bsnp_id            (c0_bsnp_id),
    .bsnp_answer_valid  (c0_bsnp_answer_valid),
    .bsnp_answer_data   (c0_bsnp_answer_data),
    .bsnp_release_valid (c0_bsnp_release_valid),
    .bsnp_release_send  (c0_bsnp_release_send),
    .bsnp_supplied      (c0_bsnp_supplied),
    .go_valid           (c0_go_valid),
    .go_ready           (c0_go_ready),
    .go_core            (c0_go_core),
    .go_id              (c0_go_id),
    .go_addr            (c0_go_addr),
    .go_line            (c0_go_line),
    .bwr_valid          (c0_bwr_valid),
    .bwr_line           (c0_bwr_line),
    .bwr_beat           (c0_bwr_beat),
    .bwr_data           (c0_bwr_data),
    .bwr_void           (c0_bwr_void),
    .bwr_copy           (c0_bwr_copy),
    .copy_release       (c0_copy_release),
    .copy_promise       (copy_promise[1:0]),
    .copy_room          (copy_room[1:0]),
    .bline_valid        (c0_bline_valid),
    .bline_ready        (c0_bline_ready),
    .bline_data         (c0_bline_data),
    .bline_last         (c0_bline_last),
    .bline_to_req       (c0_bline_to_req),
    .bline_core         (c0_bline_core),
    .bline_id           (c0_bline_id),
    .bline_state        (c0_bline_state),
    .bline_to_mem       (c0_bline_to_mem),
    .bline_entry        (c0_bline_entry),
    .gq_valid           (c0_gq_valid),
    .gq_ready           (c0_gq_ready),
    .gq_addr            (c0_gq_addr),
    .gq_op              (c0_gq_op),
    .gq_core            (c0_gq_core),
    .gq_id              (c0_gq_id),
    .gq_buf_hit         (c0_gq_buf_hit),
    .gq_buf_line        (c0_gq_buf_line),
    .gq_slot            (c0_gq_slot),
    .gres_valid         (c0_gres_valid),
    .gres_slot          (c0_gres_slot),
    .gres_accept        (c0_gres_accept),
    .entry_freed        (c0_entry_freed),
    .wd_room            (wd_room),
    .bcmd_valid         (c0_bcmd_valid),
    .bcmd_ready         (c0_bcmd_ready),
    .bcmd_line          (c0_bcmd_line),
    .bcmd_drain         (c0_bcmd_drain),
    .bcmd_entry         (c0_bcmd_entry),
    .bcmd_core          (c0_bcmd_core),
    .bcmd_id            (c0_bcmd_id),
    .bcmd_state         (c0_bcmd_state),
    .bcmd_mem           (c0_bcmd_mem),
    .inject_buffer      (inject_buffer),
    .buf_ce             (c0_buf_ce),
    .buf_ue             (c0_buf_ue),
    .buf_ue_addr        (c0_buf_ue_addr)
  );

  // ---------------------------------------------------------------------------
  // Cluster 1
  // ---------------------------------------------------------------------------

  scu_local_bus #(.CLUSTER(1)) u_local1 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .port_req_valid     (c1_port_req_valid),
    .port_req_ready     (c1_port_req_ready),
    .port_req_addr      (c1_port_req_addr),
    .port_req_op        (c1_port_req_op),
    .port_req_id        (c1_port_req_id),
    .port_snp_valid     (c1_port_snp_valid),
    .port_snp_ready     (c1_port_snp_ready),
    .port_snp_addr      (c1_port_snp_addr),
    .port_snp_op        (c1_port_snp_op),
    .port_rsp_valid     (c1_port_rsp_valid),
    .port_rsp_ready     (c1_port_rsp_ready),
    .port_rsp_status    (c1_port_rsp_status),
    .port_wd_valid      (c1_port_wd_valid),
    .port_wd_ready      (c1_port_wd_ready),
    .port_wd_data       (c1_port_wd_data),
    .port_wd_last       (c1_port_wd_last),
    .port_wd_void       (c1_port_wd_void),
    .port_rd_valid      (c1_port_rd_valid),
    .port_rd_ready      (c1_port_rd_ready),
    .port_rd_data       (c1_port_rd_data),
    .port_rd_last       (c1_port_rd_last),
    .port_rd_id         (c1_port_rd_id),
    .port_rd_state      (c1_port_rd_state),
    .port_rd_nodata     (c1_port_rd_nodata),
    .port_snp_taken     (c1_port_snp_taken),
    .port_go_taken      (c1_port_go_taken),
    .port_fill_taken    (c1_port_fill_taken),
    .breq_valid         (c1_breq_valid),
    .breq_ready         (c1_breq_ready),
    .breq_wb_ready      (c1_breq_wb_ready),
    .breq_addr          (c1_breq_addr),
    .breq_op            (c1_breq_op),
    .breq_core          (c1_breq_core),
    .breq_id            (c1_breq_id),
    .bsnp_valid         (c1_bsnp_valid),
    .bsnp_ready         (c1_bsnp_ready),
    .bsnp_addr          (c1_bsnp_addr),
    .bsnp_kind          (c1_bsnp_kind),
    .bsnp_entry         (c1_bsnp_entry),
    .bsnp_core          (c1_bsnp_core),
    .bsnp_id            (c1_bsnp_id),
    .bsnp_answer_valid  (c1_bsnp_answer_valid),
    .bsnp_answer_data   (c1_bsnp_answer_data),
    .bsnp_release_valid (c1_bsnp_release_valid),
    .bsnp_release_send  (c1_bsnp_release_send),
    .bsnp_supplied      (c1_bsnp_supplied),
    .go_valid           (c1_go_valid),
    .go_ready           (c1_go_ready),
    .go_core            (c1_go_core),
    .go_id              (c1_go_id),
    .go_addr            (c1_go_addr),
    .go_line            (c1_go_line),
    .bwr_valid          (c1_bwr_valid),
    .bwr_line           (c1_bwr_line),
    .bwr_beat           (c1_bwr_beat),
    .bwr_data           (c1_bwr_data),
    .bwr_void           (c1_bwr_void),
    .bwr_copy           (c1_bwr_copy),
    .copy_release       (c1_copy_release),
    .bline_valid        (c1_bline_valid),
    .bline_ready        (c1_bline_ready),
    .bline_data         (c1_bline_data),
    .bline_last         (c1_bline_last),
    .bline_to_req       (c1_bline_to_req),
    .bline_core         (c1_bline_core),
    .bline_id           (c1_bline_id),
    .bline_state        (c1_bline_state),
    .bline_to_mem       (c1_bline_to_mem),
    .bline_entry        (c1_bline_entry),
    .snp_valid          (c1_snp_valid),
    .snp_ready          (c1_snp_ready),
    .snp_addr           (c1_snp_addr),
    .snp_op             (c1_snp_op),
    .snp_targets        (c1_snp_targets),
    .snp_entry          (c1_snp_entry),
    .snp_core           (c1_snp_core),
    .snp_id             (c1_snp_id),
    .snp_kind           (c1_snp_kind),
    .crsp_valid         (c1_crsp_valid),
    .crsp_ready         (c1_crsp_ready),
    .crsp_entry         (c1_crsp_entry),
    .crsp_supplied      (c1_crsp_supplied),
    .crsp_dirty         (c1_crsp_dirty),
    .gout_valid         (c1_gout_valid),
    .gout_ready         (c1_gout_ready),
    .gout_data          (c1_gout_data),
    .gout_last          (c1_gout_last),
    .gout_entry         (c1_gout_entry),
    .gout_to_core       (c1_gout_to_core),
    .gout_core          (c1_gout_core),
    .gout_id            (c1_gout_id),
    .gout_state         (c1_gout_state),
    .gout_to_mem        (c1_gout_to_mem),
    .gin_valid          (c1_gin_valid),
    .gin_ready          (c1_gin_ready),
    .gin_data           (c1_gin_data),
    .gin_last           (c1_gin_last),
    .gin_nodata         (c1_gin_nodata),
    .gin_core           (c1_gin_core),
    .gin_id             (c1_gin_id),
    .gin_state          (c1_gin_state),
    .gin_entry          (c1_gin_entry),
    .fdone_valid        (c1_fdone_valid),
    .fdone_entry        (c1_fdone_entry),
    .proto_events       (c1_proto_events),
    .voter_error        (c1_local_voter_error)
  );

  scu_bridge #(.CLUSTER(1)) u_bridge1 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .breq_valid         (c1_breq_valid),
    .breq_ready         (c1_breq_ready),
    .breq_wb_ready      (c1_breq_wb_ready),
    .breq_addr          (c1_breq_addr),
    .breq_op            (c1_breq_op),
    .breq_core          (c1_breq_core),
    .breq_id            (c1_breq_id),
    .bsnp_valid         (c1_bsnp_valid),
    .bsnp_ready         (c1_bsnp_ready),
    .bsnp_addr          (c1_bsnp_addr),
    .bsnp_kind          (c1_bsnp_kind),
    .bsnp_entry         (c1_bsnp_entry),
    .bsnp_core          (c1_bsnp_core),
    .bsnp_id            (c1_bsnp_id),
    .bsnp_answer_valid  (c1_bsnp_answer_valid),
    .bsnp_answer_data   (c1_bsnp_answer_data),
    .bsnp_release_valid (c1_bsnp_release_valid),
    .bsnp_release_send  (c1_bsnp_release_send),
    .bsnp_supplied      (c1_bsnp_supplied),
    .go_valid           (c1_go_valid),
    .go_ready           (c1_go_ready),
    .go_core            (c1_go_core),
    .go_id              (c1_go_id),
    .go_addr            (c1_go_addr),
    .go_line            (c1_go_line),
    .bwr_valid          (c1_bwr_valid),
    .bwr_line           (c1_bwr_line),
    .bwr_beat           (c1_bwr_beat),
    .bwr_data           (c1_bwr_data),
    .bwr_void           (c1_bwr_void),
    .bwr_copy           (c1_bwr_copy),
    .copy_release       (c1_copy_release),
    .copy_promise       (copy_promise[3:2]),
    .copy_room          (copy_room[3:2]),
    .bline_valid        (c1_bline_valid),
    .bline_ready        (c1_bline_ready),
    .bline_data         (c1_bline_data),
    .bline_last         (c1_bline_last),
    .bline_to_req       (c1_bline_to_req),
    .bline_core         (c1_bline_core),
    .bline_id           (c1_bline_id),
    .bline_state        (c1_bline_state),
    .bline_to_mem       (c1_bline_to_mem),
    .bline_entry        (c1_bline_entry),
    .gq_valid           (c1_gq_valid),
    .gq_ready           (c1_gq_ready),
    .gq_addr            (c1_gq_addr),
    .gq_op              (c1_gq_op),
    .gq_core            (c1_gq_core),
    .gq_id              (c1_gq_id),
    .gq_buf_hit         (c1_gq_buf_hit),
    .gq_buf_line        (c1_gq_buf_line),
    .gq_slot            (c1_gq_slot),
    .gres_valid         (c1_gres_valid),
    .gres_slot          (c1_gres_slot),
    .gres_accept        (c1_gres_accept),
    .entry_freed        (c1_entry_freed),
    .wd_room            (wd_room),
    .bcmd_valid         (c1_bcmd_valid),
    .bcmd_ready         (c1_bcmd_ready),
    .bcmd_line          (c1_bcmd_line),
    .bcmd_drain         (c1_bcmd_drain),
    .bcmd_entry         (c1_bcmd_entry),
    .bcmd_core          (c1_bcmd_core),
    .bcmd_id            (c1_bcmd_id),
    .bcmd_state         (c1_bcmd_state),
    .bcmd_mem           (c1_bcmd_mem),
    .inject_buffer      (inject_buffer),
    .buf_ce             (c1_buf_ce),
    .buf_ue             (c1_buf_ue),
    .buf_ue_addr        (c1_buf_ue_addr)
  );

  // ---------------------------------------------------------------------------
  // Global side
  // ---------------------------------------------------------------------------

  scu_global_bus u_global (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .c0_gq_valid      (c0_gq_valid),
    .c0_gq_ready      (c0_gq_ready),
    .c0_gq_addr       (c0_gq_addr),
    .c0_gq_op         (c0_gq_op),
    .c0_gq_core       (c0_gq_core),
    .c0_gq_id         (c0_gq_id),
    .c0_gq_buf_hit    (c0_gq_buf_hit),
    .c0_gq_buf_line   (c0_gq_buf_line),
    .c0_gq_slot       (c0_gq_slot),
    .c0_gres_valid    (c0_gres_valid),
    .c0_gres_slot     (c0_gres_slot),
    .c0_gres_accept   (c0_gres_accept),
    .c0_entry_freed   (c0_entry_freed),
    .c0_bcmd_valid    (c0_bcmd_valid),
    .c0_bcmd_ready    (c0_bcmd_ready),
    .c0_bcmd_line     (c0_bcmd_line),
    .c0_bcmd_drain    (c0_bcmd_drain),
    .c0_bcmd_entry    (c0_bcmd_entry),
    .c0_bcmd_core     (c0_bcmd_core),
    .c0_bcmd_id       (c0_bcmd_id),
    .c0_bcmd_state    (c0_bcmd_state),
    .c0_bcmd_mem      (c0_bcmd_mem),
    .c0_snp_valid     (c0_snp_valid),
    .c0_snp_ready     (c0_snp_ready),
    .c0_snp_addr      (c0_snp_addr),
    .c0_snp_op        (c0_snp_op),
    .c0_snp_targets   (c0_snp_targets),
    .c0_snp_entry     (c0_snp_entry),
    .c0_snp_core      (c0_snp_core),
    .c0_snp_id        (c0_snp_id),
    .c0_snp_kind      (c0_snp_kind),
    .c0_crsp_valid    (c0_crsp_valid),
    .c0_crsp_ready    (c0_crsp_ready),
    .c0_crsp_entry    (c0_crsp_entry),
    .c0_crsp_supplied (c0_crsp_supplied),
    .c0_crsp_dirty    (c0_crsp_dirty),
    .c0_gout_valid    (c0_gout_valid),
    .c0_gout_ready    (c0_gout_ready),
    .c0_gout_data     (c0_gout_data),
    .c0_gout_last     (c0_gout_last),
    .c0_gout_entry    (c0_gout_entry),
    .c0_gout_to_core  (c0_gout_to_core),
    .c0_gout_core     (c0_gout_core),
    .c0_gout_id       (c0_gout_id),
    .c0_gout_state    (c0_gout_state),
    .c0_gout_to_mem   (c0_gout_to_mem),
    .c0_gin_valid     (c0_gin_valid),
    .c0_gin_ready     (c0_gin_ready),
    .c0_gin_data      (c0_gin_data),
    .c0_gin_last      (c0_gin_last),
    .c0_gin_nodata    (c0_gin_nodata),
    .c0_gin_core      (c0_gin_core),
    .c0_gin_id        (c0_gin_id),
    .c0_gin_state     (c0_gin_state),
    .c0_gin_entry     (c0_gin_entry),
    .c0_fdone_valid   (c0_fdone_valid),
    .c0_fdone_entry   (c0_fdone_entry),
    .c1_gq_valid      (c1_gq_valid),
    .c1_gq_ready      (c1_gq_ready),
    .c1_gq_addr       (c1_gq_addr),
    .c1_gq_op         (c1_gq_op),
    .c1_gq_core       (c1_gq_core),
    .c1_gq_id         (c1_gq_id),
    .c1_gq_buf_hit    (c1_gq_buf_hit),
    .c1_gq_buf_line   (c1_gq_buf_line),
    .c1_gq_slot       (c1_gq_slot),
    .c1_gres_valid    (c1_gres_valid),
    .c1_gres_slot     (c1_gres_slot),
    .c1_gres_accept   (c1_gres_accept),
    .c1_entry_freed   (c1_entry_freed),
    .c1_bcmd_valid    (c1_bcmd_valid),
    .c1_bcmd_ready    (c1_bcmd_ready),
    .c1_bcmd_line     (c1_bcmd_line),
    .c1_bcmd_drain    (c1_bcmd_drain),
    .c1_bcmd_entry    (c1_bcmd_entry),
    .c1_bcmd_core     (c1_bcmd_core),
    .c1_bcmd_id       (c1_bcmd_id),
    .c1_bcmd_state    (c1_bcmd_state),
    .c1_bcmd_mem      (c1_bcmd_mem),
    .c1_snp_valid     (c1_snp_valid),
    .c1_snp_ready     (c1_snp_ready),
    .c1_snp_addr      (c1_snp_addr),
    .c1_snp_op        (c1_snp_op),
    .c1_snp_targets   (c1_snp_targets),
    .c1_snp_entry     (c1_snp_entry),
    .c1_snp_core      (c1_snp_core),
    .c1_snp_id        (c1_snp_id),
    .c1_snp_kind      (c1_snp_kind),
    .c1_crsp_valid    (c1_crsp_valid),
    .c1_crsp_ready    (c1_crsp_ready),
    .c1_crsp_entry    (c1_crsp_entry),
    .c1_crsp_supplied (c1_crsp_supplied),
    .c1_crsp_dirty    (c1_crsp_dirty),
    .c1_gout_valid    (c1_gout_valid),
    .c1_gout_ready    (c1_gout_ready),
    .c1_gout_data     (c1_gout_data),
    .c1_gout_last     (c1_gout_last),
    .c1_gout_entry    (c1_gout_entry),
    .c1_gout_to_core  (c1_gout_to_core),
    .c1_gout_core     (c1_gout_core),
    .c1_gout_id       (c1_gout_id),
    .c1_gout_state    (c1_gout_state),
    .c1_gout_to_mem   (c1_gout_to_mem),
    .c1_gin_valid     (c1_gin_valid),
    .c1_gin_ready     (c1_gin_ready),
    .c1_gin_data      (c1_gin_data),
    .c1_gin_last      (c1_gin_last),
    .c1_gin_nodata    (c1_gin_nodata),
    .c1_gin_core      (c1_gin_core),
    .c1_gin_id        (c1_gin_id),
    .c1_gin_state     (c1_gin_state),
    .c1_gin_entry     (c1_gin_entry),
    .c1_fdone_valid   (c1_fdone_valid),
    .c1_fdone_entry   (c1_fdone_entry),
    .scrub_valid      (scrub_valid),
    .scrub_set        (scrub_set),
    .scrub_ready      (scrub_ready),
    .lookup_slot      (lookup_slot),
    .lk_next_valid    (lk_next_valid),
    .lk_next_set      (lk_next_set),
    .lk_valid         (lk_valid),
    .lk_scrub         (lk_scrub),
    .lk_op            (lk_op),
    .lk_addr          (lk_addr),
    .lk_core          (lk_core),
    .lk_id            (lk_id),
    .lk_buf_hit       (lk_buf_hit),
    .lk_buf_line      (lk_buf_line),
    .lk_slot          (lk_slot),
    .lk_cluster       (lk_cluster),
    .dec_valid        (dec_valid),
    .dec_cluster      (dec_cluster),
    .dec_slot         (dec_slot),
    .dec_accept       (dec_accept),
    .dec_req_alloc    (dec_req_alloc),
    .dec_req_entry    (dec_req_entry),
    .dec_req_core     (dec_req_core),
    .dec_req_id       (dec_req_id),
    .dec_req_snp      (dec_req_snp),
    .dec_vic_alloc    (dec_vic_alloc),
    .dec_vic_entry    (dec_vic_entry),
    .dec_vic_snp      (dec_vic_snp),
    .dec_bcmd_valid   (dec_bcmd_valid),
    .dec_bcmd_drain   (dec_bcmd_drain),
    .dec_bcmd_line    (dec_bcmd_line),
    .dec_bcmd_state   (dec_bcmd_state),
    .dec_bcmd_mem     (dec_bcmd_mem),
    .snp_room         (snp_room),
    .bcmd_room        (bcmd_room),
    .ift_freed        (ift_freed),
    .rsp_valid        (rsp_valid),
    .rsp_entry0       (rsp_entry0),
    .rsp_entry1       (rsp_entry1),
    .rsp_supplied     (rsp_supplied),
    .rsp_dirty        (rsp_dirty),
    .fill_done_valid  (fill_done_valid),
    .fill_done_entry0 (fill_done_entry0),
    .fill_done_entry1 (fill_done_entry1),
    .rd_done_valid    (rd_done_valid),
    .rd_done_entry    (rd_done_entry),
    .snp_rd_entry     (snp_rd_entry),
    .snp_rd_addr      (snp_rd_addr),
    .snp_rd_core      (snp_rd_core),
    .snp_rd_id        (snp_rd_id),
    .snp_rd_kind      (snp_rd_kind),
    .rx_rd_entry      (rx_rd_entry),
    .rx_rd_pending    (rx_rd_pending),
    .rx_rd_supplied   (rx_rd_supplied),
    .rx_rd_core       (rx_rd_core),
    .rx_rd_id         (rx_rd_id),
    .rx_rd_shared     (rx_rd_shared),
    .grant_valid      (grant_valid),
    .grant_entry      (grant_entry),
    .grant_core       (grant_core),
    .grant_id         (grant_id),
    .grant_taken      (grant_taken),
    .rx_valid         (rx_valid),
    .rx_data          (rx_data),
    .rx_last          (rx_last),
    .rx_tag           (rx_tag),
    .rx_pop           (rx_pop),
    .wr_valid         (wr_valid),
    .wr_data          (wr_data),
    .wr_last          (wr_last),
    .wr_entry         (wr_entry),
    .wr_addr          (wr_addr),
    .wr_ready         (wr_ready),
    .voter_error      (global_voter_error)
  );

  scu_directory u_directory (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .lookup_slot     (lookup_slot),
    .lk_next_valid   (lk_next_valid),
    .lk_next_set     (lk_next_set),
    .lk_valid        (lk_valid),
    .lk_scrub        (lk_scrub),
    .lk_op           (lk_op),
    .lk_addr         (lk_addr),
    .lk_core         (lk_core),
    .lk_id           (lk_id),
    .lk_buf_hit      (lk_buf_hit),
    .lk_buf_line     (lk_buf_line),
    .lk_slot         (lk_slot),
    .lk_cluster      (lk_cluster),
    .cmp_conflict    (cmp_conflict),
    .cmp_entry       (cmp_entry),
    .cmp_live_ways   (cmp_live_ways),
    .free_entry0     (free_entry0),
    .free_entry1     (free_entry1),
    .free_request_ok (free_request_ok),
    .free_drain_ok   (free_drain_ok),
    .snp_room        (snp_room),
    .bcmd_room       (bcmd_room),
    .copy_room       (copy_room),
    .copy_promise    (copy_promise),
    .mem_room        (mem_room),
    .wd_room         (wd_room),
    .wd_reserve      (wd_reserve),
    .rd_req_valid    (rd_req_valid),
    .rd_req_addr     (rd_req_addr),
    .rd_req_tag      (rd_req_tag),
    .dec_valid       (dec_valid),
    .dec_cluster     (dec_cluster),
    .dec_slot        (dec_slot),
    .dec_accept      (dec_accept),
    .dec_req_alloc   (dec_req_alloc),
    .dec_req_entry   (dec_req_entry),
    .dec_req_addr    (dec_req_addr),
    .dec_req_way     (dec_req_way),
    .dec_req_kind    (dec_req_kind),
    .dec_req_core    (dec_req_core),
    .dec_req_id      (dec_req_id),
    .dec_req_shared  (dec_req_shared),
    .dec_req_snp     (dec_req_snp),
    .dec_req_mem_rd  (dec_req_mem_rd),
    .dec_req_mem_wr  (dec_req_mem_wr),
    .dec_req_fill    (dec_req_fill),
    .dec_req_grant   (dec_req_grant),
    .dec_vic_alloc   (dec_vic_alloc),
    .dec_vic_entry   (dec_vic_entry),
    .dec_vic_addr    (dec_vic_addr),
    .dec_vic_snp     (dec_vic_snp),
    .dec_bcmd_valid  (dec_bcmd_valid),
    .dec_bcmd_drain  (dec_bcmd_drain),
    .dec_bcmd_line   (dec_bcmd_line),
    .dec_bcmd_state  (dec_bcmd_state),
    .dec_bcmd_mem    (dec_bcmd_mem),
    .inject_filter   (inject_filter),
    .filter_ce       (filter_ce),
    .filter_ue       (filter_ue),
    .filter_ue_set   (filter_ue_set),
    .scrub_ce        (scrub_ce)
  );

  scu_inflight u_inflight (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .lk_addr          (lk_addr),
    .cmp_conflict     (cmp_conflict),
    .cmp_entry        (cmp_entry),
    .cmp_live_ways    (cmp_live_ways),
    .free_entry0      (free_entry0),
    .free_entry1      (free_entry1),
    .free_request_ok  (free_request_ok),
    .free_drain_ok    (free_drain_ok),
    .dec_req_alloc    (dec_req_alloc),
    .dec_req_entry    (dec_req_entry),
    .dec_req_addr     (dec_req_addr),
    .dec_req_way      (dec_req_way),
    .dec_req_kind     (dec_req_kind),
    .dec_req_core     (dec_req_core),
    .dec_req_id       (dec_req_id),
    .dec_req_shared   (dec_req_shared),
    .dec_req_snp      (dec_req_snp),
    .dec_req_mem_rd   (dec_req_mem_rd),
    .dec_req_mem_wr   (dec_req_mem_wr),
    .dec_req_fill     (dec_req_fill),
    .dec_req_grant    (dec_req_grant),
    .dec_vic_alloc    (dec_vic_alloc),
    .dec_vic_entry    (dec_vic_entry),
    .dec_vic_addr     (dec_vic_addr),
    .dec_vic_snp      (dec_vic_snp),
    .rsp_valid        (rsp_valid),
    .rsp_entry0       (rsp_entry0),
    .rsp_entry1       (rsp_entry1),
    .rsp_supplied     (rsp_supplied),
    .rsp_dirty        (rsp_dirty),
    .fill_done_valid  (fill_done_valid),
    .fill_done_entry0 (fill_done_entry0),
    .fill_done_entry1 (fill_done_entry1),
    .rd_done_valid    (rd_done_valid),
    .rd_done_entry    (rd_done_entry),
    .wr_done_valid    (wr_done_valid),
    .wr_done_entry    (wr_done_entry),
    .snp_rd_entry     (snp_rd_entry),
    .snp_rd_addr      (snp_rd_addr),
    .snp_rd_core      (snp_rd_core),
    .snp_rd_id        (snp_rd_id),
    .snp_rd_kind      (snp_rd_kind),
    .rx_rd_entry      (rx_rd_entry),
    .rx_rd_pending    (rx_rd_pending),
    .rx_rd_supplied   (rx_rd_supplied),
    .rx_rd_core       (rx_rd_core),
    .rx_rd_id         (rx_rd_id),
    .rx_rd_shared     (rx_rd_shared),
    .grant_valid      (grant_valid),
    .grant_entry      (grant_entry),
    .grant_core       (grant_core),
    .grant_id         (grant_id),
    .grant_taken      (grant_taken),
    .ift_freed        (ift_freed),
    .voter_error      (inflight_voter_error)
  );

  scu_scrubber u_scrubber (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .init_done       (init_done),
    .scrub_enable    (scrub_enable),
    .scrub_valid     (scrub_valid),
    .scrub_set       (scrub_set),
    .scrub_ready     (scrub_ready),
    .scrub_ce        (scrub_ce),
    .scrub_corrected (scrub_corrected)
  );

  logic                                     frame_error;

  scu_mem_link u_mem_link (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .mem_req_valid  (mem_req_valid),
    .mem_req_addr   (mem_req_addr),
    .mem_req_write  (mem_req_write),
    .mem_req_tag    (mem_req_tag),
    .mem_req_credit (mem_req_credit),
    .mem_wd_valid   (mem_wd_valid),
    .mem_wd_data    (mem_wd_data),
    .mem_wd_last    (mem_wd_last),
    .mem_wd_credit  (mem_wd_credit),
    .mem_rd_valid   (mem_rd_valid),
    .mem_rd_data    (mem_rd_data),
    .mem_rd_last    (mem_rd_last),
    .mem_rd_tag     (mem_rd_tag),
    .mem_rd_credit  (mem_rd_credit),
    .rd_req_valid   (rd_req_valid),
    .rd_req_addr    (rd_req_addr),
    .rd_req_tag     (rd_req_tag),
    .mem_room       (mem_room),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .rx_last        (rx_last),
    .rx_tag         (rx_tag),
    .rx_pop         (rx_pop),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_last        (wr_last),
    .wr_entry       (wr_entry),
    .wr_addr        (wr_addr),
    .wr_ready       (wr_ready),
    .wd_reserve     (wd_reserve),
    .wd_room        (wd_room),
    .wr_done_valid  (wr_done_valid),
    .wr_done_entry  (wr_done_entry),
    .voter_error    (mem_link_voter_error),
    .frame_error    (frame_error)
  );

  // ---------------------------------------------------------------------------
  // Control and status
  // ---------------------------------------------------------------------------

  assign voter_mismatch = c0_local_voter_error
                        | c1_local_voter_error
                        | global_voter_error
                        | inflight_voter_error
                        | mem_link_voter_error;

  // The register map has no scrub count, so the scrubber's count stays unread.
  logic unused_scrub_corrected;
  assign unused_scrub_corrected = ^scrub_corrected;

  scu_csr u_csr (
    .clk_core        (clk_core),
    .clk_axi         (clk_axi),
    .rst_status_n    (status_rst_n),
    .rst_axi_n       (rst_axi_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .irq_err         (irq_err),
    .init_done       (init_done),
    .filter_ce       (filter_ce),
    .filter_ue       (filter_ue),
    .filter_ue_set   (filter_ue_set),
    .c0_buf_ce       (c0_buf_ce),
    .c0_buf_ue       (c0_buf_ue),
    .c0_buf_ue_addr  (c0_buf_ue_addr),
    .c1_buf_ce       (c1_buf_ce),
    .c1_buf_ue       (c1_buf_ue),
    .c1_buf_ue_addr  (c1_buf_ue_addr),
    .c0_proto_events (c0_proto_events),
    .c1_proto_events (c1_proto_events),
    .voter_mismatch  (voter_mismatch),
    .frame_error     (frame_error),
    .scrub_enable    (scrub_enable),
    .inject_filter   (inject_filter),
    .inject_buffer   (inject_buffer)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after placement, so the RTL ties the outputs low.
  assign scan_out = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

endmodule

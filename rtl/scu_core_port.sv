// =============================================================================
// scu_core_port.sv    Edge registers and skid buffers of one core
// =============================================================================

module scu_core_port
  import scu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                init_done,

  // Core request
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [ADDR_W-1:0]   req_addr,
  input  logic [2:0]          req_op,
  input  logic [1:0]          req_id,

  // Core snoop
  output logic                snp_valid,
  input  logic                snp_ready,
  output logic [ADDR_W-1:0]   snp_addr,
  output logic [1:0]          snp_op,

  // Core snoop response
  input  logic                rsp_valid,
  output logic                rsp_ready,
  input  logic [1:0]          rsp_status,

  // Core write data
  input  logic                wd_valid,
  output logic                wd_ready,
  input  logic [DATA_W-1:0]   wd_data,
  input  logic                wd_last,
  input  logic                wd_void,

  // Core read data
  output logic                rd_valid,
  input  logic                rd_ready,
  output logic [DATA_W-1:0]   rd_data,
  output logic                rd_last,
  output logic [1:0]          rd_id,
  output logic [1:0]          rd_state,
  output logic                rd_nodata,

  // Local bus request
  output logic                bus_req_valid,
  input  logic                bus_req_ready,
  output logic [ADDR_W-1:0]   bus_req_addr,
  output logic [2:0]          bus_req_op,
  output logic [1:0]          bus_req_id,

  // Local bus snoop
  input  logic                bus_snp_valid,
  output logic                bus_snp_ready,
  input  logic [ADDR_W-1:0]   bus_snp_addr,
  input  logic [1:0]          bus_snp_op,

  // Local bus snoop response
  output logic                bus_rsp_valid,
  input  logic                bus_rsp_ready,
  output logic [1:0]          bus_rsp_status,

  // Local bus write data
  output logic                bus_wd_valid,
  input  logic                bus_wd_ready,
  output logic [DATA_W-1:0]   bus_wd_data,
  output logic                bus_wd_last,
  output logic                bus_wd_void,

  // Local bus read data
  input  logic                bus_rd_valid,
  output logic                bus_rd_ready,
  input  logic [DATA_W-1:0]   bus_rd_data,
  input  logic                bus_rd_last,
  input  logic [1:0]          bus_rd_id,
  input  logic [1:0]          bus_rd_state,
  input  logic                bus_rd_nodata,

  // Handshakes seen at the core pins
  output logic                bus_snp_taken,
  output logic                bus_go_taken,
  output logic                bus_fill_taken
);

  localparam int REQ_W = ADDR_W + 5;
  localparam int WD_W  = DATA_W + 2;
  localparam int SNP_W = ADDR_W + 2;
  localparam int RD_W  = DATA_W + 6;

  logic [REQ_W-1:0] req_word;
  logic [WD_W-1:0]  wd_word;
  logic [SNP_W-1:0] snp_word;
  logic [RD_W-1:0]  rd_word;

  // Request skid buffer
  scu_skid_buffer #(.WIDTH(REQ_W)) u_req (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (init_done),
    .in_valid  (req_valid),
    .in_ready  (req_ready),
    .in_data   ({req_addr, req_op, req_id}),
    .out_valid (bus_req_valid),
    .out_ready (bus_req_ready),
    .out_data  (req_word)
  );

  assign {bus_req_addr, bus_req_op, bus_req_id} = req_word;

  // Snoop response skid buffer
  scu_skid_buffer #(.WIDTH(2)) u_rsp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (init_done),
    .in_valid  (rsp_valid),
    .in_ready  (rsp_ready),
    .in_data   (rsp_status),
    .out_valid (bus_rsp_valid),
    .out_ready (bus_rsp_ready),
    .out_data  (bus_rsp_status)
  );

  // Write data skid buffer
  scu_skid_buffer #(.WIDTH(WD_W)) u_wd (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (init_done),
    .in_valid  (wd_valid),
    .in_ready  (wd_ready),
    .in_data   ({wd_data, wd_last, wd_void}),
    .out_valid (bus_wd_valid),
    .out_ready (bus_wd_ready),
    .out_data  (wd_word)
  );

  assign {bus_wd_data, bus_wd_last, bus_wd_void} = wd_word;

  // Snoop output register
  scu_out_buffer #(.WIDTH(SNP_W)) u_snp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (bus_snp_valid),
    .in_ready  (bus_snp_ready),
    .in_data   ({bus_snp_addr, bus_snp_op}),
    .out_valid (snp_valid),
    .out_ready (snp_ready),
    .out_data  (snp_word)
  );

  assign {snp_addr, snp_op} = snp_word;

  // Read data output register
  scu_out_buffer #(.WIDTH(RD_W)) u_rd (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (bus_rd_valid),
    .in_ready  (bus_rd_ready),
    .in_data   ({bus_rd_data, bus_rd_last, bus_rd_id, bus_rd_state, bus_rd_nodata}),
    .out_valid (rd_valid),
    .out_ready (rd_ready),
    .out_data  (rd_word)
  );

  assign {rd_data, rd_last, rd_id, rd_state, rd_nodata} = rd_word;

  // Handshake reports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_snp_taken  <= 1'b0;
      bus_go_taken   <= 1'b0;
      bus_fill_taken <= 1'b0;
    end else begin
      bus_snp_taken  <= snp_valid & snp_ready;
      bus_go_taken   <= rd_valid & rd_ready & rd_nodata & (rd_state == ST_I);
      bus_fill_taken <= rd_valid & rd_ready & rd_last & ~(rd_nodata & (rd_state == ST_I));
    end
  end

endmodule

// =============================================================================
// scu_axi_master.sv   AXI4-Lite master for the control registers
// =============================================================================

`timescale 1ns/1ps

module scu_axi_master
  import scu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic [11:0] axi_awaddr,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [11:0] axi_araddr,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic        irq_err
);

  typedef enum int {IDLE, WRITE, READ} phase_e;

  phase_e phase       = IDLE;
  bit     aw_pending  = 0;
  bit     w_pending   = 0;
  bit     ar_pending  = 0;
  int     reset_edges = 0;

  function automatic void finish(bit [31:0] data, bit [1:0] resp, bit aborted);
    axi_result_t result;
    result.data    = data;
    result.resp    = resp;
    result.aborted = aborted;
    axi_results.push_back(result);
    phase = IDLE;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (phase != IDLE)
        finish('0, '0, 1);
      phase       = IDLE;
      aw_pending  = 0;
      w_pending   = 0;
      ar_pending  = 0;
      axi_awvalid <= 0;
      axi_wvalid  <= 0;
      axi_bready  <= 0;
      axi_arvalid <= 0;
      axi_rready  <= 0;
      axi_awaddr  <= '0;
      axi_wdata   <= '0;
      axi_wstrb   <= '0;
      axi_araddr  <= '0;
    end else begin
      if (axi_bvalid && phase != WRITE)
        tb_error("axi: write response with no write outstanding");
      if (axi_rvalid && phase != READ)
        tb_error("axi: read response with no read outstanding");

      case (phase)
        WRITE: begin
          if (aw_pending && axi_awready) begin
            aw_pending = 0;
            axi_awvalid <= 0;
          end
          if (w_pending && axi_wready) begin
            w_pending = 0;
            axi_wvalid <= 0;
          end
          if (axi_bvalid && axi_bready) begin
            if (aw_pending || w_pending)
              tb_error("axi: write response before address and data were taken");
            axi_bready <= 0;
            finish('0, axi_bresp, 0);
          end
        end
        READ: begin
          if (ar_pending && axi_arready) begin
            ar_pending = 0;
            axi_arvalid <= 0;
          end
          if (axi_rvalid && axi_rready) begin
            if (ar_pending)
              tb_error("axi: read data before the address was taken");
            axi_rready <= 0;
            finish(axi_rdata, axi_rresp, 0);
          end
        end
        default: ;
      endcase

      if (phase == IDLE && axi_commands.size() > 0) begin
        axi_command_t command;
        command = axi_commands.pop_front();
        if (axi_first_valid_cycle < 0)
          axi_first_valid_cycle = cycle;
        if (command.write) begin
          phase       = WRITE;
          aw_pending  = 1;
          w_pending   = 1;
          axi_awvalid <= 1;
          axi_awaddr  <= command.addr;
          axi_wvalid  <= 1;
          axi_wdata   <= command.data;
          axi_wstrb   <= command.strb;
          axi_bready  <= 1;
        end else begin
          phase       = READ;
          ar_pending  = 1;
          axi_arvalid <= 1;
          axi_araddr  <= command.addr;
          axi_rready  <= 1;
        end
      end
    end
  end

  // The port is quiet from the second edge after rst_axi_n falls until the
  // second edge after it rises
  always @(posedge clk) begin
    if (!rst_n)
      reset_edges++;
    else if (reset_edges > 0)
      reset_edges = reset_edges > 2 ? -1 : 0;
    else if (reset_edges < 0)
      reset_edges = reset_edges == -2 ? 0 : reset_edges - 1;
    if ((reset_edges > 2 || reset_edges < 0) &&
        (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid || irq_err))
      tb_error($sformatf("axi: port active during reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d irq_err %0d",
                         axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, irq_err));
  end

endmodule

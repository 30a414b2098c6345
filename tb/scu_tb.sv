// =============================================================================
// scu_tb.sv           Self-checking top-level testbench of the snoop unit
// =============================================================================

`timescale 1ns/1ps

module scu_tb;

  import scu_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  real  period_ns = 8.695;
  logic clk_core  = 0;
  logic clk_axi   = 0;
  logic rst_core_n = 0;
  logic rst_axi_n  = 0;

  // clk_axi toggles in the same step as each rising clk_core edge, so both
  // clocks rise together and no domain sees the other's edge a delta late
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      clk_axi  = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  logic        core_req_valid  [CORES];
  logic        core_req_ready  [CORES];
  logic [26:0] core_req_addr   [CORES];
  logic [2:0]  core_req_op     [CORES];
  logic [1:0]  core_req_id     [CORES];
  logic        core_snp_valid  [CORES];
  logic        core_snp_ready  [CORES];
  logic [26:0] core_snp_addr   [CORES];
  logic [1:0]  core_snp_op     [CORES];
  logic        core_rsp_valid  [CORES];
  logic        core_rsp_ready  [CORES];
  logic [1:0]  core_rsp_status [CORES];
  logic        core_wd_valid   [CORES];
  logic        core_wd_ready   [CORES];
  logic [71:0] core_wd_data    [CORES];
  logic        core_wd_last    [CORES];
  logic        core_wd_void    [CORES];
  logic        core_rd_valid   [CORES];
  logic        core_rd_ready   [CORES];
  logic [71:0] core_rd_data    [CORES];
  logic        core_rd_last    [CORES];
  logic [1:0]  core_rd_id      [CORES];
  logic [1:0]  core_rd_state   [CORES];
  logic        core_rd_nodata  [CORES];

  logic        mem_req_valid;
  logic [26:0] mem_req_addr;
  logic        mem_req_write;
  logic [4:0]  mem_req_tag;
  logic        mem_req_credit;
  logic        mem_wd_valid;
  logic [71:0] mem_wd_data;
  logic        mem_wd_last;
  logic        mem_wd_credit;
  logic        mem_rd_valid;
  logic [71:0] mem_rd_data;
  logic        mem_rd_last;
  logic [4:0]  mem_rd_tag;
  logic        mem_rd_credit;

  logic [11:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [11:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        irq_err;

  logic        scan_en   = 0;
  logic        test_mode = 0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  logic [7:0]  ready_vector;

  always_comb
    for (int core = 0; core < CORES; core++)
      ready_vector[core] = core_req_ready[core];

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  scu dut (
    .clk_core          (clk_core),
    .clk_axi           (clk_axi),
    .rst_core_n        (rst_core_n),
    .rst_axi_n         (rst_axi_n),
    // core 0
    .core0_req_valid   (core_req_valid[0]),
    .core0_req_ready   (core_req_ready[0]),
    .core0_req_addr    (core_req_addr[0]),
    .core0_req_op      (core_req_op[0]),
    .core0_req_id      (core_req_id[0]),
    .core0_snp_valid   (core_snp_valid[0]),
    .core0_snp_ready   (core_snp_ready[0]),
    .core0_snp_addr    (core_snp_addr[0]),
    .core0_snp_op      (core_snp_op[0]),
    .core0_rsp_valid   (core_rsp_valid[0]),
    .core0_rsp_ready   (core_rsp_ready[0]),
    .core0_rsp_status  (core_rsp_status[0]),
    .core0_wd_valid    (core_wd_valid[0]),
    .core0_wd_ready    (core_wd_ready[0]),
    .core0_wd_data     (core_wd_data[0]),
    .core0_wd_last     (core_wd_last[0]),
    .core0_wd_void     (core_wd_void[0]),
    .core0_rd_valid    (core_rd_valid[0]),
    .core0_rd_ready    (core_rd_ready[0]),
    .core0_rd_data     (core_rd_data[0]),
    .core0_rd_last     (core_rd_last[0]),
    .core0_rd_id       (core_rd_id[0]),
    .core0_rd_state    (core_rd_state[0]),
    .core0_rd_nodata   (core_rd_nodata[0]),
    // core 1
    .core1_req_valid   (core_req_valid[1]),
    .core1_req_ready   (core_req_ready[1]),
    .core1_req_addr    (core_req_addr[1]),
    .core1_req_op      (core_req_op[1]),
    .core1_req_id      (core_req_id[1]),
    .core1_snp_valid   (core_snp_valid[1]),
    .core1_snp_ready   (core_snp_ready[1]),
    .core1_snp_addr    (core_snp_addr[1]),
    .core1_snp_op      (core_snp_op[1]),
    .core1_rsp_valid   (core_rsp_valid[1]),
    .core1_rsp_ready   (core_rsp_ready[1]),
    .core1_rsp_status  (core_rsp_status[1]),
    .core1_wd_valid    (core_wd_valid[1]),
    .core1_wd_ready    (core_wd_ready[1]),
    .core1_wd_data     (core_wd_data[1]),
    .core1_wd_last     (core_wd_last[1]),
    .core1_wd_void     (core_wd_void[1]),
    .core1_rd_valid    (core_rd_valid[1]),
    .core1_rd_ready    (core_rd_ready[1]),
    .core1_rd_data     (core_rd_data[1]),
    .core1_rd_last     (core_rd_last[1]),
    .core1_rd_id       (core_rd_id[1]),
    .core1_rd_state    (core_rd_state[1]),
    .core1_rd_nodata   (core_rd_nodata[1]),
    // core 2
    .core2_req_valid   (core_req_valid[2]),
    .core2_req_ready   (core_req_ready[2]),
    .core2_req_addr    (core_req_addr[2]),
    .core2_req_op      (core_req_op[2]),
    .core2_req_id      (core_req_id[2]),
    .core2_snp_valid   (core_snp_valid[2]),
    .core2_snp_ready   (core_snp_ready[2]),
    .core2_snp_addr    (core_snp_addr[2]),
    .core2_snp_op      (core_snp_op[2]),
    .core2_rsp_valid   (core_rsp_valid[2]),
    .core2_rsp_ready   (core_rsp_ready[2]),
    .core2_rsp_status  (core_rsp_status[2]),
    .core2_wd_valid    (core_wd_valid[2]),
    .core2_wd_ready    (core_wd_ready[2]),
    .core2_wd_data     (core_wd_data[2]),
    .core2_wd_last     (core_wd_last[2]),
    .core2_wd_void     (core_wd_void[2]),
    .core2_rd_valid    (core_rd_valid[2]),
    .core2_rd_ready    (core_rd_ready[2]),
    .core2_rd_data     (core_rd_data[2]),
    .core2_rd_last     (core_rd_last[2]),
    .core2_rd_id       (core_rd_id[2]),
    .core2_rd_state    (core_rd_state[2]),
    .core2_rd_nodata   (core_rd_nodata[2]),
    // core 3
    .core3_req_valid   (core_req_valid[3]),
    .core3_req_ready   (core_req_ready[3]),
    .core3_req_addr    (core_req_addr[3]),
    .core3_req_op      (core_req_op[3]),
    .core3_req_id      (core_req_id[3]),
    .core3_snp_valid   (core_snp_valid[3]),
    .core3_snp_ready   (core_snp_ready[3]),
    .core3_snp_addr    (core_snp_addr[3]),
    .core3_snp_op      (core_snp_op[3]),
    .core3_rsp_valid   (core_rsp_valid[3]),
    .core3_rsp_ready   (core_rsp_ready[3]),
    .core3_rsp_status  (core_rsp_status[3]),
    .core3_wd_valid    (core_wd_valid[3]),
    .core3_wd_ready    (core_wd_ready[3]),
    .core3_wd_data     (core_wd_data[3]),
    .core3_wd_last     (core_wd_last[3]),
    .core3_wd_void     (core_wd_void[3]),
    .core3_rd_valid    (core_rd_valid[3]),
    .core3_rd_ready    (core_rd_ready[3]),
    .core3_rd_data     (core_rd_data[3]),
    .core3_rd_last     (core_rd_last[3]),
    .core3_rd_id       (core_rd_id[3]),
    .core3_rd_state    (core_rd_state[3]),
    .core3_rd_nodata   (core_rd_nodata[3]),
    // core 4
    .core4_req_valid   (core_req_valid[4]),
    .core4_req_ready   (core_req_ready[4]),
    .core4_req_addr    (core_req_addr[4]),
    .core4_req_op      (core_req_op[4]),
    .core4_req_id      (core_req_id[4]),
    .core4_snp_valid   (core_snp_valid[4]),
    .core4_snp_ready   (core_snp_ready[4]),
    .core4_snp_addr    (core_snp_addr[4]),
    .core4_snp_op      (core_snp_op[4]),
    .core4_rsp_valid   (core_rsp_valid[4]),
    .core4_rsp_ready   (core_rsp_ready[4]),
    .core4_rsp_status  (core_rsp_status[4]),
    .core4_wd_valid    (core_wd_valid[4]),
    .core4_wd_ready    (core_wd_ready[4]),
    .core4_wd_data     (core_wd_data[4]),
    .core4_wd_last     (core_wd_last[4]),
    .core4_wd_void     (core_wd_void[4]),
    .core4_rd_valid    (core_rd_valid[4]),
    .core4_rd_ready    (core_rd_ready[4]),
    .core4_rd_data     (core_rd_data[4]),
    .core4_rd_last     (core_rd_last[4]),
    .core4_rd_id       (core_rd_id[4]),
    .core4_rd_state    (core_rd_state[4]),
    .core4_rd_nodata   (core_rd_nodata[4]),
    // core 5
    .core5_req_valid   (core_req_valid[5]),
    .core5_req_ready   (core_req_ready[5]),
    .core5_req_addr    (core_req_addr[5]),
    .core5_req_op      (core_req_op[5]),
    .core5_req_id      (core_req_id[5]),
    .core5_snp_valid   (core_snp_valid[5]),
    .core5_snp_ready   (core_snp_ready[5]),
    .core5_snp_addr    (core_snp_addr[5]),
    .core5_snp_op      (core_snp_op[5]),
    .core5_rsp_valid   (core_rsp_valid[5]),
    .core5_rsp_ready   (core_rsp_ready[5]),
    .core5_rsp_status  (core_rsp_status[5]),
    .core5_wd_valid    (core_wd_valid[5]),
    .core5_wd_ready    (core_wd_ready[5]),
    .core5_wd_data     (core_wd_data[5]),
    .core5_wd_last     (core_wd_last[5]),
    .core5_wd_void     (core_wd_void[5]),
    .core5_rd_valid    (core_rd_valid[5]),
    .core5_rd_ready    (core_rd_ready[5]),
    .core5_rd_data     (core_rd_data[5]),
    .core5_rd_last     (core_rd_last[5]),
    .core5_rd_id       (core_rd_id[5]),
    .core5_rd_state    (core_rd_state[5]),
    .core5_rd_nodata   (core_rd_nodata[5]),
    // core 6
    .core6_req_valid   (core_req_valid[6]),
    .core6_req_ready   (core_req_ready[6]),
    .core6_req_addr    (core_req_addr[6]),
    .core6_req_op      (core_req_op[6]),
    .core6_req_id      (core_req_id[6]),
    .core6_snp_valid   (core_snp_valid[6]),
    .core6_snp_ready   (core_snp_ready[6]),
    .core6_snp_addr    (core_snp_addr[6]),
    .core6_snp_op      (core_snp_op[6]),
    .core6_rsp_valid   (core_rsp_valid[6]),
    .core6_rsp_ready   (core_rsp_ready[6]),
    .core6_rsp_status  (core_rsp_status[6]),
    .core6_wd_valid    (core_wd_valid[6]),
    .core6_wd_ready    (core_wd_ready[6]),
    .core6_wd_data     (core_wd_data[6]),
    .core6_wd_last     (core_wd_last[6]),
    .core6_wd_void     (core_wd_void[6]),
    .core6_rd_valid    (core_rd_valid[6]),
    .core6_rd_ready    (core_rd_ready[6]),
    .core6_rd_data     (core_rd_data[6]),
    .core6_rd_last     (core_rd_last[6]),
    .core6_rd_id       (core_rd_id[6]),
    .core6_rd_state    (core_rd_state[6]),
    .core6_rd_nodata   (core_rd_nodata[6]),
    // core 7
    .core7_req_valid   (core_req_valid[7]),
    .core7_req_ready   (core_req_ready[7]),
    .core7_req_addr    (core_req_addr[7]),
    .core7_req_op      (core_req_op[7]),
    .core7_req_id      (core_req_id[7]),
    .core7_snp_valid   (core_snp_valid[7]),
    .core7_snp_ready   (core_snp_ready[7]),
    .core7_snp_addr    (core_snp_addr[7]),
    .core7_snp_op      (core_snp_op[7]),
    .core7_rsp_valid   (core_rsp_valid[7]),
    .core7_rsp_ready   (core_rsp_ready[7]),
    .core7_rsp_status  (core_rsp_status[7]),
    .core7_wd_valid    (core_wd_valid[7]),
    .core7_wd_ready    (core_wd_ready[7]),
    .core7_wd_data     (core_wd_data[7]),
    .core7_wd_last     (core_wd_last[7]),
    .core7_wd_void     (core_wd_void[7]),
    .core7_rd_valid    (core_rd_valid[7]),
    .core7_rd_ready    (core_rd_ready[7]),
    .core7_rd_data     (core_rd_data[7]),
    .core7_rd_last     (core_rd_last[7]),
    .core7_rd_id       (core_rd_id[7]),
    .core7_rd_state    (core_rd_state[7]),
    .core7_rd_nodata   (core_rd_nodata[7]),
    // memory link
    .mem_req_valid     (mem_req_valid),
    .mem_req_addr      (mem_req_addr),
    .mem_req_write     (mem_req_write),
    .mem_req_tag       (mem_req_tag),
    .mem_req_credit    (mem_req_credit),
    .mem_wd_valid      (mem_wd_valid),
    .mem_wd_data       (mem_wd_data),
    .mem_wd_last       (mem_wd_last),
    .mem_wd_credit     (mem_wd_credit),
    .mem_rd_valid      (mem_rd_valid),
    .mem_rd_data       (mem_rd_data),
    .mem_rd_last       (mem_rd_last),
    .mem_rd_tag        (mem_rd_tag),
    .mem_rd_credit     (mem_rd_credit),
    // control port
    .axi_awaddr        (axi_awaddr),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .irq_err           (irq_err),
    // test
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench components
  // ---------------------------------------------------------------------------

  for (genvar core = 0; core < CORES; core++) begin : g_core
    scu_core_agent #(.CORE(core)) u_agent (
      .clk        (clk_core),
      .rst_n      (rst_core_n),
      .req_valid  (core_req_valid[core]),
      .req_ready  (core_req_ready[core]),
      .req_addr   (core_req_addr[core]),
      .req_op     (core_req_op[core]),
      .req_id     (core_req_id[core]),
      .snp_valid  (core_snp_valid[core]),
      .snp_ready  (core_snp_ready[core]),
      .snp_addr   (core_snp_addr[core]),
      .snp_op     (core_snp_op[core]),
      .rsp_valid  (core_rsp_valid[core]),
      .rsp_ready  (core_rsp_ready[core]),
      .rsp_status (core_rsp_status[core]),
      .wd_valid   (core_wd_valid[core]),
      .wd_ready   (core_wd_ready[core]),
      .wd_data    (core_wd_data[core]),
      .wd_last    (core_wd_last[core]),
      .wd_void    (core_wd_void[core]),
      .rd_valid   (core_rd_valid[core]),
      .rd_ready   (core_rd_ready[core]),
      .rd_data    (core_rd_data[core]),
      .rd_last    (core_rd_last[core]),
      .rd_id      (core_rd_id[core]),
      .rd_state   (core_rd_state[core]),
      .rd_nodata  (core_rd_nodata[core])
    );
  end

  scu_memory_model u_memory (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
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
    .mem_rd_credit  (mem_rd_credit)
  );

  scu_axi_master u_axi (
    .clk         (clk_axi),
    .rst_n       (rst_axi_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .irq_err     (irq_err)
  );

  scu_scoreboard u_scoreboard (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .req_ready     (ready_vector),
    .mem_rd_credit (mem_rd_credit),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_last   (mem_rd_last)
  );

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  string  test_name  = "workload";
  longint max_cycles = 30000;
  bit     concluded  = 0;

  // Error counters expected at the end of a run
  int     expect_filter_ce = 0;
  int     expect_filter_ue = 0;
  int     expect_buffer_ce = 0;
  int     expect_buffer_ue = 0;

  task automatic conclude();
    if (concluded)
      return;
    concluded = 1;
    $display("%t run %s ended at cycle %0d: %0d fills, %0d memory reads, %0d memory writes",
             $realtime, test_name, cycle, fills_done, memory_reads, memory_writes);
    $display("%0d snoops (%0d with data), %0d WriteBacks (%0d void), %0d Upgrade grants, %0d Upgrades answered with a line",
             snoops_total, data_snoops, writebacks, void_lines, upgrade_grants, upgrade_lines);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  always @(negedge clk_core) begin
    if (cycle > max_cycles && !concluded) begin
      tb_error($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      conclude();
    end
    if (errors >= max_errors && !concluded) begin
      $display("stopping after %0d errors", errors);
      conclude();
    end
  end

  // ---------------------------------------------------------------------------
  // Small functions
  // ---------------------------------------------------------------------------

  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge clk_core);
  endtask

  function automatic line_t line_at(int tag, int set);
    return {tag[16:0], set[9:0]};
  endfunction

  task automatic wait_core(int core, int limit = 3000);
    longint start = cycle;
    tick(2);
    while (!(agent_idle[core] && commands[core].size() == 0)) begin
      tick();
      if (cycle - start > limit) begin
        tb_error($sformatf("core%0d still busy after %0d cycles", core, limit));
        return;
      end
    end
  endtask

  task automatic wait_until_idle(int limit = 6000, string what = "traffic");
    longint start = cycle;
    int     quiet_cycles = 0;
    while (quiet_cycles < 100) begin
      tick();
      if (all_idle() && memory_pending == 0 && cycle - memory_last_activity > 20)
        quiet_cycles++;
      else
        quiet_cycles = 0;
      if (cycle - start > limit) begin
        tb_error($sformatf("%s still moving after %0d cycles", what, limit));
        for (int core = 0; core < CORES; core++)
          $display("  core%0d idle %0d outstanding %0d queued %0d pending %0d", core, agent_idle[core],
                   outstanding[core], commands[core].size(), agent_pending[core]);
        $display("  memory pending %0d, block holds %0d request and %0d write-data credits, memory holds %0d read-data credits",
                 memory_pending, block_req_credits, block_wd_credits, memory_rd_credits);
        return;
      end
    end
  endtask

  task automatic wait_ready();
    longint start = cycle;
    while (ready_vector != 8'hFF) begin
      tick();
      if (cycle - start > 1000) begin
        tb_error("core ports never became ready");
        return;
      end
    end
  endtask

  task automatic expect_state(int core, line_t addr, bit [1:0] state, string what);
    if (get_state(core, addr) != state)
      tb_error($sformatf("%s: core%0d holds %h in %s, expected %s", what, core, addr,
                         state_name(get_state(core, addr)), state_name(state)));
  endtask

  task automatic expect_grant(int core, line_t addr, bit [1:0] state, bit nodata, string what);
    fill_record_t record;
    if (!last_fill(core, addr, record))
      tb_error($sformatf("%s: core%0d got no response for %h", what, core, addr));
    else if (record.state != state || record.nodata != nodata)
      tb_error($sformatf("%s: core%0d granted %s for %h, expected %s", what, core,
                         grant_text(record.state, record.nodata), addr, grant_text(state, nodata)));
  endtask

  function automatic string grant_text(bit [1:0] state, bit nodata);
    if (nodata)
      return {state_name(state), " without data"};
    return state_name(state);
  endfunction

  // Exactly the listed cores are snooped for a line after a given cycle
  task automatic expect_snooped(line_t addr, bit [7:0] cores, longint since, string what);
    for (int core = 0; core < CORES; core++) begin
      int count = snoops_of(core, addr, since);
      if (cores[core] && count != 1)
        tb_error($sformatf("%s: core%0d snooped %0d times for %h, expected once", what, core, count, addr));
      if (!cores[core] && count != 0)
        tb_error($sformatf("%s: core%0d snooped %0d times for %h, expected never", what, core, count, addr));
    end
  endtask

  // Memory holds the latest value of a line that no core holds in M
  task automatic expect_memory(line_t addr, string what);
    for (int core = 0; core < CORES; core++)
      if (get_state(core, addr) == ST_M)
        return;
    if (memory_line(addr) != golden_line(addr))
      tb_error($sformatf("%s: memory holds %h for %h, latest value %h", what, memory_line(addr), addr,
                         golden_line(addr)));
  endtask

  task automatic settle_traffic();
    for (int core = 0; core < CORES; core++) begin
      mode[core]          = MODE_DIRECTED;
      rd_hold[core]       = 0;
      snp_hold[core]      = 0;
      rsp_hold[core]      = 0;
      rd_stall_pct[core]  = 0;
      snp_stall_pct[core] = 0;
      rsp_delay_max[core] = 0;
      wd_gap_pct[core]    = 0;
    end
    reserved_status_pct     = 0;
    memory_hold_req_credits = 0;
    memory_hold_wd_credits  = 0;
    memory_hold_read_data   = 0;
    memory_random_delay     = 0;
    wait_until_idle(8000);
  endtask

  function automatic void random_pool(int sets, int per_set, int tag_base, int set_base);
    random_lines.delete();
    for (int set = 0; set < sets; set++)
      for (int tag = 0; tag < per_set; tag++)
        random_lines.push_back(line_at(tag_base + tag, set_base + set));
  endfunction

  function automatic void all_random(int rate);
    for (int core = 0; core < CORES; core++) begin
      mode[core]         = MODE_RANDOM;
      req_rate_pct[core] = rate;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Control port access
  // ---------------------------------------------------------------------------

  task automatic axi_access(bit write, bit [11:0] addr, bit [31:0] data, bit [3:0] strb,
                            output axi_result_t result);
    axi_command_t command;
    longint       start = cycle;
    command.write = write;
    command.addr  = addr;
    command.data  = data;
    command.strb  = strb;
    axi_commands.push_back(command);
    while (axi_results.size() == 0) begin
      tick();
      if (cycle - start > 400) begin
        tb_error($sformatf("axi: %0s of %h not answered", write ? "write" : "read", addr));
        result.aborted = 1;
        return;
      end
    end
    result = axi_results.pop_front();
  endtask

  task automatic write_reg(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    axi_result_t result;
    axi_access(1, addr, data, strb, result);
    if (!result.aborted && result.resp != 2'd0)
      tb_error($sformatf("axi: write of %h answered %0d", addr, result.resp));
  endtask

  task automatic read_reg(bit [11:0] addr, output bit [31:0] data);
    axi_result_t result;
    axi_access(0, addr, 32'h0, 4'h0, result);
    data = result.data;
    if (!result.aborted && result.resp != 2'd0)
      tb_error($sformatf("axi: read of %h answered %0d", addr, result.resp));
  endtask

  task automatic expect_reg(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    read_reg(addr, data);
    if (data != value)
      tb_error($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  task automatic wait_reg(bit [11:0] addr, bit [31:0] value, int limit, string what);
    bit [31:0] data;
    longint    start = cycle;
    do begin
      read_reg(addr, data);
      if (data == value)
        return;
      tick(40);
    end while (cycle - start < limit);
    tb_error($sformatf("%s: register %h reads %h after %0d cycles, expected %h", what, addr, data, limit, value));
  endtask

  task automatic check_counters();
    bit [31:0] data;
    read_reg(REG_VOTER_COUNT, data);
    if (data != 0)
      tb_error($sformatf("VOTER_COUNT reads %0d", data));
    read_reg(REG_PROTO_COUNT, data);
    if (data != proto_count_expected(framing_events))
      tb_error($sformatf("PROTO_COUNT reads %0d, the bench sent %0d reserved codes and saw %0d framing events", data,
                         proto_expected, framing_events));
    if (expect_filter_ce >= 0)
      expect_reg(REG_FILTER_CE, expect_filter_ce, "end of run");
    if (expect_filter_ue >= 0)
      expect_reg(REG_FILTER_UE, expect_filter_ue, "end of run");
    if (expect_buffer_ce >= 0)
      expect_reg(REG_BUFFER_CE, expect_buffer_ce, "end of run");
    if (expect_buffer_ue >= 0)
      expect_reg(REG_BUFFER_UE, expect_buffer_ue, "end of run");
  endtask

  // ---------------------------------------------------------------------------
  // Directed building blocks
  // ---------------------------------------------------------------------------

  // A line in M at one core
  task automatic make_dirty(int core, line_t addr);
    push_request(core, READ_UNIQUE, addr);
    push_write(core, addr);
    wait_core(core);
    expect_state(core, addr, ST_M, "make_dirty");
  endtask

  // Wait for a pin condition on one core
  task automatic wait_go_pending(int core, int limit, string what);
    longint start = cycle;
    while (!core_rd_valid[core]) begin
      tick();
      if (cycle - start > limit) begin
        tb_error($sformatf("%s: no go presented to core%0d", what, core));
        return;
      end
    end
  endtask

  task automatic wait_snooped(int core, line_t addr, longint since, int limit, string what);
    longint start = cycle;
    while (snoops_of(core, addr, since) == 0) begin
      tick();
      if (cycle - start > limit) begin
        tb_error($sformatf("%s: core%0d not snooped for %h", what, core, addr));
        return;
      end
    end
  endtask

  task automatic wait_snoop_pending(int core, int limit, string what);
    longint start = cycle;
    while (!core_snp_valid[core]) begin
      tick();
      if (cycle - start > limit) begin
        tb_error($sformatf("%s: no snoop presented to core%0d", what, core));
        return;
      end
    end
  endtask

  task automatic wait_request_taken(int core, line_t addr, longint since, int limit, string what);
    longint start = cycle;
    while (!(request_edge.exists(key(core, addr)) && request_edge[key(core, addr)] >= since)) begin
      tick();
      if (cycle - start > limit) begin
        tb_error($sformatf("%s: request of core%0d for %h not taken", what, core, addr));
        return;
      end
    end
  endtask

  task automatic wait_go(int core, line_t addr, longint since, int limit, string what);
    fill_record_t record;
    longint       start = cycle;
    while (!(last_fill(core, addr, record) && record.op == WRITEBACK && record.at >= since)) begin
      tick();
      if (cycle - start > limit) begin
        tb_error($sformatf("%s: core%0d got no go for %h", what, core, addr));
        return;
      end
    end
  endtask

  // Filter entry with a double-bit error on a line nobody keeps. The other
  // three ways of the set are held, so the lookup that finds the error must
  // reuse that way, and no corrupted entry stays behind for the scrubber.
  task automatic filter_double_error(int set, int tag_base);
    line_t lost = line_at(tag_base, set);
    for (int way = 1; way < 4; way++)
      push_request(way - 1, READ_SHARED, line_at(tag_base + way, set));
    wait_until_idle();
    write_reg(REG_INJECT, 32'h2);
    tick(8);
    push_request(3, READ_SHARED, lost);
    wait_core(3);
    push_drop(3, lost);
    wait_core(3);
    push_request(7, READ_SHARED, lost);
    wait_core(7);
    expect_grant(7, lost, ST_E, 0, "filter double error");
  endtask

  // Request credits withheld until the block holds none. A ReadShared of a
  // line held dirty in the other cluster queues its memory read, and the
  // holder's data reaches the memory link while that read still waits, so
  // the write must follow its own entry's read. Two misses then fill the
  // link's two read places, and the next ones must wait for room.
  task automatic credit_starved_reads(int tag, int set_base);
    line_t  dirty = line_at(tag, set_base);
    line_t  early [8];
    line_t  late  [3];
    int     late_core [3] = '{0, 1, 3};
    longint start;
    make_dirty(2, dirty);
    memory_hold_req_credits = 1;
    tick(4);
    for (int i = 0; i < 8; i++) begin
      early[i] = line_at(tag + 1, set_base + 1 + i);
      push_request(4 + i % 2, READ_SHARED, early[i]);
    end
    start = cycle;
    while (block_req_credits > 0 && cycle - start < 300)
      tick();
    if (block_req_credits > 0)
      tb_error($sformatf("credit starvation: block still holds %0d request credits", block_req_credits));
    push_request(7, READ_SHARED, dirty);
    tick(80);
    for (int i = 0; i < 3; i++) begin
      late[i] = line_at(tag + 2, set_base + 1 + i);
      push_request(late_core[i], READ_SHARED, late[i]);
    end
    tick(60);
    memory_hold_req_credits = 0;
    wait_until_idle();
    expect_grant(7, dirty, ST_S, 0, "ReadShared of a dirty line with request credits withheld");
    expect_state(2, dirty, ST_S, "holder with request credits withheld");
    expect_memory(dirty, "dirty copy with request credits withheld");
    for (int i = 0; i < 3; i++)
      expect_grant(late_core[i], late[i], ST_E, 0, "miss while the memory link's read places were full");
  endtask

  // One WriteBack in each cluster, so both armed buffers see a beat
  task automatic writeback_pair(line_t first, line_t second, int core_a, int core_b);
    make_dirty(core_a, first);
    make_dirty(core_b, second);
    push_request(core_a, WRITEBACK, first);
    push_request(core_b, WRITEBACK, second);
    wait_until_idle();
  endtask

  // A double-bit error in a chosen way. All four ways are filled, the holder
  // of that way evicts it, and the lost line takes its place. The lookup that
  // finds the error must treat the entry as free and snoop no core.
  task automatic filter_double_error_in_way(int set, int tag_base, int way);
    int     holder [4] = '{0, 1, 2, 4};
    line_t  lost = line_at(tag_base + 4, set);
    longint mark;
    for (int i = 0; i < 4; i++) begin
      push_request(holder[i], READ_SHARED, line_at(tag_base + i, set));
      wait_until_idle();
    end
    push_request(holder[way], EVICT, line_at(tag_base + way, set));
    wait_until_idle();
    write_reg(REG_INJECT, 32'h2);
    tick(8);
    push_request(3, READ_SHARED, lost);
    wait_core(3);
    push_drop(3, lost);
    wait_core(3);
    mark = cycle;
    push_request(7, READ_SHARED, lost);
    wait_core(7);
    expect_grant(7, lost, ST_E, 0, $sformatf("filter double error in way %0d", way));
    expect_snooped(lost, 8'b0000_0000, mark, $sformatf("filter double error in way %0d", way));
  endtask

  // Single-bit errors in all 72 bit positions of a beat, in each bridge,
  // corrected as the lines drain to memory and read back by other cores
  task automatic buffer_error_positions();
    int    writer [6] = '{1, 2, 3, 5, 6, 7};
    line_t lines  [6][6];
    for (int w = 0; w < 6; w++)
      for (int i = 0; i < 6; i++) begin
        lines[w][i] = line_at('h750 + w, 360 + 6 * w + i);
        push_request(writer[w], READ_UNIQUE, lines[w][i]);
        push_write(writer[w], lines[w][i]);
      end
    wait_until_idle();
    for (int w = 0; w < 6; w++)
      for (int i = 0; i < 6; i++) begin
        for (int beat = 0; beat < 4; beat++)
          wd_flip_bits[writer[w]].push_back((w % 3) * 24 + i * 4 + beat);
        push_request(writer[w], WRITEBACK, lines[w][i]);
      end
    wait_until_idle();
    for (int w = 0; w < 6; w++)
      for (int i = 0; i < 6; i++) begin
        expect_memory(lines[w][i], "corrected buffer line");
        push_request(writer[(w + 3) % 6], READ_SHARED, lines[w][i]);
      end
    wait_until_idle();
  endtask

  // Errors in 16 sets that only the scrubber reads, found within one walk of
  // idle slots while three cores keep the global bus busy. A walk is 1,024
  // scrub reads, and every lookup of the traffic takes one slot of two cycles.
  task automatic scrub_under_traffic();
    int        sets [16];
    bit [31:0] base;
    bit [31:0] data;
    longint    start;
    longint    lookups_start;
    longint    idle_slots;

    write_reg(REG_CTRL, 32'h2);
    for (int i = 0; i < 16; i++) begin
      sets[i] = 64 * i + 27 + i % 5;
      write_reg(REG_INJECT, 32'h1);
      tick(8);
      push_request(4 + i % 4, READ_SHARED, line_at('h790, sets[i]));
      wait_core(4 + i % 4);
    end
    wait_until_idle();
    read_reg(REG_FILTER_CE, base);

    // Workload lines of cores 0 to 2 fall in sets 0 to 2 modulo 8
    workload_base = line_at('h7A0, 0);
    for (int core = 0; core < CORES; core++)
      workload_issued[core] = 0;
    write_reg(REG_CTRL, 32'h3);
    start         = cycle;
    lookups_start = lookups_requested;
    for (int core = 0; core < 3; core++)
      mode[core] = MODE_WORKLOAD;
    forever begin
      read_reg(REG_FILTER_CE, data);
      if (data >= base + 16)
        break;
      idle_slots = (cycle - start) / 2 - (lookups_requested - lookups_start);
      if (idle_slots > 1024 + 64) begin
        tb_error($sformatf("scrubber: %0d of 16 errors found after %0d idle slots", data - base, idle_slots));
        break;
      end
      tick(20);
    end
    tb_note($sformatf("scrubber found the errors %0d cycles into the traffic", cycle - start));
    for (int core = 0; core < 3; core++)
      mode[core] = MODE_DIRECTED;
    wait_until_idle();
    expect_reg(REG_FILTER_CE, base + 16, "scrubber under traffic");
  endtask

  // Requests of Reserved buffer lines wait for the lines' beats. Six
  // WriteBacks per core sit full behind a stalled drain, then four more per
  // core are held back on wd while the other cores of the cluster ask for them.
  task automatic reserved_line_requests(int first, int tag, int set_base);
    line_t  spill [4][10];
    longint mark;
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 10; i++) begin
        spill[c][i] = line_at(tag + c, set_base + i * 4 + c);
        push_request(first + c, READ_UNIQUE, spill[c][i]);
        push_write(first + c, spill[c][i]);
      end
    wait_until_idle();
    memory_hold_wd_credits = 1;
    tick(4);
    for (int i = 0; i < 6; i++)
      for (int c = 0; c < 4; c++)
        push_request(first + c, WRITEBACK, spill[c][i]);
    tick(300);
    for (int c = 0; c < 4; c++) begin
      wd_gap_pct[first + c] = 100;
      for (int i = 6; i < 10; i++)
        push_request(first + c, WRITEBACK, spill[c][i]);
    end
    tick(150);
    mark = cycle;
    for (int c = 0; c < 4; c++)
      for (int i = 6; i < 10; i++)
        push_request(first + (c + 1) % 4, READ_UNIQUE, spill[c][i]);
    tick(100);
    memory_hold_wd_credits = 0;
    tick(400);
    foreach (fill_log[i])
      if (fill_log[i].at >= mark && fill_log[i].op == READ_UNIQUE)
        tb_error($sformatf("core%0d got %h before the beats of its Reserved buffer line", fill_log[i].core,
                           fill_log[i].addr));
    for (int c = 0; c < 4; c++)
      wd_gap_pct[first + c] = 0;
    wait_until_idle();
  endtask

  // A line held back on wd must not stall the buffer's other work. A
  // request of that Reserved line waits in the queue, while a line written
  // back after it is supplied to another core or drained at once. Requests
  // of lines that the other cluster keeps in flight behind slow memory reads
  // are rejected and wait in the queue first, so the request of the Reserved
  // line takes the queue entry after them.
  task automatic reserved_line_progress(int first, int tag, int set, int queued);
    line_t held   = line_at(tag, set);
    line_t passed = line_at(tag + 1, set);
    line_t slow [6];
    make_dirty(first, held);
    make_dirty(first + 3, passed);

    // Queue entries ahead
    for (int i = 0; i < queued; i++) begin
      slow[i] = line_at(tag + 2, set + 1 + i);
      memory_extra_delay[slow[i]] = 600;
      push_request((first ^ 4) + i % 4, READ_SHARED, slow[i]);
    end
    tick(40);
    for (int i = 0; i < queued; i++)
      push_request(first + i % 4, READ_SHARED, slow[i]);
    tick(40);

    wd_gap_pct[first] = 100;
    push_request(first, WRITEBACK, held);
    tick(60);
    push_request(first + 1, READ_SHARED, held);
    tick(30);
    push_request(first + 3, WRITEBACK, passed);
    tick(20);
    push_request(first + 2, READ_SHARED, passed);
    tick(300);
    if (get_state(first + 2, passed) == ST_I && memory_line(passed) != golden_line(passed))
      tb_error($sformatf("%h neither supplied nor drained behind a line held back on wd (%0d requests queued ahead)",
                         passed, queued));
    if (get_state(first + 1, held) != ST_I)
      tb_error($sformatf("core%0d got %h before the beats of its Reserved buffer line", first + 1, held));
    wd_gap_pct[first] = 0;
    wait_until_idle();
    expect_state(first + 1, held, ST_S, "Reserved line after its beats");
    expect_memory(held, "Reserved line after its beats");
  endtask

  // Core 2 writes back x and holds its beats until the SnoopInvalidate of x
  // as a victim has reached it, so the bridge's snoop waits on the Reserved
  // line and takes it in the cycle that the last beat makes it Full. The
  // other three ways of the set stay live behind slow memory reads. Every
  // beat carries a single-bit error, so each read-out of the line counts
  // four in BUFFER_CE.
  //
  // A rejected drain is offered again only when some in-flight entry frees.
  // Core 7 holds a fill of another line at its rd pins and takes it a given
  // number of cycles after the beats, so that its entry frees at a chosen
  // point of the victim's read-out.
  task automatic buffered_victim(int tag, int set, int free_delay);
    line_t     x = line_at(tag, set);
    line_t     z = line_at(tag + 4, set);
    line_t     live [3];
    line_t     held = line_at(tag, set + 1);
    int        live_core [3] = '{0, 1, 4};
    int        writes;
    longint    mark;
    bit [31:0] corrected;
    make_dirty(2, x);
    for (int i = 0; i < 3; i++) begin
      live[i] = line_at(tag + 1 + i, set);
      memory_extra_delay[live[i]] = 150;
      push_request(live_core[i], READ_SHARED, live[i]);
    end
    rd_hold[7] = 1;
    push_request(7, READ_SHARED, held);
    tick(30);
    read_reg(REG_BUFFER_CE, corrected);
    writes = memory_writes_to(x);
    for (int beat = 0; beat < 4; beat++)
      wd_flip_bits[2].push_back(8 + 16 * beat);
    wd_beats_left[2] = 0;
    mark = cycle;
    push_request(2, WRITEBACK, x);
    wait_go(2, x, mark, 200, "buffered victim");
    push_request(5, READ_SHARED, z);
    wait_snooped(2, x, mark, 300, "buffered victim");
    tick(2);
    wd_beats_left[2] = -1;
    tick(free_delay);
    rd_hold[7] = 0;
    wait_until_idle();
    if (memory_writes_to(x) - writes != 1)
      tb_error($sformatf("buffered victim: memory got %0d writes of %h, expected the victim's one",
                         memory_writes_to(x) - writes, x));
    expect_reg(REG_BUFFER_CE, corrected + 4, "buffered victim read out once");
    expect_memory(x, "buffered victim");
    expect_grant(5, z, ST_E, 0, "request with a buffered victim");
  endtask

  // A snoop that finds two Reserved lines of one address in the given
  // cluster. Core 3's WriteBack of x (core 7's in cluster 1) loses the line
  // to core 1's ReadUnique (core 5's) while its go waits at the rd pins, so
  // it will send a void line. Core 1 writes x and writes it back, holding
  // its beats, and core 3 of the other cluster then asks for x, or core 7
  // for cluster 0. The void line and the beats are released the given
  // numbers of cycles after the snoop has reached the writer.
  task automatic two_reserved_lines(int cluster, int tag, int set, bit [2:0] op, int void_delay, int beat_delay);
    line_t  x         = line_at(tag, set);
    int     voider    = 4 * cluster + 3;
    int     writer    = 4 * cluster + 1;
    int     requester = 4 * (1 - cluster) + 3;
    string  what      = $sformatf("two Reserved lines in cluster %0d", cluster);
    longint mark;
    make_dirty(voider, x);
    snp_hold[voider] = 1;
    rd_hold[voider]  = 1;
    push_request(writer, READ_UNIQUE, x);
    wait_snoop_pending(voider, 200, what);
    mark = cycle;
    push_request(voider, WRITEBACK, x);
    wait_request_taken(voider, x, mark, 50, what);
    snp_hold[voider] = 0;
    wait_core(writer);
    push_write(writer, x);
    wd_beats_left[writer] = 0;
    mark = cycle;
    push_request(writer, WRITEBACK, x);
    wait_go(writer, x, mark, 200, what);
    mark = cycle;
    push_request(requester, op, x);
    wait_snooped(writer, x, mark, 300, what);
    for (int t = 0; t <= void_delay || t <= beat_delay; t++) begin
      if (t == void_delay)
        rd_hold[voider] = 0;
      if (t == beat_delay)
        wd_beats_left[writer] = -1;
      tick();
    end
    wait_until_idle();
    expect_grant(requester, x, op == READ_UNIQUE ? ST_M : ST_S, 0,
                 $sformatf("%s, %s, void line after %0d and beats after %0d cycles", what, op_name(op),
                           void_delay, beat_delay));
    expect_memory(x, what);
  endtask

  // Core 1's WriteBack of x loses the line to core 0's ReadUnique while its
  // go waits at the rd pins, so the buffer's part of that snoop waits on
  // core 1's Reserved line, and the cluster answers with core 1's dirty
  // line alone. Core 0 writes x and writes it back at once, and core 1
  // takes its go a given number of cycles after core 0's WriteBack request,
  // so its void line comes after core 0's line has entered the buffer. The
  // finished snoop must not take core 0's line. Core 6 then reads x.
  task automatic void_line_after_writeback(int tag, int set, int delay);
    line_t        x = line_at(tag, set);
    longint       mark;
    bit [31:0]    count_before;
    bit [31:0]    count_after;
    int           voids_before;
    fill_record_t fill;
    fill_record_t first_go;
    fill_record_t second_go;
    string        what = $sformatf("void line %0d cycles after a later WriteBack", delay);

    make_dirty(1, x);
    wait_until_idle();
    read_reg(REG_PROTO_COUNT, count_before);
    voids_before = void_lines;

    // Go held at core 1's rd pins, then the snoop of core 0's ReadUnique
    rd_hold[1] = 1;
    mark = cycle;
    push_request(1, WRITEBACK, x);
    push_request(0, READ_UNIQUE, x);
    push_write(0, x);
    push_request(0, WRITEBACK, x);
    wait_go_pending(1, 200, what);
    if (snoops_of(1, x, mark) != 0)
      tb_error($sformatf("%s: core1 snooped for %h before its go was presented", what, x));
    wait_snooped(1, x, mark, 300, what);
    foreach (snoop_log[i])
      if (snoop_log[i].core == 1 && snoop_log[i].addr == x && snoop_log[i].at >= mark &&
          snoop_log[i].status != STATUS_DIRTY)
        tb_error($sformatf("%s: core1 answered the snoop of %h without its dirty line", what, x));

    // Core 0's WriteBack, then core 1's go
    expect_fill_within(0, x, mark, 300, what);
    void'(last_fill(0, x, fill));
    if (fill.op != READ_UNIQUE || fill.state != ST_M)
      tb_error($sformatf("%s: core0's ReadUnique of %h granted %s", what, x, state_name(fill.state)));
    wait_request_taken(0, x, fill.at, 100, what);
    tick(delay);
    rd_hold[1] = 0;
    wait_go(1, x, mark, 100, what);
    wait_go(0, x, fill.at, 100, what);
    tick(20);
    if (void_lines != voids_before + 1)
      tb_error($sformatf("%s: core1 sent %0d void lines, expected one", what, void_lines - voids_before));
    void'(last_fill(0, x, first_go));
    void'(last_fill(1, x, second_go));
    tb_note($sformatf("%s: core0's go at cycle %0d, core1's go at cycle %0d", what, first_go.at, second_go.at));

    // Later reader
    tick(40);
    mark = cycle;
    push_request(6, READ_SHARED, x);
    wait_until_idle();
    if (!last_fill(6, x, fill) || fill.at < mark)
      tb_error($sformatf("%s: core6 got no line for %h", what, x));
    else if (l1_data.exists(key(6, x)) && l1_data[key(6, x)] != golden_line(x))
      tb_error($sformatf("%s: core6 read %h, not core0's value %h", what, l1_data[key(6, x)], golden_line(x)));
    expect_memory(x, what);
    read_reg(REG_PROTO_COUNT, count_after);
    if (count_after != count_before)
      tb_error($sformatf("%s: PROTO_COUNT rose from %0d to %0d with no protocol event", what, count_before,
                         count_after));
  endtask

  task automatic expect_fill_within(int core, line_t addr, longint since, int limit, string what);
    fill_record_t record;
    while (!(last_fill(core, addr, record) && record.at >= since) && cycle - since < limit)
      tick();
    if (!(last_fill(core, addr, record) && record.at >= since))
      tb_error($sformatf("%s: core%0d got no line for %h within %0d cycles", what, core, addr, limit));
  endtask

  // Memory commits writes in order and each only after the earlier reads of
  // its line. Core 4's ReadShared of a line that core 3 holds in M has its
  // memory read held back, so the dirty copy's write stays uncommitted and
  // keeps half the write-data space. Core 0's WriteBack of another line
  // then drains into the other half, and memory returns no write-data
  // credit until the held read has returned.
  task automatic hold_write_space(line_t slow, line_t drained, int delay);
    longint start;
    memory_commit_writes     = 1;
    memory_extra_delay[slow] = delay;
    push_request(4, READ_SHARED, slow);
    wait_core(4);
    start = cycle;
    while (block_wd_credits > 4 && cycle - start < 100)
      tick();
    push_request(0, WRITEBACK, drained);
    while (block_wd_credits > 0 && cycle - start < 200)
      tick();
    if (block_wd_credits > 0)
      tb_error($sformatf("write space held: block still holds %0d write-data credits", block_wd_credits));
  endtask

  // Progress once memory has returned the held read, else memory leaves the
  // commit order so that the run can go on
  task automatic expect_progress(int limit, string what);
    wait_until_idle(limit, what);
    memory_commit_writes = 0;
    wait_until_idle();
  endtask

  // ReadShared of a line that core 2 holds in M while memory withholds its
  // write-data space, from the same cluster or from core 5. The requester's
  // copy must not wait for the memory write. For core 5, cores 6 and 7 then
  // miss on two lines whose memory data has to pass cluster 1's inbound
  // channel, and fill the receive buffer while memory still holds back the
  // read that its credits wait for.
  task automatic dirty_fill_without_space(int tag, int set, int requester);
    line_t  slow    = line_at(tag, set);
    line_t  drained = line_at(tag, set + 1);
    line_t  dirty   = line_at(tag, set + 2);
    longint mark;
    push_request(3, READ_UNIQUE, slow);
    push_write(3, slow);
    push_request(0, READ_UNIQUE, drained);
    push_write(0, drained);
    push_request(2, READ_UNIQUE, dirty);
    push_write(2, dirty);
    wait_until_idle();

    hold_write_space(slow, drained, 400);
    mark = cycle;
    push_request(requester, READ_SHARED, dirty);
    if (requester >= 4) begin
      tick(20);
      push_request(6, READ_SHARED, line_at(tag, set + 3));
      push_request(7, READ_SHARED, line_at(tag, set + 4));
    end
    expect_fill_within(requester, dirty, mark, 200, "ReadShared of a dirty line with write-data credits withheld");
    expect_progress(1200, "ReadShared of a dirty line with write-data credits withheld");
    expect_grant(requester, dirty, ST_S, 0, "ReadShared of a dirty line with write-data credits withheld");
    expect_state(2, dirty, ST_S, "holder with write-data credits withheld");
    expect_memory(dirty, "dirty copy with write-data credits withheld");
  endtask

  // A buffered line supplied to core 5 while memory withholds its write-data
  // space. Core 0 writes back four lines, whose drains take the last space
  // and occupy bridge 0's read-out, and then the line that core 5 asks for.
  // Cores 6 and 7 then ask for lines that cores 1 and 2 hold in E, so their
  // snoops go to cluster 0 while their memory data waits in the receive
  // buffer.
  task automatic buffer_supply_without_space(int tag, int set);
    line_t  slow = line_at(tag, set);
    line_t  drained [4];
    line_t  supplied = line_at(tag, set + 5);
    line_t  clean [2];
    longint mark;
    push_request(3, READ_UNIQUE, slow);
    push_write(3, slow);
    for (int i = 0; i < 4; i++) begin
      drained[i] = line_at(tag, set + 1 + i);
      push_request(0, READ_UNIQUE, drained[i]);
      push_write(0, drained[i]);
    end
    push_request(0, READ_UNIQUE, supplied);
    push_write(0, supplied);
    for (int i = 0; i < 2; i++) begin
      clean[i] = line_at(tag, set + 6 + i);
      push_request(1 + i, READ_SHARED, clean[i]);
    end
    wait_until_idle();

    hold_write_space(slow, drained[0], 400);
    for (int i = 1; i < 4; i++)
      push_request(0, WRITEBACK, drained[i]);
    tick(40);
    push_request(0, WRITEBACK, supplied);
    tick(30);
    mark = cycle;
    push_request(5, READ_SHARED, supplied);
    tick(10);
    push_request(6, READ_SHARED, clean[0]);
    push_request(7, READ_SHARED, clean[1]);
    expect_fill_within(5, supplied, mark, 200, "buffered line with write-data credits withheld");
    expect_fill_within(6, clean[0], mark, 200, "snoop of cluster 0 with write-data credits withheld");
    expect_fill_within(7, clean[1], mark, 200, "snoop of cluster 0 with write-data credits withheld");
    expect_progress(1200, "buffer supply with write-data credits withheld");
    for (int i = 0; i < 4; i++)
      expect_memory(drained[i], "drain with write-data credits withheld");
    expect_memory(supplied, "buffered line with write-data credits withheld");
  endtask

  // One core of a cluster asks for lines that a neighbour supplies with gaps
  // between its beats, and for lines that sit in the buffer, at the same time
  task automatic mover_mix(int first, int tag, int set_base);
    line_t snooped  [8];
    line_t buffered [8];
    for (int i = 0; i < 8; i++) begin
      snooped[i]  = line_at(tag, set_base + i);
      buffered[i] = line_at(tag + 1, set_base + i);
      push_request(first + 1, READ_UNIQUE, snooped[i]);
      push_write(first + 1, snooped[i]);
      push_request(first + 2, READ_UNIQUE, buffered[i]);
      push_write(first + 2, buffered[i]);
    end
    wait_until_idle();
    wd_gap_pct[first + 1] = 60;
    for (int i = 0; i < 8; i++)
      push_request(first + 2, WRITEBACK, buffered[i]);
    tick(10);
    for (int i = 0; i < 8; i++) begin
      push_request(first + 3 * (i % 2), READ_SHARED, snooped[i]);
      push_request(first + 3 * (1 - i % 2), READ_SHARED, buffered[i]);
    end
    wait_until_idle();
    wd_gap_pct[first + 1] = 0;
    for (int i = 0; i < 8; i++) begin
      expect_memory(snooped[i], "dirty line supplied with gaps");
      expect_memory(buffered[i], "buffered line supplied");
    end
  endtask

  // A supplied line that pauses after its first beat keeps the cluster's
  // line mover, so buffer read-outs that become ready in the pause wait for
  // the rest of the line. One is a fill of the same requester, whose beats
  // would otherwise fall between those of the paused response on its rd,
  // and one is a drain. No WriteBack is granted while a supplied line is
  // routed to a copy line, so both WriteBacks take their gos before the
  // snoop and hold their beats back until the pause.
  task automatic mover_pause(int first, int tag, int set);
    line_t  snooped  = line_at(tag, set);
    line_t  buffered = line_at(tag + 1, set);
    line_t  drained  = line_at(tag + 2, set);
    longint mark;
    make_dirty(first + 1, snooped);
    make_dirty(first + 2, buffered);
    make_dirty(first + 3, drained);

    // Reserved lines, one of them asked for by the requester
    wd_beats_left[first + 2] = 0;
    wd_beats_left[first + 3] = 0;
    mark = cycle;
    push_request(first + 2, WRITEBACK, buffered);
    push_request(first + 3, WRITEBACK, drained);
    wait_go(first + 2, buffered, mark, 200, "line paused after its first beat");
    wait_go(first + 3, drained, mark, 200, "line paused after its first beat");
    push_request(first, READ_UNIQUE, buffered);
    tick(20);

    // Supplied line paused after one beat, buffered lines completed in the pause
    wd_beats_left[first + 1] = 1;
    mark = cycle;
    push_request(first, READ_SHARED, snooped);
    wait_snooped(first + 1, snooped, mark, 200, "line paused after its first beat");
    tick(20);
    wd_beats_left[first + 2] = -1;
    wd_beats_left[first + 3] = -1;
    tick(150);
    wd_beats_left[first + 1] = -1;
    wait_until_idle();
    expect_grant(first, snooped, ST_S, 0, "line paused after its first beat");
    expect_grant(first, buffered, ST_M, 0, "buffered line behind a paused line");
    expect_memory(snooped, "line paused after its first beat");
    expect_memory(drained, "drain behind a paused line");
  endtask

  function automatic int gos_since(int cluster, longint mark);
    int count = 0;
    foreach (fill_log[i])
      if (fill_log[i].at >= mark && fill_log[i].op == WRITEBACK && fill_log[i].core / 4 == cluster)
        count++;
    return count;
  endfunction

  // One cluster's WriteBack lines all taken by lines whose drains wait for
  // write-data credits, then a ReadShared whose snoop of that cluster finds
  // a dirty line, which needs a copy line. The dirty line is held by core
  // first + 1, or with a victim by the cores of the cluster in all four ways
  // of the requested line's set. The block holds its credits for two
  // drains, so two more WriteBacks than lines are sent, and one more that
  // must wait shows the WriteBack lines full. The rounds with one line left
  // free check the same with a WriteBack line still free.
  task automatic full_buffer_copy(int first, int requester, int taken, bit victim, int tag, int set);
    line_t  wanted = line_at(tag + 4 * victim, set);
    line_t  ways [4];
    line_t  spill [68];
    int     count;
    int     gos;
    longint mark;
    longint start;
    fill_record_t record;
    string  what = $sformatf("%0s with %0d lines of buffer %0d taken", victim ? "victim" : "ReadShared of a dirty line",
                             taken, first / 4);

    // Dirty lines, and the lines to be written back
    if (victim)
      for (int w = 0; w < 4; w++) begin
        ways[w] = line_at(tag + w, set);
        push_request(first + w, READ_UNIQUE, ways[w]);
        push_write(first + w, ways[w]);
      end
    else begin
      push_request(first + 1, READ_UNIQUE, wanted);
      push_write(first + 1, wanted);
    end
    for (int i = 0; i < 68; i++) begin
      spill[i] = line_at(tag + 8, set + 1 + i);
      push_request(first + i % 4, READ_UNIQUE, spill[i]);
      push_write(first + i % 4, spill[i]);
    end
    wait_until_idle();

    // Buffer filled with its drains stalled
    memory_hold_wd_credits = 1;
    tick(4);
    count = taken + block_wd_credits / 4;
    mark  = cycle;
    for (int i = 0; i < count + (taken == WB_LINES); i++)
      push_request(first + i % 4, WRITEBACK, spill[i]);
    start = cycle;
    do begin
      tick(50);
      gos = gos_since(first / 4, mark);
    end while (gos < count && cycle - start < 2000);
    tick(150);
    gos = gos_since(first / 4, mark);
    if (gos != count)
      tb_error($sformatf("%s: %0d WriteBacks answered with write-data credits withheld, expected %0d", what, gos,
                         count));

    // Request, then the credits returned
    mark = cycle;
    push_request(requester, READ_SHARED, wanted);
    tick(200);
    memory_hold_wd_credits = 0;
    start = cycle;
    while (!(last_fill(requester, wanted, record) && record.at >= mark) && cycle - start < 2000)
      tick();
    if (!(last_fill(requester, wanted, record) && record.at >= mark)) begin
      tb_error($sformatf("%s: core%0d got no line for %h within 2000 cycles of the write-data credits' return, so cluster %0d hangs",
                         what, requester, wanted, first / 4));
      conclude();
    end
    wait_until_idle();

    expect_grant(requester, wanted, victim ? ST_E : ST_S, 0, what);
    if (victim) begin
      int victims = 0;
      foreach (snoop_log[i])
        for (int w = 0; w < 4; w++)
          if (snoop_log[i].at >= mark && snoop_log[i].addr == ways[w] && snoop_log[i].op == SNOOP_INVALIDATE)
            victims++;
      if (victims != 1)
        tb_error($sformatf("%s: %0d victims snooped, expected one", what, victims));
      for (int w = 0; w < 4; w++)
        expect_memory(ways[w], what);
    end else begin
      expect_state(first + 1, wanted, ST_S, what);
      expect_memory(wanted, what);
    end
    for (int i = 0; i < count + (taken == WB_LINES); i++)
      expect_memory(spill[i], what);
  endtask

  // Cores 4 and 5 ask for x and y, which cores 1 and 2 hold in M, so both
  // SnoopShared into cluster 0 promise its copy lines. Core 1 holds its
  // answer and line for x, and the snoop of y waits behind it. Core 0's
  // ReadShared of w, which core 3 holds in M, then waits for copy room, and
  // six ReadUniques of x and y wait for their lines' entries, so bridge 0's
  // queue holds seven requests. Core 3's WriteBack of w adds a drain that is
  // ordered behind core 0's request. Once core 1 answers, both copies must
  // be written and every request served.
  task automatic copies_behind_full_queue(int tag, int set);
    line_t  x = line_at(tag, set);
    line_t  y = line_at(tag, set + 1);
    line_t  w = line_at(tag, set + 2);
    int     waiting_core [7] = '{0, 0, 0, 3, 3, 1, 2};
    int     waiting_at   [7] = '{24, 44, 56, 68, 80, 92, 104};
    line_t  waiting_line [7];
    bit     served [7];
    int     count;
    longint mark;
    longint answered;
    fill_record_t record;
    string  what = "copies with bridge 0's queue full";

    waiting_line = '{w, x, y, x, y, y, x};
    make_dirty(1, x);
    make_dirty(2, y);
    make_dirty(3, w);

    // Snoops of x and y, core 1's answer held
    rsp_hold[1]      = 1;
    wd_beats_left[1] = 0;
    mark = cycle;
    push_request(4, READ_SHARED, x);
    push_request(5, READ_SHARED, y);
    wait_snooped(1, x, mark, 200, what);

    // Seven requests queued, then the drain of w
    for (int i = 0; i < 7; i++) begin
      while (cycle - mark < waiting_at[i])
        tick();
      push_request(waiting_core[i], i == 0 ? READ_SHARED : READ_UNIQUE, waiting_line[i]);
    end
    while (cycle - mark < 156)
      tick();
    for (int i = 0; i < 7; i++)
      if (!(request_edge.exists(key(waiting_core[i], waiting_line[i])) &&
            request_edge[key(waiting_core[i], waiting_line[i])] >= mark))
        tb_error($sformatf("%s: core%0d's request of %h not taken before core3's WriteBack, so the queue does not hold seven requests",
                           what, waiting_core[i], waiting_line[i]));
    push_request(3, WRITEBACK, w);
    wait_go(3, w, mark, 100, what);
    while (cycle - mark < 236)
      tick();
    for (int i = 0; i < 7; i++)
      if (last_fill(waiting_core[i], waiting_line[i], record) && record.at >= mark)
        tb_error($sformatf("%s: core%0d got %h while core1 held its answer", what, waiting_core[i],
                           waiting_line[i]));
    if (last_fill(4, x, record) && record.at >= mark)
      tb_error($sformatf("%s: core4 got %h while core1 held its answer", what, x));
    if (snoops_of(2, y, mark) != 0)
      tb_error($sformatf("%s: core2 snooped for %h while core1 held its answer for %h", what, y, x));

    // Answer released
    rsp_hold[1]      = 0;
    wd_beats_left[1] = -1;
    answered = cycle;
    do begin
      tick();
      count = 0;
      for (int i = 0; i < 7; i++) begin
        served[i] = last_fill(waiting_core[i], waiting_line[i], record) && record.at >= mark;
        count += served[i];
      end
    end while (count < 7 && cycle - answered < 2000);
    if (count < 7) begin
      for (int i = 0; i < 7; i++)
        if (!served[i])
          tb_error($sformatf("%s: core%0d's %s of %h not served within 2000 cycles of core1's answer", what,
                             waiting_core[i], op_name(i == 0 ? READ_SHARED : READ_UNIQUE), waiting_line[i]));
      tb_error($sformatf("%s: memory holds %0s of x and %0s of y, so cluster 0 hangs", what,
                         memory_line(x) == golden_line(x) ? "the copy" : "no copy",
                         memory_line(y) == golden_line(y) ? "the copy" : "no copy"));
      return;
    end
    wait_until_idle();
    expect_grant(4, x, ST_S, 0, what);
    expect_grant(5, y, ST_S, 0, what);
    foreach (waiting_line[i])
      expect_memory(waiting_line[i], what);
  endtask

  // Memory grants fewer write-data credits than a line has beats and
  // returns one for each beat it takes. Core 2's WriteBack of z must drain,
  // and core 4's ReadShared of x, which core 1 holds in M, leaves a copy
  // whose write core 5's ReadUnique waits for.
  task automatic few_write_credits(int tag, int set);
    line_t  x = line_at(tag, set);
    line_t  z = line_at(tag, set + 1);
    longint mark;
    bit     filled;
    fill_record_t record;
    string  what = $sformatf("%0d write-data credits from memory", memory_wd_credits);

    make_dirty(1, x);
    make_dirty(2, z);
    mark = cycle;
    push_request(2, WRITEBACK, z);
    push_request(4, READ_SHARED, x);
    expect_fill_within(4, x, mark, 200, what);
    push_request(5, READ_UNIQUE, x);
    do begin
      tick();
      filled = last_fill(5, x, record) && record.at >= mark;
    end while (!(filled && memory_line(z) == golden_line(z)) && cycle - mark < 1500);
    if (memory_line(z) != golden_line(z))
      tb_error($sformatf("%s: WriteBack of %h not drained within 1500 cycles", what, z));
    if (!filled) begin
      tb_error($sformatf("%s: core5 got no line for %h within 1500 cycles, memory holds %0s", what, x,
                         memory_line(x) == golden_line(x) ? "the copy" : "no copy"));
      return;
    end
    wait_until_idle();
    expect_grant(4, x, ST_S, 0, what);
    expect_grant(5, x, ST_E, 0, what);
    expect_memory(z, what);
  endtask

  // Four dataless grants for each chosen core of a cluster, held at the rd
  // pins so that several wait in the core ports, then every line taken
  // again. The second core in the other cluster evicts its copy first, so the
  // grants need no snoop and follow each other closely.
  task automatic upgrade_burst(int first, bit [3:0] chosen, int tag, int set_base);
    line_t lines [4][4];
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 4; i++)
        if (chosen[c]) begin
          lines[c][i] = line_at(tag, set_base + 4 * c + i);
          push_request((first + c) ^ 4, READ_SHARED, lines[c][i]);
        end
    wait_until_idle();
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 4; i++)
        if (chosen[c])
          push_request(first + c, READ_SHARED, lines[c][i]);
    wait_until_idle();
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 4; i++)
        if (chosen[c])
          push_request((first + c) ^ 4, EVICT, lines[c][i]);
    wait_until_idle();
    for (int c = 0; c < 4; c++)
      rd_hold[first + c] = chosen[c];
    for (int i = 0; i < 4; i++)
      for (int c = 0; c < 4; c++)
        if (chosen[c])
          push_request(first + c, UPGRADE, lines[c][i]);
    tick(150);
    for (int c = 0; c < 4; c++)
      rd_hold[first + c] = 0;
    wait_until_idle();
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 4; i++)
        if (chosen[c]) begin
          expect_grant(first + c, lines[c][i], ST_E, 1, "Upgrade burst");
          push_request((first + c) ^ 4, READ_UNIQUE, lines[c][i]);
        end
    wait_until_idle();
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 4; i++)
        if (chosen[c])
          expect_grant((first + c) ^ 4, lines[c][i], ST_E, 0, "line taken after the Upgrade burst");
  endtask

  // Every core of a cluster takes dataless grants held at its rd pins, two
  // each and four for one busy core, and all four cores take them in the
  // same cycle. The busy core's fill was the last one reported, so its
  // reports wait behind the other three cores' and its four responses fill
  // its list of fill reports. Every line is then taken again, which needs
  // each grant's in-flight entry to have freed.
  task automatic fill_report_backlog(int first, int busy, int tag, int set_base);
    line_t lines [4][4];
    int    count [4];
    line_t last  = line_at(tag + 1, set_base);
    for (int c = 0; c < 4; c++) begin
      count[c] = c == busy ? 4 : 2;
      for (int i = 0; i < count[c]; i++) begin
        lines[c][i] = line_at(tag, set_base + 4 * c + i);
        push_request((first + c) ^ 4, READ_SHARED, lines[c][i]);
      end
    end
    wait_until_idle();
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < count[c]; i++)
        push_request(first + c, READ_SHARED, lines[c][i]);
    wait_until_idle();
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < count[c]; i++)
        push_request((first + c) ^ 4, EVICT, lines[c][i]);
    wait_until_idle();
    push_request(first + busy, READ_SHARED, last);
    wait_until_idle();

    // Grants of the other cores first, so the busy core's later ones queue
    // behind a full core port
    for (int c = 0; c < 4; c++)
      rd_hold[first + c] = 1;
    for (int c = 0; c < 4; c++)
      if (c != busy)
        for (int i = 0; i < count[c]; i++)
          push_request(first + c, UPGRADE, lines[c][i]);
    tick(60);
    for (int i = 0; i < 4; i++)
      push_request(first + busy, UPGRADE, lines[busy][i]);
    tick(100);
    for (int c = 0; c < 4; c++)
      rd_hold[first + c] = 0;
    wait_until_idle();

    for (int c = 0; c < 4; c++)
      for (int i = 0; i < count[c]; i++) begin
        expect_grant(first + c, lines[c][i], ST_E, 1, "fill report backlog");
        push_request((first + c) ^ 4, READ_UNIQUE, lines[c][i]);
      end
    wait_until_idle();
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < count[c]; i++)
        expect_grant((first + c) ^ 4, lines[c][i], ST_E, 0, "line taken after the fill report backlog");
  endtask

  // ---------------------------------------------------------------------------
  // Memory link framing
  // ---------------------------------------------------------------------------

  int     ctrl_expected = 3;
  int     framing_set   = 0;
  int     framing_tag   = 'hC00;
  longint read_edges [$];

  // Pin edges of reserved request handshakes and of register read addresses
  always @(posedge clk_core)
    if (rst_core_n)
      for (int core = 0; core < CORES; core++)
        if (core_req_valid[core] && core_req_ready[core] && core_req_op[core] > EVICT)
          reserved_edges.push_back(cycle);

  always @(posedge clk_axi)
    if (rst_axi_n && axi_arvalid && axi_arready)
      read_edges.push_back(cycle);

  // A line in a set of its own, with one value in every beat if asked
  function automatic line_t fresh_line(bit uniform);
    line_t line = line_at(framing_tag, framing_set);
    framing_set = (framing_set + 1) % 1024;
    if (framing_set == 0)
      framing_tag++;
    if (uniform || link_shifted)
      fill_uniform(line);
    return line;
  endfunction

  // Reads of the framing cases, each awaited at the memory pins
  line_t link_reads [$];

  task automatic push_read(int core, line_t line);
    link_reads.push_back(line);
    push_request(core, READ_SHARED, line);
  endtask

  task automatic read_lines(int count, bit uniform = 0);
    for (int i = 0; i < count; i++)
      push_read(i % CORES, fresh_line(uniform));
  endtask

  // A faulty line read by core 0, then further lines. A lost or extra beat
  // shifts the link, so every line from then on holds one value in each beat.
  task automatic read_with_fault(link_fault_e fault, int lines_after);
    bit    shifts = fault inside {LINK_DROP_BEAT, LINK_EXTRA_BEAT};
    line_t line   = fresh_line(shifts);
    memory_link_fault[line] = fault;
    push_read(0, line);
    tick(2);
    for (int i = 0; i < lines_after; i++)
      push_read(1 + i % (CORES - 1), fresh_line(shifts));
  endtask

  // With the link out of step the last line may wait for ever for its
  // fourth beat, so only the memory side is waited for: every read pushed
  // must have reached memory and been sent back
  task automatic wait_link_quiet(int limit = 3000);
    longint start = cycle;
    bit     queued;
    do begin
      tick();
      queued = 0;
      for (int core = 0; core < CORES; core++)
        queued |= commands[core].size() != 0;
      foreach (link_reads[i])
        queued |= !memory_request_cycle.exists(link_reads[i]);
      if (cycle - start > limit) begin
        tb_error($sformatf("framing: memory link still busy after %0d cycles", limit));
        return;
      end
    end while (queued || memory_pending != 0 || cycle - memory_last_activity < 30);
    link_reads.delete();
  endtask

  // CLEAR while no read beat moves, so the bench knows which beats came first
  task automatic clear_log();
    longint beats = read_beats_taken;
    write_reg(REG_CLEAR, 32'h1);
    tick(8);
    if (read_beats_taken != beats)
      tb_error("framing: read beats taken during CLEAR");
    proto_expected = 0;
    framing_clear(0);
  endtask

  // rst_core_n alone, asserted between clock edges
  task automatic reset_core_only();
    #(period_ns * 0.3);
    rst_core_n = 0;
    golden_from_memory();
    memory_link_fault.delete();
    link_reads.delete();
    proto_expected = 0;
    tick(4);
    rst_core_n = 1;
    wait_ready();
    tick(30);
  endtask

  // The bench's own count of framing events, before the registers are read
  task automatic expect_events(int count, string what);
    if (framing_events != count)
      tb_error($sformatf("%s: bench saw %0d framing events, the case needs %0d", what, framing_events, count));
  endtask

  // Counter, log, status and interrupt against the bench's expected values
  task automatic expect_link_state(string what);
    int        count   = proto_expected + framing_events;
    bit        pending = log_valid && ctrl_expected[1];
    bit [31:0] info    = log_valid ? {29'b0, log_source, 1'b1} : 32'h0;
    bit [31:0] addr    = log_valid ? {5'b0, log_addr} : 32'h0;
    bit [31:0] data;
    read_reg(REG_PROTO_COUNT, data);
    if (data != (count > 65535 ? 65535 : count))
      tb_error($sformatf("%s: PROTO_COUNT reads %0d, expected %0d (%0d reserved codes, %0d framing events)", what,
                         data, count, proto_expected, framing_events));
    read_reg(REG_ERR_INFO, data);
    if (data != info)
      tb_error($sformatf("%s: ERR_LOG_INFO reads %h, expected %h", what, data, info));
    read_reg(REG_ERR_ADDR, data);
    if (data != addr)
      tb_error($sformatf("%s: ERR_LOG_ADDR reads %h, expected %h", what, data, addr));
    read_reg(REG_STATUS, data);
    if (data != {29'b0, pending, log_valid, 1'b1})
      tb_error($sformatf("%s: STATUS reads %h, expected %h", what, data, {29'b0, pending, log_valid, 1'b1}));
    tick(4);
    if (irq_err !== pending)
      tb_error($sformatf("%s: irq_err is %b, expected %b", what, irq_err, pending));
  endtask

  // Back-to-back reads of PROTO_COUNT. Returns the number of cycles from a
  // pin edge to the address handshake of the first read that shows more than
  // a given count, or -1 if none does.
  task automatic count_seen_after(longint at_edge, int baseline, bit [31:0] values [$], output int delay);
    delay = -1;
    if (values.size() != read_edges.size()) begin
      tb_error($sformatf("framing: %0d reads returned, %0d address handshakes", values.size(), read_edges.size()));
      return;
    end
    foreach (values[i])
      if (values[i] > baseline) begin
        delay = int'(read_edges[i] - at_edge);
        return;
      end
  endtask

  task automatic start_read_burst(int count);
    axi_command_t command;
    command.write = 0;
    command.addr  = REG_PROTO_COUNT;
    command.data  = 0;
    command.strb  = 0;
    read_edges.delete();
    axi_results.delete();
    for (int i = 0; i < count; i++)
      axi_commands.push_back(command);
  endtask

  task automatic finish_read_burst(int count, output bit [31:0] values [$]);
    longint start = cycle;
    values.delete();
    while (axi_results.size() < count && cycle - start < 1000)
      tick();
    if (axi_results.size() < count)
      tb_error("framing: read burst not answered");
    while (axi_results.size() > 0) begin
      axi_result_t result = axi_results.pop_front();
      values.push_back(result.data);
    end
    tick(2);
  endtask

  // A line of the shifted link held in memory until released, so that its
  // first beat, which is mis-framed, reaches the pins at a chosen edge
  task automatic hold_shifted_line(int core);
    memory_hold_read_data = 1;
    push_read(core, fresh_line(1));
    tick(memory_latency + 30);
    if (memory_pending == 0)
      tb_error("framing: held read never reached memory");
    if (framing_position != 3)
      tb_error($sformatf("framing: link at beat position %0d, the held line needs 3", framing_position));
  endtask

  // Cycles from a pin event to the address handshake of the first read that
  // shows its count, smallest over trials at successive phases of the read
  // period. It is exact once the trials cover a whole period.
  task automatic calibrate(bit framing, output int delay);
    int        delays [$];
    int        period;
    bit [31:0] values [$];
    delay = -1;
    for (int trial = 0; trial < 10; trial++) begin
      int     seen;
      int     baseline;
      longint at_edge;
      if (framing) begin
        clear_log();
        hold_shifted_line(trial % CORES);
      end
      baseline = proto_expected + framing_events;
      reserved_edges.delete();
      start_read_burst(12);
      tick(2 + trial);
      if (framing)
        memory_hold_read_data = 0;
      else
        push_request(7, 3'd5, fresh_line(0));
      finish_read_burst(12, values);
      if (framing) begin
        expect_events(1, "framing calibration");
        at_edge = framing_edge;
      end else begin
        if (reserved_edges.size() != 1)
          tb_error($sformatf("framing: %0d reserved handshakes in a calibration trial", reserved_edges.size()));
        at_edge = reserved_edges.size() > 0 ? reserved_edges[0] : 0;
      end
      count_seen_after(at_edge, baseline, values, seen);
      if (seen < 0) begin
        tb_error($sformatf("framing: %0s at cycle %0d never reached PROTO_COUNT",
                           framing ? "framing error" : "reserved opcode", at_edge));
        return;
      end
      delays.push_back(seen);
      if (framing)
        wait_link_quiet();
    end
    period = int'(read_edges[1] - read_edges[0]);
    delays.sort();
    if (delays[$] - delays[0] != period - 1)
      tb_error($sformatf("framing: calibration delays %0d to %0d do not span the read period of %0d cycles",
                         delays[0], delays[$], period));
    delay = delays[0];
  endtask

  // A reserved opcode whose event reaches PROTO_COUNT in the cycle of a
  // framing event, and in the cycles around it. The framing event counts one
  // cycle after its beat, and the reserved code's delay is measured at the pins
  // against it, from the first read of PROTO_COUNT that shows each.
  task automatic reserved_beside_framing();
    int framing_seen;
    int reserved_seen;
    int reserved_delay;
    int coincided = 0;
    calibrate(1, framing_seen);
    if (framing_seen < 0)
      return;
    calibrate(0, reserved_seen);
    if (reserved_seen < 0)
      return;
    expect_link_state("after calibration");
    reserved_delay = reserved_seen - framing_seen + 1;
    tb_note($sformatf("a reserved opcode reaches PROTO_COUNT %0d cycles after its handshake", reserved_delay));

    for (int offset = -2; offset <= 2; offset++) begin
      int lead = 1 - reserved_delay + offset;
      clear_log();
      hold_shifted_line(1);
      reserved_edges.delete();
      if (lead < 0) begin
        push_request(7, 3'd6, fresh_line(0));
        tick(-lead);
        memory_hold_read_data = 0;
      end else begin
        memory_hold_read_data = 0;
        tick(lead);
        push_request(7, 3'd6, fresh_line(0));
      end
      wait_link_quiet();
      expect_events(1, "reserved opcode beside a framing error");
      if (reserved_edges.size() == 1 && reserved_edges[0] + reserved_delay == framing_edge + 1)
        coincided++;
      expect_link_state($sformatf("reserved opcode %0d cycles from a framing error at the counter", offset));
    end
    if (coincided != 1)
      tb_error($sformatf("framing: %0d trials had both events at the counter in one cycle, expected 1", coincided));
  endtask

  // ---------------------------------------------------------------------------
  // Fabric reset under a register read
  // ---------------------------------------------------------------------------

  // First rising clk_core edge, counted from 1 after rst_core_n falls, at
  // which irq_err and the data of a register read may show the reset
  localparam int RESET_SEEN_EDGE = 2;

  // Rising clk_core edges after the fall by which irq_err must be low
  localparam int RESET_IRQ_EDGES = 12;

  // A read of one register is under way with a framing error logged and
  // CTRL[1] set, so irq_err is high. rst_core_n falls a given time before
  // the clk_axi edge that follows the read's address handshake, and the
  // rising clk_core edges after the fall are counted at irq_err and at the
  // edge that raises rvalid with the read data.
  task automatic reset_under_read(bit [11:0] addr, real lead_ns);
    axi_command_t command;
    axi_result_t  result;
    bit [31:0]    held;
    longint       start;
    int           fell_at   = 0;
    int           loaded_at = 0;

    clear_log();
    read_with_fault(LINK_EARLY_LAST, 0);
    wait_core(0);
    expect_events(1, "framing error before rst_core_n");
    read_reg(addr, held);
    tick(4);
    if (!irq_err)
      tb_error("irq_err low with a framing error logged before rst_core_n");

    command.write = 0;
    command.addr  = addr;
    command.data  = 0;
    command.strb  = 0;
    read_edges.delete();
    axi_results.delete();
    axi_commands.push_back(command);
    start = cycle;
    while (read_edges.size() == 0 && cycle - start < 20)
      tick();
    tick();
    #(period_ns / 2.0 - lead_ns);
    rst_core_n = 0;
    golden_from_memory();
    memory_link_fault.delete();
    link_reads.delete();
    proto_expected = 0;

    for (int count = 1; count <= RESET_IRQ_EDGES; count++) begin
      tick();
      if (axi_rvalid && loaded_at == 0)
        loaded_at = count;
      if (!irq_err && fell_at == 0)
        fell_at = count;
      if (irq_err && fell_at != 0) begin
        tb_error($sformatf("irq_err high again at clk_core edge %0d after rst_core_n fell", count));
        break;
      end
    end
    if (fell_at == 0)
      tb_error($sformatf("irq_err still high %0d clk_core edges after rst_core_n fell", RESET_IRQ_EDGES));
    else if (fell_at < RESET_SEEN_EDGE)
      tb_error($sformatf("irq_err fell at clk_core edge %0d after rst_core_n fell %0.2f ns before a clk_axi edge, before edge %0d",
                         fell_at, lead_ns, RESET_SEEN_EDGE));

    if (axi_results.size() != 1 || loaded_at == 0)
      tb_error($sformatf("read of %h under rst_core_n not answered", addr));
    else begin
      result = axi_results.pop_front();
      if (loaded_at < RESET_SEEN_EDGE && result.data != held)
        tb_error($sformatf("read of %h with rvalid from clk_core edge %0d after rst_core_n fell %0.2f ns before a clk_axi edge returns %h, expected %h",
                           addr, loaded_at, lead_ns, result.data, held));
    end
    rst_core_n = 1;
    wait_ready();
    tick(30);
  endtask

  // ---------------------------------------------------------------------------
  // Reserved codes in one cycle
  // ---------------------------------------------------------------------------

  // Cores 0 and 1 share a line, and both answer core 4's SnoopUnique with
  // the reserved status at the same edge
  task automatic reserved_answer_pair(line_t line);
    bit [31:0] first_count;
    bit [31:0] last_count;
    longint    mark;
    int        reserved [$];
    push_request(0, READ_SHARED, line);
    wait_core(0);
    push_request(1, READ_SHARED, line);
    wait_core(1);
    read_reg(REG_PROTO_COUNT, first_count);
    reserved_status_pct = 100;
    mark = cycle;
    push_request(4, READ_UNIQUE, line);
    wait_core(4);
    reserved_status_pct = 0;
    tick(20);
    read_reg(REG_PROTO_COUNT, last_count);
    foreach (snoop_log[i])
      if (snoop_log[i].at >= mark && snoop_log[i].addr == line && snoop_log[i].status == STATUS_RESERVED)
        reserved.push_back(i);
    if (reserved.size() != 2 || snoop_log[reserved[0]].at != snoop_log[reserved[1]].at)
      tb_error($sformatf("reserved pair: %0d reserved answers for %h, not two taken at one edge", reserved.size(), line));
    if (last_count - first_count != 2)
      tb_error($sformatf("two reserved answers of cluster 0 at one edge: PROTO_COUNT rose by %0d, expected 2",
                         last_count - first_count));
  endtask

  // Core 0 answers a SnoopUnique of a line it dropped with the reserved
  // status, while core 2 of the same cluster sends a reserved opcode a given
  // number of cycles after core 4's request. The offset between the two
  // handshakes at the pins is reported with the count.
  task automatic reserved_opcode_beside_answer(line_t line, line_t other, int delay);
    bit [31:0] first_count;
    bit [31:0] last_count;
    longint    mark;
    longint    snooped = -1;
    push_request(0, READ_SHARED, line);
    push_drop(0, line);
    wait_core(0);
    read_reg(REG_PROTO_COUNT, first_count);
    reserved_status_pct = 100;
    reserved_edges.delete();
    mark = cycle;
    push_request(4, READ_UNIQUE, line);
    push_pause(2, delay);
    push_request(2, 3'd6, other);
    wait_core(4);
    wait_core(2);
    reserved_status_pct = 0;
    tick(20);
    read_reg(REG_PROTO_COUNT, last_count);
    foreach (snoop_log[i])
      if (snoop_log[i].at >= mark && snoop_log[i].addr == line && snoop_log[i].core == 0)
        snooped = snoop_log[i].at;
    if (snooped < 0 || reserved_edges.size() != 1)
      tb_error($sformatf("reserved opcode beside a reserved answer: %0d opcodes taken, core0 %0s", reserved_edges.size(),
                         snooped < 0 ? "not snooped" : "snooped"));
    else if (last_count - first_count != 2)
      tb_error($sformatf("reserved opcode handshake %0d after core0's snoop handshake, answered reserved: PROTO_COUNT rose by %0d, expected 2",
                         reserved_edges[0] - snooped, last_count - first_count));
  endtask

  // rst_core_n with test_mode high, which bypasses the reset synchronizers,
  // so the pin clears the counters directly. A reserved opcode first gives
  // PROTO_COUNT a count to lose.
  task automatic reset_in_test_mode(line_t line);
    bit [31:0] data;
    push_request(2, 3'd5, line);
    wait_until_idle();
    read_reg(REG_PROTO_COUNT, data);
    if (data == 0)
      tb_error("test mode reset: PROTO_COUNT reads 0 after a reserved opcode");
    test_mode = 1;
    tick(2);
    #(period_ns * 0.3);
    rst_core_n = 0;
    golden_from_memory();
    proto_expected = 0;
    tick(6);
    expect_reg(REG_PROTO_COUNT, 0, "rst_core_n with test_mode high");
    rst_core_n = 1;
    tick(4);
    test_mode = 0;
    wait_ready();
    tick(30);
    expect_reg(REG_PROTO_COUNT, 0, "after rst_core_n with test_mode high");
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    longint start_cycle;
    longint start_fills;
    longint start;
    real    cycles_per_fill;

    // R3 fill rate
    workload_base = line_at('h100, 0);
    for (int core = 0; core < CORES; core++)
      mode[core] = MODE_WORKLOAD;
    start = cycle;
    while (fills_done < 96 && cycle - start < 3000)
      tick();
    start_cycle = cycle;
    start_fills = fills_done;
    while (fills_done < start_fills + 320 && cycle - start_cycle < 6000)
      tick();
    if (fills_done < start_fills + 320)
      tb_error($sformatf("workload: only %0d fills in %0d cycles", fills_done - start_fills, cycle - start_cycle));
    else begin
      cycles_per_fill = real'(cycle - start_cycle) / real'(fills_done - start_fills);
      $display("FIGURE cycles_per_fill %0.2f", cycles_per_fill);
    end
    for (int core = 0; core < CORES; core++)
      mode[core] = MODE_DIRECTED;
  endtask

  task automatic test_latency();
    line_t  line;
    line_t  order [4];
    fill_record_t record;
    longint first_at;

    // R5 latency with holders, first with no holder on both slot phases
    latency_probe = 1;
    for (int i = 0; i < 4; i++) begin
      line = line_at('h200, 10 + i);
      tick(1 + i % 2);
      push_request((i * 5) % 8, READ_SHARED, line);
      wait_until_idle();
      expect_grant((i * 5) % 8, line, ST_E, 0, "latency, no holder");
    end

    // Clean holder in the other cluster and in the same cluster
    for (int i = 0; i < 4; i++) begin
      int holder    = i < 2 ? 1 : 4;
      int requester = i == 0 ? 6 : i == 1 ? 2 : i == 2 ? 5 : 0;
      line = line_at('h210, 20 + i);
      push_request(holder, READ_SHARED, line);
      wait_until_idle();
      tick(i % 2);
      push_request(requester, READ_SHARED, line);
      wait_until_idle();
      expect_grant(requester, line, ST_S, 0, "latency, clean holder");
      expect_state(holder, line, ST_S, "latency, clean holder");
    end

    // Holder that dropped the line without an Evict
    for (int i = 0; i < 4; i++) begin
      int holder    = i < 2 ? 2 : 7;
      int requester = i == 0 ? 3 : i == 1 ? 6 : i == 2 ? 1 : 4;
      line = line_at('h220, 30 + i);
      push_request(holder, READ_SHARED, line);
      push_drop(holder, line);
      wait_until_idle();
      tick(i % 2);
      push_request(requester, i % 2 ? READ_UNIQUE : READ_SHARED, line);
      wait_until_idle();
      expect_grant(requester, line, i % 2 ? ST_E : ST_S, 0, "latency, dropped holder");
    end
    latency_probe = 0;
    if (latency_samples < 16)
      tb_error($sformatf("latency: %0d samples, expected 16", latency_samples));
    $display("FIGURE miss_latency %0d", latency_worst);

    // R7 out-of-order fills with IDs
    for (int i = 0; i < 4; i++) begin
      order[i] = line_at('h230, 40 + i);
      memory_extra_delay[order[i]] = 90 - 30 * i;
      push_request(0, READ_SHARED, order[i]);
    end
    for (int i = 0; i < 4; i++)
      push_request(5, READ_UNIQUE, line_at('h231, 40 + i));
    wait_until_idle();
    first_at = 0;
    for (int i = 3; i >= 0; i--)
      if (last_fill(0, order[i], record)) begin
        if (record.at < first_at)
          tb_note("fills of core0 returned in another order than the memory data");
        first_at = record.at;
      end
    for (int i = 0; i < 4; i++)
      push_request(0, READ_UNIQUE, line_at('h232, 40 + i));
    wait_until_idle();

    // Responses queued in the core ports of each cluster
    upgrade_burst(4, 4'b1000, 'h240, 64);
    upgrade_burst(0, 4'b0001, 'h241, 64);
    upgrade_burst(0, 4'b1111, 'h242, 64);
    upgrade_burst(4, 4'b1111, 'h243, 64);

    // Fill reports of a whole cluster at once
    for (int busy = 0; busy < 4; busy++) begin
      fill_report_backlog(0, busy, 'h250 + 2 * busy, 96);
      fill_report_backlog(4, busy, 'h258 + 2 * busy, 112);
    end
  endtask

  task automatic test_conflict();
    line_t  lines [4];
    line_t  line;
    line_t  other;
    longint mark;
    longint edges [4];
    fill_record_t first;
    fill_record_t second;

    // R1 back-to-back lookups to one bank and one set
    for (int i = 0; i < 4; i++)
      lines[i] = line_at('h301 + i, 40);
    push_request(0, READ_SHARED, lines[0]);
    push_request(4, READ_SHARED, lines[1]);
    push_request(1, READ_SHARED, lines[2]);
    push_request(5, READ_SHARED, lines[3]);
    wait_until_idle();
    for (int i = 0; i < 4; i++) begin
      if (!memory_request_cycle.exists(lines[i])) begin
        tb_error($sformatf("R1: no memory read for %h", lines[i]));
        edges[i] = 0;
      end else
        edges[i] = memory_request_cycle[lines[i]];
    end
    edges.sort();
    if (edges[1] - edges[0] != 2 || edges[2] - edges[1] != 2 || edges[3] - edges[2] != 2)
      tb_error($sformatf("R1: lookups of one set reached memory at cycles %0d %0d %0d %0d, not one every two cycles",
                         edges[0], edges[1], edges[2], edges[3]));
    mark = cycle;
    push_request(2, READ_UNIQUE, lines[0]);
    push_request(6, READ_UNIQUE, lines[1]);
    push_request(3, READ_UNIQUE, lines[2]);
    push_request(7, READ_UNIQUE, lines[3]);
    wait_until_idle();
    expect_snooped(lines[0], 8'b0000_0001, mark, "R1 filter contents");
    expect_snooped(lines[1], 8'b0001_0000, mark, "R1 filter contents");
    expect_snooped(lines[2], 8'b0000_0010, mark, "R1 filter contents");
    expect_snooped(lines[3], 8'b0010_0000, mark, "R1 filter contents");
    expect_grant(2, lines[0], ST_E, 0, "R1 ReadUnique from an E holder");

    // R2 same-line ReadUnique from both clusters in adjacent slots
    line = line_at('h310, 41);
    push_request(0, READ_UNIQUE, line);
    push_write(0, line);
    push_request(4, READ_UNIQUE, line);
    push_write(4, line);
    wait_until_idle();
    void'(last_fill(0, line, first));
    void'(last_fill(4, line, second));
    if (!((first.state == ST_E && second.state == ST_M && first.at < second.at) ||
          (second.state == ST_E && first.state == ST_M && second.at < first.at)))
      tb_error($sformatf("R2: grants %s at %0d and %s at %0d, expected E then M", state_name(first.state),
                         first.at, state_name(second.state), second.at));
    push_request(1, READ_UNIQUE, line);
    push_request(5, READ_UNIQUE, line);
    wait_until_idle();

    // R10 ReadUnique with sharers in both clusters
    line = line_at('h320, 42);
    foreach (lines[i])
      push_request(i < 2 ? i : i + 2, READ_SHARED, line);
    wait_until_idle();
    foreach (lines[i])
      expect_state(i < 2 ? i : i + 2, line, ST_S, "R10 sharers");
    mark = cycle;
    push_request(6, READ_UNIQUE, line);
    wait_until_idle();
    expect_snooped(line, 8'b0011_0011, mark, "R10");
    expect_grant(6, line, ST_E, 0, "R10 ReadUnique with sharers");

    // R14 Upgrade with sharers in both clusters
    line = line_at('h321, 42);
    push_request(0, READ_SHARED, line);
    push_request(4, READ_SHARED, line);
    push_request(5, READ_SHARED, line);
    push_request(1, READ_SHARED, line);
    wait_until_idle();
    mark = cycle;
    push_request(1, UPGRADE, line);
    wait_until_idle();
    expect_snooped(line, 8'b0011_0001, mark, "R14");
    expect_grant(1, line, ST_E, 1, "R14 Upgrade with sharers");
    foreach (snoop_log[i])
      if (snoop_log[i].addr == line && snoop_log[i].at >= mark && snoop_log[i].op != SNOOP_INVALIDATE)
        tb_error("R14: Upgrade sent a snoop other than SnoopInvalidate");
    push_write(1, line);

    // R9 dirty data to ReadShared, then read back from memory (R12)
    line = line_at('h330, 43);
    make_dirty(2, line);
    mark = cycle;
    push_request(7, READ_SHARED, line);
    wait_until_idle();
    expect_grant(7, line, ST_S, 0, "R9 ReadShared of a dirty line");
    expect_state(2, line, ST_S, "R9 former owner");
    expect_memory(line, "R9 dirty copy");
    push_drop(2, line);
    push_drop(7, line);
    wait_until_idle();
    push_request(3, READ_SHARED, line);
    wait_until_idle();
    expect_grant(3, line, ST_S, 0, "R9 read back from memory");

    // R12 memory same-line order, a read queued right behind a dirty copy
    line = line_at('h331, 43);
    make_dirty(2, line);
    push_request(7, READ_SHARED, line);
    push_request(3, READ_UNIQUE, line);
    wait_until_idle();
    expect_grant(7, line, ST_S, 0, "R12 ReadShared of a dirty line");
    expect_grant(3, line, ST_E, 0, "R12 ReadUnique behind the dirty copy");

    // R12 again with request credits withheld
    credit_starved_reads('h370, 56);

    // R11 a conflict does not block other lines
    line = line_at('h340, 44);
    memory_extra_delay[line] = 300;
    push_request(4, READ_UNIQUE, line);
    tick(20);
    push_request(5, READ_UNIQUE, line);
    tick(4);
    push_request(5, READ_SHARED, line_at('h341, 45));
    push_request(6, READ_SHARED, line_at('h342, 45));
    push_request(7, READ_UNIQUE, line_at('h343, 46));
    tick(150);
    if (get_state(5, line_at('h341, 45)) == ST_I || get_state(6, line_at('h342, 45)) == ST_I ||
        get_state(7, line_at('h343, 46)) == ST_I)
      tb_error("R11: requests to other lines waited behind a conflicting request");
    if (get_state(5, line) != ST_I || get_state(4, line) != ST_I)
      tb_error("R11: a request to the line was served before its slow memory read returned");
    wait_until_idle();
    expect_state(5, line, ST_E, "R11 second ReadUnique");

    // R11 Evict then ReadShared of the same line
    line = line_at('h350, 46);
    push_request(1, READ_SHARED, line);
    wait_until_idle();
    push_request(1, EVICT, line);
    push_request(1, READ_SHARED, line);
    wait_until_idle();
    expect_grant(1, line, ST_E, 0, "R11 ReadShared after Evict");
    mark = cycle;
    push_request(5, READ_UNIQUE, line);
    wait_until_idle();
    expect_snooped(line, 8'b0000_0010, mark, "R11 presence after Evict and ReadShared");

    // Evict racing another core's request of the line
    line = line_at('h351, 46);
    push_request(2, READ_SHARED, line);
    wait_until_idle();
    push_request(6, READ_SHARED, line);
    push_request(2, EVICT, line);
    wait_until_idle();
    push_request(3, READ_UNIQUE, line);
    wait_until_idle();

    // Case 1 unneeded memory read must not reach a later request
    line = line_at('h360, 47);
    make_dirty(0, line);
    memory_extra_delay[line] = 400;
    push_request(1, READ_SHARED, line);
    wait_core(1, 200);
    expect_grant(1, line, ST_S, 0, "case 1 holder supplies");
    for (int round = 0; round < 3; round++)
      for (int core = 2; core < CORES; core++)
        if (core != 4)
          push_request(core, READ_SHARED, line_at('h361 + round, 48 + core));
    wait_until_idle();
    expect_memory(line, "case 1 dirty copy");
    push_request(4, READ_UNIQUE, line);
    wait_until_idle();

    // ReadShared of a dirty line while memory withholds write-data credits
    dirty_fill_without_space('h380, 80, 1);
    dirty_fill_without_space('h381, 80, 5);
  endtask

  task automatic test_writeback();
    line_t  line;
    line_t  other;
    line_t  dirty [4][17];
    line_t  held_lines [CORES][7];
    line_t  spill [4][9];
    longint mark;
    int     gos;
    int     voids_before;
    int     held;
    fill_record_t record;

    // Case 4 buffered line re-read by its own core, upgraded, then taken by the other cluster
    line = line_at('h400, 60);
    make_dirty(0, line);
    push_request(0, WRITEBACK, line);
    push_request(0, READ_SHARED, line);
    wait_core(0);
    if (get_state(0, line) == ST_S) begin
      tb_note("case 4: the buffer supplied the re-read");
      push_request(0, UPGRADE, line);
    end else
      tb_note($sformatf("case 4: re-read granted %s after the drain", state_name(get_state(0, line))));
    push_write(0, line);
    wait_core(0);
    mark = cycle;
    push_request(4, READ_UNIQUE, line);
    wait_until_idle();
    expect_grant(4, line, ST_M, 0, "case 4 ReadUnique from the other cluster");
    expect_snooped(line, 8'b0000_0001, mark, "case 4");

    // Own-cluster ReadUnique of a buffered line
    line = line_at('h401, 60);
    make_dirty(1, line);
    push_request(1, WRITEBACK, line);
    push_request(2, READ_UNIQUE, line);
    wait_until_idle();
    expect_memory(line, "buffer drain");

    // R13 drain versus re-acquired line
    line = line_at('h402, 61);
    make_dirty(1, line);
    push_request(1, WRITEBACK, line);
    push_request(1, READ_UNIQUE, line);
    push_write(1, line);
    push_request(1, WRITEBACK, line);
    wait_core(1);
    push_request(5, READ_SHARED, line);
    wait_until_idle();
    line = line_at('h403, 61);
    make_dirty(6, line);
    push_request(6, WRITEBACK, line);
    push_request(2, READ_UNIQUE, line);
    push_write(2, line);
    wait_until_idle();
    push_request(2, WRITEBACK, line);
    push_request(6, READ_SHARED, line);
    wait_until_idle();
    expect_memory(line, "R13 after drain and re-acquire");

    // R6 and case 3, snoop while a WriteBack waits for its go
    line = line_at('h410, 62);
    make_dirty(2, line);
    voids_before = void_lines;
    rd_hold[2] = 1;
    push_request(2, WRITEBACK, line);
    wait_go_pending(2, 200, "R6");
    mark = cycle;
    push_request(6, READ_UNIQUE, line);
    wait_snooped(2, line, mark, 300, "R6");
    rd_hold[2] = 0;
    wait_core(6, 500);
    expect_grant(6, line, ST_M, 0, "R6 ReadUnique while WriteBack waits");
    push_write(6, line);
    push_request(6, WRITEBACK, line);
    wait_until_idle();
    if (void_lines != voids_before + 1)
      tb_error("case 3: WriteBack that lost its line did not send a void line");
    expect_memory(line, "case 3 memory keeps the newer value");

    line = line_at('h411, 63);
    make_dirty(3, line);
    rd_hold[3] = 1;
    push_request(3, WRITEBACK, line);
    wait_go_pending(3, 200, "R6 shared");
    mark = cycle;
    push_request(7, READ_SHARED, line);
    wait_snooped(3, line, mark, 300, "R6 shared");
    rd_hold[3] = 0;
    wait_until_idle();
    expect_grant(7, line, ST_S, 0, "R6 ReadShared while WriteBack waits");
    expect_memory(line, "R6 shared");

    // Case 2 snoops crossing a go at several offsets
    for (int offset = 0; offset < 8; offset++) begin
      line = line_at('h420 + offset, 64);
      make_dirty(offset % 2 ? 1 : 0, line);
      push_request(offset % 2 ? 1 : 0, WRITEBACK, line);
      tick(offset);
      push_request(offset % 2 ? 5 : 4, READ_UNIQUE, line);
      push_write(offset % 2 ? 5 : 4, line);
      wait_until_idle();
    end
    tb_note($sformatf("case 2: %0d void lines so far", void_lines));

    // Case 5 go and snoop handshaken in one cycle, different lines
    line  = line_at('h430, 65);
    other = line_at('h431, 66);
    make_dirty(1, line);
    make_dirty(1, other);
    rd_hold[1]  = 1;
    snp_hold[1] = 1;
    push_request(1, WRITEBACK, line);
    push_request(5, READ_UNIQUE, other);
    wait_go_pending(1, 300, "case 5");
    wait_snoop_pending(1, 300, "case 5");
    rd_hold[1]  = 0;
    snp_hold[1] = 0;
    wait_until_idle();
    void'(last_fill(1, line, record));
    if (!(snoop_log.size() > 0 && snoops_of(1, other, record.at) == 1 && snoops_of(1, other, record.at + 1) == 0))
      tb_error("case 5: go and snoop were not taken in the same cycle");
    expect_grant(5, other, ST_M, 0, "case 5 snooped line");
    expect_memory(line, "case 5 written-back line");

    // Case 5 on one line, where the go's line leaves first and the snoop finds the core in I
    line = line_at('h432, 67);
    make_dirty(2, line);
    rd_hold[2]  = 1;
    snp_hold[2] = 1;
    push_request(2, WRITEBACK, line);
    wait_go_pending(2, 300, "case 5 same line");
    push_request(6, READ_UNIQUE, line);
    wait_snoop_pending(2, 300, "case 5 same line");
    rd_hold[2]  = 0;
    snp_hold[2] = 0;
    wait_until_idle();
    expect_grant(6, line, ST_M, 0, "case 5 same line");

    // Two Reserved lines of one address, void line and beats 0 to 12 cycles
    // after the snoop
    for (int i = 0; i < 7; i++)
      two_reserved_lines(0, 'h4F0, 700 + i, i % 2 ? READ_SHARED : READ_UNIQUE, 2 * i, (5 * i + 3) % 13);
    for (int i = 0; i < 4; i++)
      two_reserved_lines(1, 'h4F0, 710 + i, i % 2 ? READ_SHARED : READ_UNIQUE, 3 * i, (7 * i + 5) % 13);

    // Void line after a later WriteBack of the line, 0 to 40 cycles after
    // its request
    for (int i = 0; i < 6; i++)
      void_line_after_writeback('h4E0 + i, 720 + i, 8 * i);

    // R4 full buffer with cross-cluster snoops to dirty lines
    for (int core = 0; core < 4; core++)
      for (int i = 0; i < 17; i++) begin
        dirty[core][i] = line_at('h500 + core, 100 + i * 4 + core);
        push_request(core, READ_UNIQUE, dirty[core][i]);
        push_write(core, dirty[core][i]);
      end
    wait_until_idle();
    memory_hold_wd_credits = 1;
    tick(4);
    held = block_wd_credits;
    mark = cycle;
    for (int i = 0; i < 17; i++)
      for (int core = 0; core < 4; core++)
        push_request(core, WRITEBACK, dirty[core][i]);
    tick(500);
    gos = 0;
    foreach (fill_log[i])
      if (fill_log[i].at >= mark && fill_log[i].op == WRITEBACK && fill_log[i].core < 4)
        gos++;
    tb_note($sformatf("R4: %0d gos with write-data credits withheld (block held %0d credits)", gos,
                      held));
    if (gos < WB_LINES + held / 4)
      tb_error($sformatf("R4: only %0d WriteBacks answered while the buffer had free lines", gos));
    if (gos > WB_LINES + held / 4)
      tb_error($sformatf("R4: %0d WriteBacks answered, more than the buffer's WriteBack lines can hold", gos));
    for (int core = 0; core < 4; core++) begin
      push_request(core + 4, READ_UNIQUE, dirty[core][16]);
      push_write(core + 4, dirty[core][16]);
      push_request(core + 4, core % 2 ? READ_SHARED : READ_UNIQUE, dirty[core][12]);
    end
    tick(300);
    memory_hold_wd_credits = 0;
    wait_until_idle();

    // Gos wait for an order place while a core holds its lines back, and a
    // snoop to that core waits as well. One core of each cluster at a time,
    // because a go held for one core holds every go of its bridge.
    for (int core = 0; core < CORES; core++) begin
      for (int i = 0; i < 6; i++) begin
        held_lines[core][i] = line_at('h440 + core, 70 + 6 * core + i);
        push_request(core, READ_UNIQUE, held_lines[core][i]);
        push_write(core, held_lines[core][i]);
      end
      held_lines[core][6] = line_at('h448 + core, 70 + 6 * core);
      make_dirty(core, held_lines[core][6]);
    end
    wait_until_idle();
    for (int pair = 0; pair < 4; pair++) begin
      for (int core = pair; core < CORES; core += 4) begin
        wd_gap_pct[core] = 100;
        for (int i = 0; i < 6; i++)
          push_request(core, WRITEBACK, held_lines[core][i]);
      end
      tick(100);
      push_request(pair + 5 - 2 * (pair % 2), READ_UNIQUE, held_lines[pair][6]);
      push_request((pair + 1) % 4, READ_UNIQUE, held_lines[pair + 4][6]);
      tick(200);
      wd_gap_pct[pair]     = 0;
      wd_gap_pct[pair + 4] = 0;
      wait_until_idle();
    end
    for (int core = 0; core < CORES; core++)
      for (int i = 0; i < 7; i++)
        expect_memory(held_lines[core][i], "lines held back on wd");

    // Cluster 1 buffer past line 30, then requests of Reserved lines
    for (int core = 4; core < CORES; core++)
      for (int i = 0; i < 9; i++) begin
        spill[core - 4][i] = line_at('h460 + core, 100 + i * 4 + core - 4);
        push_request(core, READ_UNIQUE, spill[core - 4][i]);
        push_write(core, spill[core - 4][i]);
      end
    wait_until_idle();
    memory_hold_wd_credits = 1;
    tick(4);
    mark = cycle;
    for (int i = 0; i < 9; i++)
      for (int core = 4; core < CORES; core++)
        push_request(core, WRITEBACK, spill[core - 4][i]);
    tick(400);
    gos = 0;
    foreach (fill_log[i])
      if (fill_log[i].at >= mark && fill_log[i].op == WRITEBACK && fill_log[i].core >= 4)
        gos++;
    if (gos != 36)
      tb_error($sformatf("cluster 1: %0d of 36 WriteBacks answered while the buffer had free lines", gos));
    memory_hold_wd_credits = 0;
    wait_until_idle();

    reserved_line_requests(4, 'h468, 140);
    reserved_line_requests(0, 'h478, 180);
    for (int queued = 0; queued < 7; queued++) begin
      reserved_line_progress(0, 'h490 + 4 * queued, 600 + 16 * queued, queued);
      reserved_line_progress(4, 'h4C0 + 4 * queued, 608 + 16 * queued, queued);
    end

    // Supplied snoop lines with gaps on wd beside buffer read-out
    mover_mix(0, 'h480, 230);
    mover_mix(4, 'h484, 240);
    mover_pause(0, 'h488, 250);
    mover_pause(4, 'h48A, 251);
  endtask

  task automatic test_victim();
    line_t  lines [8];
    line_t  live  [5];
    longint mark;
    longint first_fill;
    int     victims;
    fill_record_t record;

    // R8 full set with live and dirty lines
    for (int i = 0; i < 8; i++)
      lines[i] = line_at('h600 + i, 200);
    make_dirty(0, lines[0]);
    push_request(1, READ_SHARED, lines[1]);
    push_request(4, READ_SHARED, lines[2]);
    push_request(5, READ_SHARED, lines[2]);
    make_dirty(6, lines[3]);
    wait_until_idle();

    // Ways 1 and 2 stay live behind slow memory reads
    memory_extra_delay[lines[1]] = 300;
    memory_extra_delay[lines[2]] = 300;
    push_request(2, READ_SHARED, lines[1]);
    push_request(7, READ_UNIQUE, lines[2]);
    tick(40);
    mark = cycle;
    push_request(3, READ_SHARED, lines[4]);
    wait_core(3, 250);
    expect_grant(3, lines[4], ST_E, 0, "R8 request into a full set");
    victims = 0;
    foreach (snoop_log[i])
      if (snoop_log[i].at >= mark) begin
        if (snoop_log[i].addr == lines[1] || snoop_log[i].addr == lines[2])
          tb_error($sformatf("R8: live line %h snooped as a victim", snoop_log[i].addr));
        if ((snoop_log[i].addr == lines[0] || snoop_log[i].addr == lines[3]) &&
            snoop_log[i].op == SNOOP_INVALIDATE)
          victims++;
      end
    if (victims != 1)
      tb_error($sformatf("R8: %0d dirty victims snooped, expected one", victims));
    mark = cycle;
    push_request(4, READ_SHARED, lines[5]);
    wait_core(4, 250);
    foreach (snoop_log[i])
      if (snoop_log[i].at >= mark && (snoop_log[i].addr == lines[1] || snoop_log[i].addr == lines[2]))
        tb_error($sformatf("R8: live line %h snooped as a victim", snoop_log[i].addr));
    tick(30);
    if (get_state(0, lines[0]) == ST_I)
      expect_memory(lines[0], "R8 dirty victim");
    if (get_state(6, lines[3]) == ST_I)
      expect_memory(lines[3], "R8 dirty victim");
    wait_until_idle();
    push_request(5, READ_SHARED, lines[6]);
    push_request(1, READ_UNIQUE, lines[7]);
    wait_until_idle();
    push_request(2, READ_SHARED, lines[0]);
    push_request(3, READ_SHARED, lines[3]);
    wait_until_idle();

    // With all four ways live a fifth line waits for a way
    for (int i = 0; i < 5; i++) begin
      live[i] = line_at('h610 + i, 201);
      if (i < 4)
        memory_extra_delay[live[i]] = 200;
    end
    push_request(0, READ_SHARED, live[0]);
    push_request(1, READ_UNIQUE, live[1]);
    push_request(4, READ_SHARED, live[2]);
    push_request(5, READ_UNIQUE, live[3]);
    tick(30);
    push_request(6, READ_SHARED, live[4]);
    wait_until_idle();
    first_fill = 1 << 40;
    for (int i = 0; i < 4; i++)
      if (last_fill(i < 2 ? i : i + 2, live[i], record) && record.at < first_fill)
        first_fill = record.at;
    if (!memory_request_cycle.exists(live[4]) || memory_request_cycle[live[4]] < first_fill - 2)
      tb_error("R8: a request found a way although all four were live");

    // Victim's buffered line taken by its snoop as it becomes Full, with the
    // drain offered again at several points of the line's read-out
    for (int delay = 7; delay < 12; delay++) begin
      buffered_victim('h620 + delay, 202 + 2 * delay, delay);
      expect_buffer_ce += 4;
    end
  endtask

  task automatic test_ecc();
    bit [31:0] data;
    line_t     line;
    longint    start;

    // Register map and access rules
    expect_reg(REG_ID, 32'h5343_5501, "ID");
    expect_reg(REG_CTRL, 32'h3, "CTRL reset value");
    expect_reg(REG_STATUS, 32'h1, "STATUS after the clear");
    begin
      axi_result_t result;
      axi_access(0, 12'h100, 0, 0, result);
      if (result.resp != 2'd2)
        tb_error($sformatf("read of an unmapped address answered %0d", result.resp));
      axi_access(1, 12'h0FC, 32'hFFFF_FFFF, 4'hF, result);
      if (result.resp != 2'd2)
        tb_error($sformatf("write of an unmapped address answered %0d", result.resp));
    end
    write_reg(REG_ID, 32'h0);
    expect_reg(REG_ID, 32'h5343_5501, "write to a read-only register");
    write_reg(REG_CTRL, 32'h0, 4'h2);
    expect_reg(REG_CTRL, 32'h3, "CTRL byte strobes");
    write_reg(REG_CTRL, 32'h2, 4'h1);
    expect_reg(REG_CTRL, 32'h2, "CTRL scrub off");

    // R15 injected single-bit error in a set under live updates
    write_reg(REG_INJECT, 32'h1);
    tick(8);
    push_request(1, READ_SHARED, line_at('h701, 300));
    push_request(5, READ_SHARED, line_at('h702, 300));
    push_request(2, READ_SHARED, line_at('h701, 300));
    push_request(6, READ_SHARED, line_at('h703, 300));
    wait_until_idle();
    start = cycle;
    push_request(7, READ_UNIQUE, line_at('h701, 300));
    push_request(3, READ_UNIQUE, line_at('h702, 300));
    push_request(0, READ_UNIQUE, line_at('h703, 300));
    wait_until_idle();
    expect_snooped(line_at('h701, 300), 8'b0000_0110, start, "R15");
    expect_snooped(line_at('h702, 300), 8'b0010_0000, start, "R15");
    expect_snooped(line_at('h703, 300), 8'b0100_0000, start, "R15");
    read_reg(REG_FILTER_CE, data);
    if (data < 1 || data > 2)
      tb_error($sformatf("R15: FILTER_CE reads %0d after one injected error", data));
    write_reg(REG_CLEAR, 32'h1);
    tick(8);
    expect_reg(REG_FILTER_CE, 0, "CLEAR");

    // Scrubber corrects an error in a set no request touches
    write_reg(REG_CTRL, 32'h3);
    write_reg(REG_INJECT, 32'h1);
    tick(8);
    line = line_at('h710, 310);
    push_request(0, READ_SHARED, line);
    wait_until_idle();
    wait_reg(REG_FILTER_CE, 1, 2600, "scrubber");
    start = cycle;
    push_request(4, READ_UNIQUE, line);
    wait_until_idle();
    expect_snooped(line, 8'b0000_0001, start, "scrubbed entry");
    expect_reg(REG_FILTER_CE, 1, "scrubbed entry looked up");
    write_reg(REG_CTRL, 32'h2);

    // Filter double error is counted, logged and raises the interrupt
    filter_double_error(320, 'h720);
    expect_reg(REG_FILTER_UE, 1, "filter double error");
    expect_reg(REG_ERR_ADDR, 320, "filter error log");
    expect_reg(REG_ERR_INFO, 32'h1, "filter error log");
    expect_reg(REG_STATUS, 32'h7, "STATUS with a logged error");
    tick(4);
    if (!irq_err)
      tb_error("irq_err low with a logged error and CTRL[1] set");
    write_reg(REG_CTRL, 32'h0);
    tick(4);
    if (irq_err)
      tb_error("irq_err high with CTRL[1] clear");
    write_reg(REG_CTRL, 32'h2);

    // Buffer single errors in both bridges, and a burst of them (R16)
    write_reg(REG_INJECT, 32'h4);
    tick(8);
    writeback_pair(line_at('h730, 330), line_at('h731, 331), 0, 4);
    expect_reg(REG_BUFFER_CE, 2, "buffer single errors");
    for (int burst = 0; burst < 3; burst++) begin
      write_reg(REG_INJECT, 32'h4);
      tick(8);
      writeback_pair(line_at('h732 + burst, 332), line_at('h736 + burst, 333), 1 + burst, 5 + burst);
    end
    expect_reg(REG_BUFFER_CE, 8, "buffer error burst");
    push_request(2, READ_SHARED, line_at('h730, 330));
    push_request(6, READ_SHARED, line_at('h731, 331));
    wait_until_idle();

    // Buffer double errors reach memory and the next reader
    poison_allowed = 2;
    write_reg(REG_INJECT, 32'h8);
    tick(8);
    writeback_pair(line_at('h740, 340), line_at('h741, 341), 1, 5);
    expect_reg(REG_BUFFER_UE, 2, "buffer double errors");
    expect_reg(REG_ERR_INFO, 32'h1, "first error stays logged");
    if (!poisoned.exists(line_at('h740, 340)) || !poisoned.exists(line_at('h741, 341)))
      tb_error("buffer double errors did not reach memory");
    push_request(2, READ_UNIQUE, line_at('h740, 340));
    push_request(6, READ_UNIQUE, line_at('h741, 341));
    wait_until_idle();
    if (ded_seen != 2)
      tb_error($sformatf("cores saw %0d double-bit errors, expected 2", ded_seen));
    push_write(2, line_at('h740, 340));
    push_write(6, line_at('h741, 341));
    push_request(2, WRITEBACK, line_at('h740, 340));
    push_request(6, WRITEBACK, line_at('h741, 341));
    wait_until_idle();

    // CLEAR zeroes counters and log
    write_reg(REG_CLEAR, 32'h1);
    tick(8);
    expect_reg(REG_FILTER_UE, 0, "CLEAR");
    expect_reg(REG_BUFFER_CE, 0, "CLEAR");
    expect_reg(REG_BUFFER_UE, 0, "CLEAR");
    expect_reg(REG_ERR_INFO, 0, "CLEAR");
    expect_reg(REG_ERR_ADDR, 0, "CLEAR");
    expect_reg(REG_STATUS, 32'h1, "CLEAR");
    tick(4);
    if (irq_err)
      tb_error("irq_err high after CLEAR");

    // Double errors in the other three ways
    for (int way = 0; way < 3; way++)
      filter_double_error_in_way(350 + way, 'h760 + 8 * way, way);
    expect_reg(REG_FILTER_UE, 3, "double errors in ways 0 to 2");
    expect_reg(REG_ERR_ADDR, 350, "first double error logged");

    buffer_error_positions();
    if (flipped_beats != 144)
      tb_error($sformatf("%0d beats sent with a single-bit error, expected 144", flipped_beats));
    expect_reg(REG_BUFFER_CE, flipped_beats, "single errors in every bit position");

    scrub_under_traffic();

    expect_filter_ce = 16;
    expect_filter_ue = 3;
    expect_buffer_ce = flipped_beats;
    expect_buffer_ue = 0;
  endtask

  task automatic test_reset_core();
    bit [31:0] data;
    line_t     first [CORES];
    bit        mismatch;

    random_pool(4, 3, 'h800, 400);
    all_random(40);
    mode[3] = MODE_DIRECTED;
    push_request(3, 3'd5, line_at('h8F0, 410));
    push_request(3, 3'd7, line_at('h8F1, 410));
    reserved_status_pct = 10;
    tick(500);
    reserved_status_pct = 0;
    mode[3] = MODE_RANDOM;
    tick(40);
    read_reg(REG_PROTO_COUNT, data);
    if (data != proto_count_expected(0) || data < 2)
      tb_error($sformatf("PROTO_COUNT reads %0d, the bench sent %0d reserved codes", data, proto_expected));

    // rst_core_n alone, asserted between clock edges in mid-traffic
    #(period_ns * 0.3);
    rst_core_n = 0;
    golden_from_memory();
    proto_expected = 0;
    tick(4);
    expect_reg(REG_PROTO_COUNT, 0, "counters during rst_core_n");
    expect_reg(REG_STATUS, 32'h0, "STATUS during rst_core_n");
    for (int core = 0; core < CORES; core++) begin
      mode[core]  = MODE_DIRECTED;
      first[core] = line_at('h810, 420 + core);
      push_request(core, core % 2 ? READ_UNIQUE : READ_SHARED, first[core]);
    end
    tick(10);
    rst_core_n = 1;
    tick(100);
    expect_reg(REG_STATUS, 32'h0, "STATUS during the directory clear");
    wait_ready();
    wait_until_idle();
    for (int core = 0; core < CORES; core++)
      if (first_handshake[core] != first_ready[core])
        tb_error($sformatf("core%0d request taken at cycle %0d, ready from cycle %0d", core,
                           first_handshake[core], first_ready[core]));
    expect_reg(REG_STATUS, 32'h1, "STATUS after the clear");
    expect_reg(REG_PROTO_COUNT, 0, "counters after rst_core_n");

    // Reserved codes of one cluster in one cycle
    reserved_answer_pair(line_at('h830, 430));
    for (int delay = 9; delay < 15; delay++)
      reserved_opcode_beside_answer(line_at('h831, 431 + delay), line_at('h832, 431 + delay), delay);

    // Reset bypass of test_mode
    reset_in_test_mode(line_at('h840, 450));

    all_random(40);
    tick(800);
  endtask

  task automatic test_reset_axi();
    bit [31:0]    data;
    longint       release_cycle;
    axi_command_t command;
    axi_result_t  result;

    // rst_core_n falling under a register read, just before a clk_axi edge
    reset_under_read(REG_STATUS, period_ns * 0.02);
    reset_under_read(REG_PROTO_COUNT, period_ns * 0.15);
    reset_under_read(REG_ERR_INFO, period_ns * 0.3);
    reset_under_read(REG_CLEAR, period_ns * 0.45);

    // Case 6 rst_axi_n alone after a CLEAR and a logged error
    write_reg(REG_CLEAR, 32'h1);
    tick(8);
    filter_double_error(500, 'h900);
    write_reg(REG_INJECT, 32'h4);
    tick(8);
    writeback_pair(line_at('h910, 510), line_at('h911, 511), 0, 4);
    expect_reg(REG_BUFFER_CE, 2, "before rst_axi_n");
    expect_reg(REG_FILTER_UE, 1, "before rst_axi_n");
    write_reg(REG_CTRL, 32'h2);

    random_pool(3, 4, 'h920, 520);
    all_random(30);
    tick(200);

    // R16 an injection written just before rst_axi_n acts exactly once
    write_reg(REG_INJECT, 32'h4);
    #(period_ns * 0.6);
    rst_axi_n = 0;
    tick(12);
    command.write = 0;
    command.addr  = REG_ERR_INFO;
    axi_commands.push_back(command);
    axi_first_valid_cycle = -1;
    axi_results.delete();
    rst_axi_n = 1;
    release_cycle = cycle;
    axi_commands.delete();
    axi_commands.push_back(command);
    while (axi_results.size() == 0 && cycle - release_cycle < 200)
      tick();
    if (axi_results.size() == 0)
      tb_error("read in the first cycle after rst_axi_n never answered");
    else begin
      result = axi_results.pop_front();
      if (result.data != 32'h1 || result.resp != 0)
        tb_error($sformatf("ERR_LOG_INFO read after rst_axi_n gives %h resp %0d", result.data, result.resp));
    end
    if (axi_first_valid_cycle < 0 || axi_first_valid_cycle - release_cycle > 2)
      tb_error("bench did not start an access in the first cycle after rst_axi_n");
    expect_reg(REG_CTRL, 32'h3, "CTRL after rst_axi_n");
    expect_reg(REG_FILTER_UE, 1, "counters across rst_axi_n");
    expect_reg(REG_ERR_ADDR, 500, "log across rst_axi_n");
    expect_reg(REG_STATUS, 32'h7, "STATUS across rst_axi_n");
    tick(4);
    if (!irq_err)
      tb_error("irq_err low after rst_axi_n with a logged error");
    wait_reg(REG_BUFFER_CE, 4, 4000, "injection across rst_axi_n");
    tick(1500);
    expect_reg(REG_BUFFER_CE, 4, "no false injection");
    expect_reg(REG_FILTER_CE, 0, "no false injection");
    expect_filter_ce = 0;
    expect_filter_ue = 1;
    expect_buffer_ce = 4;
    expect_buffer_ue = 0;
  endtask

  task automatic test_backpressure();
    // Copies behind a full queue, with 12 request credits
    memory_req_credits = 12;
    reset_core_only();
    copies_behind_full_queue('hA90, 660);

    // Fewer write-data credits than a line has beats
    memory_req_credits = 8;
    for (int credits = 1; credits < 4; credits++) begin
      memory_wd_credits = credits;
      reset_core_only();
      few_write_credits('hAA0 + credits, 680 + 2 * credits);
    end
    memory_wd_credits = 8;
    reset_core_only();

    // Buffer supply and snoops while memory withholds write-data credits
    buffer_supply_without_space('hA80, 640);

    // Dirty lines for a cluster whose buffer is full or has one line free
    full_buffer_copy(0, 5, WB_LINES, 0, 'hE00, 100);
    full_buffer_copy(0, 2, WB_LINES, 0, 'hE10, 170);
    full_buffer_copy(0, 6, WB_LINES, 1, 'hE20, 240);
    full_buffer_copy(4, 7, WB_LINES, 0, 'hE30, 310);
    full_buffer_copy(0, 4, WB_LINES - 1, 0, 'hE40, 380);
    full_buffer_copy(4, 1, WB_LINES - 1, 0, 'hE50, 450);

    random_pool(4, 4, 'hA00, 600);
    all_random(50);
    for (int core = 0; core < CORES; core++) begin
      rd_stall_pct[core]  = 30;
      snp_stall_pct[core] = 30;
      rsp_delay_max[core] = 6;
      wd_gap_pct[core]    = 30;
    end
    memory_random_delay = 40;
    memory_shuffle      = 1;
    tick(600);

    // Credit starvation, one channel at a time
    memory_hold_req_credits = 1;
    tick(250);
    memory_hold_req_credits = 0;
    tick(200);
    memory_hold_wd_credits = 1;
    tick(250);
    memory_hold_wd_credits = 0;
    tick(200);
    memory_hold_read_data = 1;
    tick(200);
    memory_hold_read_data = 0;
    tick(200);

    // rd and snp ready held low for long stretches
    rd_hold[2]  = 1;
    snp_hold[5] = 1;
    tick(150);
    rd_hold[2]  = 0;
    snp_hold[5] = 0;
    rd_hold[6]  = 1;
    snp_hold[6] = 1;
    tick(150);
    rd_hold[6]  = 0;
    snp_hold[6] = 0;
    tick(400);
  endtask

  task automatic test_random();
    int cycles = 4000;
    void'($value$plusargs("cycles=%d", cycles));
    random_pool(2, 6, 'hB00, 700 + rng_below(100));
    for (int i = 0; i < 4; i++)
      random_lines.push_back(line_at('hB10 + i, 810 + i));
    all_random(35);
    for (int core = 0; core < CORES; core++) begin
      rd_stall_pct[core]  = 10;
      snp_stall_pct[core] = 10;
      rsp_delay_max[core] = 3;
      wd_gap_pct[core]    = 10;
    end
    memory_random_delay = 20;
    memory_shuffle      = 1;
    tick(cycles);

    // Cluster 0 alone on two to six lines, with slow snoop answers
    for (int core = 4; core < CORES; core++)
      mode[core] = MODE_DIRECTED;
    random_pool(2 + rng_below(5), 1, 'hB20, 830 + rng_below(100));
    for (int core = 0; core < 4; core++) begin
      rd_stall_pct[core]  = 30;
      snp_stall_pct[core] = 30;
      rsp_delay_max[core] = 30;
      wd_gap_pct[core]    = 30;
    end
    tick(cycles);
  endtask

  task automatic test_framing();
    longint beats;
    longint start;
    int     stray;

    // Normal lines frame without error
    read_lines(16);
    wait_until_idle();
    expect_events(0, "normal lines");
    expect_link_state("normal lines");

    // Lost beat: one event, logged with the memory link as source
    read_with_fault(LINK_DROP_BEAT, 4);
    wait_link_quiet();
    expect_events(1, "lost beat");
    expect_link_state("lost beat");
    write_reg(REG_CTRL, 32'h1);
    ctrl_expected = 1;
    expect_link_state("lost beat, interrupt disabled");
    write_reg(REG_CTRL, 32'h3);
    ctrl_expected = 3;
    expect_link_state("lost beat, interrupt enabled again");

    // CLEAR with the link still out of step, then the next line counts again
    clear_log();
    expect_link_state("CLEAR with the link out of step");
    read_lines(1, 1);
    wait_link_quiet();
    expect_events(1, "first line after CLEAR, link out of step");
    expect_link_state("first line after CLEAR, link out of step");

    // rst_core_n brings the link back into step, and a CLEAR after it
    // leaves nothing to count
    reset_core_only();
    expect_link_state("after rst_core_n");
    clear_log();
    read_lines(16);
    wait_until_idle();
    expect_events(0, "CLEAR after rst_core_n");
    expect_link_state("CLEAR after rst_core_n");

    // Wrong last flags keep the count in step, so later lines carry their
    // own data and, after a CLEAR, frame without error
    read_with_fault(LINK_EARLY_LAST, 4);
    wait_until_idle();
    expect_events(1, "last flag on the third beat");
    expect_link_state("last flag on the third beat");
    clear_log();
    read_lines(8);
    wait_until_idle();
    expect_events(0, "lines after a last flag on the third beat");
    expect_link_state("lines after a last flag on the third beat");

    read_with_fault(LINK_NO_LAST, 4);
    wait_until_idle();
    expect_events(1, "no last flag on the fourth beat");
    expect_link_state("no last flag on the fourth beat");
    clear_log();
    read_lines(8);
    wait_until_idle();
    expect_events(0, "lines after a missing last flag");
    expect_link_state("lines after a missing last flag");

    // Extra beat. The fifth beat and three of the next line go to the
    // first read's tag, which no longer has a request outstanding.
    stray = stray_rd_beats;
    read_with_fault(LINK_EXTRA_BEAT, 4);
    wait_link_quiet();
    if (stray_rd_beats - stray != 4)
      tb_error($sformatf("framing: %0d beats without a request after an extra beat, expected 4",
                         stray_rd_beats - stray));
    expect_events(1, "extra beat");
    expect_link_state("extra beat");
    reset_core_only();
    expect_link_state("after rst_core_n following an extra beat");

    // rst_core_n after two beats of a line
    beats = read_beats_taken;
    start = cycle;
    push_request(2, READ_SHARED, fresh_line(0));
    while (read_beats_taken < beats + 2 && cycle - start < 500)
      tick();
    if (read_beats_taken != beats + 2)
      tb_error($sformatf("framing: %0d beats taken before the reset in mid-line, expected 2",
                         read_beats_taken - beats));
    reset_core_only();
    read_lines(16);
    wait_until_idle();
    expect_events(0, "lines after rst_core_n in mid-line");
    expect_link_state("lines after rst_core_n in mid-line");
    read_with_fault(LINK_NO_LAST, 4);
    wait_until_idle();
    expect_events(1, "missing last flag after rst_core_n in mid-line");
    expect_link_state("missing last flag after rst_core_n in mid-line");
    reset_core_only();

    // Fifty lines after one lost beat count once
    read_with_fault(LINK_DROP_BEAT, 50);
    wait_link_quiet();
    expect_events(1, "fifty lines after a lost beat");
    if (misframed_beats < 50)
      tb_error($sformatf("framing: only %0d mis-framed beats in fifty shifted lines", misframed_beats));
    expect_link_state("fifty lines after a lost beat");
    reset_core_only();

    // A logged filter error stays, and the framing error is still counted
    filter_double_error(900, 'hD00);
    log_error(LOG_FILTER, 900);
    expect_reg(REG_FILTER_UE, 1, "filter error before a framing error");
    expect_link_state("filter error logged");
    read_with_fault(LINK_EARLY_LAST, 4);
    wait_until_idle();
    expect_events(1, "framing error behind a logged filter error");
    expect_link_state("framing error behind a logged filter error");
    expect_reg(REG_FILTER_UE, 1, "framing error behind a logged filter error");
    clear_log();
    expect_link_state("CLEAR of a filter error and a framing error");

    // Reserved opcode and framing error at the counter in one cycle
    read_with_fault(LINK_DROP_BEAT, 2);
    wait_link_quiet();
    reserved_beside_framing();
    reset_core_only();

    // Back in step with data checked
    read_lines(16);
    wait_until_idle();
    expect_events(0, "lines after the last rst_core_n");
    expect_link_state("end of the framing cases");
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    longint unsigned seed;
    bit [31:0]       ctrl_value;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (test_name == "writeback")
      max_cycles = 50000;
    else if (test_name == "backpressure")
      max_cycles = 40000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("credit_start=%d", memory_credit_start));
    quiet = $test$plusargs("quiet");
    trace = $test$plusargs("trace");
    $timeformat(-9, 1, " ns", 12);
    rng_seed(seed);
    for (int core = 0; core < CORES; core++) begin
      mode[core]         = MODE_DIRECTED;
      req_rate_pct[core] = 100;
    end
    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    tick(10);
    rst_core_n = 1;
    rst_axi_n  = 1;
    wait_ready();
    tick(30);
    if ($value$plusargs("ctrl=%h", ctrl_value))
      write_reg(REG_CTRL, ctrl_value);

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "conflict":     test_conflict();
      "writeback":    test_writeback();
      "victim":       test_victim();
      "ecc":          test_ecc();
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "backpressure": test_backpressure();
      "random":       test_random();
      "framing":      test_framing();
      default:        tb_error($sformatf("unknown test %s", test_name));
    endcase

    settle_traffic();
    void'(check_memory_image());
    check_counters();
    conclude();
  end

endmodule

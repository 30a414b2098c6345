// =============================================================================
// scu_inflight.sv     In-flight transaction table
// =============================================================================

module scu_inflight #(
  parameter int IFT_ENTRIES = 18
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Compare of the lookup in flight
  input  logic [26:0] lk_addr,
  output logic        cmp_conflict,
  output logic [4:0]  cmp_entry,
  output logic [3:0]  cmp_live_ways,

  // Free entries
  output logic [4:0]  free_entry0,
  output logic [4:0]  free_entry1,
  output logic        free_request_ok,
  output logic        free_drain_ok,

  // Allocation from the decision registers
  input  logic        dec_req_alloc,
  input  logic [4:0]  dec_req_entry,
  input  logic [26:0] dec_req_addr,
  input  logic [1:0]  dec_req_way,
  input  logic [1:0]  dec_req_kind,
  input  logic [2:0]  dec_req_core,
  input  logic [1:0]  dec_req_id,
  input  logic        dec_req_shared,
  input  logic [7:0]  dec_req_snp,
  input  logic        dec_req_mem_rd,
  input  logic        dec_req_mem_wr,
  input  logic        dec_req_fill,
  input  logic        dec_req_grant,
  input  logic        dec_vic_alloc,
  input  logic [4:0]  dec_vic_entry,
  input  logic [26:0] dec_vic_addr,
  input  logic [7:0]  dec_vic_snp,

  // Progress events
  input  logic [1:0]  rsp_valid,
  input  logic [4:0]  rsp_entry0,
  input  logic [4:0]  rsp_entry1,
  input  logic [1:0]  rsp_supplied,
  input  logic [1:0]  rsp_dirty,
  input  logic [1:0]  fill_done_valid,
  input  logic [4:0]  fill_done_entry0,
  input  logic [4:0]  fill_done_entry1,
  input  logic        rd_done_valid,
  input  logic [4:0]  rd_done_entry,
  input  logic        wr_done_valid,
  input  logic [4:0]  wr_done_entry,

  // Read ports
  input  logic [4:0]  snp_rd_entry,
  output logic [26:0] snp_rd_addr,
  output logic [2:0]  snp_rd_core,
  output logic [1:0]  snp_rd_id,
  output logic [1:0]  snp_rd_kind,
  input  logic [4:0]  rx_rd_entry,
  output logic        rx_rd_pending,
  output logic        rx_rd_supplied,
  output logic [2:0]  rx_rd_core,
  output logic [1:0]  rx_rd_id,
  output logic        rx_rd_shared,

  // Dataless grants ready to leave
  output logic        grant_valid,
  output logic [4:0]  grant_entry,
  output logic [2:0]  grant_core,
  output logic [1:0]  grant_id,
  input  logic        grant_taken,

  output logic        ift_freed,
  output logic        voter_error
);

  localparam int N       = IFT_ENTRIES;
  localparam int INDEX_W = $clog2(N);

  // Triplicated state of each entry
  localparam int F_VALID     = 0;
  localparam int F_SNOOP0    = 1;
  localparam int F_SNOOP1    = 2;
  localparam int F_MEM_READ  = 3;
  localparam int F_MEM_WRITE = 4;
  localparam int F_FILL      = 5;
  localparam int F_GRANT     = 6;
  localparam int F_SUPPLIED  = 7;

  logic [7:0]   state        [N];
  logic [7:0]   state_next   [N];
  logic [N-1:0] mismatch;
  logic [N-1:0] live;
  logic [N-1:0] freed;

  logic [26:0]  entry_addr   [N];
  logic [1:0]   entry_way    [N];
  logic [1:0]   entry_kind   [N];
  logic [2:0]   entry_core   [N];
  logic [1:0]   entry_id     [N];
  logic         entry_shared [N];

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic alloc_request;
    logic alloc_victim;
    logic data_clock;
    logic response0;
    logic response1;
    logic write_back;

    assign alloc_request = dec_req_alloc && (dec_req_entry == 5'(i));
    assign alloc_victim  = dec_vic_alloc && (dec_vic_entry == 5'(i));
    assign response0     = rsp_valid[0] && (rsp_entry0 == 5'(i));
    assign response1     = rsp_valid[1] && (rsp_entry1 == 5'(i));

    // a dirty line supplied to a shared fill or by a victim goes to memory
    assign write_back = ((response0 && rsp_supplied[0] && rsp_dirty[0]) || (response1 && rsp_supplied[1] && rsp_dirty[1])) && ((entry_kind[i] == 2'd0) || (entry_kind[i] == 2'd3));

    always_comb begin
      state_next[i] = state[i];
      if (alloc_request) begin
        state_next[i][F_VALID]     = 1'b1;
        state_next[i][F_SNOOP0]    = |dec_req_snp[3:0];
        state_next[i][F_SNOOP1]    = |dec_req_snp[7:4];
        state_next[i][F_MEM_READ]  = dec_req_mem_rd;
        state_next[i][F_MEM_WRITE] = dec_req_mem_wr;
        state_next[i][F_FILL]      = dec_req_fill;
        state_next[i][F_GRANT]     = dec_req_grant;
        state_next[i][F_SUPPLIED]  = 1'b0;
      end else if (alloc_victim) begin
        state_next[i]              = '0;
        state_next[i][F_VALID]     = 1'b1;
        state_next[i][F_SNOOP0]    = |dec_vic_snp[3:0];
        state_next[i][F_SNOOP1]    = |dec_vic_snp[7:4];
      end else begin
        if (response0) begin
          state_next[i][F_SNOOP0] = 1'b0;
        end
        if (response1) begin
          state_next[i][F_SNOOP1] = 1'b0;
        end
        if ((response0 && rsp_supplied[0]) || (response1 && rsp_supplied[1])) begin
          state_next[i][F_SUPPLIED] = 1'b1;
        end
        if (rd_done_valid && (rd_done_entry == 5'(i))) begin
          state_next[i][F_MEM_READ] = 1'b0;
        end
        if (wr_done_valid && (wr_done_entry == 5'(i))) begin
          state_next[i][F_MEM_WRITE] = 1'b0;
        end
        if (write_back) begin
          state_next[i][F_MEM_WRITE] = 1'b1;
        end
        if ((fill_done_valid[0] && (fill_done_entry0 == 5'(i))) || (fill_done_valid[1] && (fill_done_entry1 == 5'(i)))) begin
          state_next[i][F_FILL] = 1'b0;
        end
        if (grant_taken && (grant_entry == 5'(i))) begin
          state_next[i][F_GRANT] = 1'b0;
        end
        // the entry frees with its last flag
        if (!(|{state_next[i][F_SNOOP0], state_next[i][F_SNOOP1], state_next[i][F_MEM_READ], state_next[i][F_MEM_WRITE], state_next[i][F_FILL]})) begin
          state_next[i] = '0;
        end
      end
    end

    scu_tmr_reg #(.WIDTH(8)) u_state (
      .clk      (clk),
      .rst_n    (rst_n),
      .d        (state_next[i]),
      .q        (state[i]),
      .mismatch (mismatch[i])
    );

    assign live[i]  = state[i][F_VALID];
    assign freed[i] = state[i][F_VALID] && !state_next[i][F_VALID];

    scu_clock_gate u_cg_data (
      .clk       (clk),
      .enable    (alloc_request || alloc_victim),
      .scan_en   (scan_en),
      .gated_clk (data_clock)
    );

    // a victim lies in its request's set
    logic [26:0] addr_q;
    logic [1:0]  way_q;
    logic [1:0]  kind_q;
    logic [2:0]  core_q;
    logic [1:0]  id_q;
    logic        shared_q;

    always_ff @(posedge data_clock) begin
      addr_q   <= {alloc_request ? dec_req_addr[26:10] : dec_vic_addr[26:10], dec_req_addr[9:0]};
      way_q    <= dec_req_way;
      kind_q   <= alloc_request ? dec_req_kind : 2'd3;
      core_q   <= dec_req_core;
      id_q     <= dec_req_id;
      shared_q <= dec_req_shared;
    end

    assign entry_addr[i]   = addr_q;
    assign entry_way[i]    = way_q;
    assign entry_kind[i]   = kind_q;
    assign entry_core[i]   = core_q;
    assign entry_id[i]     = id_q;
    assign entry_shared[i] = shared_q;
  end

  logic unused_victim_set;

  assign unused_victim_set = ^dec_vic_addr[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ift_freed <= 1'b0;
    end else begin
      ift_freed <= |freed;
    end
  end

  assign voter_error = |mismatch;

  // ---------------------------------------------------------------------------
  // Compare of line address and set index
  // ---------------------------------------------------------------------------

  // At most one live entry holds a line, and a buffered copy of the line is
  // written to memory under that entry's number
  logic [N-1:0] line_hit;
  logic [4:0]   hit_entry;

  always_comb begin
    hit_entry = '0;
    for (int i = 0; i < N; i++) begin
      line_hit[i] = live[i] && (entry_addr[i] == lk_addr);
      hit_entry   = hit_entry | (line_hit[i] ? 5'(i) : 5'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_conflict  <= 1'b0;
      cmp_entry     <= '0;
      cmp_live_ways <= '0;
    end else begin
      cmp_conflict  <= |line_hit;
      cmp_entry     <= hit_entry;
      cmp_live_ways <= '0;
      for (int way = 0; way < 4; way++) begin
        for (int i = 0; i < N; i++) begin
          if (live[i] && (entry_addr[i][9:0] == lk_addr[9:0]) && (entry_way[i] == 2'(way))) begin
            cmp_live_ways[way] <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Free entries
  // ---------------------------------------------------------------------------

  // A request needs three free entries, to keep two for drains and victims
  always_comb begin
    logic [1:0] found;
    free_entry0     = '0;
    free_entry1     = '0;
    free_request_ok = 1'b0;
    found           = '0;
    for (int i = 0; i < N; i++) begin
      if (!live[i]) begin
        if (found == 2'd1) begin
          free_entry1 = 5'(i);
        end
        if (found == 2'd0) begin
          free_entry0 = 5'(i);
        end
        if (found == 2'd2) begin
          free_request_ok = 1'b1;
        end
        if (found != 2'd3) begin
          found = found + 2'd1;
        end
      end
    end
  end

  assign free_drain_ok = !(&live);

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  // entry numbers past the table read as entry 0
  logic [INDEX_W-1:0] snp_index;
  logic [INDEX_W-1:0] rx_index;

  assign snp_index    = (snp_rd_entry < 5'(N)) ? INDEX_W'(snp_rd_entry) : '0;
  assign rx_index     = (rx_rd_entry < 5'(N)) ? INDEX_W'(rx_rd_entry) : '0;

  assign snp_rd_addr    = entry_addr[snp_index];
  assign snp_rd_core    = entry_core[snp_index];
  assign snp_rd_id      = entry_id[snp_index];
  assign snp_rd_kind    = entry_kind[snp_index];
  assign rx_rd_pending  = state[rx_index][F_SNOOP0] || state[rx_index][F_SNOOP1];
  assign rx_rd_supplied = state[rx_index][F_SUPPLIED];
  assign rx_rd_core     = entry_core[rx_index];
  assign rx_rd_id       = entry_id[rx_index];
  assign rx_rd_shared   = entry_shared[rx_index];

  // ---------------------------------------------------------------------------
  // Dataless grants
  // ---------------------------------------------------------------------------

  // an Upgrade's grant leaves once every snoop response is combined
  always_comb begin
    grant_valid = 1'b0;
    grant_entry = '0;
    grant_core  = '0;
    grant_id    = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (state[i][F_GRANT] && !state[i][F_SNOOP0] && !state[i][F_SNOOP1]) begin
        grant_valid = 1'b1;
        grant_entry = 5'(i);
        grant_core  = entry_core[i];
        grant_id    = entry_id[i];
      end
    end
  end

endmodule

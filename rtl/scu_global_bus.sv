// =============================================================================
// scu_global_bus.sv   Global arbiter, snoop fan-out and line switch
// =============================================================================

module scu_global_bus
  import scu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_done,

  // Cluster 0: request offer and result
  input  logic        c0_gq_valid,
  output logic        c0_gq_ready,
  input  logic [26:0] c0_gq_addr,
  input  logic [2:0]  c0_gq_op,
  input  logic [2:0]  c0_gq_core,
  input  logic [1:0]  c0_gq_id,
  input  logic        c0_gq_buf_hit,
  input  logic [5:0]  c0_gq_buf_line,
  input  logic [2:0]  c0_gq_slot,
  output logic        c0_gres_valid,
  output logic [2:0]  c0_gres_slot,
  output logic        c0_gres_accept,
  output logic        c0_entry_freed,

  // Cluster 0: buffer command
  output logic        c0_bcmd_valid,
  input  logic        c0_bcmd_ready,
  output logic [5:0]  c0_bcmd_line,
  output logic        c0_bcmd_drain,
  output logic [4:0]  c0_bcmd_entry,
  output logic [2:0]  c0_bcmd_core,
  output logic [1:0]  c0_bcmd_id,
  output logic [1:0]  c0_bcmd_state,
  output logic        c0_bcmd_mem,

  // Cluster 0: snoop and response
  output logic        c0_snp_valid,
  input  logic        c0_snp_ready,
  output logic [26:0] c0_snp_addr,
  output logic [1:0]  c0_snp_op,
  output logic [3:0]  c0_snp_targets,
  output logic [4:0]  c0_snp_entry,
  output logic [2:0]  c0_snp_core,
  output logic [1:0]  c0_snp_id,
  output logic [1:0]  c0_snp_kind,
  input  logic        c0_crsp_valid,
  output logic        c0_crsp_ready,
  input  logic [4:0]  c0_crsp_entry,
  input  logic        c0_crsp_supplied,
  input  logic        c0_crsp_dirty,

  // Cluster 0: outbound and inbound lines, fill done
  input  logic        c0_gout_valid,
  output logic        c0_gout_ready,
  input  logic [71:0] c0_gout_data,
  input  logic        c0_gout_last,
  input  logic [4:0]  c0_gout_entry,
  input  logic        c0_gout_to_core,
  input  logic [2:0]  c0_gout_core,
  input  logic [1:0]  c0_gout_id,
  input  logic [1:0]  c0_gout_state,
  input  logic        c0_gout_to_mem,
  output logic        c0_gin_valid,
  input  logic        c0_gin_ready,
  output logic [71:0] c0_gin_data,
  output logic        c0_gin_last,
  output logic        c0_gin_nodata,
  output logic [1:0]  c0_gin_core,
  output logic [1:0]  c0_gin_id,
  output logic [1:0]  c0_gin_state,
  output logic [4:0]  c0_gin_entry,
  input  logic        c0_fdone_valid,
  input  logic [4:0]  c0_fdone_entry,

  // Cluster 1: request offer and result
  input  logic        c1_gq_valid,
  output logic        c1_gq_ready,
  input  logic [26:0] c1_gq_addr,
  input  logic [2:0]  c1_gq_op,
  input  logic [2:0]  c1_gq_core,
  input  logic [1:0]  c1_gq_id,
  input  logic        c1_gq_buf_hit,
  input  logic [5:0]  c1_gq_buf_line,
  input  logic [2:0]  c1_gq_slot,
  output logic        c1_gres_valid,
  output logic [2:0]  c1_gres_slot,
  output logic        c1_gres_accept,
  output logic        c1_entry_freed,

  // Cluster 1: buffer command
  output logic        c1_bcmd_valid,
  input  logic        c1_bcmd_ready,
  output logic [5:0]  c1_bcmd_line,
  output logic        c1_bcmd_drain,
  output logic [4:0]  c1_bcmd_entry,
  output logic [2:0]  c1_bcmd_core,
  output logic [1:0]  c1_bcmd_id,
  output logic [1:0]  c1_bcmd_state,
  output logic        c1_bcmd_mem,

  // Cluster 1: snoop and response
  output logic        c1_snp_valid,
  input  logic        c1_snp_ready,
  output logic [26:0] c1_snp_addr,
  output logic [1:0]  c1_snp_op,
  output logic [3:0]  c1_snp_targets,
  output logic [4:0]  c1_snp_entry,
  output logic [2:0]  c1_snp_core,
  output logic [1:0]  c1_snp_id,
  output logic [1:0]  c1_snp_kind,
  input  logic        c1_crsp_valid,
  output logic        c1_crsp_ready,
  input  logic [4:0]  c1_crsp_entry,
  input  logic        c1_crsp_supplied,
  input  logic        c1_crsp_dirty,

  // Cluster 1: outbound and inbound lines, fill done
  input  logic        c1_gout_valid,
  output logic        c1_gout_ready,
  input  logic [71:0] c1_gout_data,
  input  logic        c1_gout_last,
  input  logic [4:0]  c1_gout_entry,
  input  logic        c1_gout_to_core,
  input  logic [2:0]  c1_gout_core,
  input  logic [1:0]  c1_gout_id,
  input  logic [1:0]  c1_gout_state,
  input  logic        c1_gout_to_mem,
  output logic        c1_gin_valid,
  input  logic        c1_gin_ready,
  output logic [71:0] c1_gin_data,
  output logic        c1_gin_last,
  output logic        c1_gin_nodata,
  output logic [1:0]  c1_gin_core,
  output logic [1:0]  c1_gin_id,
  output logic [1:0]  c1_gin_state,
  output logic [4:0]  c1_gin_entry,
  input  logic        c1_fdone_valid,
  input  logic [4:0]  c1_fdone_entry,

  // Scrubber
  input  logic        scrub_valid,
  input  logic [9:0]  scrub_set,
  output logic        scrub_ready,

  // Lookup to directory and in-flight table
  input  logic        lookup_slot,
  output logic        lk_next_valid,
  output logic [9:0]  lk_next_set,
  output logic        lk_valid,
  output logic        lk_scrub,
  output logic [2:0]  lk_op,
  output logic [26:0] lk_addr,
  output logic [2:0]  lk_core,
  output logic [1:0]  lk_id,
  output logic        lk_buf_hit,
  output logic [5:0]  lk_buf_line,
  output logic [2:0]  lk_slot,
  output logic        lk_cluster,

  // Decision from directory
  input  logic        dec_valid,
  input  logic        dec_cluster,
  input  logic [2:0]  dec_slot,
  input  logic        dec_accept,
  input  logic        dec_req_alloc,
  input  logic [4:0]  dec_req_entry,
  input  logic [2:0]  dec_req_core,
  input  logic [1:0]  dec_req_id,
  input  logic [7:0]  dec_req_snp,
  input  logic        dec_vic_alloc,
  input  logic [4:0]  dec_vic_entry,
  input  logic [7:0]  dec_vic_snp,
  input  logic        dec_bcmd_valid,
  input  logic        dec_bcmd_drain,
  input  logic [5:0]  dec_bcmd_line,
  input  logic [1:0]  dec_bcmd_state,
  input  logic        dec_bcmd_mem,
  output logic [1:0]  snp_room,
  output logic [1:0]  bcmd_room,

  // In-flight table updates and read ports
  input  logic        ift_freed,
  output logic [1:0]  rsp_valid,
  output logic [4:0]  rsp_entry0,
  output logic [4:0]  rsp_entry1,
  output logic [1:0]  rsp_supplied,
  output logic [1:0]  rsp_dirty,
  output logic [1:0]  fill_done_valid,
  output logic [4:0]  fill_done_entry0,
  output logic [4:0]  fill_done_entry1,
  output logic        rd_done_valid,
  output logic [4:0]  rd_done_entry,
  output logic [4:0]  snp_rd_entry,
  input  logic [26:0] snp_rd_addr,
  input  logic [2:0]  snp_rd_core,
  input  logic [1:0]  snp_rd_id,
  input  logic [1:0]  snp_rd_kind,
  output logic [4:0]  rx_rd_entry,
  input  logic        rx_rd_pending,
  input  logic        rx_rd_supplied,
  input  logic [2:0]  rx_rd_core,
  input  logic [1:0]  rx_rd_id,
  input  logic        rx_rd_shared,
  input  logic        grant_valid,
  input  logic [4:0]  grant_entry,
  input  logic [2:0]  grant_core,
  input  logic [1:0]  grant_id,
  output logic        grant_taken,

  // Memory link receive buffer and write beats
  input  logic        rx_valid,
  input  logic [71:0] rx_data,
  input  logic        rx_last,
  input  logic [4:0]  rx_tag,
  output logic        rx_pop,
  output logic        wr_valid,
  output logic [71:0] wr_data,
  output logic        wr_last,
  output logic [4:0]  wr_entry,
  output logic [26:0] wr_addr,
  input  logic        wr_ready,

  output logic        voter_error
);


  localparam logic [1:0] LOCK_NONE   = 2'd0;
  localparam logic [1:0] LOCK_REMOTE = 2'd1;
  localparam logic [1:0] LOCK_MEMORY = 2'd2;

  // ---------------------------------------------------------------------------
  // Arbiter state, triplicated
  // ---------------------------------------------------------------------------

  logic       lookup_last;
  logic       snoop_last;
  logic       write_busy;
  logic       write_owner;
  logic [1:0] gin_lock [2];
  logic       lookup_last_next;
  logic       snoop_last_next;
  logic       write_busy_next;
  logic       write_owner_next;
  logic [1:0] gin_lock_next [2];

  scu_tmr_reg #(.WIDTH(8)) u_arbiter_state (
    .clk      (clk),
    .rst_n    (rst_n),
    .d        ({gin_lock_next[1], gin_lock_next[0], write_owner_next, write_busy_next, snoop_last_next, lookup_last_next}),
    .q        ({gin_lock[1], gin_lock[0], write_owner, write_busy, snoop_last, lookup_last}),
    .mismatch (voter_error)
  );

  // ---------------------------------------------------------------------------
  // Global arbiter and lookup register
  // ---------------------------------------------------------------------------

  logic [1:0] offer_valid;
  logic [1:0] offer_drain;
  logic [1:0] grant;
  logic       grant_scrub;
  logic       grant_cluster;
  logic       lookup_clock;

  assign offer_valid = {c1_gq_valid, c0_gq_valid};
  // Drains and buffered copies (opcodes 5 and 7) first, then requests round
  // robin, then scrub reads
  assign offer_drain = {c1_gq_valid && c1_gq_op[2] && c1_gq_op[0], c0_gq_valid && c0_gq_op[2] && c0_gq_op[0]};

  always_comb begin
    logic [1:0] candidates;
    candidates = (|offer_drain) ? offer_drain : offer_valid;
    grant      = '0;
    if (candidates == 2'b11) begin
      grant[lookup_last ? 0 : 1] = 1'b1;
    end else begin
      grant = candidates;
    end
    if (!lookup_slot || !init_done) begin
      grant = '0;
    end
  end

  assign grant_cluster    = grant[1];
  assign grant_scrub      = lookup_slot && init_done && scrub_valid && !(|offer_valid);
  assign lookup_last_next = (|grant) ? grant_cluster : lookup_last;

  assign c0_gq_ready = grant[0];
  assign c1_gq_ready = grant[1];
  assign scrub_ready = grant_scrub;

  assign lk_next_valid = (|grant) || grant_scrub;
  assign lk_next_set   = grant_scrub ? scrub_set : (grant_cluster ? c1_gq_addr[9:0] : c0_gq_addr[9:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
    end else if (lookup_slot) begin
      lk_valid <= lk_next_valid;
    end
  end

  scu_clock_gate u_cg_lookup (
    .clk       (clk),
    .enable    (lk_next_valid),
    .scan_en   (scan_en),
    .gated_clk (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lk_scrub   <= grant_scrub;
    lk_cluster <= grant_cluster;
    if (grant_scrub) begin
      lk_addr <= {17'd0, scrub_set};
    end else if (grant_cluster) begin
      lk_addr <= c1_gq_addr;
    end else begin
      lk_addr <= c0_gq_addr;
    end
    if (grant_cluster) begin
      lk_op       <= c1_gq_op;
      lk_core     <= c1_gq_core;
      lk_id       <= c1_gq_id;
      lk_buf_hit  <= c1_gq_buf_hit;
      lk_buf_line <= c1_gq_buf_line;
      lk_slot     <= c1_gq_slot;
    end else begin
      lk_op       <= c0_gq_op;
      lk_core     <= c0_gq_core;
      lk_id       <= c0_gq_id;
      lk_buf_hit  <= c0_gq_buf_hit;
      lk_buf_line <= c0_gq_buf_line;
      lk_slot     <= c0_gq_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Results and entry freed
  // ---------------------------------------------------------------------------

  logic [1:0] freed_history;
  logic       entry_freed;

  assign c0_gres_valid  = dec_valid && !dec_cluster;
  assign c1_gres_valid  = dec_valid && dec_cluster;
  assign c0_gres_slot   = dec_slot;
  assign c1_gres_slot   = dec_slot;
  assign c0_gres_accept = dec_accept;
  assign c1_gres_accept = dec_accept;

  // A decision can reject on a compare taken before an entry freed, and the
  // bridge may see that pulse before the reject. Repeat the pulse after such
  // a reject so that the waiting request is offered again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed_history <= '0;
      entry_freed   <= 1'b0;
    end else begin
      freed_history <= {freed_history[0], ift_freed};
      entry_freed   <= ift_freed || (dec_valid && !dec_accept && (ift_freed || |freed_history));
    end
  end

  assign c0_entry_freed = entry_freed;
  assign c1_entry_freed = entry_freed;

  // ---------------------------------------------------------------------------
  // Buffer commands
  // ---------------------------------------------------------------------------

  logic [1:0] bcmd_valid;
  logic [1:0] bcmd_ready;
  logic       bcmd_clock [2];

  assign bcmd_ready = {c1_bcmd_ready, c0_bcmd_ready};
  assign bcmd_room  = ~bcmd_valid;

  for (genvar k = 0; k < 2; k++) begin : g_bcmd
    logic load;

    assign load = dec_bcmd_valid && (dec_cluster == 1'(k));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bcmd_valid[k] <= 1'b0;
      end else if (load) begin
        bcmd_valid[k] <= 1'b1;
      end else if (bcmd_ready[k]) begin
        bcmd_valid[k] <= 1'b0;
      end
    end

    scu_clock_gate u_cg_bcmd (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (bcmd_clock[k])
    );
  end

  always_ff @(posedge bcmd_clock[0]) begin
    c0_bcmd_line  <= dec_bcmd_line;
    c0_bcmd_drain <= dec_bcmd_drain;
    c0_bcmd_entry <= dec_req_entry;
    c0_bcmd_core  <= dec_req_core;
    c0_bcmd_id    <= dec_req_id;
    c0_bcmd_state <= dec_bcmd_state;
    c0_bcmd_mem   <= dec_bcmd_mem;
  end

  always_ff @(posedge bcmd_clock[1]) begin
    c1_bcmd_line  <= dec_bcmd_line;
    c1_bcmd_drain <= dec_bcmd_drain;
    c1_bcmd_entry <= dec_req_entry;
    c1_bcmd_core  <= dec_req_core;
    c1_bcmd_id    <= dec_req_id;
    c1_bcmd_state <= dec_bcmd_state;
    c1_bcmd_mem   <= dec_bcmd_mem;
  end

  assign c0_bcmd_valid = bcmd_valid[0];
  assign c1_bcmd_valid = bcmd_valid[1];

  // ---------------------------------------------------------------------------
  // Snoop queues
  // ---------------------------------------------------------------------------

  // Each decision pushes at most a request's and a victim's snoop per
  // cluster, so the directory rejects unless two slots are free
  logic [4:0] queue_entry   [2][4];
  logic [3:0] queue_targets [2][4];
  logic [2:0] queue_count   [2];
  logic [1:0] queue_write   [2];
  logic [1:0] queue_read    [2];
  logic [1:0] queue_pop;
  logic [1:0] snp_valid;
  logic [1:0] snp_ready;
  logic [1:0] snp_free;
  logic [1:0] issue;
  logic       issue_cluster;

  assign snp_ready = {c1_snp_ready, c0_snp_ready};

  for (genvar k = 0; k < 2; k++) begin : g_queue
    logic [3:0] requester_local;
    logic [3:0] request_targets;
    logic [3:0] victim_targets;
    logic       push_request;
    logic       push_victim;
    logic [1:0] push_count;
    logic [1:0] victim_slot;

    // The requester's own bit asks for a check of its cluster's buffer and
    // never snoops the requester itself
    assign requester_local = (dec_req_core[2] == 1'(k)) ? (4'd1 << dec_req_core[1:0]) : 4'd0;
    assign request_targets = dec_req_snp[4*k +: 4] & ~requester_local;
    assign victim_targets  = dec_vic_snp[4*k +: 4];
    assign push_request    = dec_req_alloc && |dec_req_snp[4*k +: 4];
    assign push_victim     = dec_vic_alloc && |victim_targets;
    assign push_count      = 2'(push_request) + 2'(push_victim);
    assign victim_slot     = push_request ? queue_write[k] + 2'd1 : queue_write[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_count[k] <= '0;
        queue_write[k] <= '0;
        queue_read[k]  <= '0;
      end else begin
        queue_count[k] <= queue_count[k] + 3'(push_count) - 3'(queue_pop[k]);
        queue_write[k] <= queue_write[k] + push_count;
        if (queue_pop[k]) begin
          queue_read[k] <= queue_read[k] + 2'd1;
        end
      end
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic load_request;
      logic load_victim;

      assign load_request = push_request && (queue_write[k] == 2'(slot));
      assign load_victim  = push_victim && (victim_slot == 2'(slot));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          queue_entry[k][slot]   <= '0;
          queue_targets[k][slot] <= '0;
        end else if (load_request) begin
          queue_entry[k][slot]   <= dec_req_entry;
          queue_targets[k][slot] <= request_targets;
        end else if (load_victim) begin
          queue_entry[k][slot]   <= dec_vic_entry;
          queue_targets[k][slot] <= victim_targets;
        end
      end
    end

    assign snp_room[k] = queue_count[k] <= 3'd2;
    assign snp_free[k] = !snp_valid[k] || snp_ready[k];
  end

  // One table read port serves both clusters, alternating when both wait.
  // In the cycle after a memory write's first beat the port reads the
  // line's address for the memory link.
  logic       write_start;
  logic       write_addr_due;
  logic [4:0] write_addr_entry;
  logic       write_entry_clock;

  always_comb begin
    logic [1:0] candidates;
    candidates = {(queue_count[1] != 3'd0) && snp_free[1], (queue_count[0] != 3'd0) && snp_free[0]};
    issue      = '0;
    if (candidates == 2'b11) begin
      issue[snoop_last ? 0 : 1] = 1'b1;
    end else begin
      issue = candidates;
    end
    if (write_addr_due) begin
      issue = '0;
    end
  end

  assign issue_cluster   = issue[1];
  assign queue_pop       = issue;
  assign snoop_last_next = (|issue) ? issue_cluster : snoop_last;
  assign snp_rd_entry    = write_addr_due ? write_addr_entry : queue_entry[issue_cluster][queue_read[issue_cluster]];

  logic [1:0] snoop_op;
  logic       snp_clock [2];

  always_comb begin
    case (snp_rd_kind)
      2'd0:    snoop_op = SNP_SHARED;
      2'd1:    snoop_op = SNP_UNIQUE;
      default: snoop_op = SNP_INVALIDATE;
    endcase
  end

  for (genvar k = 0; k < 2; k++) begin : g_snoop
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        snp_valid[k] <= 1'b0;
      end else if (issue[k]) begin
        snp_valid[k] <= 1'b1;
      end else if (snp_ready[k]) begin
        snp_valid[k] <= 1'b0;
      end
    end

    scu_clock_gate u_cg_snoop (
      .clk       (clk),
      .enable    (issue[k]),
      .scan_en   (scan_en),
      .gated_clk (snp_clock[k])
    );
  end

  always_ff @(posedge snp_clock[0]) begin
    c0_snp_addr    <= snp_rd_addr;
    c0_snp_op      <= snoop_op;
    c0_snp_targets <= queue_targets[0][queue_read[0]];
    c0_snp_entry   <= snp_rd_entry;
    c0_snp_core    <= snp_rd_core;
    c0_snp_id      <= snp_rd_id;
    c0_snp_kind    <= snp_rd_kind;
  end

  always_ff @(posedge snp_clock[1]) begin
    c1_snp_addr    <= snp_rd_addr;
    c1_snp_op      <= snoop_op;
    c1_snp_targets <= queue_targets[1][queue_read[1]];
    c1_snp_entry   <= snp_rd_entry;
    c1_snp_core    <= snp_rd_core;
    c1_snp_id      <= snp_rd_id;
    c1_snp_kind    <= snp_rd_kind;
  end

  assign c0_snp_valid = snp_valid[0];
  assign c1_snp_valid = snp_valid[1];

  // ---------------------------------------------------------------------------
  // Response combining and fill done
  // ---------------------------------------------------------------------------

  // responses only clear table flags and are always taken
  assign c0_crsp_ready = 1'b1;
  assign c1_crsp_ready = 1'b1;

  assign rsp_valid    = {c1_crsp_valid, c0_crsp_valid};
  assign rsp_entry0   = c0_crsp_entry;
  assign rsp_entry1   = c1_crsp_entry;
  assign rsp_supplied = {c1_crsp_supplied, c0_crsp_supplied};
  assign rsp_dirty    = {c1_crsp_dirty, c0_crsp_dirty};

  assign fill_done_valid  = {c1_fdone_valid, c0_fdone_valid};
  assign fill_done_entry0 = c0_fdone_entry;
  assign fill_done_entry1 = c1_fdone_entry;

  // ---------------------------------------------------------------------------
  // Line switch
  // ---------------------------------------------------------------------------

  logic [1:0]  gout_valid;
  logic [1:0]  gout_to_core;
  logic [1:0]  gout_to_mem;
  logic [1:0]  gout_last;
  logic [71:0] gout_data [2];
  logic [4:0]  gout_entry [2];
  logic [2:0]  gout_core [2];
  logic [1:0]  gout_id [2];
  logic [1:0]  gout_state [2];
  logic [1:0]  gout_ready;

  assign gout_valid   = {c1_gout_valid, c0_gout_valid};
  assign gout_to_core = {c1_gout_to_core, c0_gout_to_core};
  assign gout_to_mem  = {c1_gout_to_mem, c0_gout_to_mem};
  assign gout_last    = {c1_gout_last, c0_gout_last};
  assign gout_data[0]  = c0_gout_data;
  assign gout_data[1]  = c1_gout_data;
  assign gout_entry[0] = c0_gout_entry;
  assign gout_entry[1] = c1_gout_entry;
  assign gout_core[0]  = c0_gout_core;
  assign gout_core[1]  = c1_gout_core;
  assign gout_id[0]    = c0_gout_id;
  assign gout_id[1]    = c1_gout_id;
  assign gout_state[0] = c0_gout_state;
  assign gout_state[1] = c1_gout_state;

  assign c0_gout_ready = gout_ready[0];
  assign c1_gout_ready = gout_ready[1];

  // Memory data at the head of the receive buffer waits for its entry's
  // responses, then goes to the requester or is dropped after a supply
  logic       rx_drop;
  logic [1:0] rx_deliver;

  assign rx_rd_entry = rx_tag;
  assign rx_drop     = rx_valid && !rx_rd_pending && rx_rd_supplied;
  assign rx_deliver  = (rx_valid && !rx_rd_pending && !rx_rd_supplied) ? {rx_rd_core[2], !rx_rd_core[2]} : 2'b00;

  // Inbound registers
  logic [1:0]  gin_valid;
  logic [1:0]  gin_ready;
  logic [1:0]  gin_free;
  logic [1:0]  take_memory;
  logic [1:0]  take_remote;
  logic [1:0]  take_grant;
  logic [1:0]  gin_load;
  logic [1:0]  remote_offer;
  logic [1:0]  memory_take;
  logic [1:0]  write_candidate;
  logic        write_select;
  logic        gin_clock [2];

  assign gin_ready = {c1_gin_ready, c0_gin_ready};
  assign gin_free  = ~gin_valid | gin_ready;

  // Memory write port owner, held from the first beat taken to the last. An
  // outbound line goes either to a core of the other cluster or to memory,
  // and every write reaches the link with room set aside for its beats.
  assign write_candidate = gout_valid & gout_to_mem;
  assign write_select    = write_busy ? write_owner : !write_candidate[0];

  for (genvar k = 0; k < 2; k++) begin : g_take
    assign memory_take[k] = wr_ready && (write_select == 1'(k)) && write_candidate[k];
  end

  // sources of inbound k, memory first, then the other cluster, then grants
  for (genvar k = 0; k < 2; k++) begin : g_source
    localparam int OTHER = 1 - k;

    assign remote_offer[k] = gout_valid[OTHER] && gout_to_core[OTHER];
    assign take_memory[k]  = gin_free[k] && rx_deliver[k] && (gin_lock[k] != LOCK_REMOTE);
    assign take_remote[k]  = gin_free[k] && remote_offer[k] && (gin_lock[k] != LOCK_MEMORY) && !take_memory[k];
    assign take_grant[k]   = gin_free[k] && grant_valid && (grant_core[2] == 1'(k)) && (gin_lock[k] == LOCK_NONE) && !rx_deliver[k] && !remote_offer[k];
    assign gin_load[k]     = take_memory[k] || take_remote[k] || take_grant[k];

    always_comb begin
      gin_lock_next[k] = gin_lock[k];
      if (take_memory[k]) begin
        gin_lock_next[k] = rx_last ? LOCK_NONE : LOCK_MEMORY;
      end
      if (take_remote[k]) begin
        gin_lock_next[k] = gout_last[OTHER] ? LOCK_NONE : LOCK_REMOTE;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gin_valid[k] <= 1'b0;
      end else if (gin_load[k]) begin
        gin_valid[k] <= 1'b1;
      end else if (gin_ready[k]) begin
        gin_valid[k] <= 1'b0;
      end
    end

    scu_clock_gate u_cg_gin (
      .clk       (clk),
      .enable    (gin_load[k]),
      .scan_en   (scan_en),
      .gated_clk (gin_clock[k])
    );

    assign gout_ready[k] = gout_valid[k] && (gout_to_mem[k] ? memory_take[k] : take_remote[OTHER]);
  end

  assign grant_taken = |take_grant;
  assign rx_pop      = rx_drop || |take_memory;
  assign rd_done_valid = rx_pop && rx_last;
  assign rd_done_entry = rx_tag;

  // Inbound payload
  logic [71:0] gin_data_next [2];
  logic        gin_last_next [2];
  logic        gin_nodata_next [2];
  logic [1:0]  gin_core_next [2];
  logic [1:0]  gin_id_next [2];
  logic [1:0]  gin_state_next [2];
  logic [4:0]  gin_entry_next [2];

  for (genvar k = 0; k < 2; k++) begin : g_payload
    localparam int OTHER = 1 - k;

    always_comb begin
      if (take_memory[k]) begin
        gin_data_next[k]   = rx_data;
        gin_last_next[k]   = rx_last;
        gin_nodata_next[k] = 1'b0;
        gin_core_next[k]   = rx_rd_core[1:0];
        gin_id_next[k]     = rx_rd_id;
        gin_state_next[k]  = rx_rd_shared ? ST_S : ST_E;
        gin_entry_next[k]  = rx_tag;
      end else if (take_remote[k]) begin
        gin_data_next[k]   = gout_data[OTHER];
        gin_last_next[k]   = gout_last[OTHER];
        gin_nodata_next[k] = 1'b0;
        gin_core_next[k]   = gout_core[OTHER][1:0];
        gin_id_next[k]     = gout_id[OTHER];
        gin_state_next[k]  = gout_state[OTHER];
        gin_entry_next[k]  = gout_entry[OTHER];
      end else begin
        gin_data_next[k]   = '0;
        gin_last_next[k]   = 1'b1;
        gin_nodata_next[k] = 1'b1;
        gin_core_next[k]   = grant_core[1:0];
        gin_id_next[k]     = grant_id;
        gin_state_next[k]  = ST_E;
        gin_entry_next[k]  = grant_entry;
      end
    end
  end

  always_ff @(posedge gin_clock[0]) begin
    c0_gin_data   <= gin_data_next[0];
    c0_gin_last   <= gin_last_next[0];
    c0_gin_nodata <= gin_nodata_next[0];
    c0_gin_core   <= gin_core_next[0];
    c0_gin_id     <= gin_id_next[0];
    c0_gin_state  <= gin_state_next[0];
    c0_gin_entry  <= gin_entry_next[0];
  end

  always_ff @(posedge gin_clock[1]) begin
    c1_gin_data   <= gin_data_next[1];
    c1_gin_last   <= gin_last_next[1];
    c1_gin_nodata <= gin_nodata_next[1];
    c1_gin_core   <= gin_core_next[1];
    c1_gin_id     <= gin_id_next[1];
    c1_gin_state  <= gin_state_next[1];
    c1_gin_entry  <= gin_entry_next[1];
  end

  assign c0_gin_valid = gin_valid[0];
  assign c1_gin_valid = gin_valid[1];

  // Write beats to the memory link
  logic write_offer;

  assign write_offer = write_candidate[write_select];
  assign wr_valid    = write_offer;
  assign wr_data     = gout_data[write_select];
  assign wr_last     = gout_last[write_select];
  assign wr_entry    = gout_entry[write_select];
  assign wr_addr     = snp_rd_addr;
  assign write_start = !write_busy && wr_valid && wr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_due <= 1'b0;
    end else begin
      write_addr_due <= write_start;
    end
  end

  scu_clock_gate u_cg_write_entry (
    .clk       (clk),
    .enable    (write_start),
    .scan_en   (scan_en),
    .gated_clk (write_entry_clock)
  );

  always_ff @(posedge write_entry_clock) begin
    write_addr_entry <= wr_entry;
  end

  always_comb begin
    write_busy_next  = write_busy;
    write_owner_next = write_owner;
    if (write_start) begin
      write_busy_next  = 1'b1;
      write_owner_next = write_select;
    end
    if (wr_valid && wr_ready && wr_last) begin
      write_busy_next = 1'b0;
    end
  end

endmodule

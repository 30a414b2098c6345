// =============================================================================
// scu_bridge.sv       Global request queue and writeback buffer
// =============================================================================

module scu_bridge
  import scu_pkg::*;
#(
  parameter int CLUSTER = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Local bus: granted requests
  input  logic                             breq_valid,
  output logic                             breq_ready,
  output logic                             breq_wb_ready,
  input  logic [ADDR_W-1:0]                breq_addr,
  input  logic [2:0]                       breq_op,
  input  logic [1:0]                       breq_core,
  input  logic [1:0]                       breq_id,

  // Local bus: snoop address match and answer
  input  logic                             bsnp_valid,
  output logic                             bsnp_ready,
  input  logic [ADDR_W-1:0]                bsnp_addr,
  input  logic [1:0]                       bsnp_kind,
  input  logic [4:0]                       bsnp_entry,
  input  logic [2:0]                       bsnp_core,
  input  logic [1:0]                       bsnp_id,
  output logic                             bsnp_answer_valid,
  output logic                             bsnp_answer_data,
  input  logic                             bsnp_release_valid,
  input  logic                             bsnp_release_send,
  input  logic                             bsnp_supplied,

  // Local bus: WriteBack go
  output logic                             go_valid,
  input  logic                             go_ready,
  output logic [1:0]                       go_core,
  output logic [1:0]                       go_id,
  output logic [ADDR_W-1:0]                go_addr,
  output logic [BUF_LINE_W-1:0]            go_line,

  // Local bus: buffer write beats
  input  logic                             bwr_valid,
  input  logic [BUF_LINE_W-1:0]            bwr_line,
  input  logic [1:0]                       bwr_beat,
  input  logic [DATA_W-1:0]                bwr_data,
  input  logic                             bwr_void,
  input  logic                             bwr_copy,
  input  logic                             copy_release,

  // Directory: copy lines promised, and room for them
  input  logic [1:0]                       copy_promise,
  output logic [1:0]                       copy_room,

  // Local bus: buffer read-out beats
  output logic                             bline_valid,
  input  logic                             bline_ready,
  output logic [DATA_W-1:0]                bline_data,
  output logic                             bline_last,
  output logic                             bline_to_req,
  output logic [2:0]                       bline_core,
  output logic [1:0]                       bline_id,
  output logic [1:0]                       bline_state,
  output logic                             bline_to_mem,
  output logic [4:0]                       bline_entry,

  // Global bus: request offer and result
  output logic                             gq_valid,
  input  logic                             gq_ready,
  output logic [ADDR_W-1:0]                gq_addr,
  output logic [2:0]                       gq_op,
  output logic [2:0]                       gq_core,
  output logic [1:0]                       gq_id,
  output logic                             gq_buf_hit,
  output logic [BUF_LINE_W-1:0]            gq_buf_line,
  output logic [2:0]                       gq_slot,
  input  logic                             gres_valid,
  input  logic [2:0]                       gres_slot,
  input  logic                             gres_accept,
  input  logic                             entry_freed,
  input  logic                             wd_room,

  // Global bus: buffer command
  input  logic                             bcmd_valid,
  output logic                             bcmd_ready,
  input  logic [BUF_LINE_W-1:0]            bcmd_line,
  input  logic                             bcmd_drain,
  input  logic [4:0]                       bcmd_entry,
  input  logic [2:0]                       bcmd_core,
  input  logic [1:0]                       bcmd_id,
  input  logic [1:0]                       bcmd_state,
  input  logic                             bcmd_mem,

  // Error injection and reports
  input  logic [1:0]                       inject_buffer,
  output logic                             buf_ce,
  output logic                             buf_ue,
  output logic [ADDR_W-1:0]                buf_ue_addr
);

  localparam int LINES = BUF_LINES;
  localparam int SLOTS = 8;

  localparam logic [2:0] OP_DRAIN = 3'd5;
  localparam logic [2:0] OP_COPY  = 3'd7;

  localparam logic [1:0] SLOT_IDLE    = 2'd0;
  localparam logic [1:0] SLOT_OFFERED = 2'd1;
  localparam logic [1:0] SLOT_WAITING = 2'd2;

  localparam logic [1:0] ENG_IDLE = 2'd0;
  localparam logic [1:0] ENG_ADDR = 2'd1;
  localparam logic [1:0] ENG_RUN  = 2'd2;

  localparam logic [1:0] SNP_IDLE    = 2'd0;
  localparam logic [1:0] SNP_LOOKUP  = 2'd1;
  localparam logic [1:0] SNP_RELEASE = 2'd2;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Buffer lines
  logic [LINES-1:0]             line_alloc;
  logic [LINES-1:0]             line_match;
  logic [LINES-1:0]             line_full;
  logic [LINES-1:0]             line_held;
  logic [LINES-1:0]             line_drain;
  logic [LINES-1:0]             line_taken;
  logic [ADDR_W-1:0]            line_addr [LINES];
  logic [1:0]                   line_core [LINES];
  logic [LINES-1:0]             line_alloc_next;
  logic [LINES-1:0]             line_free;
  logic [LINES-1:0]             addr_equal;

  // Line events
  logic                         wb_insert;
  logic [BUF_LINE_W-1:0]        wb_line;
  logic [BUF_LINE_W-1:0]        copy_target;
  logic [BUF_LINE_W-1:0]        new_line;
  logic                         go_issue;
  logic                         write_beat;
  logic                         write_full;
  logic                         write_void;
  logic [BUF_LINE_W-1:0]        write_line;
  logic                         copy_alloc;
  logic [BUF_LINE_W-1:0]        copy_line;
  logic                         copy_clk;
  logic                         release_copy;
  logic [1:0]                   copy_promised;
  logic [1:0]                   copy_promised_next;
  logic                         free_low;
  logic [1:0]                   free_top;
  logic                         take_snoop;
  logic                         take_engine;
  logic [BUF_LINE_W-1:0]        take_engine_line;
  logic [LINES-1:0]             drain_drop;
  logic                         hit_insert;
  logic                         cand_pick;
  logic [BUF_LINE_W-1:0]        pick_line;
  logic                         pick_found;
  logic                         pick_claimed;

  // Request compare
  logic                         snoop_stale;
  logic                         rematch;
  logic                         snoop_compare;
  logic [ADDR_W-1:0]            match_addr;
  logic [LINES-1:0]             match_vector;
  logic [2*LINES-1:1]           node_found;
  logic [BUF_LINE_W-1:0]        node_line [1:2*LINES-1];
  logic [BUF_LINE_W-1:0]        match_line;
  logic                         match_found;
  logic                         match_taken;
  logic                         cand_hit;
  logic                         cand_claimed;

  // Drain candidate
  logic [LINES-1:0]             drain_ready;
  logic [LINES-1:0]             pick_ready;
  logic                         queue_full;
  logic                         cand_yield;
  logic                         cand_valid;
  logic [BUF_LINE_W-1:0]        cand_line;
  logic [ADDR_W-1:0]            cand_addr;
  logic [1:0]                   cand_core;
  logic                         cand_copy;
  logic                         cand_insert;
  logic                         cand_cancel;
  logic [BUF_LINE_W-1:0]        addr_read_line;
  logic [ADDR_W-1:0]            addr_read;

  // Queue slots
  logic [SLOTS-1:0]             slot_valid;
  logic [2:0]                   slot_op    [SLOTS];
  logic [ADDR_W-1:0]            slot_addr  [SLOTS];
  logic [1:0]                   slot_core  [SLOTS];
  logic [1:0]                   slot_id    [SLOTS];
  logic [SLOTS-1:0]             slot_hit;
  logic [BUF_LINE_W-1:0]        slot_line  [SLOTS];
  logic [1:0]                   slot_state [SLOTS];
  logic [SLOTS-1:0]             slot_freed;
  logic [SLOTS-1:0]             slot_cancel;
  logic [SLOTS-1:0]             slot_after [SLOTS];
  logic [SLOTS-1:0]             slot_older [SLOTS];
  logic [SLOTS-1:0]             slot_leave;
  logic [SLOTS-1:0]             slot_take_snoop;
  logic [SLOTS-1:0]             slot_take_engine;
  logic                         result_cancel;
  logic [SLOTS-1:0]             slot_take_void;
  logic [SLOTS-1:0]             slot_take_fill;
  logic [SLOTS-1:0]             slot_take_any;
  logic [SLOTS-1:0]             slot_wait;
  logic                         supply_accept;
  logic [BUF_LINE_W-1:0]        supply_line;
  logic                         offer_holds_line;
  logic [SLOTS-1:0]             slot_live_drain;
  logic [SLOTS-1:0]             slot_evictable;
  logic                         slot_evict;
  logic [2:0]                   evict_slot;
  logic                         evict_done;
  logic [BUF_LINE_W-1:0]        evict_line;
  logic [SLOTS-1:0]             slot_offered;
  logic [SLOTS-1:0]             slot_same;
  logic [SLOTS-1:0]             slot_eligible;
  logic [SLOTS-1:0]             slot_drain;
  logic [SLOTS-1:0]             slot_candidate;
  logic [SLOTS-1:0]             slot_select;
  logic [SLOTS-1:0]             slot_valid_next;
  logic [2:0]                   free_slot;
  logic                         slot_available;
  logic [3:0]                   slot_count_next;
  logic                         offer_load;
  logic                         offer_bypass;
  logic [2:0]                   offer_slot;

  // Insert port
  logic                         req_insert;
  logic                         ins_valid;
  logic [2:0]                   ins_op;
  logic [ADDR_W-1:0]            ins_addr;
  logic [1:0]                   ins_core;
  logic [1:0]                   ins_id;
  logic                         ins_hit;
  logic                         ins_wait;
  logic [BUF_LINE_W-1:0]        ins_line;

  // Snoop answer
  logic [1:0]                   snoop_state;
  logic                         snoop_hit;
  logic                         snoop_late;
  logic [BUF_LINE_W-1:0]        snoop_line;
  logic [1:0]                   snoop_kind;
  logic [4:0]                   snoop_entry;
  logic [2:0]                   snoop_core;
  logic [1:0]                   snoop_id;
  logic                         snoop_cmd;

  // Read-out engine
  logic [1:0]                   eng_state;
  logic [BUF_LINE_W-1:0]        eng_line;
  logic                         eng_drain;
  logic                         eng_copy;
  logic [ADDR_W-1:0]            eng_addr;
  logic [2:0]                   eng_issued;
  logic                         eng_start_snoop;
  logic                         eng_start_cmd;
  logic                         eng_done;
  logic                         read_issue;
  logic [1:0]                   read_beat;
  logic                         sram_valid;
  logic                         sram_last;
  logic                         sram_move;
  logic                         cap_valid;
  logic                         cap_last;
  logic [DATA_W-1:0]            cap_data;
  logic                         cap_move;
  logic                         out_free;
  logic [DATA_W-1:0]            sram_data;
  logic [7:0]                   unused_ecc_spare;
  logic [DATA_W-1:0]            checked;
  logic                         check_single;
  logic                         check_double;

  // Gated clocks
  logic                         go_clk;
  logic                         cand_clk;
  logic                         offer_clk;
  logic                         eng_clk;
  logic                         eng_addr_clk;
  logic                         cap_clk;
  logic                         out_clk;
  logic                         ue_clk;

  // Write port
  logic [1:0]                   inject_armed;
  logic [DATA_W-1:0]            write_data;

  // ---------------------------------------------------------------------------
  // WriteBack allocation and go
  // ---------------------------------------------------------------------------

  assign wb_insert = breq_valid & (breq_op == OP_WRITEBACK);

  // The top two lines are kept for copies
  always_comb begin
    wb_line = '0;
    for (int l = LINES - 3; l >= 0; l--) begin
      if (!line_alloc[l]) begin
        wb_line = BUF_LINE_W'(l);
      end
    end
  end

  assign go_issue = go_valid & go_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_valid <= 1'b0;
    end else if (wb_insert) begin
      go_valid <= 1'b1;
    end else if (go_issue) begin
      go_valid <= 1'b0;
    end
  end

  scu_clock_gate u_go_gate (
    .clk       (clk),
    .enable    (wb_insert),
    .scan_en   (scan_en),
    .gated_clk (go_clk)
  );

  always_ff @(posedge go_clk or negedge rst_n) begin
    if (!rst_n) begin
      go_core <= '0;
      go_id   <= '0;
      go_addr <= '0;
      go_line <= '0;
    end else begin
      go_core <= breq_core;
      go_id   <= breq_id;
      go_addr <= breq_addr;
      go_line <= wb_line;
    end
  end

  // Line address registers
  for (genvar l = 0; l < LINES; l++) begin : g_line_addr
    logic              line_clk;
    logic [ADDR_W-1:0] addr_q;
    logic [1:0]        core_q;

    scu_clock_gate u_gate (
      .clk       (clk),
      .enable    ((wb_insert || copy_alloc) && new_line == BUF_LINE_W'(l)),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
      if (!rst_n) begin
        addr_q <= '0;
        core_q <= '0;
      end else begin
        addr_q <= match_addr;
        core_q <= breq_core;
      end
    end

    assign line_addr[l] = addr_q;
    assign line_core[l] = core_q;
  end

  // ---------------------------------------------------------------------------
  // Address match of requests and snoops
  // ---------------------------------------------------------------------------

  // The local bus never presents a request in the cycle of a snoop broadcast
  // or of a copy line's first beat, which take the snoop's address. A snoop
  // whose line turned void compares its address again in a cycle with no
  // granted request, because another line of the address may still supply
  // it. The void line is taken from a register, which keeps the line state
  // mux off the compare path.
  assign rematch       = snoop_stale & ~breq_valid;
  assign snoop_compare = bsnp_valid | rematch;
  assign match_addr    = breq_valid ? breq_addr : bsnp_addr;

  for (genvar l = 0; l < LINES; l++) begin : g_compare
    assign addr_equal[l] = (line_addr[l] == match_addr);
  end

  // A request hits a line with no drain queued or accepted and no supply
  // accepted. A snoop takes any matching line, because the in-flight table
  // never lets one meet a line whose drain or supply was accepted.
  assign match_vector = addr_equal & line_match & ~line_taken & ~(line_drain & {LINES{~snoop_compare}});

  // A drain that is picked but not yet queued cannot order a request behind
  // it, so the request takes that line with a hit and the drain is dropped.
  // A copy is never hit, because its entry holds later requests of the line.
  assign cand_hit = cand_valid & ~cand_copy & ~snoop_compare & (cand_addr == breq_addr);

  // Lowest matching line, by a tree of pairs in heap order. Node i has the
  // children 2i, on the lower lines, and 2i+1, and leaf LINES+l is line l.
  assign node_found[2*LINES-1:LINES] = match_vector;

  for (genvar l = 0; l < LINES; l++) begin : g_leaf
    assign node_line[LINES+l] = '0;
  end

  for (genvar i = 1; i < LINES; i++) begin : g_node
    localparam int LINE_BIT = BUF_LINE_W - $clog2(i + 1);

    assign node_found[i] = node_found[2*i] | node_found[2*i+1];
    assign node_line[i]  = node_found[2*i] ? node_line[2*i]
                         : (node_line[2*i+1] | (BUF_LINE_W'(node_found[2*i+1]) << LINE_BIT));
  end

  assign match_found = node_found[1] | cand_hit;
  assign match_line  = node_found[1] ? node_line[1] : (cand_hit ? cand_line : '0);

  // ---------------------------------------------------------------------------
  // Copy lines
  // ---------------------------------------------------------------------------

  // A dirty line that a core supplies to a shared fill or a victim takes a
  // free one of the top two lines with its first beat, in a cycle with no
  // request. The directory promised that line when it accepted the request.
  assign copy_alloc = bwr_valid & bwr_copy & (bwr_beat == 2'd0);
  assign copy_target = line_alloc[LINES-2] ? BUF_LINE_W'(LINES - 1) : BUF_LINE_W'(LINES - 2);
  assign new_line    = copy_alloc ? copy_target : wb_line;
  assign write_line  = !bwr_copy ? bwr_line : (copy_alloc ? copy_target : copy_line);

  scu_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_alloc),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_line <= '0;
    end else begin
      copy_line <= copy_target;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer line states
  // ---------------------------------------------------------------------------

  assign write_beat = bwr_valid & ~bwr_void;
  assign write_full = write_beat & (bwr_beat == 2'd3);
  assign write_void = bwr_valid & bwr_void;

  // A line frees once taken, with no drain outstanding and no reader left
  for (genvar l = 0; l < LINES; l++) begin : g_line_free
    assign line_free[l] = line_alloc[l] & line_taken[l] & ~line_drain[l]
                        & ~(eng_state != ENG_IDLE && eng_line == BUF_LINE_W'(l))
                        & ~(snoop_state != SNP_IDLE && snoop_line == BUF_LINE_W'(l));
  end

  always_comb begin
    line_alloc_next = line_alloc & ~line_free;
    if (wb_insert || copy_alloc) begin
      line_alloc_next[new_line] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_alloc <= '0;
      line_match <= '0;
      line_full  <= '0;
      line_held  <= '0;
      line_drain <= '0;
      line_taken <= '0;
    end else begin
      line_alloc <= line_alloc_next;

      // Freed lines
      line_match <= line_match & ~line_free;
      line_full  <= line_full  & ~line_free;
      line_held  <= line_held  & ~line_free;
      line_taken <= line_taken & ~line_free;

      // Go issued, address enters the match
      if (go_issue) begin
        line_match[go_line] <= 1'b1;
      end

      // Beats written
      if (write_full) begin
        line_full[write_line] <= 1'b1;
      end
      if (write_void) begin
        line_taken[write_line] <= 1'b1;
        line_match[write_line] <= 1'b0;
      end

      // Taken by a snoop or read out
      if (take_snoop) begin
        line_taken[snoop_line] <= 1'b1;
        line_match[snoop_line] <= 1'b0;
      end
      if (take_engine) begin
        line_taken[take_engine_line] <= ~eng_copy;
        line_match[take_engine_line] <= 1'b0;
      end

      // A line supplied to a shared fill or taken by a victim stays as the
      // memory copy, to be written like a drain
      if (take_engine && eng_copy) begin
        line_held[take_engine_line] <= 1'b0;
      end
      if (release_copy) begin
        line_taken[snoop_line] <= 1'b0;
        line_held[snoop_line]  <= 1'b0;
      end

      // Hits hold a line against draining
      if (hit_insert) begin
        line_held[match_line] <= 1'b1;
      end

      // Drains, and lines whose supply was accepted
      line_drain <= (line_drain & ~drain_drop) | (cand_pick ? LINES'(1) << pick_line : '0)
                  | (supply_accept ? LINES'(1) << supply_line : '0);
      if (eng_done && eng_drain) begin
        line_drain[eng_line] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain candidate
  // ---------------------------------------------------------------------------

  assign drain_ready = line_alloc & line_full & ~line_taken & ~line_drain & ~line_held;

  // With every queue entry taken, only copies are picked. The flag is a
  // register of its own, because the pick is the bridge's longest path.
  assign pick_ready = drain_ready & ~(line_match & {LINES{queue_full}});

  always_comb begin
    pick_line  = '0;
    pick_found = 1'b0;
    for (int l = LINES - 1; l >= 0; l--) begin
      if (pick_ready[l]) begin
        pick_line  = BUF_LINE_W'(l);
        pick_found = 1'b1;
      end
    end
  end

  // The address read port serves the engine in its first cycle
  assign addr_read_line = (eng_state == ENG_ADDR) ? eng_line : pick_line;
  assign addr_read      = line_addr[addr_read_line];

  // A line that the snoop holds, or that a request hits in this cycle, is
  // about to be taken or held, so its drain is not picked
  assign pick_claimed = ((snoop_state != SNP_IDLE) && (snoop_line == pick_line))
                      || (hit_insert && (match_line == pick_line));
  assign cand_pick    = ~cand_valid & pick_found & (eng_state != ENG_ADDR) & ~pick_claimed;

  // A line taken or hit before its drain enters the queue drops the
  // candidate. A drain that finds no entry gives way, so that a copy can be
  // picked, and is picked again later.
  assign cand_claimed = cand_valid & hit_insert & (match_line == cand_line);
  assign cand_yield   = cand_valid & ~cand_copy & ~slot_available;
  assign cand_cancel  = cand_claimed | cand_yield | (cand_valid
                      & ((take_snoop && snoop_line == cand_line) || (take_engine && take_engine_line == cand_line)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (cand_pick) begin
      cand_valid <= 1'b1;
    end else if (cand_insert || cand_cancel) begin
      cand_valid <= 1'b0;
    end
  end

  scu_clock_gate u_cand_gate (
    .clk       (clk),
    .enable    (cand_pick),
    .scan_en   (scan_en),
    .gated_clk (cand_clk)
  );

  always_ff @(posedge cand_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_line <= '0;
      cand_addr <= '0;
      cand_core <= '0;
      cand_copy <= 1'b0;
    end else begin
      cand_line <= pick_line;
      cand_addr <= addr_read;
      cand_core <= line_core[pick_line];
      cand_copy <= ~line_match[pick_line];
    end
  end

  // ---------------------------------------------------------------------------
  // Queue insert
  // ---------------------------------------------------------------------------

  assign req_insert = breq_valid
                    & ((breq_op == OP_READ_SHARED) || (breq_op == OP_READ_UNIQUE) || (breq_op == OP_UPGRADE)
                       || ((breq_op == OP_EVICT) && breq_ready));

  assign cand_insert = cand_valid & ~cand_cancel & ~req_insert & slot_available;

  assign ins_valid = req_insert | cand_insert;
  assign ins_op    = req_insert ? breq_op : (cand_copy ? OP_COPY : OP_DRAIN);
  assign ins_addr  = req_insert ? breq_addr : cand_addr;
  assign ins_core  = req_insert ? breq_core : cand_core;
  assign ins_id    = req_insert ? breq_id : 2'd0;
  // A line taken in the insert cycle gives no hit, and a Reserved line makes
  // the request wait for its beats
  assign match_taken = (take_snoop && snoop_line == match_line) || (take_engine && take_engine_line == match_line)
                     || (write_void && write_line == match_line) || (supply_accept && supply_line == match_line);

  assign ins_hit   = req_insert & match_found & ~match_taken & (breq_op != OP_EVICT);
  assign ins_wait  = ins_hit & ~line_full[match_line] & ~(write_full && write_line == match_line);
  assign ins_line  = ins_hit ? match_line : cand_line;

  assign hit_insert = ins_hit;

  always_comb begin
    free_slot      = '0;
    slot_available = 1'b0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        free_slot      = 3'(i);
        slot_available = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_same
    assign slot_same[i] = slot_valid[i] & ~slot_leave[i] & (slot_addr[i] == ins_addr);
  end

  // ---------------------------------------------------------------------------
  // Queue offer
  // ---------------------------------------------------------------------------

  // Drains and copies (opcodes 5 and 7) are offered only while the memory
  // link can take a whole line
  for (genvar i = 0; i < SLOTS; i++) begin : g_eligible
    assign slot_drain[i]    = slot_op[i][2] & slot_op[i][0];
    assign slot_eligible[i] = slot_valid[i] & ~slot_leave[i] & (slot_state[i] == SLOT_IDLE) & ~slot_cancel[i]
                            & ~slot_wait[i] & ((slot_after[i] & slot_valid) == '0) & (~slot_drain[i] | wd_room);
  end

  // Drains first, then the oldest eligible request
  assign slot_candidate = ((slot_eligible & slot_drain) != '0) ? (slot_eligible & slot_drain) : slot_eligible;

  for (genvar i = 0; i < SLOTS; i++) begin : g_select
    assign slot_select[i] = slot_candidate[i] & ((slot_older[i] & slot_candidate) == '0);
  end

  always_comb begin
    offer_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_select[i]) begin
        offer_slot = 3'(i);
      end
    end
  end

  assign offer_load = (slot_select != '0) & (~gq_valid | gq_ready) & ~slot_evict;

  // A request that finds nothing ahead of it is offered in the cycle that it
  // enters the queue, to keep the miss path at one register per unit
  assign offer_bypass = req_insert & ~ins_wait & (slot_candidate == '0) & (slot_same == '0) & (~gq_valid | gq_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gq_valid <= 1'b0;
    end else if (offer_load || offer_bypass) begin
      gq_valid <= 1'b1;
    end else if (gq_ready) begin
      gq_valid <= 1'b0;
    end
  end

  scu_clock_gate u_offer_gate (
    .clk       (clk),
    .enable    (offer_load | offer_bypass),
    .scan_en   (scan_en),
    .gated_clk (offer_clk)
  );

  always_ff @(posedge offer_clk or negedge rst_n) begin
    if (!rst_n) begin
      gq_addr     <= '0;
      gq_op       <= '0;
      gq_core     <= '0;
      gq_id       <= '0;
      gq_buf_hit  <= 1'b0;
      gq_buf_line <= '0;
      gq_slot     <= '0;
    end else if (offer_bypass) begin
      gq_addr     <= ins_addr;
      gq_op       <= ins_op;
      gq_core     <= {CLUSTER[0], ins_core};
      gq_id       <= ins_id;
      gq_buf_hit  <= ins_hit;
      gq_buf_line <= ins_line;
      gq_slot     <= free_slot;
    end else begin
      gq_addr     <= slot_addr[offer_slot];
      gq_op       <= slot_op[offer_slot];
      gq_core     <= {CLUSTER[0], slot_core[offer_slot]};
      gq_id       <= slot_id[offer_slot];
      gq_buf_hit  <= slot_hit[offer_slot] & ~slot_take_any[offer_slot];
      gq_buf_line <= slot_line[offer_slot];
      gq_slot     <= offer_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue slots
  // ---------------------------------------------------------------------------

  // Lines taken this cycle, seen by each slot
  for (genvar i = 0; i < SLOTS; i++) begin : g_take
    assign slot_take_snoop[i]  = take_snoop & (slot_line[i] == snoop_line);
    assign slot_take_engine[i] = take_engine & (slot_line[i] == take_engine_line);
    assign slot_take_void[i]   = write_void & (slot_line[i] == write_line);
    assign slot_take_fill[i]   = write_full & (slot_line[i] == write_line);
    assign slot_take_any[i]    = slot_take_snoop[i] | slot_take_engine[i] | slot_take_void[i]
                               | (supply_accept & slot_after[i][gres_slot]);
    assign slot_live_drain[i]  = slot_valid[i] & slot_drain[i] & ~slot_cancel[i];
    assign slot_offered[i]     = (slot_state[i] == SLOT_OFFERED);
  end

  // An accepted request with a hit claims its line for the supply, and later
  // requests of the line lose their hits
  assign supply_accept = gres_valid & gres_accept & slot_hit[gres_slot] & ~slot_drain[gres_slot];
  assign supply_line   = slot_line[gres_slot];

  // A queued drain of a taken line leaves at once. An offered one waits for
  // its result and then leaves.
  // A take in the cycle of the result counts as a cancel already
  assign result_cancel = slot_cancel[gres_slot]
                       | (slot_drain[gres_slot] & (slot_take_snoop[gres_slot] | slot_take_engine[gres_slot]));

  // A copy that finds every entry taken removes a queued drain that is not
  // offered, whose line is picked again later, and no offer is made in that
  // cycle. Requests take at most seven entries, so one always holds a drain
  // or a copy, and a drain can wait there behind a request of its line that
  // waits for the copy.
  for (genvar i = 0; i < SLOTS; i++) begin : g_evict
    assign slot_evictable[i] = slot_live_drain[i] & ~slot_op[i][1] & ~slot_offered[i];
  end

  assign slot_evict = cand_valid & cand_copy & ~slot_available & (slot_evictable != '0);

  always_comb begin
    evict_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_evictable[i]) begin
        evict_slot = 3'(i);
      end
    end
  end

  // The evicted drain's line is given back in the next cycle, off the
  // line drain flags' longest path. The copy enters the queue in that cycle,
  // so nothing picks the line before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evict_done <= 1'b0;
      evict_line <= '0;
    end else begin
      evict_done <= slot_evict;
      if (slot_evict) begin
        evict_line <= slot_line[evict_slot];
      end
    end
  end

  always_comb begin
    slot_leave = slot_live_drain & ~slot_offered & (slot_take_snoop | slot_take_engine);
    if (gres_valid && (gres_accept || result_cancel)) begin
      slot_leave[gres_slot] = 1'b1;
    end
    if (slot_evict) begin
      slot_leave[evict_slot] = 1'b1;
    end
  end

  always_comb begin
    drain_drop = '0;
    if (take_snoop && (slot_live_drain & slot_offered & slot_take_snoop) == '0) begin
      drain_drop[snoop_line] = 1'b1;
    end
    if (take_engine && (slot_live_drain & slot_offered & slot_take_engine) == '0) begin
      drain_drop[take_engine_line] = 1'b1;
    end
    if (gres_valid && !gres_accept && result_cancel) begin
      drain_drop[slot_line[gres_slot]] = 1'b1;
    end
    if (cand_claimed || cand_yield) begin
      drain_drop[cand_line] = 1'b1;
    end
    if (evict_done) begin
      drain_drop[evict_line] = 1'b1;
    end
  end

  always_comb begin
    slot_valid_next = slot_valid & ~slot_leave;
    if (ins_valid) begin
      slot_valid_next[free_slot] = 1'b1;
    end
  end

  always_comb begin
    slot_count_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_count_next = slot_count_next + 4'(slot_valid_next[i]);
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic                  slot_clk;
    logic                  slot_write;
    logic [2:0]            op_q;
    logic [ADDR_W-1:0]     addr_q;
    logic [1:0]            core_q;
    logic [1:0]            id_q;
    logic [BUF_LINE_W-1:0] line_q;
    logic [SLOTS-1:0]      older_q;

    assign slot_write = ins_valid && free_slot == 3'(i);

    scu_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_write),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    // Payload
    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        op_q    <= '0;
        addr_q  <= '0;
        core_q  <= '0;
        id_q    <= '0;
        line_q  <= '0;
      end else begin
        op_q    <= ins_op;
        addr_q  <= ins_addr;
        core_q  <= ins_core;
        id_q    <= ins_id;
        line_q  <= ins_line;
      end
    end

    // Age order: a slot forgets an older slot as soon as that one leaves,
    // so a reused slot number never reads as older than a newer entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        older_q <= '0;
      end else if (slot_write) begin
        older_q <= slot_valid & ~slot_leave;
      end else begin
        older_q <= older_q & ~slot_leave;
      end
    end

    assign slot_op[i]    = op_q;
    assign slot_addr[i]  = addr_q;
    assign slot_core[i]  = core_q;
    assign slot_id[i]    = id_q;
    assign slot_line[i]  = line_q;
    assign slot_older[i] = older_q;

    // State
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[i]  <= 1'b0;
        slot_state[i]  <= SLOT_IDLE;
        slot_hit[i]    <= 1'b0;
        slot_wait[i]   <= 1'b0;
        slot_freed[i]  <= 1'b0;
        slot_cancel[i] <= 1'b0;
        slot_after[i]  <= '0;
      end else begin
        slot_valid[i] <= slot_valid_next[i];
        slot_after[i] <= slot_after[i] & ~slot_leave;

        if (slot_write) begin
          slot_state[i]  <= offer_bypass ? SLOT_OFFERED : SLOT_IDLE;
          slot_hit[i]    <= ins_hit;
          slot_wait[i]   <= ins_wait;
          slot_freed[i]  <= 1'b0;
          slot_cancel[i] <= 1'b0;
          slot_after[i]  <= (cand_copy && !req_insert) ? '0 : slot_same;
        end else begin
          // Offer and result
          if (offer_load && offer_slot == 3'(i)) begin
            slot_state[i] <= SLOT_OFFERED;
            slot_freed[i] <= 1'b0;
          end else if (gres_valid && gres_slot == 3'(i)) begin
            slot_state[i] <= (slot_freed[i] || entry_freed) ? SLOT_IDLE : SLOT_WAITING;
          end else if (entry_freed && slot_state[i] == SLOT_WAITING) begin
            slot_state[i] <= SLOT_IDLE;
          end else if (entry_freed && slot_state[i] == SLOT_OFFERED) begin
            slot_freed[i] <= 1'b1;
          end

          // A hit is withdrawn when its line is taken
          if (slot_take_any[i] && !slot_drain[i]) begin
            slot_hit[i] <= 1'b0;
          end
          if (slot_take_fill[i] || slot_take_any[i]) begin
            slot_wait[i] <= 1'b0;
          end

          // An offered drain whose line is taken waits for its result
          if ((slot_take_snoop[i] || slot_take_engine[i]) && slot_drain[i] && slot_offered[i]) begin
            slot_cancel[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Copy line promises
  //
  // WriteBacks never take the top two lines. The directory promises one of
  // them to each snoop that may need a copy, and tells it how many are free
  // and not promised. A copy line's write waits only for the entry kept for
  // copies and for room in the memory link, so a promise never waits behind
  // a request.
  assign copy_promised_next = copy_promised + copy_promise - 2'(copy_release) - 2'(copy_alloc);
  assign free_low           = (line_alloc_next[LINES-3:0] != '1);
  assign free_top           = 2'(~line_alloc_next[LINES-1]) + 2'(~line_alloc_next[LINES-2]);

  // Entry kept for drains and copies, and a free line for a WriteBack
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      breq_ready    <= 1'b0;
      queue_full    <= 1'b0;
      breq_wb_ready <= 1'b0;
      copy_promised <= '0;
      copy_room     <= '0;
    end else begin
      breq_ready    <= (slot_count_next < 4'd7);
      queue_full    <= (slot_valid_next == '1);
      breq_wb_ready <= free_low & ~((go_valid & ~go_issue) | wb_insert);
      copy_promised <= copy_promised_next;
      copy_room     <= free_top - copy_promised_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Snoop answer
  // ---------------------------------------------------------------------------

  assign bsnp_ready = (snoop_state == SNP_IDLE);

  // An offered drain, or an offer that carries a hit, keeps its line until
  // the global bus has answered, because the offer's payload cannot change
  // while valid. The global bus rejects that offer while the snoop's entry
  // is live, so the snoop then takes the line.
  always_comb begin
    offer_holds_line = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_valid[i] && slot_offered[i] && (slot_hit[i] || slot_drain[i]) && slot_line[i] == snoop_line) begin
        offer_holds_line = 1'b1;
      end
    end
  end

  // A Reserved line answers once its beats are in. A void one is replaced by
  // the next matching line, and no data is answered once none is left or a
  // core has supplied.
  always_comb begin
    bsnp_answer_valid = 1'b0;
    bsnp_answer_data  = 1'b0;
    take_snoop        = 1'b0;
    if (snoop_state == SNP_LOOKUP) begin
      if (!snoop_hit) begin
        bsnp_answer_valid = 1'b1;
      end else if (line_full[snoop_line] && !line_taken[snoop_line] && !offer_holds_line) begin
        bsnp_answer_valid = 1'b1;
        bsnp_answer_data  = 1'b1;
        take_snoop        = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_state <= SNP_IDLE;
      snoop_hit   <= 1'b0;
      snoop_line  <= '0;
      snoop_kind  <= '0;
      snoop_entry <= '0;
      snoop_core  <= '0;
      snoop_id    <= '0;
      snoop_cmd   <= 1'b0;
    end else begin
      case (snoop_state)
        SNP_IDLE: begin
          if (bsnp_valid) begin
            snoop_state <= SNP_LOOKUP;
            snoop_hit   <= match_found;
            snoop_line  <= match_line;
            snoop_kind  <= bsnp_kind;
            snoop_entry <= bsnp_entry;
            snoop_core  <= bsnp_core;
            snoop_id    <= bsnp_id;
          end
        end
        SNP_LOOKUP: begin
          if (rematch) begin
            snoop_hit  <= match_found & ~(snoop_late | bsnp_supplied);
            snoop_line <= match_line;
          end
          if (bsnp_answer_valid) begin
            snoop_state <= bsnp_answer_data ? SNP_RELEASE : SNP_IDLE;
          end
        end
        SNP_RELEASE: begin
          if (bsnp_release_valid) begin
            if (bsnp_release_send && !snoop_kind[1]) begin
              snoop_cmd <= 1'b1;
            end else begin
              snoop_state <= SNP_IDLE;
            end
          end
          if (eng_start_snoop) begin
            snoop_cmd   <= 1'b0;
            snoop_state <= SNP_IDLE;
          end
        end
        default: begin
          snoop_state <= SNP_IDLE;
        end
      endcase
    end
  end

  // Once a core's line has been combined for the snoop, a line of the
  // address that turns void is not replaced. Any other line of the address
  // can then be a WriteBack made after the snoop's request was served.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_late <= 1'b0;
    end else if (snoop_state == SNP_IDLE) begin
      snoop_late <= 1'b0;
    end else if (bsnp_supplied) begin
      snoop_late <= 1'b1;
    end
  end

  // The snoop's line turned void while the snoop waits on it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_stale <= 1'b0;
    end else begin
      snoop_stale <= (snoop_state == SNP_LOOKUP) & snoop_hit & line_taken[snoop_line] & ~rematch;
    end
  end

  // A victim's line that the buffer gives up becomes its memory copy
  assign release_copy = (snoop_state == SNP_RELEASE) & bsnp_release_valid & bsnp_release_send & (snoop_kind == 2'd3);

  // ---------------------------------------------------------------------------
  // Read-out engine
  // ---------------------------------------------------------------------------

  assign bcmd_ready      = (eng_state == ENG_IDLE) & ~snoop_cmd;
  assign eng_start_snoop = (eng_state == ENG_IDLE) & snoop_cmd;
  assign eng_start_cmd   = bcmd_valid & bcmd_ready;

  assign out_free   = ~bline_valid | bline_ready;
  assign cap_move   = cap_valid & out_free;
  assign sram_move  = sram_valid & (~cap_valid | cap_move);
  assign read_issue = (eng_state == ENG_RUN) & line_full[eng_line] & (eng_issued < 3'd4)
                    & (~sram_valid | sram_move);
  assign read_beat  = eng_issued[1:0];
  assign eng_done   = bline_valid & bline_ready & bline_last;

  assign take_engine      = eng_done;
  assign take_engine_line = eng_line;

  // Read-out line and destinations, snoops first
  scu_clock_gate u_eng_gate (
    .clk       (clk),
    .enable    (eng_start_snoop | eng_start_cmd),
    .scan_en   (scan_en),
    .gated_clk (eng_clk)
  );

  always_ff @(posedge eng_clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_line     <= '0;
      eng_drain    <= 1'b0;
      eng_copy     <= 1'b0;
      bline_to_req <= 1'b0;
      bline_core   <= '0;
      bline_id     <= '0;
      bline_state  <= '0;
      bline_to_mem <= 1'b0;
      bline_entry  <= '0;
    end else if (eng_start_snoop) begin
      eng_line     <= snoop_line;
      eng_drain    <= 1'b0;
      eng_copy     <= (snoop_kind == 2'd0);
      bline_to_req <= 1'b1;
      bline_core   <= snoop_core;
      bline_id     <= snoop_id;
      bline_state  <= (snoop_kind == 2'd0) ? ST_S : ST_M;
      bline_to_mem <= 1'b0;
      bline_entry  <= snoop_entry;
    end else begin
      eng_line     <= bcmd_line;
      eng_drain    <= bcmd_drain;
      eng_copy     <= ~bcmd_drain & bcmd_mem;
      bline_to_req <= ~bcmd_drain;
      bline_core   <= bcmd_core;
      bline_id     <= bcmd_id;
      bline_state  <= bcmd_state;
      bline_to_mem <= bcmd_drain;
      bline_entry  <= bcmd_entry;
    end
  end

  // Line address, kept for the error report
  scu_clock_gate u_eng_addr_gate (
    .clk       (clk),
    .enable    (eng_state == ENG_ADDR),
    .scan_en   (scan_en),
    .gated_clk (eng_addr_clk)
  );

  always_ff @(posedge eng_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_addr <= '0;
    end else begin
      eng_addr <= addr_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_state  <= ENG_IDLE;
      eng_issued <= '0;
    end else begin
      case (eng_state)
        ENG_IDLE: begin
          eng_issued <= '0;
          if (eng_start_snoop || eng_start_cmd) begin
            eng_state <= ENG_ADDR;
          end
        end
        ENG_ADDR: begin
          eng_state <= ENG_RUN;
        end
        ENG_RUN: begin
          if (read_issue) begin
            eng_issued <= eng_issued + 3'd1;
          end
          if (eng_done) begin
            eng_state <= ENG_IDLE;
          end
        end
        default: begin
          eng_state <= ENG_IDLE;
        end
      endcase
    end
  end

  // Buffer SRAMs
  scu_wb_ram #(.WIDTH(32)) u_wb_lo (
    .clk          (clk),
    .write_enable (write_beat),
    .write_addr   ({write_line, bwr_beat}),
    .write_data   (write_data[31:0]),
    .read_enable  (read_issue),
    .read_addr    ({eng_line, read_beat}),
    .read_data    (sram_data[31:0])
  );

  scu_wb_ram #(.WIDTH(32)) u_wb_hi (
    .clk          (clk),
    .write_enable (write_beat),
    .write_addr   ({write_line, bwr_beat}),
    .write_data   (write_data[63:32]),
    .read_enable  (read_issue),
    .read_addr    ({eng_line, read_beat}),
    .read_data    (sram_data[63:32])
  );

  scu_wb_ram #(.WIDTH(16)) u_wb_ecc (
    .clk          (clk),
    .write_enable (write_beat),
    .write_addr   ({write_line, bwr_beat}),
    .write_data   ({8'd0, write_data[71:64]}),
    .read_enable  (read_issue),
    .read_addr    ({eng_line, read_beat}),
    .read_data    ({unused_ecc_spare, sram_data[71:64]})
  );

  // SRAM output stage; the macro holds its data until the next read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      sram_last  <= 1'b0;
      cap_valid  <= 1'b0;
      cap_last   <= 1'b0;
    end else begin
      if (read_issue) begin
        sram_valid <= 1'b1;
        sram_last  <= (read_beat == 2'd3);
      end else if (sram_move) begin
        sram_valid <= 1'b0;
      end
      if (sram_move) begin
        cap_valid <= 1'b1;
        cap_last  <= sram_last;
      end else if (cap_move) begin
        cap_valid <= 1'b0;
      end
    end
  end

  // Capture register, because the macro's access leaves too little of the
  // cycle for the check
  scu_clock_gate u_cap_gate (
    .clk       (clk),
    .enable    (sram_move),
    .scan_en   (scan_en),
    .gated_clk (cap_clk)
  );

  always_ff @(posedge cap_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_data <= '0;
    end else begin
      cap_data <= sram_data;
    end
  end

  // Check and correct on the way out
  scu_secded72_check u_check (
    .beat         (cap_data),
    .corrected    (checked),
    .single_error (check_single),
    .double_error (check_double)
  );

  scu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (cap_move),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      bline_data <= '0;
      bline_last <= 1'b0;
    end else begin
      bline_data <= checked;
      bline_last <= cap_last;
    end
  end

  // A line read out for a fill that leaves a copy is counted when the copy
  // is written to memory, so each beat counts once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bline_valid <= 1'b0;
      buf_ce      <= 1'b0;
      buf_ue      <= 1'b0;
    end else begin
      if (cap_move) begin
        bline_valid <= 1'b1;
      end else if (bline_ready) begin
        bline_valid <= 1'b0;
      end
      buf_ce <= cap_move & check_single & ~eng_copy;
      buf_ue <= cap_move & check_double & ~eng_copy;
    end
  end

  scu_clock_gate u_ue_gate (
    .clk       (clk),
    .enable    (cap_move & check_double & ~eng_copy),
    .scan_en   (scan_en),
    .gated_clk (ue_clk)
  );

  always_ff @(posedge ue_clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_ue_addr <= '0;
    end else begin
      buf_ue_addr <= eng_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Error injection on writes
  // ---------------------------------------------------------------------------

  always_comb begin
    write_data = bwr_data;
    if (inject_armed[1]) begin
      write_data[1:0] = ~bwr_data[1:0];
    end else if (inject_armed[0]) begin
      write_data[0] = ~bwr_data[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_armed <= '0;
    end else begin
      if (write_beat) begin
        inject_armed <= inject_buffer;
      end else begin
        inject_armed <= inject_armed | inject_buffer;
      end
    end
  end

endmodule

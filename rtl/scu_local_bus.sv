// =============================================================================
// scu_local_bus.sv    Arbiter, snoop broadcast and line switch of a cluster
// =============================================================================

module scu_local_bus
  import scu_pkg::*;
#(
  parameter int CLUSTER = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Core port requests
  input  logic [3:0]                       port_req_valid,
  output logic [3:0]                       port_req_ready,
  input  logic [3:0][ADDR_W-1:0]           port_req_addr,
  input  logic [3:0][2:0]                  port_req_op,
  input  logic [3:0][1:0]                  port_req_id,

  // Core port snoops, address and opcode shared by the four ports
  output logic [3:0]                       port_snp_valid,
  input  logic [3:0]                       port_snp_ready,
  output logic [ADDR_W-1:0]                port_snp_addr,
  output logic [1:0]                       port_snp_op,

  // Core port snoop responses
  input  logic [3:0]                       port_rsp_valid,
  output logic [3:0]                       port_rsp_ready,
  input  logic [3:0][1:0]                  port_rsp_status,

  // Core port write data
  input  logic [3:0]                       port_wd_valid,
  output logic [3:0]                       port_wd_ready,
  input  logic [3:0][DATA_W-1:0]           port_wd_data,
  input  logic [3:0]                       port_wd_last,
  input  logic [3:0]                       port_wd_void,

  // Core port read data
  output logic [3:0]                       port_rd_valid,
  input  logic [3:0]                       port_rd_ready,
  output logic [3:0][DATA_W-1:0]           port_rd_data,
  output logic [3:0]                       port_rd_last,
  output logic [3:0][1:0]                  port_rd_id,
  output logic [3:0][1:0]                  port_rd_state,
  output logic [3:0]                       port_rd_nodata,

  // Handshakes seen at the core pins
  input  logic [3:0]                       port_snp_taken,
  input  logic [3:0]                       port_go_taken,
  input  logic [3:0]                       port_fill_taken,

  // Bridge: granted requests
  output logic                             breq_valid,
  input  logic                             breq_ready,
  input  logic                             breq_wb_ready,
  output logic [ADDR_W-1:0]                breq_addr,
  output logic [2:0]                       breq_op,
  output logic [1:0]                       breq_core,
  output logic [1:0]                       breq_id,

  // Bridge: snoop address match and answer
  output logic                             bsnp_valid,
  input  logic                             bsnp_ready,
  output logic [ADDR_W-1:0]                bsnp_addr,
  output logic [1:0]                       bsnp_kind,
  output logic [4:0]                       bsnp_entry,
  output logic [2:0]                       bsnp_core,
  output logic [1:0]                       bsnp_id,
  input  logic                             bsnp_answer_valid,
  input  logic                             bsnp_answer_data,
  output logic                             bsnp_release_valid,
  output logic                             bsnp_release_send,
  output logic                             bsnp_supplied,

  // Bridge: WriteBack go
  input  logic                             go_valid,
  output logic                             go_ready,
  input  logic [1:0]                       go_core,
  input  logic [1:0]                       go_id,
  input  logic [ADDR_W-1:0]                go_addr,
  input  logic [BUF_LINE_W-1:0]            go_line,

  // Bridge: buffer write beats
  output logic                             bwr_valid,
  output logic [BUF_LINE_W-1:0]            bwr_line,
  output logic [1:0]                       bwr_beat,
  output logic [DATA_W-1:0]                bwr_data,
  output logic                             bwr_void,
  output logic                             bwr_copy,
  output logic                             copy_release,

  // Bridge: buffer read-out beats
  input  logic                             bline_valid,
  output logic                             bline_ready,
  input  logic [DATA_W-1:0]                bline_data,
  input  logic                             bline_last,
  input  logic                             bline_to_req,
  input  logic [2:0]                       bline_core,
  input  logic [1:0]                       bline_id,
  input  logic [1:0]                       bline_state,
  input  logic                             bline_to_mem,
  input  logic [4:0]                       bline_entry,

  // Global bus: snoop
  input  logic                             snp_valid,
  output logic                             snp_ready,
  input  logic [ADDR_W-1:0]                snp_addr,
  input  logic [1:0]                       snp_op,
  input  logic [3:0]                       snp_targets,
  input  logic [4:0]                       snp_entry,
  input  logic [2:0]                       snp_core,
  input  logic [1:0]                       snp_id,
  input  logic [1:0]                       snp_kind,

  // Global bus: cluster response
  output logic                             crsp_valid,
  input  logic                             crsp_ready,
  output logic [4:0]                       crsp_entry,
  output logic                             crsp_supplied,
  output logic                             crsp_dirty,

  // Global bus: outbound line
  output logic                             gout_valid,
  input  logic                             gout_ready,
  output logic [DATA_W-1:0]                gout_data,
  output logic                             gout_last,
  output logic [4:0]                       gout_entry,
  output logic                             gout_to_core,
  output logic [2:0]                       gout_core,
  output logic [1:0]                       gout_id,
  output logic [1:0]                       gout_state,
  output logic                             gout_to_mem,

  // Global bus: inbound line
  input  logic                             gin_valid,
  output logic                             gin_ready,
  input  logic [DATA_W-1:0]                gin_data,
  input  logic                             gin_last,
  input  logic                             gin_nodata,
  input  logic [1:0]                       gin_core,
  input  logic [1:0]                       gin_id,
  input  logic [1:0]                       gin_state,
  input  logic [4:0]                       gin_entry,

  // Global bus: fill done
  output logic                             fdone_valid,
  output logic [4:0]                       fdone_entry,

  // Status
  output logic [2:0]                       proto_events,
  output logic                             voter_error
);

  localparam int ORDER_DEPTH = 4;
  localparam int FILL_DEPTH  = 4;

  localparam logic [1:0] SNP_IDLE    = 2'd0;
  localparam logic [1:0] SNP_BCAST   = 2'd1;
  localparam logic [1:0] SNP_COLLECT = 2'd2;
  localparam logic [1:0] SNP_FINISH  = 2'd3;

  localparam logic [1:0] OWN_NONE  = 2'd0;
  localparam logic [1:0] OWN_GIN   = 2'd1;
  localparam logic [1:0] OWN_LOCAL = 2'd2;

  localparam logic [1:0] MOVER_NONE  = 2'd0;
  localparam logic [1:0] MOVER_SNOOP = 2'd1;
  localparam logic [1:0] MOVER_BLINE = 2'd2;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Request arbiter
  logic [1:0]             arb_pointer;
  logic                   arb_cooldown;
  logic [1:0]             arb_pointer_next;
  logic                   arb_cooldown_next;
  logic [3:0]             req_eligible;
  logic [3:0]             req_grant;
  logic [1:0]             grant_core;
  logic                   grant_any;
  logic                   grant_reserved;
  logic                   grant_clk;

  // Snoop sequencing
  logic [1:0]             snoop_state;
  logic [ADDR_W-1:0]      snoop_addr;
  logic [1:0]             snoop_op;
  logic [3:0]             snoop_targets;
  logic [4:0]             snoop_entry;
  logic [2:0]             snoop_core;
  logic [1:0]             snoop_id;
  logic [1:0]             snoop_kind;
  logic                   snoop_clk;
  logic                   broadcast;
  logic [3:0]             rsp_pending;
  logic [3:0]             rsp_data;
  logic [3:0]             rsp_dirty;
  logic [3:0]             snoop_seen;
  logic                   buffer_wait;
  logic                   buffer_data;
  logic                   combine;
  logic                   late_answer;
  logic [3:0]             rsp_take;
  logic [3:0]             rsp_reserved;
  logic [3:0]             line_wait;
  logic [1:0]             first_core;
  logic                   core_supplies;
  logic [3:0]             extra_core;
  logic                   extra_buffer;
  logic [3:0]             proto_flags;
  logic                   supplier_dirty;
  logic                   requester_local;

  // Snoop line route
  logic                   route_valid;
  logic                   route_core;
  logic [1:0]             route_supplier;
  logic                   route_to_rd;
  logic                   route_to_remote;
  logic                   route_to_mem;
  logic [1:0]             route_state;
  logic                   route_moves;
  logic [1:0]             route_state_next;
  logic                   route_to_req_next;
  logic                   route_to_mem_next;

  // Order of expected lines on wd
  logic [3:0]             head_valid;
  logic [3:0]             head_go;
  logic [3:0]             head_skip;
  logic [3:0]             head_route;
  logic [3:0]             head_drop;
  logic [BUF_LINE_W-1:0]  head_line [4];
  logic [1:0]             wd_beat [4];
  logic [3:0]             order_pop;
  logic [2:0]             credit [4];
  logic [3:0]             credit_ok;
  logic [3:0]             go_lines_full;

  // Buffer write port
  logic [1:0]             write_pointer;
  logic [3:0]             write_request;
  logic [3:0]             write_grant;
  logic [1:0]             write_core;
  logic [1:0]             wd_core;
  logic [DATA_W-1:0]      wd_bus;
  logic                   snoop_active;

  // Local mover
  logic [1:0]             mover_owner;
  logic                   snoop_beat;
  logic                   mover_snoop;
  logic                   mover_bline;
  logic                   mover_valid;
  logic [DATA_W-1:0]      mover_data;
  logic                   mover_last;
  logic                   mover_to_rd;
  logic [1:0]             mover_rd_core;
  logic                   mover_to_remote;
  logic                   mover_to_mem;
  logic                   mover_to_copy;
  logic                   copy_ok;
  logic                   copy_beat;
  logic [2:0]             mover_core;
  logic [1:0]             mover_id;
  logic [1:0]             mover_state;
  logic [4:0]             mover_entry;
  logic                   mover_to_gout;
  logic                   mover_rd_ok;
  logic                   mover_gout_ok;
  logic                   mover_move;
  logic                   gout_free;
  logic                   gout_clk;

  // Read data paths
  logic [1:0]             rd_owner [4];
  logic [3:0]             gin_want;
  logic [3:0]             local_want;
  logic [3:0]             gin_can;
  logic [3:0]             local_can;
  logic [3:0]             go_can;
  logic                   gin_end;
  logic                   gin_move;
  logic [DATA_W-1:0]      rd_bus;
  logic                   go_hold;
  logic                   go_issue;

  // Fill done
  logic [3:0]             fill_push;
  logic [4:0]             fill_push_entry;
  logic [3:0]             fill_room;
  logic [3:0]             fill_reported;
  logic [3:0]             fill_pop;
  logic [4:0]             fill_head_entry [4];
  logic [1:0]             fill_pointer;
  logic [1:0]             fill_core;

  // ---------------------------------------------------------------------------
  // Request arbitration
  // ---------------------------------------------------------------------------

  // Reads need a queue entry and a WriteBack needs a buffer line. Evicts
  // and reserved opcodes are always taken.
  for (genvar c = 0; c < 4; c++) begin : g_req_eligible
    always_comb begin
      case (port_req_op[c])
        OP_READ_SHARED, OP_READ_UNIQUE, OP_UPGRADE: req_eligible[c] = port_req_valid[c] & breq_ready;
        OP_WRITEBACK:                               req_eligible[c] = port_req_valid[c] & breq_wb_ready;
        default:                                    req_eligible[c] = port_req_valid[c];
      endcase
    end
  end

  // Round robin from the pointer, one grant every two cycles
  always_comb begin
    req_grant  = '0;
    grant_core = '0;
    grant_any  = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      if (req_eligible[2'(arb_pointer + 2'(step))] && !arb_cooldown) begin
        grant_core = 2'(arb_pointer + 2'(step));
        grant_any  = 1'b1;
      end
    end
    if (grant_any) begin
      req_grant[grant_core] = 1'b1;
    end
  end

  assign port_req_ready = req_grant;

  assign arb_pointer_next  = grant_any ? 2'(grant_core + 2'd1) : arb_pointer;
  assign arb_cooldown_next = grant_any;

  scu_tmr_reg #(.WIDTH(3)) u_arb_state (
    .clk      (clk),
    .rst_n    (rst_n),
    .d        ({arb_pointer_next, arb_cooldown_next}),
    .q        ({arb_pointer, arb_cooldown}),
    .mismatch (voter_error)
  );

  assign grant_reserved = grant_any & (port_req_op[grant_core] > OP_EVICT);

  // Granted request to the bridge
  scu_clock_gate u_grant_gate (
    .clk       (clk),
    .enable    (grant_any),
    .scan_en   (scan_en),
    .gated_clk (grant_clk)
  );

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      breq_addr <= '0;
      breq_op   <= '0;
      breq_core <= '0;
      breq_id   <= '0;
    end else begin
      breq_addr <= port_req_addr[grant_core];
      breq_op   <= port_req_op[grant_core];
      breq_core <= grant_core;
      breq_id   <= port_req_id[grant_core];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      breq_valid <= 1'b0;
    end else begin
      breq_valid <= grant_any & ~grant_reserved;
    end
  end

  // ---------------------------------------------------------------------------
  // Inbound snoop
  // ---------------------------------------------------------------------------

  assign snp_ready = (snoop_state == SNP_IDLE);

  scu_clock_gate u_snoop_gate (
    .clk       (clk),
    .enable    (snp_valid & snp_ready),
    .scan_en   (scan_en),
    .gated_clk (snoop_clk)
  );

  always_ff @(posedge snoop_clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_addr    <= '0;
      snoop_op      <= '0;
      snoop_targets <= '0;
      snoop_entry   <= '0;
      snoop_core    <= '0;
      snoop_id      <= '0;
      snoop_kind    <= '0;
    end else begin
      snoop_addr    <= snp_addr;
      snoop_op      <= snp_op;
      snoop_targets <= snp_targets;
      snoop_entry   <= snp_entry;
      snoop_core    <= snp_core;
      snoop_id      <= snp_id;
      snoop_kind    <= snp_kind;
    end
  end

  // Broadcast to the targets and the buffer match in one cycle. Never do it
  // in the cycle of a granted request, because the bridge has one comparator.
  assign broadcast = (snoop_state == SNP_BCAST) & bsnp_ready & ~breq_valid
                   & ((snoop_targets & ~(port_snp_ready & credit_ok)) == '0);

  assign port_snp_valid = broadcast ? snoop_targets : '0;
  assign port_snp_addr  = snoop_addr;
  assign port_snp_op    = snoop_op;

  assign bsnp_valid = broadcast;
  assign bsnp_addr  = snoop_addr;
  assign bsnp_kind  = snoop_kind;
  assign bsnp_entry = snoop_entry;
  assign bsnp_core  = snoop_core;
  assign bsnp_id    = snoop_id;

  // Responses are taken once the snoop's handshake has been reported
  assign port_rsp_ready = rsp_pending & snoop_seen;
  assign rsp_take       = port_rsp_valid & port_rsp_ready;

  for (genvar c = 0; c < 4; c++) begin : g_rsp_reserved
    assign rsp_reserved[c] = rsp_take[c] & (port_rsp_status[c] == 2'd3);
  end

  // Combine once every answer is in. A core that supplies outranks the
  // buffer, so its line need not wait for the buffer's answer, which for a
  // Reserved line can sit behind that very line on the core's wd.
  assign combine = (snoop_state == SNP_COLLECT) & (rsp_pending == '0) & (~buffer_wait | core_supplies)
                 & ~crsp_valid;

  // A SnoopShared or a victim's snoop holds a copy line promise, which the
  // combine gives back unless a core supplies a dirty line for memory
  assign copy_release = combine & ((snoop_kind == 2'd0) | (snoop_kind == 2'd3)) & ~(core_supplies & route_to_mem_next);

  assign late_answer = bsnp_answer_valid & bsnp_answer_data & (combine | (snoop_state == SNP_FINISH));

  always_comb begin
    first_core = '0;
    for (int c = 3; c >= 0; c--) begin
      if (rsp_data[c]) begin
        first_core = 2'(c);
      end
    end
  end

  assign core_supplies   = (rsp_data != '0);
  assign supplier_dirty  = core_supplies ? rsp_dirty[first_core] : buffer_data;
  assign extra_core      = rsp_data & (rsp_data - 4'd1);
  assign extra_buffer    = core_supplies & buffer_data & ~buffer_wait;
  assign requester_local = (snoop_core[2] == CLUSTER[0]);

  // Destination by snoop kind
  always_comb begin
    route_to_req_next = 1'b0;
    route_to_mem_next = 1'b0;
    route_state_next  = ST_S;
    case (snoop_kind)
      2'd0: begin
        route_to_req_next = 1'b1;
        route_to_mem_next = supplier_dirty;
        route_state_next  = ST_S;
      end
      2'd1: begin
        route_to_req_next = 1'b1;
        route_state_next  = supplier_dirty ? ST_M : ST_E;
      end
      2'd3: begin
        route_to_mem_next = supplier_dirty;
      end
      default: begin
        route_to_req_next = 1'b0;
      end
    endcase
  end

  assign route_moves = route_to_req_next | route_to_mem_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_state        <= SNP_IDLE;
      rsp_pending        <= '0;
      rsp_data           <= '0;
      rsp_dirty          <= '0;
      snoop_seen         <= '0;
      buffer_wait        <= 1'b0;
      buffer_data        <= 1'b0;
      line_wait          <= '0;
      route_valid        <= 1'b0;
      route_core         <= 1'b0;
      route_supplier     <= '0;
      route_to_rd        <= 1'b0;
      route_to_remote    <= 1'b0;
      route_to_mem       <= 1'b0;
      route_state        <= '0;
      crsp_valid         <= 1'b0;
      crsp_entry         <= '0;
      crsp_supplied      <= 1'b0;
      crsp_dirty         <= 1'b0;
      bsnp_release_valid <= 1'b0;
      bsnp_release_send  <= 1'b0;
      bsnp_supplied      <= 1'b0;
    end else begin
      bsnp_release_valid <= 1'b0;
      bsnp_supplied      <= combine & core_supplies;

      if (crsp_ready) begin
        crsp_valid <= 1'b0;
      end

      snoop_seen <= snoop_seen | (port_snp_taken & rsp_pending);
      line_wait  <= line_wait & ~(order_pop & head_route) & ~(order_pop & head_drop);

      for (int c = 0; c < 4; c++) begin
        if (rsp_take[c]) begin
          rsp_pending[c] <= 1'b0;
          rsp_data[c]    <= (port_rsp_status[c] == RSP_CLEAN_DATA) || (port_rsp_status[c] == RSP_DIRTY_DATA);
          rsp_dirty[c]   <= (port_rsp_status[c] == RSP_DIRTY_DATA);
        end
      end

      if (bsnp_answer_valid) begin
        buffer_wait <= 1'b0;
        buffer_data <= bsnp_answer_data;
      end

      case (snoop_state)
        SNP_IDLE: begin
          if (snp_valid) begin
            snoop_state <= SNP_BCAST;
          end
        end
        SNP_BCAST: begin
          if (broadcast) begin
            snoop_state <= SNP_COLLECT;
            rsp_pending <= snoop_targets;
            rsp_data    <= '0;
            rsp_dirty   <= '0;
            snoop_seen  <= '0;
            buffer_wait <= 1'b1;
            buffer_data <= 1'b0;
          end
        end
        SNP_COLLECT: begin
          if (combine) begin
            snoop_state        <= SNP_FINISH;
            crsp_valid         <= 1'b1;
            crsp_entry         <= snoop_entry;
            crsp_supplied      <= (core_supplies | buffer_data) & route_moves;
            crsp_dirty         <= supplier_dirty;
            bsnp_release_valid <= buffer_data & ~buffer_wait;
            bsnp_release_send  <= ~core_supplies;
            line_wait          <= rsp_data;
            route_valid        <= 1'b1;
            route_core         <= core_supplies & route_moves;
            route_supplier     <= first_core;
            route_to_rd        <= route_to_req_next & requester_local;
            route_to_remote    <= route_to_req_next & ~requester_local;
            route_to_mem       <= route_to_mem_next;
            route_state        <= route_state_next;
          end
        end
        SNP_FINISH: begin
          if (!crsp_valid && !buffer_wait && line_wait == '0) begin
            snoop_state <= SNP_IDLE;
            route_valid <= 1'b0;
          end
        end
        default: begin
          snoop_state <= SNP_IDLE;
        end
      endcase

      // The buffer answered after a core had supplied, so its line is dropped
      if (late_answer) begin
        bsnp_release_valid <= 1'b1;
        bsnp_release_send  <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Order of lines on each core's wd
  // ---------------------------------------------------------------------------

  assign go_issue = go_valid & go_ready;

  for (genvar c = 0; c < 4; c++) begin : g_order
    logic                  entry_snoop [ORDER_DEPTH];
    logic                  entry_answer [ORDER_DEPTH];
    logic                  entry_data [ORDER_DEPTH];
    logic [BUF_LINE_W-1:0] entry_line [ORDER_DEPTH];
    logic [1:0]            head;
    logic [1:0]            tail;
    logic [2:0]            count;
    logic [1:0]            snoop_slot;
    logic [BUF_LINE_W-1:0] go_line_fifo [2];
    logic                  go_line_head;
    logic [1:0]            go_line_count;
    logic                  push_go;
    logic                  push_snoop;
    logic [1:0]            snoop_push_slot;
    logic                  beat_take;
    logic                  take_credit;

    assign push_go         = port_go_taken[c];
    assign push_snoop      = port_snp_taken[c];
    assign snoop_push_slot = push_go ? 2'(tail + 2'd1) : tail;

    // Head of the order
    assign head_valid[c] = (count != '0);
    assign head_go[c]    = head_valid[c] & ~entry_snoop[head];
    assign head_skip[c]  = head_valid[c] & entry_snoop[head] & entry_answer[head] & ~entry_data[head];
    assign head_route[c] = head_valid[c] & entry_snoop[head] & entry_answer[head] & entry_data[head]
                         & route_valid & route_core & (route_supplier == 2'(c));
    assign head_drop[c]  = head_valid[c] & entry_snoop[head] & entry_answer[head] & entry_data[head]
                         & route_valid & ~(route_core & (route_supplier == 2'(c)));
    assign head_line[c]  = entry_line[head];

    // A line ends on last or void
    assign beat_take    = port_wd_valid[c] & port_wd_ready[c];
    assign order_pop[c] = head_skip[c] | (beat_take & (port_wd_last[c] | port_wd_void[c]));

    assign take_credit   = (go_issue && go_core == 2'(c)) || (broadcast && snoop_targets[c]);
    assign credit_ok[c]  = (credit[c] != '0);
    assign go_lines_full[c] = (go_line_count == 2'd2) & ~push_go;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int e = 0; e < ORDER_DEPTH; e++) begin
          entry_snoop[e]  <= 1'b0;
          entry_answer[e] <= 1'b0;
          entry_data[e]   <= 1'b0;
          entry_line[e]   <= '0;
        end
        head            <= '0;
        tail            <= '0;
        count           <= '0;
        snoop_slot      <= '0;
        go_line_fifo[0] <= '0;
        go_line_fifo[1] <= '0;
        go_line_head    <= 1'b0;
        go_line_count   <= '0;
        credit[c]       <= 3'(ORDER_DEPTH);
        wd_beat[c]      <= '0;
      end else begin
        // Gos issued and not yet taken at the pins
        if (go_issue && go_core == 2'(c)) begin
          go_line_fifo[1'(go_line_head + 1'(go_line_count))] <= go_line;
        end
        if (push_go) begin
          go_line_head <= ~go_line_head;
        end
        go_line_count <= go_line_count + 2'(go_issue && go_core == 2'(c)) - 2'(push_go);

        // A go and a snoop taken together: the go's line comes first
        if (push_go) begin
          entry_snoop[tail]  <= 1'b0;
          entry_answer[tail] <= 1'b0;
          entry_data[tail]   <= 1'b0;
          entry_line[tail]   <= go_line_fifo[go_line_head];
        end
        if (push_snoop) begin
          entry_snoop[snoop_push_slot]  <= 1'b1;
          entry_answer[snoop_push_slot] <= 1'b0;
          entry_data[snoop_push_slot]   <= 1'b0;
          snoop_slot                    <= snoop_push_slot;
        end
        if (rsp_take[c]) begin
          entry_answer[snoop_slot] <= 1'b1;
          entry_data[snoop_slot]   <= (port_rsp_status[c] == RSP_CLEAN_DATA) || (port_rsp_status[c] == RSP_DIRTY_DATA);
        end
        tail  <= tail + 2'(push_go) + 2'(push_snoop);
        head  <= head + 2'(order_pop[c]);
        count <= count + 3'(push_go) + 3'(push_snoop) - 3'(order_pop[c]);

        // Credits cover entries and handshakes still at the core port
        credit[c] <= credit[c] - 3'(take_credit) + 3'(order_pop[c]);

        // Beat number of the line on wd
        if (beat_take) begin
          wd_beat[c] <= (port_wd_last[c] || port_wd_void[c]) ? 2'd0 : 2'(wd_beat[c] + 2'd1);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer write port
  // ---------------------------------------------------------------------------

  // The buffer write port and the mover share one wd data path, and a
  // supplied snoop line takes it first
  assign write_request = head_go & port_wd_valid & {4{~snoop_active}};

  always_comb begin
    write_grant = '0;
    write_core  = '0;
    for (int step = 3; step >= 0; step--) begin
      if (write_request[2'(write_pointer + 2'(step))]) begin
        write_core = 2'(write_pointer + 2'(step));
      end
    end
    if (write_request != '0) begin
      write_grant[write_core] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_request != '0) begin
      write_pointer <= 2'(write_core + 2'd1);
    end
  end

  assign wd_core = snoop_active ? route_supplier : write_core;
  assign wd_bus  = port_wd_data[wd_core];

  // A dirty line that a core supplies for a shared fill or a victim is also
  // written to a buffer line of its own, the copy, which the bridge then
  // writes to memory under the snoop's entry. The bridge picks the line.
  assign bwr_valid = (write_request != '0) | copy_beat;
  assign bwr_copy  = copy_beat;
  assign bwr_line  = head_line[write_core];
  assign bwr_beat  = wd_beat[wd_core];
  assign bwr_data  = wd_bus;
  assign bwr_void  = port_wd_void[write_core] & ~snoop_active;

  // ---------------------------------------------------------------------------
  // Local mover: supplied snoop lines and buffer read-out
  // ---------------------------------------------------------------------------

  assign snoop_beat  = head_route[route_supplier] & port_wd_valid[route_supplier];
  assign mover_snoop = (mover_owner == MOVER_SNOOP) | ((mover_owner == MOVER_NONE) & snoop_beat);
  assign mover_bline = (mover_owner == MOVER_BLINE) | ((mover_owner == MOVER_NONE) & ~snoop_beat);
  assign mover_valid = mover_snoop ? snoop_beat : bline_valid;

  assign snoop_active = mover_snoop & snoop_beat;

  always_comb begin
    if (mover_snoop) begin
      mover_data      = wd_bus;
      mover_last      = port_wd_last[route_supplier] | port_wd_void[route_supplier];
      mover_to_rd     = route_to_rd;
      mover_rd_core   = snoop_core[1:0];
      mover_to_remote = route_to_remote;
      mover_to_mem    = 1'b0;
      mover_core      = snoop_core;
      mover_id        = snoop_id;
      mover_state     = route_state;
      mover_entry     = snoop_entry;
    end else begin
      mover_data      = bline_data;
      mover_last      = bline_last;
      mover_to_rd     = bline_to_req & (bline_core[2] == CLUSTER[0]);
      mover_rd_core   = bline_core[1:0];
      mover_to_remote = bline_to_req & (bline_core[2] != CLUSTER[0]);
      mover_to_mem    = bline_to_mem;
      mover_core      = bline_core;
      mover_id        = bline_id;
      mover_state     = bline_state;
      mover_entry     = bline_entry;
    end
  end

  // A copy line is allocated with its first beat, which waits for a cycle
  // with no granted request, because the bridge takes the line's address
  // from its request and snoop address mux. The line was promised.
  assign mover_to_copy = mover_snoop & route_to_mem;
  assign copy_ok       = ~mover_to_copy | (mover_owner != MOVER_NONE) | ~breq_valid;
  assign copy_beat     = mover_move & mover_to_copy;

  assign mover_to_gout = mover_to_remote | mover_to_mem;
  assign gout_free     = ~gout_valid | gout_ready;
  assign mover_rd_ok   = ~mover_to_rd
                       | (port_rd_ready[mover_rd_core] & local_can[mover_rd_core] & ~gin_move
                          & (~mover_last | fill_room[mover_rd_core]));
  assign mover_gout_ok = ~mover_to_gout | gout_free;
  assign mover_move    = mover_valid & mover_rd_ok & mover_gout_ok & copy_ok;

  assign bline_ready = mover_move & mover_bline;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mover_owner <= MOVER_NONE;
    end else if (mover_move) begin
      if (mover_last) begin
        mover_owner <= MOVER_NONE;
      end else begin
        mover_owner <= mover_snoop ? MOVER_SNOOP : MOVER_BLINE;
      end
    end
  end

  // Ready of each core's wd: buffer write, supplied line or dropped line
  for (genvar c = 0; c < 4; c++) begin : g_wd_ready
    assign port_wd_ready[c] = write_grant[c]
                            | (head_route[c] & mover_move & mover_snoop)
                            | head_drop[c];
  end

  // Outbound line register
  scu_clock_gate u_gout_gate (
    .clk       (clk),
    .enable    (mover_move & mover_to_gout),
    .scan_en   (scan_en),
    .gated_clk (gout_clk)
  );

  always_ff @(posedge gout_clk or negedge rst_n) begin
    if (!rst_n) begin
      gout_data    <= '0;
      gout_last    <= 1'b0;
      gout_entry   <= '0;
      gout_to_core <= 1'b0;
      gout_core    <= '0;
      gout_id      <= '0;
      gout_state   <= '0;
      gout_to_mem  <= 1'b0;
    end else begin
      gout_data    <= mover_data;
      gout_last    <= mover_last;
      gout_entry   <= mover_entry;
      gout_to_core <= mover_to_remote;
      gout_core    <= mover_core;
      gout_id      <= mover_id;
      gout_state   <= mover_state;
      gout_to_mem  <= mover_to_mem;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gout_valid <= 1'b0;
    end else if (mover_move && mover_to_gout) begin
      gout_valid <= 1'b1;
    end else if (gout_ready) begin
      gout_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data to the core ports
  // ---------------------------------------------------------------------------

  // A line keeps a core's rd until its last beat. The inbound channel wins
  // a tie, then the mover, then a go.
  for (genvar c = 0; c < 4; c++) begin : g_rd_can
    assign gin_want[c]   = gin_valid & (gin_core == 2'(c));
    assign local_want[c] = mover_valid & mover_to_rd & (mover_rd_core == 2'(c));
    assign gin_can[c]    = (rd_owner[c] != OWN_LOCAL);
    assign local_can[c]  = (rd_owner[c] == OWN_LOCAL) | ((rd_owner[c] == OWN_NONE) & ~gin_want[c]);
    assign go_can[c]     = (rd_owner[c] == OWN_NONE) & ~gin_want[c] & ~local_want[c];
  end

  assign gin_end   = gin_last | gin_nodata;
  assign gin_ready = port_rd_ready[gin_core] & gin_can[gin_core] & (~gin_end | fill_room[gin_core]);
  assign gin_move  = gin_valid & gin_ready;

  // One data bus feeds every core's rd, so the mover waits for a cycle in
  // which no inbound beat moves
  assign rd_bus = gin_move ? gin_data : mover_data;

  // Hold a go while a snoop of its line to its core awaits the answer
  assign go_hold  = (snoop_state == SNP_COLLECT) & rsp_pending[go_core] & (snoop_addr == go_addr);
  assign go_ready = port_rd_ready[go_core] & go_can[go_core] & credit_ok[go_core] & ~broadcast & ~go_hold
                  & ~go_lines_full[go_core];

  for (genvar c = 0; c < 4; c++) begin : g_rd
    logic gin_sel;
    logic local_sel;
    logic go_sel;

    assign gin_sel   = gin_want[c] & gin_can[c];
    assign local_sel = mover_move & mover_to_rd & (mover_rd_core == 2'(c));
    assign go_sel    = go_issue & (go_core == 2'(c));

    // A go carries no data, so its data bits are left as they fall
    assign port_rd_valid[c]  = gin_sel | local_sel | go_sel;
    assign port_rd_data[c]   = rd_bus;
    assign port_rd_last[c]   = gin_sel ? gin_end : (local_sel ? mover_last : 1'b1);
    assign port_rd_id[c]     = gin_sel ? gin_id : (local_sel ? mover_id : go_id);
    assign port_rd_state[c]  = gin_sel ? gin_state : (local_sel ? mover_state : ST_I);
    assign port_rd_nodata[c] = gin_sel ? gin_nodata : ~local_sel;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_owner[c] <= OWN_NONE;
      end else if (gin_sel && gin_move) begin
        rd_owner[c] <= gin_end ? OWN_NONE : OWN_GIN;
      end else if (local_sel) begin
        rd_owner[c] <= mover_last ? OWN_NONE : OWN_LOCAL;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fill done
  // ---------------------------------------------------------------------------

  // Each core keeps the entries of the responses whose last beat sits in its
  // core port, in order. The entry is reported only once the core port has
  // seen that beat taken at the pins, because a snoop of the line may
  // otherwise overtake the fill through the separate snp register.
  assign fill_push_entry = gin_move ? gin_entry : mover_entry;

  for (genvar c = 0; c < 4; c++) begin : g_fill
    logic [4:0] fill_entry [FILL_DEPTH];
    logic [1:0] fill_head;
    logic [2:0] fill_count;
    logic [2:0] fill_taken;

    assign fill_push[c] = (gin_move & gin_end & (gin_core == 2'(c)))
                        | (mover_move & mover_to_rd & mover_last & (mover_rd_core == 2'(c)));

    assign fill_room[c]       = (fill_count != 3'(FILL_DEPTH));
    assign fill_reported[c]   = (fill_taken != '0);
    assign fill_head_entry[c] = fill_entry[fill_head];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int e = 0; e < FILL_DEPTH; e++) begin
          fill_entry[e] <= '0;
        end
        fill_head  <= '0;
        fill_count <= '0;
        fill_taken <= '0;
      end else begin
        if (fill_push[c]) begin
          fill_entry[2'(fill_head + 2'(fill_count))] <= fill_push_entry;
        end
        fill_head  <= fill_head + 2'(fill_pop[c]);
        fill_count <= fill_count + 3'(fill_push[c]) - 3'(fill_pop[c]);
        fill_taken <= fill_taken + 3'(port_fill_taken[c]) - 3'(fill_pop[c]);
      end
    end
  end

  // One report a cycle, round robin over the cores
  always_comb begin
    fill_core = '0;
    for (int step = 3; step >= 0; step--) begin
      if (fill_reported[2'(fill_pointer + 2'(step))]) begin
        fill_core = 2'(fill_pointer + 2'(step));
      end
    end
    fill_pop = '0;
    if (fill_reported != '0) begin
      fill_pop[fill_core] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pointer <= '0;
      fdone_valid  <= 1'b0;
      fdone_entry  <= '0;
    end else begin
      fdone_valid <= (fill_reported != '0);
      if (fill_reported != '0) begin
        fill_pointer <= 2'(fill_core + 2'd1);
        fdone_entry  <= fill_head_entry[fill_core];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Protocol errors
  // ---------------------------------------------------------------------------

  // Each reserved opcode, reserved status and supplier beyond the first is
  // one event. Answers are taken only before the combine, so the reserved
  // statuses and the extra cores never meet in one cycle and share a vector.
  assign proto_flags = rsp_reserved | (combine ? extra_core : 4'b0000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proto_events <= '0;
    end else begin
      proto_events <= 3'(grant_reserved) + 3'(proto_flags[0]) + 3'(proto_flags[1]) + 3'(proto_flags[2])
                    + 3'(proto_flags[3]) + 3'(combine & extra_buffer) + 3'(late_answer);
    end
  end

endmodule

// =============================================================================
// scu_core_agent.sv   MESI L1 data controller model of one core
// =============================================================================

`timescale 1ns/1ps

module scu_core_agent
  import scu_tb_pkg::*;
#(
  parameter int CORE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [26:0] req_addr,
  output logic [2:0]  req_op,
  output logic [1:0]  req_id,

  input  logic        snp_valid,
  output logic        snp_ready,
  input  logic [26:0] snp_addr,
  input  logic [1:0]  snp_op,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [1:0]  rsp_status,

  output logic        wd_valid,
  input  logic        wd_ready,
  output logic [71:0] wd_data,
  output logic        wd_last,
  output logic        wd_void,

  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [71:0] rd_data,
  input  logic        rd_last,
  input  logic [1:0]  rd_id,
  input  logic [1:0]  rd_state,
  input  logic        rd_nodata
);

  // ---------------------------------------------------------------------------
  // Agent state
  // ---------------------------------------------------------------------------

  typedef struct {
    bit         void_line;
    bit         writeback;
    line_t      addr;
    line_data_t data;
    bit [71:0]  flip [4];
  } wd_line_t;

  // Request being presented
  bit         req_on;
  line_t      req_line;
  bit [2:0]   req_code;
  bit [1:0]   req_tag;

  // Outstanding requests by ID
  bit         out_valid [IDS];
  bit         out_taken [IDS];
  bit [2:0]   out_op    [IDS];
  line_t      out_addr  [IDS];
  longint     out_start [IDS];
  int         out_beats [IDS];
  bit [1:0]   out_state [IDS];
  line_data_t out_data  [IDS];
  bit         out_ded   [IDS];
  bit         out_late  [IDS];

  // Lines with a request outstanding or a WriteBack line not yet sent
  bit         busy [line_t];

  wd_line_t   wd_lines [$];
  int         wd_beat;
  bit         wd_on;

  bit [1:0]   rsp_codes [$];
  longint     rsp_due   [$];
  bit         rsp_on;

  bit         snp_rdy;
  bit         rd_rdy;
  int         pause_left;
  int         rsp_wait;
  int         wd_wait;
  bit         overflowed;

  // Response whose last beat is still to come
  bit         rd_open;
  bit [1:0]   rd_open_id;

  // Output hold checks
  bit         snp_stalled;
  bit [26:0]  snp_held_addr;
  bit [1:0]   snp_held_op;
  bit         rd_stalled;
  bit [77:0]  rd_held;

  // ---------------------------------------------------------------------------
  // Small functions
  // ---------------------------------------------------------------------------

  function automatic string who();
    return $sformatf("core%0d", CORE);
  endfunction

  function automatic int count_outstanding();
    int count = 0;
    for (int id = 0; id < IDS; id++)
      count += out_valid[id];
    return count;
  endfunction

  function automatic int free_id();
    for (int id = 0; id < IDS; id++)
      if (!out_valid[id])
        return id;
    return -1;
  endfunction

  function automatic bit line_busy(line_t addr);
    return busy.exists(addr);
  endfunction

  function automatic void clear_agent();
    req_on      = 0;
    wd_on       = 0;
    rsp_on      = 0;
    wd_beat     = 0;
    pause_left  = 0;
    rsp_wait    = 0;
    wd_wait     = 0;
    overflowed  = 0;
    snp_stalled = 0;
    rd_stalled  = 0;
    rd_open     = 0;
    for (int id = 0; id < IDS; id++) begin
      out_valid[id] = 0;
      out_taken[id] = 0;
    end
    busy.delete();
    wd_lines.delete();
    rsp_codes.delete();
    rsp_due.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Local cache operations
  // ---------------------------------------------------------------------------

  function automatic void write_line(line_t addr);
    line_data_t value = new_line_value(CORE, addr);
    l1_data[key(CORE, addr)] = value;
    golden[addr] = value;
    poisoned.delete(addr);
    if (get_state(CORE, addr) != ST_M)
      set_state(CORE, addr, ST_M);
  endfunction

  function automatic void drop_line(line_t addr);
    set_state(CORE, addr, ST_I);
    l1_data.delete(key(CORE, addr));
  endfunction

  // ---------------------------------------------------------------------------
  // Request presentation
  // ---------------------------------------------------------------------------

  function automatic bit state_allows(bit [2:0] op, bit [1:0] state);
    case (op)
      READ_SHARED, READ_UNIQUE: return state == ST_I;
      UPGRADE:                  return state == ST_S;
      WRITEBACK:                return state == ST_M;
      EVICT:                    return state == ST_S || state == ST_E;
      default:                  return 1;
    endcase
  endfunction

  function automatic void present(bit [2:0] op, line_t addr);
    bit tracked = op inside {READ_SHARED, READ_UNIQUE, UPGRADE, WRITEBACK};
    req_on   = 1;
    req_line = addr;
    req_code = op;
    req_tag  = 2'(rng_below(4));
    if (tracked) begin
      int id = free_id();
      req_tag        = 2'(id);
      out_valid[id]  = 1;
      out_taken[id]  = 0;
      out_op[id]     = op;
      out_addr[id]   = addr;
      out_start[id]  = cycle;
      out_beats[id]  = 0;
      out_ded[id]    = 0;
      out_late[id]   = 0;
      busy[addr]     = 1;
    end
    if (op inside {READ_SHARED, READ_UNIQUE, UPGRADE})
      ever_requested[key(CORE, addr)] = 1;
    // An Evict drops the line as it is presented
    if (op == EVICT)
      drop_line(addr);
  endfunction

  function automatic bit try_directed();
    command_t command;
    for (int step = 0; step < 8; step++) begin
      if (commands[CORE].size() == 0 || pause_left > 0)
        return 0;
      command = commands[CORE][0];
      case (command.kind)
        CMD_PAUSE: begin
          pause_left = command.cycles;
          void'(commands[CORE].pop_front());
          return 0;
        end
        CMD_WRITE: begin
          if (line_busy(command.addr))
            return 0;
          if (get_state(CORE, command.addr) inside {ST_E, ST_M})
            write_line(command.addr);
          else
            tb_note($sformatf("%s skips a write of %h in %s", who(), command.addr,
                              state_name(get_state(CORE, command.addr))));
          void'(commands[CORE].pop_front());
        end
        CMD_DROP: begin
          if (line_busy(command.addr))
            return 0;
          if (get_state(CORE, command.addr) == ST_M)
            tb_error($sformatf("%s told to drop dirty line %h", who(), command.addr));
          else
            drop_line(command.addr);
          void'(commands[CORE].pop_front());
        end
        default: begin
          bit tracked = command.op inside {READ_SHARED, READ_UNIQUE, UPGRADE, WRITEBACK};
          if (line_busy(command.addr) || (tracked && free_id() < 0))
            return 0;
          void'(commands[CORE].pop_front());
          if (!state_allows(command.op, get_state(CORE, command.addr))) begin
            tb_error($sformatf("%s cannot send %s for %h in state %s", who(), op_name(command.op),
                               command.addr, state_name(get_state(CORE, command.addr))));
            return 0;
          end
          present(command.op, command.addr);
          return 1;
        end
      endcase
    end
    return 0;
  endfunction

  function automatic void try_random();
    line_t    addr;
    bit [1:0] state;
    int       pick;
    if (random_lines.size() == 0 || !rng_pct(req_rate_pct[CORE]))
      return;
    addr = random_lines[rng_below(random_lines.size())];
    if (line_busy(addr))
      return;
    state = get_state(CORE, addr);
    pick  = rng_below(10);
    case (state)
      ST_I: begin
        if (free_id() >= 0)
          present(pick < 5 ? READ_SHARED : READ_UNIQUE, addr);
      end
      ST_S: begin
        if (pick < 5 && free_id() >= 0)
          present(UPGRADE, addr);
        else if (pick < 7)
          present(EVICT, addr);
        else if (pick < 8)
          drop_line(addr);
      end
      ST_E: begin
        if (pick < 5)
          write_line(addr);
        else if (pick < 7)
          present(EVICT, addr);
        else if (pick < 8)
          drop_line(addr);
      end
      default: begin
        if (pick < 6)
          write_line(addr);
        else if (free_id() >= 0)
          present(WRITEBACK, addr);
      end
    endcase
  endfunction

  // Fresh lines spread over the sets, so fills never meet
  function automatic void try_workload();
    line_t addr;
    if (free_id() < 0 || workload_issued[CORE] >= workload_limit)
      return;
    addr = workload_base + line_t'(workload_issued[CORE] * CORES + CORE);
    workload_issued[CORE]++;
    present(workload_issued[CORE][0] ? READ_SHARED : READ_UNIQUE, addr);
  endfunction

  // ---------------------------------------------------------------------------
  // Handshake processing
  // ---------------------------------------------------------------------------

  function automatic void request_taken();
    tb_trace($sformatf("%s req %s %h id %0d", who(), op_name(req_code), req_line, req_tag));
    request_edge[key(CORE, req_line)] = cycle;
    if (first_handshake[CORE] < 0)
      first_handshake[CORE] = cycle;
    if (req_code inside {READ_SHARED, READ_UNIQUE, UPGRADE, EVICT})
      lookups_requested++;
    if (req_code inside {READ_SHARED, READ_UNIQUE, UPGRADE, WRITEBACK})
      out_taken[req_tag] = 1;
    else if (req_code > EVICT)
      proto_expected++;
    req_on = 0;
  endfunction

  function automatic void finish_request(int id);
    out_valid[id] = 0;
    out_taken[id] = 0;
    busy.delete(out_addr[id]);
  endfunction

  function automatic void log_fill(int id, bit [1:0] state, bit nodata);
    fill_record_t record;
    record.core   = CORE;
    record.addr   = out_addr[id];
    record.op     = out_op[id];
    record.state  = state;
    record.nodata = nodata;
    record.at     = cycle;
    fill_log.push_back(record);
    if (fill_log.size() > 4096)
      void'(fill_log.pop_front());
  endfunction

  function automatic void writeback_go(int id);
    line_t    addr = out_addr[id];
    wd_line_t line;
    if (!rd_nodata || !rd_last || rd_state != ST_I)
      tb_error($sformatf("%s go for WriteBack %h has nodata %0d last %0d state %s", who(), addr,
                         rd_nodata, rd_last, state_name(rd_state)));
    line.addr      = addr;
    line.writeback = 1;
    line.void_line = get_state(CORE, addr) != ST_M;
    void_lines += line.void_line;
    writebacks++;
    line.data      = line.void_line ? '0 : l1_data[key(CORE, addr)];
    // Single-bit errors that the buffer must correct on the way out
    for (int beat = 0; beat < 4; beat++) begin
      line.flip[beat] = '0;
      if (!line.void_line && wd_flip_bits[CORE].size() > 0) begin
        line.flip[beat][wd_flip_bits[CORE].pop_front()] = 1'b1;
        flipped_beats++;
      end
    end
    wd_lines.push_back(line);
    drop_line(addr);
    log_fill(id, ST_I, 1);
    out_valid[id] = 0;
    out_taken[id] = 0;
  endfunction

  function automatic void complete_fill(int id);
    line_t      addr  = out_addr[id];
    bit [1:0]   state = out_state[id];
    bit [2:0]   op    = out_op[id];
    bit         legal;
    line_data_t expected = golden_line(addr);

    case (op)
      READ_SHARED: legal = state inside {ST_S, ST_E};
      default:     legal = state inside {ST_E, ST_M};
    endcase
    if (!legal)
      tb_error($sformatf("%s %s of %h granted %s", who(), op_name(op), addr, state_name(state)));

    if (!out_ded[id] && out_data[id] != expected)
      tb_error($sformatf("%s %s of %h (id %0d) returned %h, latest value %h", who(), op_name(op), addr,
                         id, out_data[id], expected));

    // A line granted E is clean, so memory must already hold it
    if (state == ST_E && !poisoned.exists(addr) && memory_line(addr) != expected)
      tb_error($sformatf("%s %s of %h granted E while memory holds %h, latest %h", who(), op_name(op),
                         addr, memory_line(addr), expected));

    // A line granted M is dirty, so memory must not hold it yet
    if (state == ST_M && !poisoned.exists(addr) && memory_line(addr) == expected)
      tb_error($sformatf("%s %s of %h granted M although memory already holds the line", who(), op_name(op), addr));

    if (op == UPGRADE) begin
      upgrade_lines++;
      if (get_state(CORE, addr) == ST_S)
        tb_note($sformatf("%s Upgrade of %h answered with a line while still in S", who(), addr));
    end

    set_state(CORE, addr, state);
    l1_data[key(CORE, addr)] = out_ded[id] ? expected : out_data[id];
    log_fill(id, state, 0);
    fills_done++;
    if (mode[CORE] == MODE_WORKLOAD) begin
      drop_line(addr);
    end
    finish_request(id);
  endfunction

  function automatic void read_beat();
    int id = rd_id;
    int beat;
    int check;
    tb_trace($sformatf("%s rd id %0d state %s last %0d nodata %0d data %h", who(), rd_id, state_name(rd_state),
                       rd_last, rd_nodata, rd_data));

    // The beats of a response are never interleaved with another's. A link
    // out of step may end a response early, so the check rests until reset.
    if (rd_open && rd_id != rd_open_id && !link_shifted)
      tb_error($sformatf("%s rd beat of id %0d inside the response of id %0d", who(), rd_id, rd_open_id));
    rd_open    = !rd_last;
    rd_open_id = rd_id;
    if (!out_valid[id] || !out_taken[id]) begin
      // A line framed from an extra beat goes to the tag of that beat's read
      if (link_shifted) begin
        stray_rd_beats++;
        tb_note($sformatf("%s rd beat with id %0d and no request outstanding, link out of step", who(), id));
      end else
        tb_error($sformatf("%s rd beat with id %0d and no request outstanding", who(), id));
      return;
    end

    if (out_op[id] == WRITEBACK) begin
      writeback_go(id);
      return;
    end

    if (rd_nodata) begin
      if (out_op[id] != UPGRADE || !rd_last || rd_state != ST_E || out_beats[id] != 0)
        tb_error($sformatf("%s dataless response to %s of %h (last %0d state %s)", who(),
                           op_name(out_op[id]), out_addr[id], rd_last, state_name(rd_state)));
      else if (get_state(CORE, out_addr[id]) != ST_S)
        tb_error($sformatf("%s dataless grant of %h, but the core lost its copy", who(), out_addr[id]));
      else begin
        set_state(CORE, out_addr[id], ST_E);
        upgrade_grants++;
        log_fill(id, ST_E, 1);
      end
      finish_request(id);
      return;
    end

    beat = out_beats[id];
    if (beat == 0)
      out_state[id] = rd_state;
    else if (rd_state != out_state[id])
      tb_error($sformatf("%s state changes within the response for %h", who(), out_addr[id]));

    check = ecc_check(rd_data);
    if (check == 1)
      tb_error($sformatf("%s single-bit error on rd beat %0d of %h: %h", who(), beat, out_addr[id], rd_data));
    else if (check == 2) begin
      if (poisoned.exists(out_addr[id])) begin
        out_ded[id] = 1;
        ded_seen++;
      end else
        tb_error($sformatf("%s double-bit error on rd beat %0d of %h: %h", who(), beat, out_addr[id], rd_data));
    end

    out_data[id][beat*64 +: 64] = rd_data[63:0];
    out_beats[id] = beat + 1;
    if (rd_last != (beat == 3))
      tb_error($sformatf("%s rd_last %0d on beat %0d of %h", who(), rd_last, beat, out_addr[id]));
    if (beat == 3)
      complete_fill(id);
  endfunction

  function automatic void snoop_taken();
    line_t         addr  = snp_addr;
    bit [1:0]      state = get_state(CORE, addr);
    bit [1:0]      status;
    snoop_record_t record;
    wd_line_t      line;

    tb_trace($sformatf("%s snoop %0d %h in %s", who(), snp_op, addr, state_name(state)));
    if (snp_op == 2'd3)
      tb_error($sformatf("%s reserved snoop opcode for %h", who(), addr));
    if (!ever_requested.exists(key(CORE, addr)))
      tb_error($sformatf("%s snooped for %h, which it never requested", who(), addr));

    if (state == ST_E || state == ST_M) begin
      status         = state == ST_M ? STATUS_DIRTY : STATUS_CLEAN;
      line.addr      = addr;
      line.writeback = 0;
      line.void_line = 0;
      line.data      = l1_data[key(CORE, addr)];
      line.flip      = '{default: '0};
      wd_lines.push_back(line);
      if (snp_op == SNOOP_SHARED)
        set_state(CORE, addr, ST_S);
      else
        drop_line(addr);
    end else begin
      status = STATUS_NO_DATA;
      if (reserved_status_pct > 0 && rng_pct(reserved_status_pct)) begin
        status = STATUS_RESERVED;
        proto_expected++;
      end
      if (snp_op != SNOOP_SHARED && state == ST_S)
        drop_line(addr);
    end

    snoops_total++;
    data_snoops += status inside {STATUS_CLEAN, STATUS_DIRTY};
    rsp_codes.push_back(status);
    rsp_due.push_back(cycle + rng_below(rsp_delay_max[CORE] + 1));

    record.core   = CORE;
    record.addr   = addr;
    record.op     = snp_op;
    record.status = status;
    record.at     = cycle;
    snoop_log.push_back(record);
    if (snoop_log.size() > 4096)
      void'(snoop_log.pop_front());
  endfunction

  function automatic void write_beat_sent();
    wd_line_t line = wd_lines[0];
    tb_trace($sformatf("%s wd %h beat %0d void %0d", who(), line.addr, wd_beat, line.void_line));
    wd_on = 0;
    if (line.void_line || wd_beat == 3) begin
      void'(wd_lines.pop_front());
      wd_beat = 0;
      if (line.writeback)
        busy.delete(line.addr);
    end else
      wd_beat++;
  endfunction

  function automatic void watchdog();
    // The block takes rsp and wd without waiting for any new request
    rsp_wait = rsp_on && !rsp_ready ? rsp_wait + 1 : 0;
    wd_wait  = wd_on && !wd_ready ? wd_wait + 1 : 0;
    if (rsp_wait == request_timeout)
      tb_error($sformatf("%s snoop response not taken for %0d cycles", who(), request_timeout));
    if (wd_wait == request_timeout)
      tb_error($sformatf("%s write data not taken for %0d cycles", who(), request_timeout));
    // Each owed line holds one of the core's four order places
    if (wd_lines.size() > 4 && !overflowed) begin
      overflowed = 1;
      tb_error($sformatf("%s owes %0d lines on wd, more than its four order places", who(), wd_lines.size()));
    end
    for (int id = 0; id < IDS; id++)
      if (out_valid[id] && !out_late[id] && cycle - out_start[id] > request_timeout) begin
        out_late[id] = 1;
        tb_error($sformatf("%s %s of %h (id %0d) unanswered after %0d cycles", who(), op_name(out_op[id]),
                           out_addr[id], id, request_timeout));
      end
  endfunction

  // The block holds valid and payload until the transfer
  function automatic void check_outputs();
    if (snp_stalled && (!snp_valid || snp_addr != snp_held_addr || snp_op != snp_held_op))
      tb_error($sformatf("%s snoop changed before its handshake", who()));
    if (rd_stalled && (!rd_valid || {rd_data, rd_last, rd_id, rd_state, rd_nodata} != rd_held))
      tb_error($sformatf("%s rd beat changed before its handshake", who()));
    snp_stalled   = snp_valid && !snp_rdy;
    snp_held_addr = snp_addr;
    snp_held_op   = snp_op;
    rd_stalled    = rd_valid && !rd_rdy;
    rd_held       = {rd_data, rd_last, rd_id, rd_state, rd_nodata};
  endfunction

  // ---------------------------------------------------------------------------
  // Clocked behaviour
  // ---------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_agent();
      snp_rdy    = 0;
      rd_rdy     = 0;
      req_valid  <= 0;
      req_addr   <= '0;
      req_op     <= '0;
      req_id     <= '0;
      snp_ready  <= 0;
      rsp_valid  <= 0;
      rsp_status <= '0;
      wd_valid   <= 0;
      wd_data    <= '0;
      wd_last    <= 0;
      wd_void    <= 0;
      rd_ready   <= 0;
      outstanding[CORE]     = 0;
      agent_idle[CORE]      = 1;
      first_ready[CORE]     = -1;
      first_handshake[CORE] = -1;
    end else begin
      check_outputs();
      if (first_ready[CORE] < 0 && req_ready)
        first_ready[CORE] = cycle;

      // Handshakes of the cycle that just ended; a go is taken before a snoop
      if (req_on && req_ready)
        request_taken();
      if (rd_valid && rd_rdy)
        read_beat();
      if (snp_valid && snp_rdy)
        snoop_taken();
      if (rsp_on && rsp_ready) begin
        tb_trace($sformatf("%s rsp %0d", who(), rsp_codes[0]));
        void'(rsp_codes.pop_front());
        void'(rsp_due.pop_front());
        rsp_on = 0;
      end
      if (wd_on && wd_ready)
        write_beat_sent();

      watchdog();

      // Next request
      if (pause_left > 0)
        pause_left--;
      if (!req_on) begin
        case (mode[CORE])
          MODE_RANDOM:   try_random();
          MODE_WORKLOAD: try_workload();
          default:       void'(try_directed());
        endcase
      end

      // Snoop responses in snoop order
      if (!rsp_on && rsp_codes.size() > 0 && rsp_due[0] <= cycle && !rsp_hold[CORE])
        rsp_on = 1;

      // Write data lines in go and snoop order, with a beat budget if one is set
      if (!wd_on && wd_lines.size() > 0 && !rng_pct(wd_gap_pct[CORE]) && wd_beats_left[CORE] != 0) begin
        wd_on = 1;
        if (wd_beats_left[CORE] > 0)
          wd_beats_left[CORE]--;
      end

      snp_rdy = !snp_hold[CORE] && !rng_pct(snp_stall_pct[CORE]);
      rd_rdy  = !rd_hold[CORE] && !rng_pct(rd_stall_pct[CORE]);

      req_valid  <= req_on;
      req_addr   <= req_line;
      req_op     <= req_code;
      req_id     <= req_tag;
      rsp_valid  <= rsp_on;
      rsp_status <= rsp_on ? rsp_codes[0] : 2'd0;
      wd_valid   <= wd_on;
      if (wd_on) begin
        wd_void <= wd_lines[0].void_line;
        wd_last <= wd_lines[0].void_line || wd_beat == 3;
        wd_data <= wd_lines[0].void_line ? ecc_encode(64'h0)
                                         : ecc_encode(wd_lines[0].data[wd_beat*64 +: 64]) ^ wd_lines[0].flip[wd_beat];
      end
      snp_ready  <= snp_rdy;
      rd_ready   <= rd_rdy;

      outstanding[CORE]   = count_outstanding();
      agent_pending[CORE] = wd_lines.size() + rsp_codes.size();
      agent_idle[CORE]    = !req_on && outstanding[CORE] == 0 && wd_lines.size() == 0 &&
                            rsp_codes.size() == 0 && pause_left == 0;
    end
  end

  // Ports stay quiet while rst_core_n is low. The first two edges of a reset
  // are not judged, because a reset from power-up may act only at an edge.
  int reset_edges = 0;

  always @(posedge clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges > 2 && (req_ready || rsp_ready || wd_ready || snp_valid || rd_valid))
      tb_error($sformatf("%s port active during reset: req_ready %0d rsp_ready %0d wd_ready %0d snp_valid %0d rd_valid %0d",
                         who(), req_ready, rsp_ready, wd_ready, snp_valid, rd_valid));
  end

endmodule

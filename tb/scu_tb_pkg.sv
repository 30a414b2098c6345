// =============================================================================
// scu_tb_pkg.sv       Shared testbench state, codes and coherence scoreboard
// =============================================================================

`timescale 1ns/1ps

package scu_tb_pkg;

  // ---------------------------------------------------------------------------
  // Interface codes
  // ---------------------------------------------------------------------------

  localparam int CORES = 8;
  localparam int IDS   = 4;

  // Buffer lines of a cluster that take WriteBacks (specification 5.2)
  localparam int WB_LINES = 62;

  localparam bit [2:0] READ_SHARED = 3'd0;
  localparam bit [2:0] READ_UNIQUE = 3'd1;
  localparam bit [2:0] UPGRADE     = 3'd2;
  localparam bit [2:0] WRITEBACK   = 3'd3;
  localparam bit [2:0] EVICT       = 3'd4;

  localparam bit [1:0] SNOOP_SHARED     = 2'd0;
  localparam bit [1:0] SNOOP_UNIQUE     = 2'd1;
  localparam bit [1:0] SNOOP_INVALIDATE = 2'd2;

  localparam bit [1:0] STATUS_NO_DATA  = 2'd0;
  localparam bit [1:0] STATUS_CLEAN    = 2'd1;
  localparam bit [1:0] STATUS_DIRTY    = 2'd2;
  localparam bit [1:0] STATUS_RESERVED = 2'd3;

  localparam bit [1:0] ST_I = 2'd0;
  localparam bit [1:0] ST_S = 2'd1;
  localparam bit [1:0] ST_E = 2'd2;
  localparam bit [1:0] ST_M = 2'd3;

  // Register offsets
  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_CTRL        = 12'h004;
  localparam bit [11:0] REG_STATUS      = 12'h008;
  localparam bit [11:0] REG_INJECT      = 12'h00C;
  localparam bit [11:0] REG_CLEAR       = 12'h010;
  localparam bit [11:0] REG_FILTER_CE   = 12'h020;
  localparam bit [11:0] REG_FILTER_UE   = 12'h024;
  localparam bit [11:0] REG_BUFFER_CE   = 12'h028;
  localparam bit [11:0] REG_BUFFER_UE   = 12'h02C;
  localparam bit [11:0] REG_VOTER_COUNT = 12'h030;
  localparam bit [11:0] REG_PROTO_COUNT = 12'h034;
  localparam bit [11:0] REG_ERR_ADDR    = 12'h040;
  localparam bit [11:0] REG_ERR_INFO    = 12'h044;

  typedef bit [26:0] line_t;
  typedef bit [255:0] line_data_t;

  // ---------------------------------------------------------------------------
  // Run bookkeeping
  // ---------------------------------------------------------------------------

  longint unsigned cycle      = 0;
  int              errors     = 0;
  int              max_errors = 20;
  bit              quiet      = 0;
  bit              trace      = 0;

  function automatic void tb_error(string message);
    errors++;
    if (errors <= max_errors)
      $display("%t ERROR cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void tb_note(string message);
    if (!quiet)
      $display("%t NOTE  cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void tb_trace(string message);
    if (trace)
      $display("%t TRACE cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic string state_name(bit [1:0] state);
    case (state)
      ST_I:    return "I";
      ST_S:    return "S";
      ST_E:    return "E";
      default: return "M";
    endcase
  endfunction

  function automatic string op_name(bit [2:0] op);
    case (op)
      READ_SHARED: return "ReadShared";
      READ_UNIQUE: return "ReadUnique";
      UPGRADE:     return "Upgrade";
      WRITEBACK:   return "WriteBack";
      EVICT:       return "Evict";
      default:     return $sformatf("Reserved%0d", op);
    endcase
  endfunction

  // Bench pseudo-random source, independent of the simulator's seeding
  bit [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void rng_seed(longint unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic int unsigned rng();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int unsigned rng_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return rng() % limit;
  endfunction

  function automatic bit rng_pct(int pct);
    return rng_below(100) < pct;
  endfunction

  // ---------------------------------------------------------------------------
  // SEC-DED code of the data beats
  // ---------------------------------------------------------------------------
  // Extended Hamming code. Data bit k sits at the k-th codeword position that
  // is not a power of two, check bit i at position 2**i, overall parity on top.

  function automatic bit [6:0] ecc_syndrome_of(bit [63:0] data);
    bit [6:0] check;
    int       position;
    check    = '0;
    position = 2;
    for (int k = 0; k < 64; k++) begin
      position++;
      while ((position & (position - 1)) == 0)
        position++;
      if (data[k])
        check ^= position[6:0];
    end
    return check;
  endfunction

  function automatic bit [71:0] ecc_encode(bit [63:0] data);
    bit [6:0] check;
    check = ecc_syndrome_of(data);
    return {^data ^ ^check, check, data};
  endfunction

  // 0 clean, 1 single error, 2 double error
  function automatic int ecc_check(bit [71:0] beat);
    bit [6:0] syndrome;
    bit       parity;
    syndrome = ecc_syndrome_of(beat[63:0]) ^ beat[70:64];
    parity   = ^beat;
    if (syndrome == 0 && !parity)
      return 0;
    if (parity)
      return 1;
    return 2;
  endfunction

  // ---------------------------------------------------------------------------
  // Line values
  // ---------------------------------------------------------------------------

  function automatic line_data_t initial_line(line_t addr);
    line_data_t value;
    for (int beat = 0; beat < 4; beat++)
      value[beat*64 +: 64] = {4'h3, 3'b000, 20'h0, addr, beat[1:0], 8'hC3};
    return value;
  endfunction

  int unsigned write_sequence [CORES] = '{default: 0};

  // Every write gives all four beats a value no other write produces
  function automatic line_data_t new_line_value(int core, line_t addr);
    line_data_t value;
    write_sequence[core]++;
    for (int beat = 0; beat < 4; beat++)
      value[beat*64 +: 64] = {4'h9, core[2:0], write_sequence[core][19:0], addr, beat[1:0], 8'h5A};
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Coherence state
  // ---------------------------------------------------------------------------

  bit [1:0]   l1_state  [bit [29:0]];
  line_data_t l1_data   [bit [29:0]];
  line_data_t golden    [line_t];
  bit         poisoned  [line_t];
  bit         ever_requested [bit [29:0]];
  line_t      touched   [$];

  function automatic bit [29:0] key(int core, line_t addr);
    return {core[2:0], addr};
  endfunction

  function automatic bit [1:0] get_state(int core, line_t addr);
    if (l1_state.exists(key(core, addr)))
      return l1_state[key(core, addr)];
    return ST_I;
  endfunction

  function automatic void set_state(int core, line_t addr, bit [1:0] state);
    if (state == ST_I)
      l1_state.delete(key(core, addr));
    else
      l1_state[key(core, addr)] = state;
    touched.push_back(addr);
  endfunction

  function automatic line_data_t golden_line(line_t addr);
    if (golden.exists(addr))
      return golden[addr];
    return initial_line(addr);
  endfunction

  // Single writer or multiple readers, checked once a cycle on changed lines
  function automatic void check_swmr();
    line_t addr;
    int    owners, sharers;
    string holders;
    while (touched.size() > 0) begin
      addr    = touched.pop_front();
      owners  = 0;
      sharers = 0;
      holders = "";
      for (int core = 0; core < CORES; core++) begin
        bit [1:0] state = get_state(core, addr);
        if (state == ST_E || state == ST_M)
          owners++;
        else if (state == ST_S)
          sharers++;
        if (state != ST_I)
          holders = {holders, $sformatf(" core%0d:%s", core, state_name(state))};
      end
      if (owners > 1 || (owners == 1 && sharers > 0))
        tb_error($sformatf("coherence: line %h held by%s", addr, holders));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Memory image
  // ---------------------------------------------------------------------------

  bit [71:0] memory_beat [bit [28:0]];

  function automatic bit [71:0] memory_read(line_t addr, int beat);
    bit [28:0] index = {addr, beat[1:0]};
    if (memory_beat.exists(index))
      return memory_beat[index];
    return ecc_encode(initial_line(addr)[beat*64 +: 64]);
  endfunction

  function automatic line_data_t memory_line(line_t addr);
    line_data_t value;
    for (int beat = 0; beat < 4; beat++)
      value[beat*64 +: 64] = memory_read(addr, beat)[63:0];
    return value;
  endfunction

  // Lines no core holds in M must match memory once traffic has settled
  function automatic int check_memory_image();
    int mismatches = 0;
    foreach (golden[addr]) begin
      bit dirty = 0;
      if (poisoned.exists(addr))
        continue;
      for (int core = 0; core < CORES; core++)
        if (get_state(core, addr) == ST_M)
          dirty = 1;
      if (!dirty && memory_line(addr) != golden[addr]) begin
        mismatches++;
        tb_error($sformatf("memory: line %h holds %h, latest value %h", addr,
                           memory_line(addr), golden[addr]));
      end
    end
    return mismatches;
  endfunction

  // After rst_core_n the caches are empty, so memory holds every line's value
  function automatic void golden_from_memory();
    line_t addresses [$];
    foreach (golden[addr])
      addresses.push_back(addr);
    foreach (addresses[i])
      golden[addresses[i]] = memory_line(addresses[i]);
    l1_state.delete();
    l1_data.delete();
    ever_requested.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Core agent control
  // ---------------------------------------------------------------------------

  typedef enum int {
    CMD_REQUEST,   // present a request
    CMD_WRITE,     // store a new value (line in E or M)
    CMD_DROP,      // drop an S or E line without telling the block
    CMD_PAUSE      // wait a number of cycles
  } command_kind_e;

  typedef struct {
    command_kind_e kind;
    bit [2:0]      op;
    line_t         addr;
    int            cycles;
  } command_t;

  typedef enum int {MODE_DIRECTED, MODE_RANDOM, MODE_WORKLOAD} agent_mode_e;

  command_t    commands [CORES][$];
  agent_mode_e mode     [CORES]      = '{default: MODE_DIRECTED};
  bit          rd_hold  [CORES]      = '{default: 0};
  bit          snp_hold [CORES]      = '{default: 0};
  bit          rsp_hold [CORES]      = '{default: 0};
  int          rd_stall_pct  [CORES] = '{default: 0};
  int          snp_stall_pct [CORES] = '{default: 0};
  int          rsp_delay_max [CORES] = '{default: 0};
  int          wd_gap_pct    [CORES] = '{default: 0};
  int          wd_beats_left [CORES] = '{default: -1};
  int          req_rate_pct  [CORES] = '{default: 0};
  int          reserved_status_pct   = 0;
  int          wd_flip_bits  [CORES][$];
  int          request_timeout       = 3000;
  line_t       random_lines [$];
  line_t       workload_base           = 0;
  int          workload_issued [CORES] = '{default: 0};
  int          workload_limit          = 1_000_000;

  // Agent status, read by the tests
  int          outstanding [CORES]   = '{default: 0};
  int          agent_pending [CORES] = '{default: 0};
  bit          agent_idle  [CORES]   = '{default: 0};
  longint      fills_done            = 0;
  int          ded_seen              = 0;
  int          proto_expected        = 0;
  int          upgrade_grants        = 0;
  int          upgrade_lines         = 0;
  int          flipped_beats         = 0;
  longint      lookups_requested     = 0;

  typedef struct {
    int       core;
    line_t    addr;
    bit [1:0] op;
    bit [1:0] status;
    longint   at;
  } snoop_record_t;

  typedef struct {
    int       core;
    line_t    addr;
    bit [2:0] op;
    bit [1:0] state;
    bit       nodata;
    longint   at;
  } fill_record_t;

  int          void_lines              = 0;
  int          snoops_total            = 0;
  int          data_snoops             = 0;
  int          writebacks              = 0;
  longint      first_ready     [CORES] = '{default: 0};
  longint      first_handshake [CORES] = '{default: 0};

  snoop_record_t snoop_log [$];
  fill_record_t  fill_log  [$];
  longint        request_edge [bit [29:0]];

  function automatic void push_request(int core, bit [2:0] op, line_t addr);
    command_t command;
    command.kind = CMD_REQUEST;
    command.op   = op;
    command.addr = addr;
    commands[core].push_back(command);
  endfunction

  function automatic void push_write(int core, line_t addr);
    command_t command;
    command.kind = CMD_WRITE;
    command.addr = addr;
    commands[core].push_back(command);
  endfunction

  function automatic void push_drop(int core, line_t addr);
    command_t command;
    command.kind = CMD_DROP;
    command.addr = addr;
    commands[core].push_back(command);
  endfunction

  function automatic void push_pause(int core, int cycles);
    command_t command;
    command.kind   = CMD_PAUSE;
    command.cycles = cycles;
    commands[core].push_back(command);
  endfunction

  function automatic bit all_idle();
    for (int core = 0; core < CORES; core++)
      if (!agent_idle[core] || commands[core].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic int snoops_of(int core, line_t addr, longint since);
    int count = 0;
    foreach (snoop_log[i])
      if (snoop_log[i].core == core && snoop_log[i].addr == addr && snoop_log[i].at >= since)
        count++;
    return count;
  endfunction

  function automatic int last_fill(int core, line_t addr, output fill_record_t record);
    for (int i = fill_log.size() - 1; i >= 0; i--)
      if (fill_log[i].core == core && fill_log[i].addr == addr) begin
        record = fill_log[i];
        return 1;
      end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Memory model control
  // ---------------------------------------------------------------------------

  int     memory_latency          = 48;
  int     memory_random_delay     = 0;
  int     memory_req_credits      = 8;
  int     memory_credit_start     = 0;
  int     memory_wd_credits       = 8;
  bit     memory_hold_req_credits = 0;
  bit     memory_hold_wd_credits  = 0;
  bit     memory_hold_read_data   = 0;
  bit     memory_shuffle          = 0;

  // Write-data credits return only as writes commit. Writes commit in
  // order, each after every read of its line that arrived before it has
  // returned its last beat.
  bit     memory_commit_writes    = 0;

  int     memory_extra_delay [line_t];
  int     poison_allowed       = 0;
  longint memory_reads         = 0;
  longint memory_writes        = 0;
  longint memory_last_activity = 0;
  int     memory_pending       = 0;
  longint memory_request_cycle [line_t];
  int     memory_writes_of [line_t];
  int     block_wd_credits  = 0;
  int     block_req_credits = 0;
  int     memory_rd_credits = 0;

  function automatic int memory_writes_to(line_t addr);
    return memory_writes_of.exists(addr) ? memory_writes_of[addr] : 0;
  endfunction

  // Link faults, each applied once to the next read of its line
  typedef enum int {
    LINK_DROP_BEAT,    // three beats, last on the third
    LINK_EARLY_LAST,   // last on the third beat as well as the fourth
    LINK_NO_LAST,      // four beats, last on none
    LINK_EXTRA_BEAT    // five beats, last on the fifth
  } link_fault_e;

  link_fault_e memory_link_fault [line_t];
  int          link_faults_sent = 0;
  int          stray_rd_beats   = 0;

  // A lost or extra beat shifts every later line until rst_core_n. Lines
  // read from then on must hold one value in every beat, so that a beat
  // landing in the wrong line still carries the data its core expects.
  bit          link_shifted = 0;
  localparam bit [63:0] SHIFTED_BEAT = 64'h6C1B_0E55_0000_0A5A;

  function automatic void fill_uniform(line_t addr);
    for (int beat = 0; beat < 4; beat++) begin
      memory_beat[{addr, beat[1:0]}] = ecc_encode(SHIFTED_BEAT);
      golden[addr][beat*64 +: 64]    = SHIFTED_BEAT;
    end
  endfunction

  // Miss latency, core request pin to memory request pin
  bit     latency_probe   = 0;
  int     latency_worst   = 0;
  int     latency_samples = 0;

  // ---------------------------------------------------------------------------
  // Framing check and error log, as the bench expects them
  // ---------------------------------------------------------------------------
  // Every read beat taken at the pins since rst_core_n has a position modulo
  // 4, and mem_rd_last must be high on position 3 alone. The first mis-framed
  // beat sets the flag, which counts one event and loads an empty log.

  localparam bit [1:0] LOG_FILTER  = 2'd0;
  localparam bit [1:0] LOG_BUFFER0 = 2'd1;
  localparam bit [1:0] LOG_BUFFER1 = 2'd2;
  localparam bit [1:0] LOG_LINK    = 2'd3;

  int        framing_position = 0;
  bit        framing_flag     = 0;
  int        framing_events   = 0;
  longint    framing_edge     = -1;
  longint    read_beats_taken = 0;
  int        misframed_beats  = 0;

  bit        log_valid  = 0;
  bit [1:0]  log_source = 0;
  bit [26:0] log_addr   = 0;

  longint    reserved_edges [$];

  function automatic void log_error(bit [1:0] source, bit [26:0] addr);
    if (log_valid)
      return;
    log_valid  = 1;
    log_source = source;
    log_addr   = addr;
  endfunction

  function automatic void framing_beat(bit last);
    read_beats_taken++;
    if (last != (framing_position == 3)) begin
      misframed_beats++;
      tb_trace($sformatf("mis-framed read beat at position %0d, last %0d", framing_position, last));
      if (!framing_flag) begin
        framing_flag = 1;
        framing_events++;
        framing_edge = cycle;
        log_error(LOG_LINK, '0);
      end
    end
    framing_position = (framing_position + 1) % 4;
  endfunction

  // rst_core_n clears everything, CLEAR all but the beat position
  function automatic void framing_clear(bit reset);
    if (reset) begin
      framing_position = 0;
      link_shifted     = 0;
    end
    framing_flag   = 0;
    framing_events = 0;
    log_valid      = 0;
    log_source     = 0;
    log_addr       = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite master control
  // ---------------------------------------------------------------------------

  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
  } axi_command_t;

  typedef struct {
    bit [31:0] data;
    bit [1:0]  resp;
    bit        aborted;
  } axi_result_t;

  axi_command_t axi_commands [$];
  axi_result_t  axi_results  [$];
  longint       axi_first_valid_cycle = -1;

  // PROTO_COUNT expected from the reserved codes sent and further events
  function automatic int proto_count_expected(int extra);
    int count = proto_expected + extra;
    return count > 65535 ? 65535 : count;
  endfunction

endpackage

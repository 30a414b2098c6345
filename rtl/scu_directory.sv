// =============================================================================
// scu_directory.sv    Snoop filter banks, lookup decision and clearing
// =============================================================================

module scu_directory
  import scu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        init_done,
  output logic        lookup_slot,

  // Lookup from global bus
  input  logic        lk_next_valid,
  input  logic [9:0]  lk_next_set,
  input  logic        lk_valid,
  input  logic        lk_scrub,
  input  logic [2:0]  lk_op,
  input  logic [26:0] lk_addr,
  input  logic [2:0]  lk_core,
  input  logic [1:0]  lk_id,
  input  logic        lk_buf_hit,
  input  logic [5:0]  lk_buf_line,
  input  logic [2:0]  lk_slot,
  input  logic        lk_cluster,

  // Table compare and free entries
  input  logic        cmp_conflict,
  input  logic [4:0]  cmp_entry,
  input  logic [3:0]  cmp_live_ways,
  input  logic [4:0]  free_entry0,
  input  logic [4:0]  free_entry1,
  input  logic        free_request_ok,
  input  logic        free_drain_ok,

  // Room downstream
  input  logic [1:0]  snp_room,
  input  logic [1:0]  bcmd_room,
  input  logic [3:0]  copy_room,
  output logic [3:0]  copy_promise,
  input  logic        mem_room,
  input  logic        wd_room,
  output logic        wd_reserve,

  // Memory read request, loaded into the memory request register
  output logic        rd_req_valid,
  output logic [26:0] rd_req_addr,
  output logic [4:0]  rd_req_tag,

  // Decision registers
  output logic        dec_valid,
  output logic        dec_cluster,
  output logic [2:0]  dec_slot,
  output logic        dec_accept,
  output logic        dec_req_alloc,
  output logic [4:0]  dec_req_entry,
  output logic [26:0] dec_req_addr,
  output logic [1:0]  dec_req_way,
  output logic [1:0]  dec_req_kind,
  output logic [2:0]  dec_req_core,
  output logic [1:0]  dec_req_id,
  output logic        dec_req_shared,
  output logic [7:0]  dec_req_snp,
  output logic        dec_req_mem_rd,
  output logic        dec_req_mem_wr,
  output logic        dec_req_fill,
  output logic        dec_req_grant,
  output logic        dec_vic_alloc,
  output logic [4:0]  dec_vic_entry,
  output logic [26:0] dec_vic_addr,
  output logic [7:0]  dec_vic_snp,
  output logic        dec_bcmd_valid,
  output logic        dec_bcmd_drain,
  output logic [5:0]  dec_bcmd_line,
  output logic [1:0]  dec_bcmd_state,
  output logic        dec_bcmd_mem,

  // Errors and injection
  input  logic [1:0]  inject_filter,
  output logic        filter_ce,
  output logic        filter_ue,
  output logic [9:0]  filter_ue_set,
  output logic        scrub_ce
);

  localparam logic [2:0] OP_DRAIN = 3'd5;
  localparam logic [2:0] OP_COPY  = 3'd7;

  logic dec_fresh;
  logic dec_valid_held;
  logic dec_req_alloc_held;
  logic dec_vic_alloc_held;
  logic dec_bcmd_held;
  logic dec_clock;
  logic prev_match;

  // ---------------------------------------------------------------------------
  // Clearing walk and slot phase
  // ---------------------------------------------------------------------------

  logic       clearing;
  logic [8:0] clear_addr;
  logic       slot_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
      init_done  <= 1'b0;
      slot_phase <= 1'b0;
    end else begin
      if (clearing) begin
        clear_addr <= clear_addr + 9'd1;
        if (clear_addr == 9'd511) begin
          clearing <= 1'b0;
        end
      end
      if (!clearing) begin
        init_done <= 1'b1;
      end
      if (init_done) begin
        slot_phase <= !slot_phase;
      end
    end
  end

  // high in the cycle before a slot edge
  assign lookup_slot = slot_phase;

  // the cycle after a slot edge decides
  logic decide_cycle;

  assign decide_cycle = init_done && !slot_phase;

  // ---------------------------------------------------------------------------
  // Second lookup stage
  // ---------------------------------------------------------------------------

  logic        s2_valid;
  logic        s2_scrub;
  logic [2:0]  s2_op;
  logic [26:0] s2_addr;
  logic [2:0]  s2_core;
  logic [1:0]  s2_id;
  logic        s2_buf_hit;
  logic [5:0]  s2_buf_line;
  logic [2:0]  s2_slot;
  logic        s2_cluster;
  logic        s2_clock;

  scu_clock_gate u_cg_s2 (
    .clk       (clk),
    .enable    (lookup_slot && lk_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (lookup_slot) begin
      s2_valid <= lk_valid;
    end
  end

  always_ff @(posedge s2_clock) begin
    s2_scrub    <= lk_scrub;
    s2_op       <= lk_op;
    s2_addr     <= lk_addr;
    s2_core     <= lk_core;
    s2_id       <= lk_id;
    s2_buf_hit  <= lk_buf_hit;
    s2_buf_line <= lk_buf_line;
    s2_slot     <= lk_slot;
    s2_cluster  <= lk_cluster;
  end

  // ---------------------------------------------------------------------------
  // Filter SRAMs
  // ---------------------------------------------------------------------------

  logic [8:0]  port_addr;
  logic [3:0]  port_enable;
  logic        port_write;
  logic        port_read;
  logic [61:0] port_din01;
  logic [61:0] port_din23;
  logic [3:0]  port_mask;
  logic [63:0] sram_din01;
  logic [63:0] sram_din23;
  logic [63:0] sram_mask01;
  logic [63:0] sram_mask23;
  logic [63:0] dout_bank0_way01;
  logic [63:0] dout_bank0_way23;
  logic [63:0] dout_bank1_way01;
  logic [63:0] dout_bank1_way23;

  logic unused_dout;

  assign unused_dout = ^{dout_bank0_way01[63:62], dout_bank0_way23[63:62], dout_bank1_way01[63:62], dout_bank1_way23[63:62]};

  assign sram_din01  = {2'b00, port_din01};
  assign sram_din23  = {2'b00, port_din23};
  assign sram_mask01 = {{33{port_mask[1]}}, {31{port_mask[0]}}};
  assign sram_mask23 = {{33{port_mask[3]}}, {31{port_mask[2]}}};

  scu_filter_ram u_bank0_way01 (
    .clk    (clk),
    .enable (port_enable[0]),
    .write  (port_write),
    .read   (port_read),
    .addr   (port_addr),
    .wdata  (sram_din01),
    .mask   (sram_mask01),
    .rdata  (dout_bank0_way01)
  );

  scu_filter_ram u_bank0_way23 (
    .clk    (clk),
    .enable (port_enable[1]),
    .write  (port_write),
    .read   (port_read),
    .addr   (port_addr),
    .wdata  (sram_din23),
    .mask   (sram_mask23),
    .rdata  (dout_bank0_way23)
  );

  scu_filter_ram u_bank1_way01 (
    .clk    (clk),
    .enable (port_enable[2]),
    .write  (port_write),
    .read   (port_read),
    .addr   (port_addr),
    .wdata  (sram_din01),
    .mask   (sram_mask01),
    .rdata  (dout_bank1_way01)
  );

  scu_filter_ram u_bank1_way23 (
    .clk    (clk),
    .enable (port_enable[3]),
    .write  (port_write),
    .read   (port_read),
    .addr   (port_addr),
    .wdata  (sram_din23),
    .mask   (sram_mask23),
    .rdata  (dout_bank1_way23)
  );

  // Capture registers, loaded straight from the macro outputs
  logic [61:0] cap_bank0_way01;
  logic [61:0] cap_bank0_way23;
  logic [61:0] cap_bank1_way01;
  logic [61:0] cap_bank1_way23;
  logic        cap_clock0;
  logic        cap_clock1;

  scu_clock_gate u_cg_cap0 (
    .clk       (clk),
    .enable    (lookup_slot && lk_valid && !lk_addr[0]),
    .scan_en   (scan_en),
    .gated_clk (cap_clock0)
  );

  scu_clock_gate u_cg_cap1 (
    .clk       (clk),
    .enable    (lookup_slot && lk_valid && lk_addr[0]),
    .scan_en   (scan_en),
    .gated_clk (cap_clock1)
  );

  always_ff @(posedge cap_clock0) begin
    cap_bank0_way01 <= dout_bank0_way01[61:0];
    cap_bank0_way23 <= dout_bank0_way23[61:0];
  end

  always_ff @(posedge cap_clock1) begin
    cap_bank1_way01 <= dout_bank1_way01[61:0];
    cap_bank1_way23 <= dout_bank1_way23[61:0];
  end

  // ---------------------------------------------------------------------------
  // Entry check and correction
  // ---------------------------------------------------------------------------

  logic [9:0]  s2_set;
  logic [16:0] s2_tag;
  logic [30:0] raw_entry   [4];
  logic [30:0] read_entry  [4];
  logic [30:0] fixed_entry [4];
  logic [3:0]  entry_ce;
  logic [3:0]  entry_ue;
  logic [9:0]  prev_set;
  logic        prev_lookup;
  logic        same_set;

  assign s2_set = s2_addr[9:0];
  assign s2_tag = s2_addr[26:10];

  assign raw_entry[0] = s2_addr[0] ? cap_bank1_way01[30:0]  : cap_bank0_way01[30:0];
  assign raw_entry[1] = s2_addr[0] ? cap_bank1_way01[61:31] : cap_bank0_way01[61:31];
  assign raw_entry[2] = s2_addr[0] ? cap_bank1_way23[30:0]  : cap_bank0_way23[30:0];
  assign raw_entry[3] = s2_addr[0] ? cap_bank1_way23[61:31] : cap_bank0_way23[61:31];

  // The previous lookup's update is written after this lookup's read, so a
  // lookup of the same set takes the pending write data in place of the SRAM
  assign same_set = prev_lookup && (prev_set == s2_set);

  assign read_entry[0] = (same_set && port_mask[0]) ? port_din01[30:0]  : raw_entry[0];
  assign read_entry[1] = (same_set && port_mask[1]) ? port_din01[61:31] : raw_entry[1];
  assign read_entry[2] = (same_set && port_mask[2]) ? port_din23[30:0]  : raw_entry[2];
  assign read_entry[3] = (same_set && port_mask[3]) ? port_din23[61:31] : raw_entry[3];

  for (genvar way = 0; way < 4; way++) begin : g_check
    scu_secded31_decode u_decode (
      .code          (read_entry[way]),
      .fixed         (fixed_entry[way]),
      .corrected     (entry_ce[way]),
      .uncorrectable (entry_ue[way])
    );
  end

  // ---------------------------------------------------------------------------
  // Tag match and way choice
  // ---------------------------------------------------------------------------

  logic [7:0]  presence [4];
  logic [3:0]  way_used;
  logic [3:0]  way_hit;
  logic        hit;
  logic [1:0]  hit_way;
  logic [7:0]  hit_presence;
  logic [30:0] hit_entry;
  logic [7:0]  requester;
  logic        requester_present;
  logic [7:0]  holders;
  logic        any_free;
  logic [1:0]  free_way;
  logic [3:0]  live_ways;
  logic [3:0]  victim_candidates;
  logic        victim_possible;
  logic [1:0]  victim_way;
  logic [1:0]  victim_pointer;
  logic [1:0]  alloc_way;
  logic        victim_needed;
  logic [7:0]  victim_presence;
  logic [16:0] victim_tag;

  for (genvar way = 0; way < 4; way++) begin : g_match
    assign presence[way] = entry_ue[way] ? 8'd0 : fixed_entry[way][7:0];
    assign way_used[way] = |presence[way];
    assign way_hit[way]  = way_used[way] && (fixed_entry[way][24:8] == s2_tag);
  end

  assign hit = |way_hit;

  always_comb begin
    hit_way      = 2'd0;
    hit_presence = '0;
    hit_entry    = '0;
    for (int way = 0; way < 4; way++) begin
      if (way_hit[way]) begin
        hit_way = 2'(way);
      end
      hit_presence = hit_presence | (way_hit[way] ? presence[way] : 8'd0);
      hit_entry    = hit_entry | (way_hit[way] ? fixed_entry[way] : 31'd0);
    end
  end

  assign requester         = 8'd1 << s2_core;
  assign requester_present = |(hit_presence & requester);
  assign holders           = hit_presence & ~requester;

  always_comb begin
    any_free = 1'b0;
    free_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (!way_used[way]) begin
        any_free = 1'b1;
        free_way = 2'(way);
      end
    end
  end

  // Ways that a live entry holds, including the previous decision's, which
  // the table's compare has not seen yet
  logic prev_alloc_in_set;

  assign prev_alloc_in_set = dec_req_alloc_held && (dec_req_addr[9:0] == s2_set);
  assign live_ways         = cmp_live_ways | (prev_alloc_in_set ? (4'd1 << dec_req_way) : 4'd0);
  assign victim_candidates = ~live_ways;
  assign victim_possible   = |victim_candidates;

  // first candidate at or after the rotating pointer
  always_comb begin
    logic [1:0] index;
    victim_way = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      index = victim_pointer + 2'(step);
      if (victim_candidates[index]) begin
        victim_way = index;
      end
    end
  end

  assign victim_needed   = !hit && !any_free;
  assign alloc_way       = hit ? hit_way : (any_free ? free_way : victim_way);
  assign victim_presence = presence[victim_way];
  assign victim_tag      = fixed_entry[victim_way][24:8];

  // ---------------------------------------------------------------------------
  // Operation and acceptance
  // ---------------------------------------------------------------------------

  logic       is_read_shared;
  logic       is_read_unique;
  logic       is_upgrade;
  logic       is_evict;
  logic       is_drain;
  logic       is_copy;
  logic       is_request;
  logic       upgrade_dataless;
  logic       buffer_supply;
  logic       read_needed;
  logic [7:0] request_snoops;
  logic [7:0] victim_snoops;
  logic [1:0] snoop_clusters;
  logic       snoop_room_ok;
  logic [1:0] copy_need [2];
  logic       copy_room_ok;
  logic       conflict;
  logic       way_ok;
  logic       request_ok;
  logic       drain_ok;
  logic       copy_ok;
  logic       accept;
  logic       evict_update;
  logic       drain_update;
  logic       write_new;
  logic       victim_alloc;
  logic [1:0] request_kind;

  assign is_read_shared = !s2_scrub && (s2_op == OP_READ_SHARED);
  assign is_read_unique = !s2_scrub && (s2_op == OP_READ_UNIQUE);
  assign is_upgrade     = !s2_scrub && (s2_op == OP_UPGRADE);
  assign is_evict       = !s2_scrub && (s2_op == OP_EVICT);
  assign is_drain       = !s2_scrub && (s2_op == OP_DRAIN);
  assign is_copy        = !s2_scrub && (s2_op == OP_COPY);
  assign is_request     = is_read_shared || is_read_unique || is_upgrade;

  // an Upgrade whose copy was lost is served as a ReadUnique
  assign upgrade_dataless = is_upgrade && hit && requester_present && !s2_buf_hit;
  assign buffer_supply    = is_request && s2_buf_hit;
  assign read_needed      = is_request && !s2_buf_hit && !upgrade_dataless;

  // A ReadShared or ReadUnique whose requester still has its presence bit
  // also snoops its own cluster with no core target. The bit may be that of
  // its own WriteBack line, which the buffer can hold behind a void line of
  // the same address that the request met.
  assign request_snoops = (is_request && !s2_buf_hit) ? (hit_presence & ~(is_upgrade ? requester : 8'd0)) : 8'd0;
  assign victim_snoops  = (is_request && victim_needed) ? victim_presence : 8'd0;
  assign snoop_clusters = {|{request_snoops[7:4], victim_snoops[7:4]}, |{request_snoops[3:0], victim_snoops[3:0]}};
  assign snoop_room_ok  = &(snp_room | ~snoop_clusters);

  // A SnoopShared or a victim's snoop can find a dirty core, whose line then
  // takes a copy line in its cluster's buffer. The cluster must have one free
  // and not promised for each such snoop.
  for (genvar k = 0; k < 2; k++) begin : g_copy_need
    assign copy_need[k] = 2'(is_read_shared && |request_snoops[4*k +: 4]) + 2'(|victim_snoops[4*k +: 4]);
  end
  assign copy_room_ok = (copy_need[0] <= copy_room[1:0]) && (copy_need[1] <= copy_room[3:2]);

  assign conflict = cmp_conflict || prev_match;
  assign way_ok   = hit || any_free || victim_possible;

  assign request_ok = !conflict && way_ok && free_request_ok && snoop_room_ok && copy_room_ok && (!buffer_supply || bcmd_room[s2_cluster]) && (!read_needed || mem_room);
  // A write to memory is accepted only while the memory link can take its
  // whole line. A buffered copy is written under the live entry of its line.
  assign drain_ok   = !conflict && free_drain_ok && bcmd_room[s2_cluster] && wd_room;
  assign copy_ok    = cmp_conflict && bcmd_room[s2_cluster] && wd_room;
  assign accept     = is_request ? request_ok : (is_drain ? drain_ok : (is_copy ? copy_ok : 1'b1));

  // an Evict against a live entry is dropped, and so is any other opcode
  assign evict_update = is_evict && !conflict && requester_present;
  assign drain_update = is_drain && drain_ok && requester_present;
  assign write_new    = (is_request && request_ok) || evict_update || drain_update;
  assign victim_alloc = is_request && request_ok && victim_needed;

  always_comb begin
    if (is_read_shared) begin
      request_kind = 2'd0;
    end else if (upgrade_dataless) begin
      request_kind = 2'd2;
    end else if (is_drain) begin
      request_kind = 2'd3;
    end else begin
      request_kind = 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Update data
  // ---------------------------------------------------------------------------

  // A new entry or P = R is encoded ahead; P | R and P & ~R toggle the
  // requester's column on the corrected entry, so no encoder sits after the
  // decision
  logic [30:0] alloc_code;
  logic [30:0] requester_code;
  logic [30:0] toggled_code;
  logic [30:0] new_code;
  logic        use_alloc_code;
  logic        toggle;
  logic [3:0]  write_mask;
  logic [30:0] write_entry [4];
  logic [3:0]  first_written;
  logic [1:0]  inject_armed;
  logic        inject_now;

  scu_secded31_encode u_encode_alloc (
    .data ({s2_tag, requester}),
    .code (alloc_code)
  );

  scu_secded31_encode u_encode_requester (
    .data ({17'd0, requester}),
    .code (requester_code)
  );

  assign use_alloc_code = is_request && (!hit || !is_read_shared);
  assign toggle         = (is_read_shared && !requester_present) || is_evict || is_drain;
  assign toggled_code   = hit_entry ^ (toggle ? requester_code : 31'd0);
  assign new_code       = use_alloc_code ? alloc_code : toggled_code;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      write_mask[way]  = (write_new && (alloc_way == 2'(way))) || entry_ce[way] || entry_ue[way];
      write_entry[way] = (write_new && (alloc_way == 2'(way))) ? new_code : (entry_ue[way] ? 31'd0 : fixed_entry[way]);
    end
    if (!s2_valid) begin
      write_mask = '0;
    end
  end

  // an armed injection flips the first entry written
  assign first_written = write_mask & ~(write_mask << 1) & ~(write_mask << 2) & ~(write_mask << 3);
  assign inject_now    = |inject_armed && |write_mask && decide_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_armed <= '0;
    end else if (inject_now) begin
      inject_armed <= inject_filter;
    end else begin
      inject_armed <= inject_armed | inject_filter;
    end
  end

  logic [61:0] next_din01;
  logic [61:0] next_din23;
  logic [1:0]  inject_bits;

  assign inject_bits = {inject_armed[1], |inject_armed};

  always_comb begin
    logic [30:0] flipped [4];
    for (int way = 0; way < 4; way++) begin
      flipped[way]      = write_entry[way];
      flipped[way][1:0] = write_entry[way][1:0] ^ ((first_written[way] && inject_now) ? inject_bits : 2'b00);
    end
    next_din01 = {flipped[1], flipped[0]};
    next_din23 = {flipped[3], flipped[2]};
  end

  // ---------------------------------------------------------------------------
  // SRAM port registers
  // ---------------------------------------------------------------------------

  // Reads load on slot edges and writes on the edges between them, so the
  // port never carries both. The data and mask hold between writes, which
  // the same-set bypass relies on.
  logic din_clock;

  scu_clock_gate u_cg_din (
    .clk       (clk),
    .enable    (clearing || decide_cycle),
    .scan_en   (scan_en),
    .gated_clk (din_clock)
  );

  always_ff @(posedge din_clock) begin
    if (clearing) begin
      port_din01 <= '0;
      port_din23 <= '0;
    end else begin
      port_din01 <= next_din01;
      port_din23 <= next_din23;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_addr   <= '0;
      port_enable <= '0;
      port_write  <= 1'b0;
      port_read   <= 1'b0;
      port_mask   <= '0;
      prev_set    <= '0;
      prev_lookup <= 1'b0;
    end else if (clearing) begin
      port_addr   <= clear_addr;
      port_enable <= 4'b1111;
      port_write  <= 1'b1;
      port_read   <= 1'b0;
      port_mask   <= 4'b1111;
    end else if (lookup_slot) begin
      port_addr   <= lk_next_set[9:1];
      port_enable <= lk_next_valid ? (lk_next_set[0] ? 4'b1100 : 4'b0011) : 4'b0000;
      port_write  <= 1'b0;
      port_read   <= 1'b1;
    end else if (init_done) begin
      port_addr   <= s2_set[9:1];
      port_enable <= s2_addr[0] ? {|write_mask[3:2], |write_mask[1:0], 2'b00} : {2'b00, |write_mask[3:2], |write_mask[1:0]};
      port_write  <= 1'b1;
      port_read   <= 1'b0;
      port_mask   <= write_mask;
      prev_set    <= s2_set;
      prev_lookup <= s2_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory read request and write credits
  // ---------------------------------------------------------------------------

  assign rd_req_valid = decide_cycle && s2_valid && read_needed && request_ok;
  assign rd_req_addr  = s2_addr;
  assign rd_req_tag   = free_entry0;

  // The link sets a write's credits aside in the cycle after its decision,
  // before the next decision
  assign wd_reserve = dec_bcmd_valid && dec_bcmd_drain;

  // ---------------------------------------------------------------------------
  // Decision registers
  // ---------------------------------------------------------------------------

  // the previous decision's allocations are not yet in the table's compare
  assign prev_match = (dec_req_alloc_held && (dec_req_addr == s2_addr)) || (dec_vic_alloc_held && (dec_vic_addr == s2_addr));

  scu_clock_gate u_cg_dec (
    .clk       (clk),
    .enable    (decide_cycle && s2_valid),
    .scan_en   (scan_en),
    .gated_clk (dec_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_fresh          <= 1'b0;
      dec_valid_held     <= 1'b0;
      dec_req_alloc_held <= 1'b0;
      dec_vic_alloc_held <= 1'b0;
      dec_bcmd_held      <= 1'b0;
      dec_accept         <= 1'b0;
      victim_pointer     <= '0;
      filter_ce          <= 1'b0;
      filter_ue          <= 1'b0;
      filter_ue_set      <= '0;
      scrub_ce           <= 1'b0;
    end else begin
      dec_fresh <= decide_cycle;
      filter_ce <= decide_cycle && s2_valid && |entry_ce;
      filter_ue <= decide_cycle && s2_valid && |entry_ue;
      scrub_ce  <= decide_cycle && s2_valid && s2_scrub && |entry_ce;
      if (decide_cycle) begin
        dec_valid_held     <= s2_valid && !s2_scrub;
        dec_req_alloc_held <= s2_valid && ((is_request && request_ok) || (is_drain && drain_ok));
        dec_vic_alloc_held <= s2_valid && victim_alloc;
        dec_bcmd_held      <= s2_valid && ((buffer_supply && request_ok) || (is_drain && drain_ok) || (is_copy && copy_ok));
        dec_accept         <= accept;
        if (s2_valid && |entry_ue) begin
          filter_ue_set <= s2_set;
        end
        if (s2_valid && victim_alloc) begin
          victim_pointer <= victim_pointer + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge dec_clock) begin
    dec_cluster    <= s2_cluster;
    dec_slot       <= s2_slot;
    dec_req_entry  <= is_copy ? cmp_entry : free_entry0;
    dec_req_addr   <= s2_addr;
    dec_req_way    <= alloc_way;
    dec_req_kind   <= request_kind;
    dec_req_core   <= s2_core;
    dec_req_id     <= s2_id;
    dec_req_shared <= is_read_shared && |holders && !s2_buf_hit;
    dec_req_snp    <= request_snoops;
    dec_req_mem_rd <= read_needed;
    dec_req_mem_wr <= is_drain || (buffer_supply && is_read_shared);
    dec_req_fill   <= is_request;
    dec_req_grant  <= upgrade_dataless;
    dec_vic_entry  <= free_entry1;
    dec_vic_addr   <= {victim_tag, s2_set};
    dec_vic_snp    <= victim_snoops;
    dec_bcmd_drain <= is_drain || is_copy;
    dec_bcmd_line  <= s2_buf_line;
    dec_bcmd_state <= is_read_shared ? ST_S : ST_M;
    dec_bcmd_mem   <= is_read_shared;
  end

  // valid outputs last one cycle; the other fields hold until the next decision
  assign dec_valid      = dec_fresh && dec_valid_held;
  assign dec_req_alloc  = dec_fresh && dec_req_alloc_held;
  assign dec_vic_alloc  = dec_fresh && dec_vic_alloc_held;
  assign dec_bcmd_valid = dec_fresh && dec_bcmd_held;

  for (genvar k = 0; k < 2; k++) begin : g_copy_promise
    assign copy_promise[2*k +: 2] = 2'(dec_req_alloc && (dec_req_kind == 2'd0) && |dec_req_snp[4*k +: 4])
                                  + 2'(dec_vic_alloc && |dec_vic_snp[4*k +: 4]);
  end

endmodule

// =============================================================================
// scu_memory_model.sv Credit-based memory behind the memory link
// =============================================================================

`timescale 1ns/1ps

module scu_memory_model
  import scu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mem_req_valid,
  input  logic [26:0] mem_req_addr,
  input  logic        mem_req_write,
  input  logic [4:0]  mem_req_tag,
  output logic        mem_req_credit,

  input  logic        mem_wd_valid,
  input  logic [71:0] mem_wd_data,
  input  logic        mem_wd_last,
  output logic        mem_wd_credit,

  output logic        mem_rd_valid,
  output logic [71:0] mem_rd_data,
  output logic        mem_rd_last,
  output logic [4:0]  mem_rd_tag,
  input  logic        mem_rd_credit
);

  localparam int RECEIVE_BEATS = 8;

  typedef struct {
    line_t     addr;
    bit [4:0]  tag;
    longint    due;
    bit [71:0] beats [4];
  } read_t;

  typedef struct {
    line_t     addr;
    bit [4:0]  tag;
    int        beats;
    bit [71:0] data [4];
  } write_t;

  // Writes whose space is not all returned, with the beats taken and
  // credited, and the tags of earlier reads of the line still to return
  typedef struct {
    int         beats;
    int         credited;
    bit [31:0]  reads_ahead;
  } commit_t;

  read_t   reads  [$];
  write_t  writes [$];
  commit_t commits [$];

  // Credits the block holds, and credits owed back to it
  int      req_credits_held;
  int      wd_credits_held;
  int      req_credits_initial;
  int      credit_wait;
  int      wd_credits_initial;
  longint  req_credit_due [$];
  longint  wd_credit_due  [$];

  // Read-data credits from the block
  int      rd_credits;
  longint  rd_credits_total;
  longint  beats_sent;

  bit      read_tag_live  [32];
  line_t   read_tag_line  [32];
  bit      write_tag_live [32];

  bit      sending;
  read_t   current;
  int      beat;
  int      line_beats;
  bit      faulted;
  link_fault_e fault;
  logic    rd_final;

  // ---------------------------------------------------------------------------
  // Requests and beats from the block
  // ---------------------------------------------------------------------------

  function automatic void take_request();
    line_t addr = mem_req_addr;
    int    tag  = mem_req_tag;
    tb_trace($sformatf("memory %0s %h tag %0d", mem_req_write ? "write" : "read", addr, tag));

    // A dirty copy is written under the entry that also read the line, so a
    // write may share the tag of a live read of the same line
    if (write_tag_live[tag] || (read_tag_live[tag] && !(mem_req_write && read_tag_line[tag] == addr)))
      tb_error($sformatf("memory: tag %0d reused by %0s of %h while still in flight", tag,
                         mem_req_write ? "write" : "read", addr));

    // Same-line order, so the beats of an earlier write must all be in
    foreach (writes[i])
      if (writes[i].addr == addr)
        tb_error($sformatf("memory: %0s of %h (tag %0d) issued before the beats of the write under tag %0d",
                           mem_req_write ? "write" : "read", addr, tag, writes[i].tag));

    if (mem_req_write) begin
      write_t  write;
      commit_t commit;
      write.addr  = addr;
      write.tag   = 5'(tag);
      write.beats = 0;
      writes.push_back(write);
      commit.beats       = 0;
      commit.credited    = 0;
      commit.reads_ahead = '0;
      for (int t = 0; t < 32; t++)
        commit.reads_ahead[t] = read_tag_live[t] && read_tag_line[t] == addr;
      commits.push_back(commit);
      write_tag_live[tag] = 1;
      memory_writes++;
      memory_writes_of[addr] = memory_writes_to(addr) + 1;
    end else begin
      read_t read;
      int    extra = 0;
      if (memory_extra_delay.exists(addr)) begin
        extra = memory_extra_delay[addr];
        memory_extra_delay.delete(addr);
      end
      if (memory_random_delay > 0)
        extra += rng_below(memory_random_delay + 1);
      read.addr = addr;
      read.tag  = 5'(tag);
      read.due  = cycle + memory_latency - 1 + extra;
      for (int i = 0; i < 4; i++)
        read.beats[i] = memory_read(addr, i);
      reads.push_back(read);
      read_tag_live[tag] = 1;
      read_tag_line[tag] = addr;
      memory_reads++;
      memory_request_cycle[addr] = cycle;
      if (latency_probe) begin
        longint taken = -1;
        for (int core = 0; core < CORES; core++)
          if (request_edge.exists(key(core, addr)) && request_edge[key(core, addr)] > taken)
            taken = request_edge[key(core, addr)];
        if (taken >= 0) begin
          int latency = int'(cycle - taken);
          latency_samples++;
          if (latency > latency_worst)
            latency_worst = latency;
          tb_note($sformatf("miss latency of %h: %0d cycles", addr, latency));
        end
      end
    end
    memory_last_activity = cycle;
  endfunction

  function automatic void take_beat();
    int check;
    if (writes.size() == 0) begin
      tb_error("memory: write beat with no write request");
      return;
    end
    tb_trace($sformatf("memory wd %h beat %0d last %0d", writes[0].addr, writes[0].beats, mem_wd_last));
    check = ecc_check(mem_wd_data);
    if (check == 1)
      tb_error($sformatf("memory: single-bit error in a write beat of %h: %h", writes[0].addr, mem_wd_data));
    else if (check == 2) begin
      if (poison_allowed > 0 || poisoned.exists(writes[0].addr)) begin
        if (!poisoned.exists(writes[0].addr) && poison_allowed > 0)
          poison_allowed--;
        poisoned[writes[0].addr] = 1;
        tb_note($sformatf("memory: double-bit error written to %h", writes[0].addr));
      end else
        tb_error($sformatf("memory: double-bit error in a write beat of %h: %h", writes[0].addr, mem_wd_data));
    end
    if (mem_wd_last != (writes[0].beats == 3))
      tb_error($sformatf("memory: mem_wd_last %0d on beat %0d of %h", mem_wd_last, writes[0].beats, writes[0].addr));
    writes[0].data[writes[0].beats] = mem_wd_data;
    writes[0].beats++;
    foreach (commits[i])
      if (commits[i].beats < 4) begin
        commits[i].beats++;
        break;
      end
    if (writes[0].beats == 4) begin
      for (int i = 0; i < 4; i++)
        memory_beat[{writes[0].addr, 2'(i)}] = writes[0].data[i];
      write_tag_live[writes[0].tag] = 0;
      void'(writes.pop_front());
    end
    memory_last_activity = cycle;
  endfunction

  // Beat count and last flags of the line about to be sent
  function automatic void frame_line();
    line_beats = 4;
    faulted    = memory_link_fault.exists(current.addr);
    if (faulted) begin
      fault = memory_link_fault[current.addr];
      memory_link_fault.delete(current.addr);
      link_faults_sent++;
      if (fault == LINK_DROP_BEAT)
        line_beats = 3;
      else if (fault == LINK_EXTRA_BEAT)
        line_beats = 5;
      if (line_beats != 4)
        link_shifted = 1;
      tb_note($sformatf("memory: %0s on the read of %h (tag %0d)", fault.name(), current.addr, current.tag));
    end
    if (link_shifted)
      for (int i = 0; i < 4; i++)
        if (current.beats[i] != ecc_encode(SHIFTED_BEAT))
          tb_error($sformatf("memory: line %h read while the link is out of step holds distinct beats",
                             current.addr));
  endfunction

  function automatic bit last_flag(int index);
    if (faulted && fault == LINK_EARLY_LAST)
      return index >= 2;
    if (faulted && fault == LINK_NO_LAST)
      return 0;
    return index == line_beats - 1;
  endfunction

  // Oldest ready read whose line has no older read waiting
  function automatic int pick_read();
    int candidates [$];
    foreach (reads[i]) begin
      bit blocked = 0;
      if (reads[i].due > cycle)
        continue;
      for (int j = 0; j < i; j++)
        if (reads[j].addr == reads[i].addr)
          blocked = 1;
      if (!blocked)
        candidates.push_back(i);
    end
    if (candidates.size() == 0)
      return -1;
    if (memory_shuffle)
      return candidates[rng_below(candidates.size())];
    return candidates[0];
  endfunction

  // Each beat's space is free in the next cycle, or with commits in order
  // once its write is complete and behind no read of its line. Leaving that
  // mode frees every beat taken at once.
  function automatic void commit_writes();
    foreach (commits[i]) begin
      if (memory_commit_writes && (i > 0 || commits[i].beats < 4 || commits[i].reads_ahead != 0))
        break;
      for (int beat = commits[i].credited; beat < commits[i].beats; beat++)
        wd_credit_due.push_back(cycle + 1);
      commits[i].credited = commits[i].beats;
    end
    while (commits.size() > 0 && commits[0].credited == 4)
      void'(commits.pop_front());
  endfunction

  function automatic void clear_memory();
    reads.delete();
    writes.delete();
    commits.delete();
    req_credit_due.delete();
    wd_credit_due.delete();
    req_credits_held    = 0;
    wd_credits_held     = 0;
    req_credits_initial = memory_req_credits;
    credit_wait         = memory_credit_start;
    wd_credits_initial  = memory_wd_credits;
    rd_credits          = 0;
    rd_credits_total    = 0;
    beats_sent          = 0;
    sending             = 0;
    for (int tag = 0; tag < 32; tag++) begin
      read_tag_live[tag]  = 0;
      write_tag_live[tag] = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clocked behaviour
  // ---------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_memory();
      mem_req_credit <= 0;
      mem_wd_credit  <= 0;
      mem_rd_valid   <= 0;
      mem_rd_data    <= '0;
      mem_rd_last    <= 0;
      mem_rd_tag     <= '0;
      rd_final       <= 0;
      memory_pending  = 0;
    end else begin
      bit give_req;
      bit give_wd;
      give_req = 0;
      give_wd  = 0;

      // Transfers at this edge use credits granted at earlier edges
      if (mem_req_valid) begin
        if (req_credits_held == 0)
          tb_error("memory: request sent without a request credit");
        else
          req_credits_held--;
        take_request();
        req_credit_due.push_back(cycle + 2);
      end
      if (mem_wd_valid) begin
        if (wd_credits_held == 0)
          tb_error("memory: write beat sent without a write-data credit");
        else
          wd_credits_held--;
        take_beat();
      end
      if (mem_req_credit)
        req_credits_held++;
      if (mem_wd_credit)
        wd_credits_held++;

      // A read's tag stays live until the last beat sent for it has been
      // taken, whatever its last flag says
      if (mem_rd_valid) begin
        tb_trace($sformatf("memory rd tag %0d last %0d", mem_rd_tag, mem_rd_last));
        beats_sent++;
        if (rd_final) begin
          read_tag_live[mem_rd_tag] = 0;
          foreach (commits[i])
            commits[i].reads_ahead[mem_rd_tag] = 0;
        end
      end
      commit_writes();

      if (mem_rd_credit) begin
        rd_credits++;
        rd_credits_total++;
        if (rd_credits_total > RECEIVE_BEATS + beats_sent)
          tb_error($sformatf("memory: %0d read-data credits returned for %0d beats sent", rd_credits_total,
                             beats_sent));
      end

      // Credit returns start after the block's first read-data credit
      if (rd_credits_total == 0)
        ;
      else if (credit_wait > 0)
        credit_wait--;
      else if (req_credits_initial > 0) begin
        req_credits_initial--;
        give_req = 1;
      end else if (!memory_hold_req_credits && req_credit_due.size() > 0 && req_credit_due[0] <= cycle) begin
        void'(req_credit_due.pop_front());
        give_req = 1;
      end
      if (rd_credits_total == 0 || credit_wait > 0)
        ;
      else if (wd_credits_initial > 0) begin
        wd_credits_initial--;
        give_wd = 1;
      end else if (!memory_hold_wd_credits && wd_credit_due.size() > 0 && wd_credit_due[0] <= cycle) begin
        void'(wd_credit_due.pop_front());
        give_wd = 1;
      end
      mem_req_credit <= give_req;
      mem_wd_credit  <= give_wd;

      // Read data, one tag at a time, one beat per read-data credit
      if (!sending && !memory_hold_read_data) begin
        int index;
        index = pick_read();
        if (index >= 0) begin
          current = reads[index];
          reads.delete(index);
          sending = 1;
          beat    = 0;
          frame_line();
        end
      end
      if (sending && rd_credits > 0 && !memory_hold_read_data) begin
        rd_credits--;
        mem_rd_valid <= 1;
        mem_rd_data  <= current.beats[beat < 4 ? beat : 3];
        mem_rd_last  <= last_flag(beat);
        mem_rd_tag   <= current.tag;
        rd_final     <= beat == line_beats - 1;
        beat++;
        if (beat == line_beats)
          sending = 0;
        memory_last_activity = cycle;
      end else
        mem_rd_valid <= 0;

      memory_pending   = reads.size() + writes.size() + commits.size() + sending;
      block_wd_credits  = wd_credits_held;
      block_req_credits = req_credits_held;
      memory_rd_credits = rd_credits;
    end
  end

  // The link is quiet while rst_core_n is low, judged from the third edge
  int reset_edges = 0;

  always @(posedge clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges > 2 && (mem_req_valid || mem_wd_valid || mem_rd_credit))
      tb_error($sformatf("memory link active during reset: mem_req_valid %0d mem_wd_valid %0d mem_rd_credit %0d",
                         mem_req_valid, mem_wd_valid, mem_rd_credit));
  end

endmodule

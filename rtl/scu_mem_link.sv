// =============================================================================
// scu_mem_link.sv     Memory link credits, requests and beat buffers
// =============================================================================

module scu_mem_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_done,

  // Memory link pins
  output logic        mem_req_valid,
  output logic [26:0] mem_req_addr,
  output logic        mem_req_write,
  output logic [4:0]  mem_req_tag,
  input  logic        mem_req_credit,
  output logic        mem_wd_valid,
  output logic [71:0] mem_wd_data,
  output logic        mem_wd_last,
  input  logic        mem_wd_credit,
  input  logic        mem_rd_valid,
  input  logic [71:0] mem_rd_data,
  input  logic        mem_rd_last,
  input  logic [4:0]  mem_rd_tag,
  output logic        mem_rd_credit,

  // Read request from the decision
  input  logic        rd_req_valid,
  input  logic [26:0] rd_req_addr,
  input  logic [4:0]  rd_req_tag,
  output logic        mem_room,

  // Receive buffer head to global bus
  output logic        rx_valid,
  output logic [71:0] rx_data,
  output logic        rx_last,
  output logic [4:0]  rx_tag,
  input  logic        rx_pop,

  // Write beats from global bus
  input  logic        wr_valid,
  input  logic [71:0] wr_data,
  input  logic        wr_last,
  input  logic [4:0]  wr_entry,
  input  logic [26:0] wr_addr,
  output logic        wr_ready,

  // Room for a whole line, and four beats set aside for an accepted write
  input  logic        wd_reserve,
  output logic        wd_room,

  // Write completion
  output logic        wr_done_valid,
  output logic [4:0]  wr_done_entry,

  output logic        voter_error,

  // Framing check: a beat whose last flag disagrees with its position
  output logic        frame_error
);

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  logic       req_credit_in;
  logic       wd_credit_in;
  logic [4:0] req_credits;
  logic [4:0] wd_credits;
  logic [5:0] wd_space;
  logic [4:0] rd_owed;
  logic       initial_sent;
  logic [4:0] req_credits_next;
  logic [4:0] wd_credits_next;
  logic [5:0] wd_space_next;
  logic [4:0] rd_owed_next;
  logic       initial_sent_next;
  logic       req_send;
  logic       wd_send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_credit_in <= 1'b0;
      wd_credit_in  <= 1'b0;
      mem_rd_credit <= 1'b0;
    end else begin
      req_credit_in <= mem_req_credit;
      wd_credit_in  <= mem_wd_credit;
      mem_rd_credit <= rd_owed != 5'd0;
    end
  end

  // The receive buffer's 8 slots are offered once the directory is clear.
  // wd_space counts the beats that the link can take without waiting: the
  // write-data credits held and the three beat registers of the write path,
  // less four for each accepted write whose beats have not arrived. A write
  // is accepted only with room for its whole line, so its beats never wait
  // at the global bus, whatever number of credits memory grants.
  assign initial_sent_next = initial_sent || init_done;
  assign req_credits_next  = req_credits + 5'(req_credit_in) - 5'(req_send);
  assign wd_credits_next   = wd_credits + 5'(wd_credit_in) - 5'(wd_send);
  assign wd_space_next     = wd_space + 6'(wd_credit_in) - (wd_reserve ? 6'd4 : 6'd0);
  assign wd_room           = wd_space >= 6'd4;
  assign rd_owed_next      = rd_owed + ((init_done && !initial_sent) ? 5'd8 : 5'd0) + 5'(rx_pop) - 5'(rd_owed != 5'd0);

  scu_tmr_reg #(.WIDTH(22), .RESET_VALUE(22'(3) << 16)) u_credits (
    .clk      (clk),
    .rst_n    (rst_n),
    .d        ({wd_space_next, initial_sent_next, rd_owed_next, wd_credits_next, req_credits_next}),
    .q        ({wd_space, initial_sent, rd_owed, wd_credits, req_credits}),
    .mismatch (voter_error)
  );

  // ---------------------------------------------------------------------------
  // Request queue and request register
  // ---------------------------------------------------------------------------

  logic [26:0] queue_addr [2];
  logic [4:0]  queue_tag  [2];
  logic [1:0]  queue_count;
  logic        queue_read;
  logic        queue_write;
  logic        queue_push;
  logic        queue_pop;
  logic        write_wants;
  logic        direct;
  logic        send_write;
  logic        send_queue;
  logic        send_direct;
  logic [26:0] write_addr;
  logic [4:0]  write_tag;
  logic        req_clock;
  logic [26:0] next_req_addr;
  logic [4:0]  next_req_tag;
  logic [1:0]  write_ahead;
  logic        addr_due;

  // A read goes straight to the pin register when nothing older waits and a
  // credit is held. This path sets the latency of an uncontended miss.
  // Requests leave in decision order: a write waits for the reads queued
  // before it, because one of them can be its own entry's read of the line.
  assign direct      = (req_credits != 5'd0) && (queue_count == 2'd0) && !write_wants;
  assign send_write  = (req_credits != 5'd0) && write_wants && (write_ahead == 2'd0) && !addr_due;
  assign send_queue  = (req_credits != 5'd0) && (queue_count != 2'd0) && !(write_wants && (write_ahead == 2'd0));
  assign send_direct = rd_req_valid && direct;
  assign req_send    = send_write || send_queue || send_direct;
  assign queue_push  = rd_req_valid && !direct;
  assign queue_pop   = send_queue;
  assign mem_room    = queue_count != 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read  <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_push) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_queue
    logic slot_clock;
    logic [26:0] addr_q;
    logic [4:0]  tag_q;

    scu_clock_gate u_cg_slot (
      .clk       (clk),
      .enable    (queue_push && (queue_write == 1'(slot))),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      addr_q <= rd_req_addr;
      tag_q  <= rd_req_tag;
    end

    assign queue_addr[slot] = addr_q;
    assign queue_tag[slot]  = tag_q;
  end

  always_comb begin
    if (send_write) begin
      next_req_addr = write_addr;
      next_req_tag  = write_tag;
    end else if (send_queue) begin
      next_req_addr = queue_addr[queue_read];
      next_req_tag  = queue_tag[queue_read];
    end else begin
      next_req_addr = rd_req_addr;
      next_req_tag  = rd_req_tag;
    end
  end

  scu_clock_gate u_cg_req (
    .clk       (clk),
    .enable    (req_send),
    .scan_en   (scan_en),
    .gated_clk (req_clock)
  );

  always_ff @(posedge req_clock) begin
    mem_req_addr  <= next_req_addr;
    mem_req_tag   <= next_req_tag;
    mem_req_write <= send_write;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
    end else begin
      mem_req_valid <= req_send;
    end
  end

  // ---------------------------------------------------------------------------
  // Write path
  // ---------------------------------------------------------------------------

  // A line's first beat is taken at once and held in the beat register,
  // with mem_wd_valid low, until its write request has left, so the global
  // bus never waits on a request credit with a beat half moved. The line's
  // address arrives from the table in the next cycle. Later beats wait in
  // the beat register and two staging registers for write-data credits. The
  // next line's first beat is taken once the last beat has been sent.
  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_REQUEST,
    WRITE_DATA
  } write_state_t;

  write_state_t write_state;
  logic         write_clock;
  logic         write_tag_clock;
  logic         wd_clock;
  logic         beat_held;
  logic         line_in;
  logic         wr_take;
  logic         pin_load;
  logic         pin_from_stage;
  logic [71:0]  pin_data;
  logic         pin_last;
  logic         sent_last;
  logic [71:0]  stage_data [2];
  logic [1:0]   stage_last;
  logic [1:0]   stage_count;
  logic         stage_read;
  logic         stage_write;
  logic         stage_push;
  logic         stage_pop;

  assign write_wants = write_state == WRITE_REQUEST;
  assign wr_ready    = (write_state == WRITE_IDLE)
                     || ((write_state == WRITE_DATA) && !line_in && (stage_count != 2'd2));
  assign wr_take     = wr_valid && wr_ready;

  // The beat register loads from staging first, then from the bus
  assign pin_from_stage = stage_count != 2'd0;
  assign pin_load       = !beat_held && (pin_from_stage || wr_take);
  assign stage_pop      = pin_load && pin_from_stage;
  assign stage_push     = wr_take && (beat_held || pin_from_stage);
  assign pin_data       = pin_from_stage ? stage_data[stage_read] : wr_data;
  assign pin_last       = pin_from_stage ? stage_last[stage_read] : wr_last;

  assign wd_send   = (write_state == WRITE_DATA) && (wd_credits != 5'd0) && (beat_held || pin_load);
  assign sent_last = beat_held ? mem_wd_last : pin_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
      beat_held   <= 1'b0;
      line_in     <= 1'b0;
    end else begin
      beat_held <= (beat_held || pin_load) && !wd_send;
      if (wr_take && wr_last) begin
        line_in <= 1'b1;
      end
      case (write_state)
        WRITE_IDLE: begin
          if (wr_take) begin
            write_state <= WRITE_REQUEST;
          end
        end
        WRITE_REQUEST: begin
          if (send_write) begin
            write_state <= WRITE_DATA;
          end
        end
        default: begin
          if (wd_send && sent_last) begin
            write_state <= WRITE_IDLE;
            line_in     <= 1'b0;
          end
        end
      endcase
    end
  end

  // Staging registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_count <= '0;
      stage_read  <= 1'b0;
      stage_write <= 1'b0;
    end else begin
      stage_count <= stage_count + 2'(stage_push) - 2'(stage_pop);
      if (stage_push) begin
        stage_write <= !stage_write;
      end
      if (stage_pop) begin
        stage_read <= !stage_read;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_stage
    logic        stage_clock;
    logic [71:0] data_q;
    logic        last_q;

    scu_clock_gate u_cg_stage (
      .clk       (clk),
      .enable    (stage_push && (stage_write == 1'(slot))),
      .scan_en   (scan_en),
      .gated_clk (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      data_q <= wr_data;
      last_q <= wr_last;
    end

    assign stage_data[slot] = data_q;
    assign stage_last[slot] = last_q;
  end

  // reads queued before the write, counting one pushed in its first cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ahead <= '0;
    end else if ((write_state == WRITE_IDLE) && wr_take) begin
      write_ahead <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end else if (queue_pop && (write_ahead != 2'd0)) begin
      write_ahead <= write_ahead - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_due <= 1'b0;
    end else begin
      addr_due <= (write_state == WRITE_IDLE) && wr_take;
    end
  end

  scu_clock_gate u_cg_write (
    .clk       (clk),
    .enable    (addr_due),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_addr <= wr_addr;
  end

  scu_clock_gate u_cg_write_tag (
    .clk       (clk),
    .enable    ((write_state == WRITE_IDLE) && wr_take),
    .scan_en   (scan_en),
    .gated_clk (write_tag_clock)
  );

  always_ff @(posedge write_tag_clock) begin
    write_tag <= wr_entry;
  end

  scu_clock_gate u_cg_wd (
    .clk       (clk),
    .enable    (pin_load),
    .scan_en   (scan_en),
    .gated_clk (wd_clock)
  );

  always_ff @(posedge wd_clock) begin
    mem_wd_data <= pin_data;
    mem_wd_last <= pin_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wd_valid <= 1'b0;
    end else begin
      mem_wd_valid <= wd_send;
    end
  end

  assign wr_done_valid = mem_wd_valid && mem_wd_last;
  assign wr_done_entry = write_tag;

  // ---------------------------------------------------------------------------
  // Receive buffer
  // ---------------------------------------------------------------------------

  // Beats land straight from the pins; the credits returned to memory keep
  // the buffer from overflowing. Memory returns a read as four consecutive
  // beats of one tag, so every line starts in slot 0 or 4 and its last beat
  // is found by position. The tag is kept once per line start and copied to
  // head_tag as the first beat leaves, because the credit of that beat lets
  // the next line overwrite it.
  logic [71:0] rx_slot_data [8];
  logic [4:0]  rx_line_tag  [2];
  logic [4:0]  head_tag;
  logic        head_clock;
  logic [2:0]  rx_write;
  logic [2:0]  rx_read;
  logic [3:0]  rx_count;

  // Each slot and line tag is gated on the registered write pointer alone,
  // and mem_rd_valid stays a data enable inside the gated clock, so that no
  // link input reaches a gate enable in its arrival cycle. Synthesis must not
  // infer a second gate from that data enable.
  for (genvar slot = 0; slot < 8; slot++) begin : g_rx
    logic        slot_clock;
    logic [71:0] data_q;

    scu_clock_gate u_cg_slot (
      .clk       (clk),
      .enable    (rx_write == 3'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (mem_rd_valid) begin
        data_q <= mem_rd_data;
      end
    end

    assign rx_slot_data[slot] = data_q;
  end

  for (genvar line = 0; line < 2; line++) begin : g_rx_line
    logic       line_clock;
    logic [4:0] tag_q;

    scu_clock_gate u_cg_line (
      .clk       (clk),
      .enable    (rx_write == 3'(4 * line)),
      .scan_en   (scan_en),
      .gated_clk (line_clock)
    );

    always_ff @(posedge line_clock) begin
      if (mem_rd_valid) begin
        tag_q <= mem_rd_tag;
      end
    end

    assign rx_line_tag[line] = tag_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_write <= '0;
      rx_read  <= '0;
      rx_count <= '0;
    end else begin
      if (mem_rd_valid) begin
        rx_write <= rx_write + 3'd1;
      end
      if (rx_pop) begin
        rx_read <= rx_read + 3'd1;
      end
      rx_count <= rx_count + 4'(mem_rd_valid) - 4'(rx_pop);
    end
  end

  scu_clock_gate u_cg_head (
    .clk       (clk),
    .enable    (rx_pop && (rx_read[1:0] == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_tag <= rx_line_tag[rx_read[2]];
  end

  // Framing check. The last flag and the valid of each beat are taken into
  // edge registers. One cycle later rx_write has moved on by that beat, so
  // the beat was the fourth of its line exactly when rx_write[1:0] is 0
  // again, and only then may its last flag be set. The link keeps framing
  // by count; only the reset brings it back into step.
  logic rd_last_q;
  logic rd_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_last_q  <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      rd_last_q  <= mem_rd_last;
      rd_valid_q <= mem_rd_valid;
    end
  end

  assign frame_error = rd_valid_q && (rd_last_q != (rx_write[1:0] == 2'd0));

  assign rx_valid = rx_count != 4'd0;
  assign rx_data  = rx_slot_data[rx_read];
  assign rx_last  = rx_read[1:0] == 2'd3;
  assign rx_tag   = (rx_read[1:0] == 2'd0) ? rx_line_tag[rx_read[2]] : head_tag;

endmodule

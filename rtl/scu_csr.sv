// =============================================================================
// scu_csr.sv          AXI4-Lite control registers, error counters and log
// =============================================================================

module scu_csr
  import scu_pkg::*;
(
  input  logic              clk_core,
  input  logic              clk_axi,
  input  logic              rst_status_n,
  input  logic              rst_axi_n,
  input  logic              test_mode,
  input  logic              scan_en,

  // AXI4-Lite slave
  input  logic [11:0]       axi_awaddr,
  input  logic              axi_awvalid,
  output logic              axi_awready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  input  logic              axi_wvalid,
  output logic              axi_wready,
  output logic [1:0]        axi_bresp,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  input  logic [11:0]       axi_araddr,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic              irq_err,

  // Fabric status
  input  logic              init_done,
  input  logic              filter_ce,
  input  logic              filter_ue,
  input  logic [9:0]        filter_ue_set,
  input  logic              c0_buf_ce,
  input  logic              c0_buf_ue,
  input  logic [ADDR_W-1:0] c0_buf_ue_addr,
  input  logic              c1_buf_ce,
  input  logic              c1_buf_ue,
  input  logic [ADDR_W-1:0] c1_buf_ue_addr,
  input  logic [2:0]        c0_proto_events,
  input  logic [2:0]        c1_proto_events,
  input  logic              voter_mismatch,
  input  logic              frame_error,

  // Fabric controls
  output logic              scrub_enable,
  output logic [1:0]        inject_filter,
  output logic [1:0]        inject_buffer
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_INJECT       = 12'h00C;
  localparam logic [11:0] REG_CLEAR        = 12'h010;
  localparam logic [11:0] REG_FILTER_CE    = 12'h020;
  localparam logic [11:0] REG_FILTER_UE    = 12'h024;
  localparam logic [11:0] REG_BUFFER_CE    = 12'h028;
  localparam logic [11:0] REG_BUFFER_UE    = 12'h02C;
  localparam logic [11:0] REG_VOTER_COUNT  = 12'h030;
  localparam logic [11:0] REG_PROTO_COUNT  = 12'h034;
  localparam logic [11:0] REG_ERR_LOG_ADDR = 12'h040;
  localparam logic [11:0] REG_ERR_LOG_INFO = 12'h044;

  localparam logic [31:0] BLOCK_ID    = 32'h5343_5501;
  localparam logic [1:0]  CTRL_RESET  = 2'b11;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  localparam logic [1:0]  SOURCE_FILTER  = 2'd0;
  localparam logic [1:0]  SOURCE_BUFFER0 = 2'd1;
  localparam logic [1:0]  SOURCE_BUFFER1 = 2'd2;
  localparam logic [1:0]  SOURCE_LINK    = 2'd3;

  function automatic logic mapped(input logic [11:0] addr);
    case (addr)
      REG_ID, REG_CTRL, REG_STATUS, REG_INJECT, REG_CLEAR,
      REG_FILTER_CE, REG_FILTER_UE, REG_BUFFER_CE, REG_BUFFER_UE,
      REG_VOTER_COUNT, REG_PROTO_COUNT, REG_ERR_LOG_ADDR, REG_ERR_LOG_INFO: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // AXI reset
  // ---------------------------------------------------------------------------

  logic axi_sync_n;
  logic axi_rst_n;

  // Assertion is synchronized as well as release, so the port's registers
  // only ever reset just after a clk_axi edge.
  scu_sync #(.RESET_VALUE(1'b0)) u_axi_reset_sync (
    .clk   (clk_axi),
    .rst_n (1'b1),
    .d     (rst_axi_n),
    .q     (axi_sync_n)
  );

  assign axi_rst_n = test_mode ? rst_axi_n : axi_sync_n;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        arready_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:2] aw_word_q;
  logic [11:0] aw_addr;
  logic [3:0]  wdata_q;
  logic        wstrb_q;
  logic [11:2] ar_word_q;
  logic [11:0] ar_addr;

  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic        read_clk;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_go;
  logic        read_go;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;

  logic        write_mapped;
  logic        read_mapped;
  logic [31:0] read_value;
  logic [3:0]  inject_toggle;
  logic        clear_toggle;

  logic [1:0]  ctrl_q;
  logic        irq_q;
  logic [3:0]  inject_level;
  logic        clear_level;

  logic [3:0]  inject_seen;
  logic [3:0]  inject_pulse;
  logic        clear_seen;
  logic        clear_pulse;

  logic              filter_ce_q;
  logic              filter_ue_q;
  logic [9:0]        filter_ue_set_q;
  logic [1:0]        buf_ce_q;
  logic [1:0]        buf_ue_q;
  logic [ADDR_W-1:0] buf0_ue_addr_q;
  logic [ADDR_W-1:0] buf1_ue_addr_q;
  logic [3:0]        proto_q;
  logic              voter_q;
  logic              init_q;

  logic [15:0] filter_ce_count;
  logic [15:0] filter_ue_count;
  logic [15:0] buffer_ce_count;
  logic [15:0] buffer_ue_count;
  logic [15:0] voter_count;
  logic [15:0] proto_count;
  logic        frame_flag;
  logic        frame_event;

  logic              filter_set_clk;
  logic              buf0_addr_clk;
  logic              buf1_addr_clk;
  logic              log_clk;
  logic              log_load;
  logic              log_valid;
  logic [ADDR_W-1:0] log_addr;
  logic [1:0]        log_source;

  // ---------------------------------------------------------------------------
  // Write channels
  // ---------------------------------------------------------------------------

  assign aw_take  = axi_awvalid && awready_q;
  assign w_take   = axi_wvalid && wready_q;
  assign write_go = aw_held && w_held && !bvalid_q;

  assign aw_held_next = aw_take || (aw_held && !write_go);
  assign w_held_next  = w_take || (w_held && !write_go);

  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      bvalid_q  <= 1'b0;
      bresp_q   <= RESP_OKAY;
    end else begin
      aw_held   <= aw_held_next;
      w_held    <= w_held_next;
      awready_q <= !aw_held_next;
      wready_q  <= !w_held_next;
      if (write_go) begin
        bvalid_q <= 1'b1;
        bresp_q  <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  scu_clock_gate u_cg_aw (
    .clk       (clk_axi),
    .enable    (aw_take),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_word_q <= axi_awaddr[11:2];
  end

  scu_clock_gate u_cg_w (
    .clk       (clk_axi),
    .enable    (w_take),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    wdata_q <= axi_wdata[3:0];
    wstrb_q <= axi_wstrb[0];
  end

  assign aw_addr      = {aw_word_q, 2'b00};
  assign write_mapped = mapped(aw_addr);

  // Every writable field sits in byte lane 0, and registers are word aligned.
  logic unused_write_bits;
  assign unused_write_bits = ^{axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[31:4], axi_wstrb[3:1]};

  assign inject_toggle = (write_go && aw_addr == REG_INJECT && wstrb_q) ? wdata_q[3:0] : 4'b0000;
  assign clear_toggle  = write_go && aw_addr == REG_CLEAR && wstrb_q && wdata_q[0];

  // Control register
  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ctrl_q <= CTRL_RESET;
    end else if (write_go && aw_addr == REG_CTRL && wstrb_q) begin
      ctrl_q <= wdata_q[1:0];
    end
  end

  // Command levels stay under the status reset, so an AXI reset alone
  // neither issues nor loses a command.
  always_ff @(posedge clk_axi or negedge rst_status_n) begin
    if (!rst_status_n) begin
      inject_level <= 4'b0000;
      clear_level  <= 1'b0;
    end else begin
      inject_level <= inject_level ^ inject_toggle;
      clear_level  <= clear_level ^ clear_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Read channels
  // ---------------------------------------------------------------------------

  assign ar_take = axi_arvalid && arready_q;
  assign read_go = ar_held && !rvalid_q;

  assign ar_held_next = ar_take || (ar_held && !read_go);

  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ar_held   <= 1'b0;
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
    end else begin
      ar_held   <= ar_held_next;
      arready_q <= !ar_held_next;
      if (read_go) begin
        rvalid_q <= 1'b1;
      end else if (axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  scu_clock_gate u_cg_ar (
    .clk       (clk_axi),
    .enable    (ar_take),
    .scan_en   (scan_en),
    .gated_clk (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_word_q <= axi_araddr[11:2];
  end

  // Read data
  scu_clock_gate u_cg_read (
    .clk       (clk_axi),
    .enable    (read_go),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      rresp_q <= RESP_OKAY;
      rdata_q <= '0;
    end else begin
      rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      rdata_q <= read_value;
    end
  end

  assign ar_addr     = {ar_word_q, 2'b00};
  assign read_mapped = mapped(ar_addr);

  // Counters and the log are read straight from clk_core. The clocks share
  // rising edges, so these are single-cycle clk_core paths, and every source
  // is on a reset that changes it only at a clock edge.
  always_comb begin
    read_value = '0;
    case (ar_addr)
      REG_ID:           read_value = BLOCK_ID;
      REG_CTRL:         read_value = {30'd0, ctrl_q};
      REG_STATUS:       read_value = {29'd0, irq_q, log_valid, init_q};
      REG_INJECT:       read_value = {28'd0, inject_level};
      REG_CLEAR:        read_value = {31'd0, clear_level};
      REG_FILTER_CE:    read_value = {16'd0, filter_ce_count};
      REG_FILTER_UE:    read_value = {16'd0, filter_ue_count};
      REG_BUFFER_CE:    read_value = {16'd0, buffer_ce_count};
      REG_BUFFER_UE:    read_value = {16'd0, buffer_ue_count};
      REG_VOTER_COUNT:  read_value = {16'd0, voter_count};
      REG_PROTO_COUNT:  read_value = {16'd0, proto_count};
      REG_ERR_LOG_ADDR: read_value = {{(32-ADDR_W){1'b0}}, log_addr};
      REG_ERR_LOG_INFO: read_value = {29'd0, log_source, log_valid};
      default:          read_value = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Interrupt and outputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= log_valid && ctrl_q[1];
    end
  end

  assign axi_awready  = awready_q;
  assign axi_wready   = wready_q;
  assign axi_bvalid   = bvalid_q;
  assign axi_bresp    = bresp_q;
  assign axi_arready  = arready_q;
  assign axi_rvalid   = rvalid_q;
  assign axi_rresp    = rresp_q;
  assign axi_rdata    = rdata_q;
  assign irq_err      = irq_q;
  assign scrub_enable = ctrl_q[0];

  // ---------------------------------------------------------------------------
  // Command edges on clk_core
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_status_n) begin
    if (!rst_status_n) begin
      inject_seen  <= 4'b0000;
      inject_pulse <= 4'b0000;
      clear_seen   <= 1'b0;
      clear_pulse  <= 1'b0;
    end else begin
      inject_seen  <= inject_level;
      inject_pulse <= inject_level ^ inject_seen;
      clear_seen   <= clear_level;
      clear_pulse  <= clear_level ^ clear_seen;
    end
  end

  assign inject_filter = inject_pulse[1:0];
  assign inject_buffer = inject_pulse[3:2];

  // ---------------------------------------------------------------------------
  // Event inputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_status_n) begin
    if (!rst_status_n) begin
      filter_ce_q <= 1'b0;
      filter_ue_q <= 1'b0;
      buf_ce_q    <= 2'b00;
      buf_ue_q    <= 2'b00;
      proto_q     <= 4'd0;
      voter_q     <= 1'b0;
      init_q      <= 1'b0;
    end else begin
      filter_ce_q <= filter_ce;
      filter_ue_q <= filter_ue;
      buf_ce_q    <= {c1_buf_ce, c0_buf_ce};
      buf_ue_q    <= {c1_buf_ue, c0_buf_ue};
      proto_q     <= 4'(c0_proto_events) + 4'(c1_proto_events);
      voter_q     <= voter_mismatch;
      init_q      <= init_done;
    end
  end

  scu_clock_gate u_cg_filter_set (
    .clk       (clk_core),
    .enable    (filter_ue),
    .scan_en   (scan_en),
    .gated_clk (filter_set_clk)
  );

  always_ff @(posedge filter_set_clk) begin
    filter_ue_set_q <= filter_ue_set;
  end

  scu_clock_gate u_cg_buf0_addr (
    .clk       (clk_core),
    .enable    (c0_buf_ue),
    .scan_en   (scan_en),
    .gated_clk (buf0_addr_clk)
  );

  always_ff @(posedge buf0_addr_clk) begin
    buf0_ue_addr_q <= c0_buf_ue_addr;
  end

  scu_clock_gate u_cg_buf1_addr (
    .clk       (clk_core),
    .enable    (c1_buf_ue),
    .scan_en   (scan_en),
    .gated_clk (buf1_addr_clk)
  );

  always_ff @(posedge buf1_addr_clk) begin
    buf1_ue_addr_q <= c1_buf_ue_addr;
  end

  // ---------------------------------------------------------------------------
  // Memory link framing
  // ---------------------------------------------------------------------------

  // The flag holds a framing error until CLEAR or the reset. Only its rising
  // edge is an event, so a link out of step counts once and not on every
  // line.
  assign frame_event = frame_error && !frame_flag;

  always_ff @(posedge clk_core or negedge rst_status_n) begin
    if (!rst_status_n) begin
      frame_flag <= 1'b0;
    end else if (clear_pulse) begin
      frame_flag <= 1'b0;
    end else if (frame_error) begin
      frame_flag <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  scu_event_counter u_filter_ce_count (
    .clk       (clk_core),
    .rst_n     (rst_status_n),
    .scan_en   (scan_en),
    .clear     (clear_pulse),
    .increment ({1'b0, filter_ce_q}),
    .count     (filter_ce_count)
  );

  scu_event_counter u_filter_ue_count (
    .clk       (clk_core),
    .rst_n     (rst_status_n),
    .scan_en   (scan_en),
    .clear     (clear_pulse),
    .increment ({1'b0, filter_ue_q}),
    .count     (filter_ue_count)
  );

  scu_event_counter u_buffer_ce_count (
    .clk       (clk_core),
    .rst_n     (rst_status_n),
    .scan_en   (scan_en),
    .clear     (clear_pulse),
    .increment ({1'b0, buf_ce_q[0]} + {1'b0, buf_ce_q[1]}),
    .count     (buffer_ce_count)
  );

  scu_event_counter u_buffer_ue_count (
    .clk       (clk_core),
    .rst_n     (rst_status_n),
    .scan_en   (scan_en),
    .clear     (clear_pulse),
    .increment ({1'b0, buf_ue_q[0]} + {1'b0, buf_ue_q[1]}),
    .count     (buffer_ue_count)
  );

  scu_event_counter u_voter_count (
    .clk       (clk_core),
    .rst_n     (rst_status_n),
    .scan_en   (scan_en),
    .clear     (clear_pulse),
    .increment ({1'b0, voter_q}),
    .count     (voter_count)
  );

  // Up to 14 events of the local buses and a framing event in one cycle
  scu_event_counter #(.INC_WIDTH(4)) u_proto_count (
    .clk       (clk_core),
    .rst_n     (rst_status_n),
    .scan_en   (scan_en),
    .clear     (clear_pulse),
    .increment (proto_q + 4'(frame_event)),
    .count     (proto_count)
  );

  // ---------------------------------------------------------------------------
  // Error log
  // ---------------------------------------------------------------------------

  assign log_load = clear_pulse || (!log_valid && (filter_ue_q || buf_ue_q != 2'b00 || frame_event));

  scu_clock_gate u_cg_log (
    .clk       (clk_core),
    .enable    (log_load),
    .scan_en   (scan_en),
    .gated_clk (log_clk)
  );

  // First uncorrectable error, filter before buffer 0 before buffer 1 before
  // a framing error of the memory link, which logs no address
  always_ff @(posedge log_clk or negedge rst_status_n) begin
    if (!rst_status_n) begin
      log_valid  <= 1'b0;
      log_addr   <= '0;
      log_source <= SOURCE_FILTER;
    end else if (clear_pulse) begin
      log_valid  <= 1'b0;
      log_addr   <= '0;
      log_source <= SOURCE_FILTER;
    end else if (!log_valid) begin
      if (filter_ue_q) begin
        log_valid  <= 1'b1;
        log_addr   <= {{(ADDR_W-10){1'b0}}, filter_ue_set_q};
        log_source <= SOURCE_FILTER;
      end else if (buf_ue_q[0]) begin
        log_valid  <= 1'b1;
        log_addr   <= buf0_ue_addr_q;
        log_source <= SOURCE_BUFFER0;
      end else if (buf_ue_q[1]) begin
        log_valid  <= 1'b1;
        log_addr   <= buf1_ue_addr_q;
        log_source <= SOURCE_BUFFER1;
      end else if (frame_event) begin
        log_valid  <= 1'b1;
        log_addr   <= '0;
        log_source <= SOURCE_LINK;
      end
    end
  end

endmodule

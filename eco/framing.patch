diff -u a/rtl/scu.sv b/rtl/scu.sv
--- a/rtl/scu.sv
+++ b/rtl/scu.sv
@@ -1876,6 +1876,8 @@
     .scrub_corrected (scrub_corrected)
   );
 
+  logic                                     frame_error;
+
   scu_mem_link u_mem_link (
     .clk            (clk_core),
     .rst_n          (core_rst_n),
@@ -1912,7 +1914,8 @@
     .wr_ready       (wr_ready),
     .wr_done_valid  (wr_done_valid),
     .wr_done_entry  (wr_done_entry),
-    .voter_error    (mem_link_voter_error)
+    .voter_error    (mem_link_voter_error),
+    .frame_error    (frame_error)
   );
 
   // ---------------------------------------------------------------------------
@@ -1967,6 +1970,7 @@
     .c0_proto_error (c0_proto_error),
     .c1_proto_error (c1_proto_error),
     .voter_mismatch (voter_mismatch),
+    .frame_error    (frame_error),
     .scrub_enable   (scrub_enable),
     .inject_filter  (inject_filter),
     .inject_buffer  (inject_buffer)
diff -u a/rtl/scu_csr.sv b/rtl/scu_csr.sv
--- a/rtl/scu_csr.sv
+++ b/rtl/scu_csr.sv
@@ -46,6 +46,7 @@
   input  logic              c0_proto_error,
   input  logic              c1_proto_error,
   input  logic              voter_mismatch,
+  input  logic              frame_error,
 
   // Fabric controls
   output logic              scrub_enable,
@@ -79,6 +80,7 @@
   localparam logic [1:0]  SOURCE_FILTER  = 2'd0;
   localparam logic [1:0]  SOURCE_BUFFER0 = 2'd1;
   localparam logic [1:0]  SOURCE_BUFFER1 = 2'd2;
+  localparam logic [1:0]  SOURCE_LINK    = 2'd3;
 
   function automatic logic mapped(input logic [11:0] addr);
     case (addr)
@@ -175,6 +177,8 @@
   logic [15:0] buffer_ue_count;
   logic [15:0] voter_count;
   logic [15:0] proto_count;
+  logic        frame_flag;
+  logic        frame_event;
 
   logic              filter_set_clk;
   logic              buf0_addr_clk;
@@ -451,6 +455,25 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Memory link framing
+  // ---------------------------------------------------------------------------
+
+  // The flag holds a framing error until CLEAR or the reset. Only its rising
+  // edge is an event, so a link out of step counts once and not on every
+  // line.
+  assign frame_event = frame_error && !frame_flag;
+
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      frame_flag <= 1'b0;
+    end else if (clear_pulse) begin
+      frame_flag <= 1'b0;
+    end else if (frame_error) begin
+      frame_flag <= 1'b1;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Counters
   // ---------------------------------------------------------------------------
 
@@ -504,7 +527,7 @@
     .rst_n     (rst_core_n),
     .scan_en   (scan_en),
     .clear     (clear_pulse),
-    .increment ({1'b0, proto_q[0]} + {1'b0, proto_q[1]}),
+    .increment ({1'b0, proto_q[0]} + {1'b0, proto_q[1]} + {1'b0, frame_event}),
     .count     (proto_count)
   );
 
@@ -512,7 +535,7 @@
   // Error log
   // ---------------------------------------------------------------------------
 
-  assign log_load = clear_pulse || (!log_valid && (filter_ue_q || buf_ue_q != 2'b00));
+  assign log_load = clear_pulse || (!log_valid && (filter_ue_q || buf_ue_q != 2'b00 || frame_event));
 
   scu_clock_gate u_cg_log (
     .clk       (clk_core),
@@ -521,7 +544,8 @@
     .gated_clk (log_clk)
   );
 
-  // First uncorrectable error, filter before buffer 0 before buffer 1
+  // First uncorrectable error, filter before buffer 0 before buffer 1 before
+  // a framing error of the memory link, which logs no address
   always_ff @(posedge log_clk or negedge rst_core_n) begin
     if (!rst_core_n) begin
       log_valid  <= 1'b0;
@@ -544,6 +568,10 @@
         log_valid  <= 1'b1;
         log_addr   <= buf1_ue_addr_q;
         log_source <= SOURCE_BUFFER1;
+      end else if (frame_event) begin
+        log_valid  <= 1'b1;
+        log_addr   <= '0;
+        log_source <= SOURCE_LINK;
       end
     end
   end
diff -u a/rtl/scu_mem_link.sv b/rtl/scu_mem_link.sv
--- a/rtl/scu_mem_link.sv
+++ b/rtl/scu_mem_link.sv
@@ -49,7 +49,10 @@
   output logic        wr_done_valid,
   output logic [4:0]  wr_done_entry,
 
-  output logic        voter_error
+  output logic        voter_error,
+
+  // Framing check: a beat whose last flag disagrees with its position
+  output logic        frame_error
 );
 
   // ---------------------------------------------------------------------------
@@ -346,9 +349,6 @@
   logic [2:0]  rx_write;
   logic [2:0]  rx_read;
   logic [3:0]  rx_count;
-  logic        unused_rd_last;
-
-  assign unused_rd_last = mem_rd_last;
 
   for (genvar slot = 0; slot < 8; slot++) begin : g_rx
     logic        slot_clock;
@@ -413,6 +413,26 @@
     head_tag <= rx_line_tag[rx_read[2]];
   end
 
+  // Framing check. The last flag and the valid of each beat are taken into
+  // edge registers. One cycle later rx_write has moved on by that beat, so
+  // the beat was the fourth of its line exactly when rx_write[1:0] is 0
+  // again, and only then may its last flag be set. The link keeps framing
+  // by count; only the reset brings it back into step.
+  logic rd_last_q;
+  logic rd_valid_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rd_last_q  <= 1'b0;
+      rd_valid_q <= 1'b0;
+    end else begin
+      rd_last_q  <= mem_rd_last;
+      rd_valid_q <= mem_rd_valid;
+    end
+  end
+
+  assign frame_error = rd_valid_q && (rd_last_q != (rx_write[1:0] == 2'd0));
+
   assign rx_valid = rx_count != 4'd0;
   assign rx_data  = rx_slot_data[rx_read];
   assign rx_last  = rx_read[1:0] == 2'd3;

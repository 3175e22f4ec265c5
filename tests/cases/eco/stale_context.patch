follow-burst patch with one context line that the frozen RTL does not have

--- a/rtl/lpc_regfile.sv
+++ b/rtl/lpc_regfile.sv
@@ -62,7 +62,7 @@
   input  logic [31:0]      readback_word
 );
 
-  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [7:0] REVISION = 8'd2;
   localparam logic [6:0] ENTRY_LIMIT = 7'(QUAL_ENTRIES - 1);
   localparam logic [31:0] ID_VALUE = {16'h4C50, 8'(QUAL_ENTRIES), REVISION};
 
--- a/rtl/lpc_trace_writer.sv
+++ b/rtl/lpc_trace_writer.sv
@@ -69,9 +69,14 @@
   logic [127:0]           side_word;
 
   logic       logged_write;
+  logic       logged_error;
+  logic       follow;
+  logic       follow_write;
   logic       write_en;
   logic       trigger_hit;
+  logic       count_done;
   logic       post_last;
+  logic       follow_last;
   logic       stop_hit;
   logic [7:0] post_left;
 
@@ -202,12 +207,27 @@
 
   // write enable
   assign logged_write = log_q & ~stopped;
-  assign write_en = logged_write;
+  assign logged_error = logged_write & (|class_word[6:0]);
+  assign follow_write = follow & write_cycle & ~stopped;
+  assign write_en = logged_write | follow_write;
+
+  // burst after a logged error
+  always_ff @(posedge clk) begin
+    if (!rst_q || cmd_restart) begin
+      follow <= 1'b0;
+    end else if (write_cycle) begin
+      follow <= logged_error;
+    end
+  end
 
   // trigger and post-trigger count
+  // A count that ends on a logged error leaves post_left at zero with the
+  // trace running, and the trace stops once the following burst is written.
   assign trigger_hit = trig_q & ~stopped & ~triggered;
   assign post_last = logged_write & triggered & (post_left == 8'd1);
-  assign stop_hit = (trigger_hit & (post_count == 8'd0)) | post_last;
+  assign count_done = (trigger_hit & (post_count == 8'd0)) | post_last;
+  assign follow_last = follow_write & triggered & (post_left == 8'd0);
+  assign stop_hit = (count_done & ~logged_error) | follow_last;
 
   always_ff @(posedge clk) begin
     if (trigger_hit) begin

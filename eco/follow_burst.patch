--- a/rtl/lpc_regfile.sv
+++ b/rtl/lpc_regfile.sv
@@ -62,7 +62,7 @@
   input  logic [31:0]      readback_word
 );
 
-  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [7:0] REVISION = 8'd2;
   localparam logic [6:0] ENTRY_LIMIT = 7'(QUAL_ENTRIES);
   localparam logic [31:0] ID_VALUE = {16'h4C50, 8'(QUAL_ENTRIES), REVISION};
 
--- a/rtl/lpc_trace_writer.sv
+++ b/rtl/lpc_trace_writer.sv
@@ -69,8 +69,13 @@
   logic [127:0]           side_word;
 
   logic       logged_write;
+  logic       logged_error;
+  logic       follow;
+  logic       follow_write;
   logic       write_en;
   logic       trigger_hit;
+  logic       post_done;
+  logic       post_step;
   logic       post_last;
   logic       stop_hit;
   logic [7:0] post_left;
@@ -207,18 +212,35 @@
                       first_half_word[71:64]};
 
   // write enable
+  // the burst after a logged error is written whatever its class or log
+  // decision, and it extends the run only if it is a logged error itself
   assign logged_write = log_q & ~stopped;
-  assign write_en = logged_write;
+  assign logged_error = logged_write & (|class_word[6:0]);
+  assign follow_write = follow & write_cycle & ~stopped;
+  assign write_en = logged_write | follow_write;
+
+  always_ff @(posedge clk) begin
+    if (!rst_q || cmd_restart) begin
+      follow <= 1'b0;
+    end else if (write_cycle) begin
+      follow <= logged_error;
+    end
+  end
 
   // trigger and post-trigger count
+  // a count that expires on a logged error leaves post_left at zero with the
+  // trace running, and the following burst stops it
   assign trigger_hit = trig_q & ~stopped & ~triggered;
-  assign post_last = logged_write & triggered & (post_left == 8'd1);
-  assign stop_hit = (trigger_hit & (post_count == 8'd0)) | post_last;
+  assign post_done = triggered & (post_left == 8'd0);
+  assign post_step = logged_write & triggered & ~post_done;
+  assign post_last = post_step & (post_left == 8'd1);
+  assign stop_hit = (((trigger_hit & (post_count == 8'd0)) | post_last) & ~logged_error)
+                  | (follow_write & post_done);
 
   always_ff @(posedge clk) begin
     if (trigger_hit) begin
       post_left <= post_count;
-    end else if (logged_write && triggered) begin
+    end else if (post_step) begin
       post_left <= post_left - 8'd1;
     end
   end

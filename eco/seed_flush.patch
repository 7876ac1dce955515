ECO of the seed queue's flush: the queue is emptied by the run control as it
stops an aborted run, not by the abort request, so an abort that finds the run
done leaves the queued seeds

--- a/rtl/lbist_ctrl.sv
+++ b/rtl/lbist_ctrl.sv
@@ -98,6 +98,7 @@
   logic         seed_available;
   logic [127:0] seed_head;
   logic [1:0]   seed_count;
+  logic         seed_flush;
   logic         prpg_load;
   logic         prpg_step;
   logic         drive_shift;
@@ -270,7 +271,7 @@
     .seed_ready(seed_ready),
     .seed_data(seed_data),
     .take(prpg_load),
-    .flush(abort),
+    .flush(seed_flush),
     .head_valid(seed_available),
     .head(seed_head),
     .count(seed_count)
@@ -295,6 +296,7 @@
     .schedule_error(schedule_error),
     .seed_available(seed_available),
     .seed_count(seed_count),
+    .seed_flush(seed_flush),
     .prpg_load(prpg_load),
     .prpg_step(prpg_step),
     .drive_shift(drive_shift),
--- a/rtl/run_control.sv
+++ b/rtl/run_control.sv
@@ -24,6 +24,7 @@
 
   input  logic        seed_available,
   input  logic [1:0]  seed_count,
+  output logic        seed_flush,
   output logic        prpg_load,
   output logic        prpg_step,
   output logic        drive_shift,
@@ -135,6 +136,10 @@
 
   assign setup_pattern = drive_pattern;
 
+  // The seed queue is emptied at the edge that sets aborted, so that an abort
+  // which finds the run already finishing leaves the queued seeds alone.
+  assign seed_flush = (state == STOP) & ~stop_wait;
+
   // Run sequence
   always_ff @(posedge clk) begin
     if (rst) begin

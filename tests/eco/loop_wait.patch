--- a/rtl/timing_est.sv
+++ b/rtl/timing_est.sv
@@ -111,6 +111,7 @@
   logic        drop_now;
   logic        unlock_now;
   logic        seed_previous;
+  logic        loop_wait;
 
   logic [15:0] sample_count;
   logic [16:0] timer;
@@ -349,6 +350,7 @@
       sts_loop_valid <= 1'b0;
       sts_loop_delay <= 7'd0;
       loop_mag <= 13'd0;
+      loop_wait <= 1'b1;
       sweep_start <= 1'b0;
       sweep_sample <= 16'd0;
       sweep_stop <= 1'b0;
@@ -357,6 +359,7 @@
       sts_ssb_event <= 1'b0;
       sts_ssb_pos <= 20'd0;
       sts_loop_valid <= 1'b0;
+      loop_wait <= 1'b1;
       sts_loop_delay <= 7'd0;
       loop_mag <= 13'd0;
       sweep_start <= 1'b0;
@@ -372,11 +375,16 @@
       if (decide & lock_now) begin
         sts_ssb_lock <= 1'b1;
       end
+      // the first sweep after a lock only primes the loop result
       if (decide & unlock_now) begin
         sts_ssb_lock <= 1'b0;
         sts_loop_valid <= 1'b0;
+        loop_wait <= 1'b1;
       end else if (loop_done & (state == STATE_LOCKED)) begin
-        sts_loop_valid <= 1'b1;
+        if (!loop_wait) begin
+          sts_loop_valid <= 1'b1;
+        end
+        loop_wait <= 1'b0;
         sts_loop_delay <= loop_lag;
         loop_mag <= loop_magnitude;
       end

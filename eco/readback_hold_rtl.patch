Readback mend: only a strobe that starts a step (an accepted one, once the FIFO is primed) holds a tail bank's direct read off
--- a/rtl/echo_bank.sv
+++ b/rtl/echo_bank.sv
@@ -12,7 +12,7 @@
   input  logic        rst_n,
   input  logic        scan_mode,
   input  logic        scan_en,
-  input  logic        strobe_c1,
+  input  logic        step_next,
   input  logic        step_c2,
   input  logic [1:0]  x_c2,
   input  logic        tail_err_valid,
@@ -466,8 +466,9 @@
 
   assign filter_match = step_c2 & request_pending & (~read_index == request_word);
 
-  // A direct read waits for strobe_c1 low, because a strobe there means a step read in the next cycle.
-  assign direct_read = request_pending & clear_done & (idle_count == 4'd8) & ~step_c2 & ~strobe_c1;
+  // A direct read waits for step_next low, because an accepted strobe there means a step read in the next
+  // cycle. A strobe that is not accepted starts no step and holds no read off.
+  assign direct_read = request_pending & clear_done & (idle_count == 4'd8) & ~step_c2 & ~step_next;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/rxdsp.sv
+++ b/rtl/rxdsp.sv
@@ -215,6 +215,11 @@
     .ev_too_close   (ev_too_close)
   );
 
+  // A registered strobe starts a step only once the FIFO is primed (the FIFO also refuses one that follows a
+  // step's cycle A, which the banks see on step_c2), so only such a strobe holds a tail bank's direct read off.
+  logic step_next;
+  assign step_next = strobe_c1 & primed;
+
   // Gain control
   agc u_agc (
     .clk            (dsp_clk),
@@ -396,7 +401,7 @@
       .rst_n           (dsp_reset_n),
       .scan_mode       (scan_mode),
       .scan_en         (scan_en),
-      .strobe_c1       (strobe_c1),
+      .step_next       (step_next),
       .step_c2         (step_c2),
       .x_c2            (x_c2),
       .tail_err_valid  (tail_err_valid),

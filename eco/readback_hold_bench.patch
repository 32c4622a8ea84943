Bench: tail reads with the strobe held high before priming, each answered within the tail latency
--- a/tests/tb/tb_rxdsp.sv
+++ b/tests/tb/tb_rxdsp.sv
@@ -518,6 +518,8 @@
   int spacing_mode;
   int spacing_fixed;
   int burst_left;
+  bit strobe_held;
+  bit strobe_hold_done;
 
   initial begin
     foreach (pushed_codes[c])
@@ -1562,6 +1564,26 @@
       drive_cycle(1'b1, -1, 1'b0, 2'b00);
       idle(2);
     end
+
+    // Tail reads with the strobe high in every cycle before priming. No strobe is accepted, so
+    // each read must still answer within TAIL_LATENCY by a direct read, and with no step since
+    // the reset every tap reads 0.
+    strobe_held = 1;
+    strobe_hold_done = 0;
+    fork
+      begin
+        while (strobe_held)
+          drive_cycle(1'b1, -1, 1'b0, 2'b00);
+        strobe_hold_done = 1;
+      end
+    join_none
+    repeat (60)
+      @(negedge dsp_clk);
+    for (int b = 0; b < tail_banks; b++)
+      reg_expect(tail_address(32 + 128 * b + 9), 32'd0, "tail read with the strobe held high before priming");
+    strobe_held = 0;
+    wait (strobe_hold_done);
+
     idle(2 * DECISION_LATENCY);
     u_cfg.wait_cycles(STATUS_SETTLE_CYCLES);
     read_status(status);

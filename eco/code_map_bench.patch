Release 1.1 bench, vectors and four-state check: sign-and-magnitude PCS port codes (01 +1, 00 0, 10 -1, 11 illegal), ID 0x5244_0302, run code_map
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -85,8 +85,18 @@
     return channel.generate(case.profile, case.count, [seed, CASES.index(case)])
 
 
+# PCS port codes of release 1.1, sign and magnitude: 01 = +1, 00 = 0, 10 = -1. Code 11 is illegal on
+# pcs_tx_symbol and never sent on pcs_rx_decision. Inside the block and the model a symbol stays an integer.
+PORT_CODES = {1: 0b01, 0: 0b00, -1: 0b10}
+
+
+def port_code(value):
+    """Two-bit PCS port code of a symbol or decision value (+1, 0 or -1)."""
+    return PORT_CODES[int(value)]
+
+
 def stim_word(record):
-    return ((record["s"] & 0x3FF) << 22 | (record["x"] & 3) << 20 | (record["d"] & 3) << 18
+    return ((record["s"] & 0x3FF) << 22 | port_code(record["x"]) << 20 | port_code(record["d"]) << 18
             | (record["e8"] & 0xFF) << 10 | (record["gain"] & 0x3F) << 4)
 
 
--- a/tests/tb/tb_rxdsp.sv
+++ b/tests/tb/tb_rxdsp.sv
@@ -24,6 +24,17 @@
   localparam logic [11:0] ADDR_HEAD = 12'h180;
   localparam logic [11:0] ADDR_TAIL = 12'h200;
 
+  // ID: "RD", the number of tail banks, the revision (release 1.1)
+  localparam logic [15:0] ID_NAME = 16'h5244;
+  localparam logic [7:0] ID_REVISION = 8'h02;
+
+  // PCS port codes (release 1.1), sign and magnitude on pcs_tx_symbol and pcs_rx_decision. Code 11 is
+  // illegal on pcs_tx_symbol and never sent on pcs_rx_decision.
+  localparam logic [1:0] CODE_PLUS = 2'b01;
+  localparam logic [1:0] CODE_ZERO = 2'b00;
+  localparam logic [1:0] CODE_MINUS = 2'b10;
+  localparam logic [1:0] CODE_ILLEGAL = 2'b11;
+
   localparam logic [31:0] STEP_DEFAULT = 32'h0000_ACA6;
   localparam logic [31:0] AGC_DEFAULT = 32'd96;
   localparam logic [31:0] FIFO_DEFAULT = 32'd4;
@@ -254,10 +265,11 @@
     return stim[n][9:4];
   endfunction
 
+  // Value of a port code; the illegal code is taken as 0
   function automatic int symbol_value(input logic [1:0] code);
     case (code)
-      2'b01: return 1;
-      2'b11: return -1;
+      CODE_PLUS: return 1;
+      CODE_MINUS: return -1;
       default: return 0;
     endcase
   endfunction
@@ -413,8 +425,6 @@
       end else begin
         if (!afe_error_valid && afe_slicer_error != 8'd0)
           fail($sformatf("afe_slicer_error %0d while afe_error_valid is low", $signed(afe_slicer_error)));
-        if (!pcs_rx_valid && pcs_rx_decision != 2'd0)
-          fail($sformatf("pcs_rx_decision %b while pcs_rx_valid is low", pcs_rx_decision));
 
         if (afe_error_valid) begin
           if (error_queue.size() == 0) begin
@@ -469,7 +479,32 @@
     end
   end
 
+  // Decision codes, in every run and in and out of reset: code 11 is never sent, and the code is 00
+  // whenever pcs_rx_valid is low. The codes of the pulses are counted for the run's summary.
+  int unsigned decision_codes [4];
+  longint decision_cycles;
+
+  initial begin
+    foreach (decision_codes[c])
+      decision_codes[c] = 0;
+    decision_cycles = 0;
+  end
+
+  always @(negedge dsp_clk) begin
+    if (checking && !$isunknown({pcs_rx_decision, pcs_rx_valid})) begin
+      decision_cycles++;
+      if (pcs_rx_decision == CODE_ILLEGAL)
+        fail($sformatf("pcs_rx_decision %b with pcs_rx_valid %b: code 11 is never sent", pcs_rx_decision,
+                       pcs_rx_valid));
+      else if (!pcs_rx_valid && pcs_rx_decision != CODE_ZERO)
+        fail($sformatf("pcs_rx_decision %b while pcs_rx_valid is low", pcs_rx_decision));
+      if (pcs_rx_valid)
+        decision_codes[pcs_rx_decision]++;
+    end
+  end
+
   // Traffic state
+  int unsigned pushed_codes [4];
   bit primed_bench;
   int next_strobe;
   int next_push;
@@ -485,6 +520,8 @@
   int burst_left;
 
   initial begin
+    foreach (pushed_codes[c])
+      pushed_codes[c] = 0;
     primed_bench = 0;
     next_strobe = 0;
     next_push = 0;
@@ -528,6 +565,8 @@
     afe_adc_data = (strobe && index >= 0) ? sample_of(index) : noise[9:0];
     pcs_tx_valid = push;
     pcs_tx_symbol = push ? code : noise[21:20];
+    if (push)
+      pushed_codes[code]++;
 
     accepted = strobe && primed_bench && dsp_rst_n && dsp_cycle != last_accept_cycle + 1;
     if (strobe && primed_bench && dsp_rst_n && !accepted)
@@ -563,7 +602,7 @@
 
   function automatic logic [1:0] push_code(input int index);
     if (index == illegal_index)
-      return 2'b10;
+      return CODE_ILLEGAL;
     return symbol_of(index);
   endfunction
 
@@ -908,8 +947,8 @@
   task automatic read_identity();
     logic [31:0] id;
     reg_read(ADDR_ID, id);
-    if (id[31:16] !== 16'h5244 || id[7:0] !== 8'h01)
-      fail($sformatf("ID reads 0x%08h", id));
+    if (id[31:16] !== ID_NAME || id[7:0] !== ID_REVISION)
+      fail($sformatf("ID reads 0x%08h, expected 0x%04h_nn%02h", id, ID_NAME, ID_REVISION));
     tail_banks = int'(id[15:8]);
     if (tail_banks < 2 || tail_banks > 5)
       fatal($sformatf("ID gives %0d tail banks", tail_banks));
@@ -1092,7 +1131,7 @@
     logic [31:0] noise;
     for (int c = 0; c < cycles; c++) begin
       noise = random_word();
-      drive_cycle(c % 2 == 0, -1, 1'b1, noise[0] ? 2'b01 : (noise[1] ? 2'b11 : 2'b00));
+      drive_cycle(c % 2 == 0, -1, 1'b1, noise[0] ? CODE_PLUS : (noise[1] ? CODE_MINUS : CODE_ZERO));
     end
   endtask
 
@@ -1411,8 +1450,9 @@
     reg_write(12'hFFC, 32'hFFFF_FFFF);
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
     read_identity();
-    reg_expect(12'h001, {16'h5244, 8'(tail_banks), 8'h01}, "ID at byte offset 1");
-    reg_expect(12'h002, {16'h5244, 8'(tail_banks), 8'h01}, "ID at byte offset 2");
+    reg_expect(12'h001, {ID_NAME, 8'(tail_banks), ID_REVISION}, "ID at byte offset 1");
+    reg_expect(12'h002, {ID_NAME, 8'(tail_banks), ID_REVISION}, "ID at byte offset 2");
+    reg_expect(12'h003, {ID_NAME, 8'(tail_banks), ID_REVISION}, "ID at byte offset 3");
     reg_expect(12'h007, 32'h0000_002A, "CONTROL at byte offset 3");
     reg_expect(ADDR_FIFO, 32'h0000_0009, "FIFO after writes elsewhere");
     unmapped = '{'h018, 'h01C, 'h020, 'h080, 'h0FC, 'h170, 'h174, 'h17C};
@@ -1668,7 +1708,7 @@
   endfunction
 
   function automatic logic [1:0] symbol_code(input int value);
-    return value > 0 ? 2'b01 : (value < 0 ? 2'b11 : 2'b00);
+    return value > 0 ? CODE_PLUS : (value < 0 ? CODE_MINUS : CODE_ZERO);
   endfunction
 
   function automatic void reference_reset();
@@ -2080,6 +2120,200 @@
     end
   endtask
 
+  // code_map (release 1.1): the PCS port codes both ways and the ID. The bench builds the case with its
+  // own reference. In the training part only the head and the AGC adapt, on samples that hold a remote
+  // PAM3 signal and the echo of the transmit symbols (ECHO_PROFILE, no delay), so that every transmit
+  // code 01, 00 and 10 drives the head's updates and every decision code leaves the block; one transmit
+  // symbol of value 0 goes as the illegal code 11. STATUS.illegal_symbol must still be 0 after hundreds
+  // of symbols sent as 10, set by the 11, and the symbols after the 11 must keep their pairing with the
+  // strobes, which the exact errors, decisions and readback check. In the probe part everything is
+  // frozen, the samples are 0 and one isolated transmit symbol every CM_SLOT symbols shows the trained
+  // head's response at afe_slicer_error: 10 must give the negative of 01 (within the head's rounding
+  // down), 00 and 11 none.
+  localparam int CM_TRAIN = 1000;
+  localparam int CM_SLOT = 40;
+  localparam int CM_PROBES = 7;
+  localparam int CM_PROBE_CODE [CM_PROBES] = '{1, 0, 2, 3, 2, 1, 0};
+  localparam int CM_SYMBOLS = CM_TRAIN + CM_SLOT * (CM_PROBES + 1);
+  localparam int CM_NO_STATUS = 300;
+  localparam int CM_ILLEGAL = 400;
+  localparam int CM_STATUS = 500;
+  localparam int CM_RESPONSE = 32;
+  localparam int CM_MIN_PEAK = 8;
+  localparam logic [31:0] FREEZE_EVERYTHING = 32'h0000_003F;
+
+  function automatic int cm_probe(input int slot);
+    return CM_TRAIN + CM_SLOT * (slot + 1);
+  endfunction
+
+  task automatic build_code_map_case();
+    logic [31:0] state;
+    int sample;
+    clear_case("code_map");
+    add_event(0, ADDR_STEP, STEP_DEPTH);
+    add_event(0, ADDR_CONTROL, FREEZE_ALL_BUT_HEAD_AND_AGC);
+    state = 32'h3A5C_96E1;
+    for (int m = 0; m < CM_SYMBOLS; m++) begin
+      state = state ^ (state << 13);
+      state = state ^ (state >> 17);
+      state = state ^ (state << 5);
+      transmit[m] = m < CM_TRAIN ? pam3(state[1:0]) : 0;
+      remote[m] = m < CM_TRAIN ? pam3(state[3:2]) : 0;
+    end
+    transmit[CM_ILLEGAL] = 0;
+    for (int slot = 0; slot < CM_PROBES; slot++)
+      transmit[cm_probe(slot)] = symbol_value(2'(CM_PROBE_CODE[slot]));
+    for (int n = 0; n < CM_SYMBOLS; n++) begin
+      if (n == CM_TRAIN)
+        add_event(n, ADDR_CONTROL, FREEZE_EVERYTHING);
+      sample = 0;
+      if (n < CM_TRAIN) begin
+        sample = 128 * remote[n];
+        for (int i = 0; i < ECHO_TAPS; i++)
+          sample += ECHO_PROFILE[i] * transmit_at(n - i);
+      end
+      reference_process(n, sample, transmit[n]);
+    end
+    symbol_count = CM_SYMBOLS;
+    reference_readback();
+    $display("case %s: %0d symbols, %0d events", case_name, symbol_count, event_count);
+  endtask
+
+  // The status checks, beside the traffic as in cfg_reset: STATUS.illegal_symbol stays 0 while
+  // symbols go as 10, is set by the one symbol sent as 11 and cleared; the probe sent as 11 sets it again
+  task automatic code_map_status();
+    wait (next_strobe >= CM_NO_STATUS);
+    if (pushed_codes[CODE_MINUS] == 0)
+      fatal("testbench: no symbol sent as 10 before the status check");
+    check_sticky($sformatf("after %0d symbols sent as 10 and none as 11 (10 is -1, not illegal)",
+                           pushed_codes[CODE_MINUS]));
+    if (pushed_codes[CODE_ILLEGAL] != 0)
+      fatal("testbench: a symbol went as 11 before the status check ended");
+
+    wait (next_strobe >= CM_STATUS);
+    if (pushed_codes[CODE_ILLEGAL] != 1)
+      fatal($sformatf("testbench: %0d symbols sent as 11 before the status check, not 1",
+                      pushed_codes[CODE_ILLEGAL]));
+    check_sticky($sformatf("after the code 11 at symbol %0d", CM_ILLEGAL));
+    reg_write(ADDR_STATUS, 32'h0000_0004);
+    sticky_expected[2] = 1'b0;
+    check_sticky("after clearing illegal_symbol");
+    if (pushed_codes[CODE_ILLEGAL] != 1)
+      fatal("testbench: a second symbol went as 11 before the status was cleared");
+    for (int slot = 0; slot < CM_PROBES; slot++)
+      if (2'(CM_PROBE_CODE[slot]) == CODE_ILLEGAL)
+        illegal_index = cm_probe(slot);
+  endtask
+
+  // The isolated probes at the pins: identical codes give identical responses, 01 a response of at
+  // least CM_MIN_PEAK, 10 its negative with the head's sum shifted down (-(c >>> 4) + -((-c) >>> 4) is
+  // 0 or 1), 00 and 11 nothing
+  task automatic check_code_responses();
+    int response [4][CM_RESPONSE];
+    bit seen [4];
+    int peak;
+    int value;
+    int code;
+    foreach (seen[c])
+      seen[c] = 0;
+    for (int slot = 0; slot < CM_PROBES; slot++) begin
+      code = CM_PROBE_CODE[slot];
+      for (int k = 0; k < CM_RESPONSE; k++) begin
+        value = observed_error[cm_probe(slot) + k];
+        if (seen[code] && value != response[code][k])
+          fail($sformatf("code %b at symbol %0d: error %0d at lag %0d, %0d for the earlier probe of that code",
+                         2'(code), cm_probe(slot), value, k, response[code][k]));
+        response[code][k] = value;
+      end
+      seen[code] = 1;
+    end
+    peak = 0;
+    for (int k = 0; k < CM_RESPONSE; k++) begin
+      value = response[CODE_PLUS][k] < 0 ? -response[CODE_PLUS][k] : response[CODE_PLUS][k];
+      if (value > peak)
+        peak = value;
+      if (response[CODE_ZERO][k] != 0)
+        fail($sformatf("code 00 taken as non-zero: error %0d at lag %0d", response[CODE_ZERO][k], k));
+      if (response[CODE_ILLEGAL][k] != 0)
+        fail($sformatf("code 11 not taken as 0: error %0d at lag %0d", response[CODE_ILLEGAL][k], k));
+      value = response[CODE_PLUS][k] + response[CODE_MINUS][k];
+      if (value != 0 && value != 1)
+        fail($sformatf("code 10 not taken as -1: error %0d at lag %0d, %0d for code 01",
+                       response[CODE_MINUS][k], k, response[CODE_PLUS][k]));
+    end
+    $display("code_map: head response to 01 at lags 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", response[CODE_PLUS][0],
+             response[CODE_PLUS][1], response[CODE_PLUS][2], response[CODE_PLUS][3], response[CODE_PLUS][4],
+             response[CODE_PLUS][5], response[CODE_PLUS][6], response[CODE_PLUS][7]);
+    $display("code_map: head response to 10 at lags 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", response[CODE_MINUS][0],
+             response[CODE_MINUS][1], response[CODE_MINUS][2], response[CODE_MINUS][3], response[CODE_MINUS][4],
+             response[CODE_MINUS][5], response[CODE_MINUS][6], response[CODE_MINUS][7]);
+    if (peak < CM_MIN_PEAK)
+      fail($sformatf("code 01: head response peaks at %0d, at least %0d expected", peak, CM_MIN_PEAK));
+  endtask
+
+  // ID at each address where it is visible (byte offsets 0 to 3 of word 0), after a write of ones
+  // and back to back, against the number of tail banks that the release's vectors hold (coef.hex of
+  // case short), not against the ID itself
+  task automatic check_id_everywhere();
+    logic [31:0] expected;
+    logic [31:0] data;
+    int words;
+    load_case("short");
+    words = 0;
+    while (words < MAX_COEFS && coef_expected[words] !== UNLOADED)
+      words++;
+    if ((words - 60) % 128 != 0)
+      fatal($sformatf("case short: coef.hex holds %0d words", words));
+    expected = {ID_NAME, 8'((words - 60) / 128), ID_REVISION};
+    $display("code_map: ID expected 0x%08h (%0d tail banks in the vectors)", expected, (words - 60) / 128);
+    for (int offset = 0; offset < 4; offset++)
+      reg_expect(ADDR_ID + 12'(offset), expected, $sformatf("ID at byte offset %0d", offset));
+    reg_write(ADDR_ID, 32'hFFFF_FFFF);
+    reg_write(ADDR_ID + 12'd3, 32'h0000_0000);
+    for (int offset = 0; offset < 4; offset++) begin
+      reg_read(ADDR_ID + 12'(offset), data, offset < 3);
+      if (data !== expected)
+        fail($sformatf("ID at byte offset %0d after writes, back to back: 0x%08h, expected 0x%08h", offset, data,
+                       expected));
+    end
+  endtask
+
+  task automatic test_code_map();
+    bit traffic_done;
+    check_id_everywhere();
+    read_identity();
+    build_code_map_case();
+    check_coef_file();
+    foreach (pushed_codes[c])
+      pushed_codes[c] = 0;
+    foreach (decision_codes[c])
+      decision_codes[c] = 0;
+    illegal_index = CM_ILLEGAL;
+    prime();
+    spacing_mode = SPACING_FIXED;
+    spacing_fixed = 2;
+    traffic_done = 0;
+    fork
+      begin
+        run_traffic(0, symbol_count);
+        traffic_done = 1;
+      end
+    join_none
+    code_map_status();
+    wait (traffic_done);
+    drain();
+    finish_traffic(0);
+    check_coefficients();
+    check_code_responses();
+    $display("code_map: pcs_tx_symbol pushes: %0d of 01, %0d of 00, %0d of 10, %0d of 11", pushed_codes[CODE_PLUS],
+             pushed_codes[CODE_ZERO], pushed_codes[CODE_MINUS], pushed_codes[CODE_ILLEGAL]);
+    if (pushed_codes[CODE_PLUS] == 0 || pushed_codes[CODE_ZERO] == 0 || pushed_codes[CODE_MINUS] == 0 ||
+        pushed_codes[CODE_ILLEGAL] != 2)
+      fail("code_map: not every transmit code was sent");
+    if (decision_codes[CODE_PLUS] == 0 || decision_codes[CODE_ZERO] == 0 || decision_codes[CODE_MINUS] == 0)
+      fail("code_map: not every decision code left the block");
+  endtask
+
   // A run may chain tests ("+test=tone,saturation"). Both resets come between them, so that each
   // starts from the power-up state.
   string chain [$];
@@ -2176,11 +2410,15 @@
         "saturation": test_saturation();
         "limits": test_limits();
         "depth": test_depth();
+        "code_map": test_code_map();
         default: fatal($sformatf("unknown run %s", test_now));
       endcase
     end
 
     idle(4);
+    $display("pcs_rx_decision over %0d cycles: %0d pulses of 01, %0d of 00, %0d of 10, %0d cycles of 11",
+             decision_cycles, decision_codes[CODE_PLUS], decision_codes[CODE_ZERO], decision_codes[CODE_MINUS],
+             decision_codes[CODE_ILLEGAL]);
     if (errors + u_cfg.errors == 0) begin
       $display("run %s: %0d decisions, %0d register accesses", test_name, decisions, u_cfg.acknowledged);
       $display("BENCH PASS");
--- a/tests/xcheck/tb_xcheck.sv
+++ b/tests/xcheck/tb_xcheck.sv
@@ -190,10 +190,12 @@
       afe_adc_strobe = 1'b1;
       afe_adc_data = {{2{lfsr[7]}}, lfsr[7:0]};
       pcs_tx_valid = 1'b1;
+      // Every code of release 1.1's map, the illegal 11 included
       case (lfsr[9:8])
         2'd0: pcs_tx_symbol = 2'b01;
-        2'd1: pcs_tx_symbol = 2'b11;
-        default: pcs_tx_symbol = 2'b00;
+        2'd1: pcs_tx_symbol = 2'b10;
+        2'd2: pcs_tx_symbol = 2'b00;
+        default: pcs_tx_symbol = 2'b11;
       endcase
       @(negedge dsp_clk);
       afe_adc_strobe = 1'b0;

Release 1.1 RTL: sign-and-magnitude PAM3 codes at the PCS port, ID revision 0x02
--- a/rtl/pcs_port.sv
+++ b/rtl/pcs_port.sv
@@ -17,7 +17,11 @@
   input  logic [1:0] decision
 );
 
-  localparam logic [1:0] ILLEGAL = 2'b10;
+  // Port codes are sign and magnitude (01 = +1, 00 = 0, 10 = -1). Inside the block a symbol or a decision is
+  // two's complement (11 = -1), so both directions are mapped here.
+  localparam logic [1:0] ILLEGAL = 2'b11;
+  localparam logic [1:0] PORT_MINUS = 2'b10;
+  localparam logic [1:0] CODE_MINUS = 2'b11;
 
   // Pin registers
   logic [1:0] symbol_pin;
@@ -33,7 +37,7 @@
     end
   end
 
-  // Symbols west, one register mid-die. The illegal code 10 is taken as 0, and it is reported in the
+  // Symbols west, one register mid-die. The illegal code 11 is taken as 0, and it is reported in the
   // cycle after the FIFO takes it, so that a symbol the block ignores before ready sets no status.
   logic [1:0] symbol_mid;
   logic       valid_mid;
@@ -52,7 +56,11 @@
     end else begin
       valid_mid <= valid_pin;
       illegal_mid <= (symbol_pin == ILLEGAL);
-      symbol_mid <= (symbol_pin == ILLEGAL) ? 2'b00 : symbol_pin;
+      case (symbol_pin)
+        ILLEGAL:    symbol_mid <= 2'b00;
+        PORT_MINUS: symbol_mid <= CODE_MINUS;
+        default:    symbol_mid <= symbol_pin;
+      endcase
       symbol_valid <= valid_mid;
       symbol_illegal <= illegal_mid;
       symbol <= symbol_mid;
@@ -60,7 +68,8 @@
     end
   end
 
-  // Decisions east: one register mid-die, then the pin register, 0 between pulses
+  // Decisions east: one register mid-die, then the pin register, 0 between pulses. The slicer gives only
+  // 01, 00 and 11, and 11 leaves as 10.
   logic [1:0] decision_mid;
   logic       valid_out_mid;
 
@@ -72,7 +81,13 @@
       pcs_rx_valid <= 1'b0;
     end else begin
       valid_out_mid <= slice_valid;
-      decision_mid <= slice_valid ? decision : 2'b00;
+      if (!slice_valid) begin
+        decision_mid <= 2'b00;
+      end else if (decision == CODE_MINUS) begin
+        decision_mid <= PORT_MINUS;
+      end else begin
+        decision_mid <= decision;
+      end
       pcs_rx_valid <= valid_out_mid;
       pcs_rx_decision <= decision_mid;
     end
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -128,7 +128,7 @@
 
   always_comb begin
     case (word_q)
-      WORD_ID:      local_rdata = {16'h5244, 8'(TAIL_BANKS), 8'h01};
+      WORD_ID:      local_rdata = {16'h5244, 8'(TAIL_BANKS), 8'h02};
       WORD_CONTROL: local_rdata = {26'd0, freeze};
       WORD_STEP:    local_rdata = {16'd0, mu_echo, mu_notch, mu_dfe, mu_ffe};
       WORD_AGC:     local_rdata = {22'd0, agc_target};

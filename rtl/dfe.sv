// Decision feedback equalizer: taps 2 to 8 summed in cycle 5, tap 1 read by the slicer loop in cycle 7.
// Place 0 of the decision history is the slicer's own output register and the rest shifts with it at
// the end of cycle 8, so in cycle 5 of symbol n the history may not hold d[n-1] yet, and every read there
// selects between two places. Each tap is updated from error j while symbol j+5 passes, just after its
// own read. Only tap 1 keeps a rounded coefficient, the outer taps use their accumulators directly.

module dfe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        step_c2,
  input  logic [1:0]  decision,

  input  logic        lms_enable,
  input  logic [22:0] lms_step,

  input  logic        rb_req,
  input  logic [9:0]  rb_addr,
  output logic        rb_valid,
  output logic [15:0] rb_data,

  output logic [15:0] tap1,
  output logic [18:0] dfe_sum_c6
);

  localparam int TAPS = 8;
  localparam int HISTORY = 13;
  localparam logic [9:0] RB_BASE = 10'h050;

  logic               valid_c3;
  logic               valid_c4;
  logic               valid_c5;
  logic               valid_c6;
  logic               valid_c7;
  logic               valid_c8;
  logic [1:0]         history [HISTORY];
  logic signed [15:0] coef_high [1:TAPS];
  logic               coef_round [1:TAPS];
  logic signed [15:0] first_coef;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c3 <= 1'b0;
      valid_c4 <= 1'b0;
      valid_c5 <= 1'b0;
      valid_c6 <= 1'b0;
      valid_c7 <= 1'b0;
      valid_c8 <= 1'b0;
    end else begin
      valid_c3 <= step_c2;
      valid_c4 <= valid_c3;
      valid_c5 <= valid_c4;
      valid_c6 <= valid_c5;
      valid_c7 <= valid_c6;
      valid_c8 <= valid_c7;
    end
  end

  // Decision history
  logic history_clk;

  // Every gate of the unit is also open during reset, so its flops take the reset value on a clock edge.
  // A two-state simulator applies an asynchronous reset only at its falling edge, and a reset held from
  // power-up has none.
  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (valid_c8 || !rst_n),
    .test_enable (scan_en),
    .gclk        (history_clk)
  );

  assign history[0] = decision;

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i < HISTORY; i++) begin
        history[i] <= '0;
      end
    end else begin
      for (int i = 1; i < HISTORY; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  // Symbol n-1 still in cycle 7 or 8 while n is in cycle 5, so place 0 holds d[n-2]. The select is
  // registered a cycle ahead.
  logic late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late <= 1'b0;
    end else begin
      late <= valid_c6 || valid_c7;
    end
  end

  // Sum of taps 2 to 8, cycle 5
  logic [1:0]         past [2:TAPS];
  logic signed [15:0] term [2:TAPS];
  logic               term_carry [2:TAPS];
  logic signed [18:0] outer_sum;

  for (genvar i = 2; i <= TAPS; i++) begin : g_outer
    assign past[i] = late ? history[i-2] : history[i-1];

    // For -1 the term is ~high plus the inverted rounding bit, which is -(high + round)
    always_comb begin
      case (past[i])
        2'b01: begin
          term[i] = coef_high[i];
          term_carry[i] = coef_round[i];
        end
        2'b11: begin
          term[i] = ~coef_high[i];
          term_carry[i] = !coef_round[i];
        end
        default: begin
          term[i] = '0;
          term_carry[i] = 1'b0;
        end
      endcase
    end
  end

  always_comb begin
    outer_sum = '0;
    for (int i = 2; i <= TAPS; i++) begin
      outer_sum = outer_sum + 19'(term[i]) + 19'(term_carry[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfe_sum_c6 <= '0;
    end else if (valid_c5) begin
      dfe_sum_c6 <= outer_sum;
    end
  end

  // Error pipeline to the points of use
  logic        enable_c5;
  logic        enable_c6;
  logic        enable_c7;
  logic [22:0] step_c5;
  logic [22:0] step_c6;
  logic [22:0] step_c7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_c5 <= 1'b0;
      enable_c6 <= 1'b0;
      enable_c7 <= 1'b0;
      step_c5 <= '0;
      step_c6 <= '0;
      step_c7 <= '0;
    end else begin
      enable_c5 <= lms_enable;
      enable_c6 <= enable_c5;
      enable_c7 <= enable_c6;
      step_c5 <= lms_step;
      step_c6 <= step_c5;
      step_c7 <= step_c6;
    end
  end

  // Coefficient update: taps 2 to 8 in cycle 5, tap 1 in cycle 7
  logic outer_clk;
  logic first_clk;

  clock_gate u_outer_gate (
    .clk         (clk),
    .enable      ((valid_c5 && enable_c5) || !rst_n),
    .test_enable (scan_en),
    .gclk        (outer_clk)
  );

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      ((valid_c7 && enable_c7) || !rst_n),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  for (genvar i = 1; i <= TAPS; i++) begin : g_tap
    logic signed [31:0] acc;
    logic [1:0]         old_decision;
    logic [22:0]        step;
    logic               tap_clk;
    logic signed [33:0] delta;
    logic signed [33:0] sum;

    // d[j-i] for the error of symbol j = n-5
    if (i == 1) begin : g_loop_tap
      assign old_decision = history[5];
      assign step = step_c7;
      assign tap_clk = first_clk;
    end else begin : g_outer_tap
      assign old_decision = late ? history[i+3] : history[i+4];
      assign step = step_c5;
      assign tap_clk = outer_clk;
    end

    always_comb begin
      case (old_decision)
        2'b01: delta = 34'($signed(step));
        2'b11: delta = -34'($signed(step));
        default: delta = '0;
      endcase
    end

    assign sum = 34'(acc) + delta;

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        acc <= '0;
      end else if (sum > 34'sh07fffffff) begin
        acc <= 32'sh7fffffff;
      end else if (sum < -34'sh080000000) begin
        acc <= 32'sh80000000;
      end else begin
        acc <= sum[31:0];
      end
    end

    // The rounding bit is dropped at the positive limit, where sat16 holds 32767
    assign coef_high[i] = acc[31:16];
    assign coef_round[i] = acc[15] && (acc[31:16] != 16'h7fff);
  end

  // Tap 1 is held rounded because the loop has no time for the carry. It loads with the history at the
  // end of cycle 8, one cycle after its accumulator and still before the next symbol's cycle 7.
  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_coef <= '0;
    end else begin
      first_coef <= coef_high[1] + 16'(coef_round[1]);
    end
  end

  assign tap1 = first_coef;

  // Coefficient readback: select, then round
  logic        rb_pending;
  logic [15:0] rb_high;
  logic        rb_round;
  logic [15:0] rb_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_pending <= 1'b0;
      rb_high <= '0;
      rb_round <= 1'b0;
    end else begin
      rb_pending <= rb_req && rb_addr[9:3] == RB_BASE[9:3];
      if (rb_req) begin
        rb_high <= coef_high[4'(rb_addr[2:0]) + 4'd1];
        rb_round <= coef_round[4'(rb_addr[2:0]) + 4'd1];
      end
    end
  end

  assign rb_value = rb_high + 16'(rb_round);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
      rb_data <= '0;
    end else begin
      rb_valid <= rb_pending;
      rb_data <= rb_pending ? rb_value : '0;
    end
  end

endmodule

// Adaptive notch: a 4-tap LMS predictor on the past notch residuals r[n-i].
// Taps 2 to 4 are multiplied in cycle 5 and summed in cycle 6, and tap 1 is multiplied inside the slicer
// loop in cycle 7. The residual history is built like the equalizer's decision history, with the same
// two-place reads in cycle 5. Each update is a product, then an accumulator step a cycle later.

module notch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        step_c2,
  input  logic [7:0]  residual,

  input  logic        lms_enable,
  input  logic [10:0] lms_error,
  input  logic [1:0]  lms_shift,

  input  logic        rb_req,
  input  logic [9:0]  rb_addr,
  output logic        rb_valid,
  output logic [15:0] rb_data,

  output logic [11:0] tap1,
  output logic [10:0] notch_sum_c7
);

  localparam int TAPS = 4;
  localparam int HISTORY = 9;
  localparam logic [9:0] RB_BASE = 10'h058;

  logic               valid_c3;
  logic               valid_c4;
  logic               valid_c5;
  logic               valid_c6;
  logic               valid_c7;
  logic               valid_c8;
  logic signed [7:0]  history [HISTORY];
  logic signed [11:0] coef_high [1:TAPS];
  logic               coef_round [1:TAPS];
  logic signed [11:0] first_coef;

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

  // Residual history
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

  assign history[0] = $signed(residual);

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

  // Symbol n-1 still in cycle 7 or 8 while n is in cycle 5, so place 0 holds r[n-2]. The select is
  // registered a cycle ahead.
  logic late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late <= 1'b0;
    end else begin
      late <= valid_c6 || valid_c7;
    end
  end

  // r[n-i] for the filter and r[n-5-i] for the update, both read in cycle 5
  logic signed [7:0] recent [2:TAPS];
  logic signed [7:0] older [2:TAPS];

  for (genvar i = 2; i <= TAPS; i++) begin : g_read
    assign recent[i] = late ? history[i-2] : history[i-1];
    assign older[i] = late ? history[i+3] : history[i+4];
  end

  // Taps 2 to 4: products in cycle 5, sum in cycle 6
  logic signed [19:0] product [2:TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 2; i <= TAPS; i++) begin
        product[i] <= '0;
      end
    end else if (valid_c5) begin
      for (int i = 2; i <= TAPS; i++) begin
        product[i] <= coef_high[i] * recent[i] + (coef_round[i] ? 20'(recent[i]) : 20'sd0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notch_sum_c7 <= '0;
    end else if (valid_c6) begin
      notch_sum_c7 <= 11'(product[2] >>> 10) + 11'(product[3] >>> 10) + 11'(product[4] >>> 10);
    end
  end

  // Error pipeline to the points of use
  logic        enable_c5;
  logic        enable_c6;
  logic [10:0] error_c5;
  logic [10:0] error_c6;
  logic [1:0]  shift_c5;
  logic [1:0]  shift_c6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_c5 <= 1'b0;
      enable_c6 <= 1'b0;
      error_c5 <= '0;
      error_c6 <= '0;
      shift_c5 <= '0;
      shift_c6 <= '0;
    end else begin
      enable_c5 <= lms_enable;
      enable_c6 <= enable_c5;
      error_c5 <= lms_error;
      error_c6 <= error_c5;
      shift_c5 <= lms_shift;
      shift_c6 <= shift_c5;
    end
  end

  // Gradients: taps 2 to 4 in cycle 5, tap 1 in cycle 6, when symbol n-1 may still be in cycle 8
  logic signed [18:0] gradient [1:TAPS];
  logic               outer_enable;
  logic               first_enable;
  logic [1:0]         outer_shift;
  logic [1:0]         first_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_enable <= 1'b0;
      outer_shift <= '0;
      for (int i = 2; i <= TAPS; i++) begin
        gradient[i] <= '0;
      end
    end else if (valid_c5) begin
      outer_enable <= enable_c5;
      outer_shift <= shift_c5;
      for (int i = 2; i <= TAPS; i++) begin
        gradient[i] <= $signed(error_c5) * older[i];
      end
    end
  end

  logic signed [7:0] first_older;

  assign first_older = valid_c8 ? history[4] : history[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_enable <= 1'b0;
      first_shift <= '0;
      gradient[1] <= '0;
    end else if (valid_c6) begin
      first_enable <= enable_c6;
      first_shift <= shift_c6;
      gradient[1] <= $signed(error_c6) * first_older;
    end
  end

  // Coefficient update: taps 2 to 4 in cycle 6, tap 1 in cycle 7
  logic outer_clk;
  logic first_clk;

  clock_gate u_outer_gate (
    .clk         (clk),
    .enable      ((valid_c6 && outer_enable) || !rst_n),
    .test_enable (scan_en),
    .gclk        (outer_clk)
  );

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      ((valid_c7 && first_enable) || !rst_n),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  for (genvar i = 1; i <= TAPS; i++) begin : g_tap
    logic signed [31:0] acc;
    logic               tap_clk;
    logic [1:0]         shift;
    logic signed [34:0] sum;

    if (i == 1) begin : g_loop_tap
      assign tap_clk = first_clk;
      assign shift = first_shift;
    end else begin : g_outer_tap
      assign tap_clk = outer_clk;
      assign shift = outer_shift;
    end

    assign sum = 35'(acc) + (35'(gradient[i]) <<< {shift, 2'b00});

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        acc <= '0;
      end else if (sum > 35'sh07fffffff) begin
        acc <= 32'sh7fffffff;
      end else if (sum < -35'sh080000000) begin
        acc <= 32'sh80000000;
      end else begin
        acc <= sum[31:0];
      end
    end

    // The rounding bit is dropped at the positive limit, where sat12 holds 2047
    assign coef_high[i] = acc[31:20];
    assign coef_round[i] = acc[19] && (acc[31:20] != 12'h7ff);
  end

  // Tap 1 loads rounded with the history at the end of cycle 8, one cycle after its accumulator
  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_coef <= '0;
    end else begin
      first_coef <= coef_high[1] + 12'(coef_round[1]);
    end
  end

  assign tap1 = first_coef;

  // Coefficient readback: select, then round
  logic        rb_pending;
  logic [11:0] rb_high;
  logic        rb_round;
  logic [11:0] rb_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_pending <= 1'b0;
      rb_high <= '0;
      rb_round <= 1'b0;
    end else begin
      rb_pending <= rb_req && rb_addr[9:2] == RB_BASE[9:2];
      if (rb_req) begin
        rb_high <= coef_high[3'(rb_addr[1:0]) + 3'd1];
        rb_round <= coef_round[3'(rb_addr[1:0]) + 3'd1];
      end
    end
  end

  assign rb_value = rb_high + 12'(rb_round);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
      rb_data <= '0;
    end else begin
      rb_valid <= rb_pending;
      rb_data <= rb_pending ? 16'($signed(rb_value)) : '0;
    end
  end

endmodule

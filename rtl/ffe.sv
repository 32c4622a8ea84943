// 16-tap feed-forward equalizer on the ADC samples, with its LMS update.
// One set of eight multipliers serves taps 0 to 7 in cycle 3 and taps 8 to 15 in cycle 4, and cycle 5
// forms sat16(sum >>> 12). The update from error j is made while symbol j+5 passes, one cycle behind the
// filter for each half, through eight shared gradient multipliers and adders. A coefficient is the
// accumulator's upper half plus its rounding bit, which the filter adds as one more row.

module ffe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        step_c2,
  input  logic [9:0]  sample_c1,

  input  logic        lms_enable,
  input  logic [10:0] lms_error,
  input  logic [1:0]  lms_shift,

  input  logic        rb_req,
  input  logic [9:0]  rb_addr,
  output logic        rb_valid,
  output logic [15:0] rb_data,

  output logic [15:0] ffe_c6
);

  localparam int TAPS = 16;
  localparam int LINE_LENGTH = TAPS + 5;
  localparam int HALF = TAPS / 2;
  localparam int GROUP_TAPS = 4;
  localparam logic [9:0] RB_BASE = 10'h040;

  logic [9:0]         sample_c2;
  logic signed [9:0]  line [LINE_LENGTH];
  logic signed [15:0] coef_high [TAPS];
  logic               coef_round [TAPS];
  logic               valid_c3;
  logic               valid_c4;
  logic               valid_c5;

  // Sample and valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_c2 <= '0;
      valid_c3 <= 1'b0;
      valid_c4 <= 1'b0;
      valid_c5 <= 1'b0;
    end else begin
      sample_c2 <= sample_c1;
      valid_c3 <= step_c2;
      valid_c4 <= valid_c3;
      valid_c5 <= valid_c4;
    end
  end

  // Sample line, shifted once per accepted strobe
  logic line_clk;

  // Every gate of the unit is also open during reset, so its flops take the reset value on a clock edge.
  // A two-state simulator applies an asynchronous reset only at its falling edge, and a reset held from
  // power-up has none. The gates close with the release because one more edge would load the first
  // half's adder results into the second-half taps.
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (step_c2 || !rst_n),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LINE_LENGTH; i++) begin
        line[i] <= '0;
      end
    end else begin
      line[0] <= $signed(sample_c2);
      for (int i = 1; i < LINE_LENGTH; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  // Half select, one copy per multiplier to keep its fan-out low
  logic [HALF-1:0] second_half;
  logic [HALF-1:0] second_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= '0;
      second_update <= '0;
    end else begin
      second_half <= {HALF{valid_c3}};
      second_update <= {HALF{valid_c4}};
    end
  end

  // Filter, cycles 3 and 4: two groups of four products each cycle
  logic signed [27:0] group_sum [2];
  logic signed [27:0] first_sum [2];
  logic signed [27:0] second_sum [2];

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic signed [15:0] high [GROUP_TAPS];
    logic               round [GROUP_TAPS];
    logic signed [9:0]  sample [GROUP_TAPS];

    for (genvar t = 0; t < GROUP_TAPS; t++) begin : g_operand
      localparam int TAP = GROUP_TAPS * g + t;

      assign high[t] = second_half[TAP] ? coef_high[HALF+TAP] : coef_high[TAP];
      assign round[t] = second_half[TAP] ? coef_round[HALF+TAP] : coef_round[TAP];
      assign sample[t] = second_half[TAP] ? line[HALF+TAP] : line[TAP];
    end

    assign group_sum[g] = 28'(high[0] * sample[0]) + 28'(high[1] * sample[1])
                        + 28'(high[2] * sample[2]) + 28'(high[3] * sample[3])
                        + (round[0] ? 28'(sample[0]) : 28'sd0) + (round[1] ? 28'(sample[1]) : 28'sd0)
                        + (round[2] ? 28'(sample[2]) : 28'sd0) + (round[3] ? 28'(sample[3]) : 28'sd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sum[0] <= '0;
      first_sum[1] <= '0;
      second_sum[0] <= '0;
      second_sum[1] <= '0;
    end else if (valid_c3) begin
      first_sum[0] <= group_sum[0];
      first_sum[1] <= group_sum[1];
    end else if (valid_c4) begin
      second_sum[0] <= group_sum[0];
      second_sum[1] <= group_sum[1];
    end
  end

  // Filter, cycle 5: total, scale and saturate
  logic signed [29:0] total;
  logic signed [17:0] scaled;

  assign total = 30'(first_sum[0]) + 30'(first_sum[1]) + 30'(second_sum[0]) + 30'(second_sum[1]);
  assign scaled = 18'(total >>> 12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ffe_c6 <= '0;
    end else if (valid_c5) begin
      if (scaled > 18'sd32767) begin
        ffe_c6 <= 16'h7fff;
      end else if (scaled < -18'sd32768) begin
        ffe_c6 <= 16'h8000;
      end else begin
        ffe_c6 <= scaled[15:0];
      end
    end
  end

  // Gradients, cycles 3 and 4: taps 0 to 7, then 8 to 15
  logic               gradient_clk;
  logic signed [20:0] gradient [HALF];
  logic               gradient_enable;
  logic [1:0]         gradient_shift;

  clock_gate u_gradient_gate (
    .clk         (clk),
    .enable      (valid_c3 || valid_c4 || !rst_n),
    .test_enable (scan_en),
    .gclk        (gradient_clk)
  );

  logic signed [9:0] old_sample [HALF];

  for (genvar m = 0; m < HALF; m++) begin : g_old_sample
    assign old_sample[m] = second_half[m] ? line[HALF+m+5] : line[m+5];
  end

  always_ff @(posedge gradient_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < HALF; m++) begin
        gradient[m] <= '0;
      end
    end else begin
      for (int m = 0; m < HALF; m++) begin
        gradient[m] <= $signed(lms_error) * old_sample[m];
      end
    end
  end

  // The tag is taken in cycle 3 and serves both halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_enable <= 1'b0;
      gradient_shift <= '0;
    end else if (valid_c3) begin
      gradient_enable <= lms_enable;
      gradient_shift <= lms_shift;
    end
  end

  // Accumulators, cycles 4 and 5, through shared adders
  logic first_clk;
  logic second_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      ((valid_c4 && gradient_enable) || !rst_n),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      ((valid_c5 && gradient_enable) || !rst_n),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  logic signed [31:0] acc [TAPS];
  logic signed [31:0] next_acc [HALF];

  for (genvar m = 0; m < HALF; m++) begin : g_adder
    logic signed [31:0] current;
    logic signed [34:0] sum;

    assign current = second_update[m] ? acc[HALF+m] : acc[m];
    assign sum = 35'(current) - (35'(gradient[m]) <<< {gradient_shift, 2'b00});

    always_comb begin
      if (sum > 35'sh07fffffff) begin
        next_acc[m] = 32'sh7fffffff;
      end else if (sum < -35'sh080000000) begin
        next_acc[m] = 32'sh80000000;
      end else begin
        next_acc[m] = sum[31:0];
      end
    end
  end

  // The cursor starts at unity gain. Its register holds the accumulator with bit 28 inverted, so that
  // every register of the unit resets to zero.
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    localparam logic [31:0] RESET_VALUE = (k == 2) ? 32'h10000000 : 32'h0;

    logic               tap_clk;
    logic signed [31:0] value;

    if (k < HALF) begin : g_first
      assign tap_clk = first_clk;
    end else begin : g_second
      assign tap_clk = second_clk;
    end

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= next_acc[k%HALF] ^ RESET_VALUE;
      end
    end

    // The rounding bit is dropped at the positive limit, where sat16 holds 32767
    assign acc[k] = value ^ RESET_VALUE;
    assign coef_high[k] = acc[k][31:16];
    assign coef_round[k] = acc[k][15] && (acc[k][31:16] != 16'h7fff);
  end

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
      rb_pending <= rb_req && rb_addr[9:4] == RB_BASE[9:4];
      if (rb_req) begin
        rb_high <= coef_high[rb_addr[3:0]];
        rb_round <= coef_round[rb_addr[3:0]];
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

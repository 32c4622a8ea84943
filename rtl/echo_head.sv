// Echo canceller head: taps 0 to 31 in flops, with their LMS update.
// The symbol line shifts at each accepted strobe, and the sum of the selected coefficients (+w, 0 or -w)
// takes cycles 3 to 5. The update from error j is made while symbol j+5 passes, through 16 shared adders,
// taps 0 to 15 in cycle 3 and taps 16 to 31 in cycle 4. A coefficient is the accumulator's upper half
// plus its rounding bit, which enters the sum as a carry.

module echo_head (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        step_c2,
  input  logic [1:0]  x_c2,

  input  logic        lms_enable,
  input  logic [22:0] lms_step,

  input  logic        rb_req,
  input  logic [9:0]  rb_addr,
  output logic        rb_valid,
  output logic [15:0] rb_data,

  output logic [20:0] head_sum_c6
);

  localparam int TAPS = 32;
  localparam int LINE_LENGTH = TAPS + 5;
  localparam int HALF = TAPS / 2;
  localparam int GROUPS = 8;
  localparam int GROUP_TAPS = TAPS / GROUPS;
  localparam logic [9:0] RB_BASE = 10'h060;

  logic [1:0]         line [LINE_LENGTH];
  logic signed [15:0] coef_high [TAPS];
  logic               coef_round [TAPS];
  logic               valid_c3;
  logic               valid_c4;
  logic               valid_c5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c3 <= 1'b0;
      valid_c4 <= 1'b0;
      valid_c5 <= 1'b0;
    end else begin
      valid_c3 <= step_c2;
      valid_c4 <= valid_c3;
      valid_c5 <= valid_c4;
    end
  end

  // Symbol line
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
      line[0] <= x_c2;
      for (int i = 1; i < LINE_LENGTH; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  // Coefficient selected by each symbol. For -1 the term is ~high plus the inverted rounding bit,
  // which is -(high + round) without a second carry chain.
  logic signed [15:0] term [TAPS];
  logic               term_carry [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_term
    always_comb begin
      case (line[k])
        2'b01: begin
          term[k] = coef_high[k];
          term_carry[k] = coef_round[k];
        end
        2'b11: begin
          term[k] = ~coef_high[k];
          term_carry[k] = !coef_round[k];
        end
        default: begin
          term[k] = '0;
          term_carry[k] = 1'b0;
        end
      endcase
    end
  end

  // Sum, cycle 3: eight groups of four
  logic signed [18:0] group_sum [GROUPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_sum[g] <= '0;
      end
    end else if (valid_c3) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_sum[g] <= 19'(term[GROUP_TAPS*g]) + 19'(term[GROUP_TAPS*g+1])
                      + 19'(term[GROUP_TAPS*g+2]) + 19'(term[GROUP_TAPS*g+3])
                      + 19'(term_carry[GROUP_TAPS*g]) + 19'(term_carry[GROUP_TAPS*g+1])
                      + 19'(term_carry[GROUP_TAPS*g+2]) + 19'(term_carry[GROUP_TAPS*g+3]);
      end
    end
  end

  // Sum, cycle 4: two halves
  logic signed [19:0] half_sum [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_sum[0] <= '0;
      half_sum[1] <= '0;
    end else if (valid_c4) begin
      for (int h = 0; h < 2; h++) begin
        half_sum[h] <= 20'(group_sum[4*h]) + 20'(group_sum[4*h+1])
                     + 20'(group_sum[4*h+2]) + 20'(group_sum[4*h+3]);
      end
    end
  end

  // Sum, cycle 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_sum_c6 <= '0;
    end else if (valid_c5) begin
      head_sum_c6 <= 21'(half_sum[0]) + 21'(half_sum[1]);
    end
  end

  // Accumulators, cycles 3 and 4, through shared adders
  logic first_clk;
  logic second_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      ((valid_c3 && lms_enable) || !rst_n),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      ((valid_c4 && lms_enable) || !rst_n),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  logic signed [31:0] acc [TAPS];
  logic signed [31:0] next_acc [HALF];

  for (genvar m = 0; m < HALF; m++) begin : g_adder
    logic signed [31:0] current;
    logic [1:0]         old_symbol;
    logic signed [33:0] delta;
    logic signed [33:0] sum;

    assign current = valid_c4 ? acc[HALF+m] : acc[m];
    assign old_symbol = valid_c4 ? line[HALF+m+5] : line[m+5];

    always_comb begin
      case (old_symbol)
        2'b01: delta = 34'($signed(lms_step));
        2'b11: delta = -34'($signed(lms_step));
        default: delta = '0;
      endcase
    end

    assign sum = 34'(current) + delta;

    always_comb begin
      if (sum > 34'sh07fffffff) begin
        next_acc[m] = 32'sh7fffffff;
      end else if (sum < -34'sh080000000) begin
        next_acc[m] = 32'sh80000000;
      end else begin
        next_acc[m] = sum[31:0];
      end
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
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
        value <= next_acc[k%HALF];
      end
    end

    // The rounding bit is dropped at the positive limit, where sat16 holds 32767
    assign acc[k] = value;
    assign coef_high[k] = value[31:16];
    assign coef_round[k] = value[15] && (value[31:16] != 16'h7fff);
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
      rb_pending <= rb_req && rb_addr[9:5] == RB_BASE[9:5];
      if (rb_req) begin
        rb_high <= coef_high[rb_addr[4:0]];
        rb_round <= coef_round[rb_addr[4:0]];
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

// Sum point and PAM3 slicer loop.
// Cycle 6 forms the FFE output less the echo and the outer DFE taps. Cycle 7 removes the first DFE tap
// and the outer notch taps and registers the first notch product, and cycle 8 slices and forms the error
// and the notch residual. The decision and residual registers hold until the next symbol, so at full
// rate symbol n+1 reads d[n] and r[n] in the very next cycle.

module slicer_loop (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        step_c2,
  input  logic [15:0] ffe_c6,
  input  logic [20:0] head_sum_c6,
  input  logic [25:0] tail_sum_c6,
  input  logic [18:0] dfe_sum_c6,
  input  logic [10:0] notch_sum_c7,
  input  logic [15:0] dfe_tap1,
  input  logic [11:0] notch_tap1,

  output logic        slice_valid,
  output logic [1:0]  decision,
  output logic [7:0]  error8,
  output logic [7:0]  residual8
);

  localparam int WIDTH = 26;

  logic valid_c3;
  logic valid_c4;
  logic valid_c5;
  logic valid_c6;
  logic valid_c7;
  logic valid_c8;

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

  // Sum point, cycle 6. The floor of (H + T) / 16 is H and T each shifted plus the carry out of their
  // low four bits, which keeps the whole point in one adder tree.
  logic                    echo_carry;
  logic signed [WIDTH-1:0] outer_c7;

  assign echo_carry = (5'(head_sum_c6[3:0]) + 5'(tail_sum_c6[3:0])) > 5'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_c7 <= '0;
    end else if (valid_c6) begin
      outer_c7 <= WIDTH'($signed(ffe_c6))
                - WIDTH'($signed(head_sum_c6[20:4]))
                - WIDTH'($signed(tail_sum_c6[25:4]))
                - WIDTH'(echo_carry)
                - WIDTH'($signed(dfe_sum_c6));
    end
  end

  // Loop, first half, cycle 7
  logic signed [16:0]      first_dfe;
  logic signed [WIDTH-1:0] u_c8;
  logic signed [WIDTH-1:0] partial_c8;
  logic signed [19:0]      first_product_c8;

  always_comb begin
    case (decision)
      2'b01: first_dfe = 17'($signed(dfe_tap1));
      2'b11: first_dfe = -17'($signed(dfe_tap1));
      default: first_dfe = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_c8 <= '0;
      partial_c8 <= '0;
      first_product_c8 <= '0;
    end else if (valid_c7) begin
      u_c8 <= outer_c7 - WIDTH'(first_dfe);
      partial_c8 <= outer_c7 - WIDTH'(first_dfe) - WIDTH'($signed(notch_sum_c7));
      first_product_c8 <= $signed(notch_tap1) * $signed(residual8);
    end
  end

  // Loop, second half, cycle 8. The first notch term is at most 256, so only the low ten bits take part
  // in the sums. Outside -512 to 511 the decision and both saturations follow from the sign.
  logic signed [9:0]  first_notch;
  logic               partial_small;
  logic               u_small;
  logic signed [10:0] y;
  logic signed [10:0] u;
  logic [1:0]         next_decision;
  logic [7:0]         next_error;
  logic [7:0]         next_residual;

  function automatic logic [7:0] saturate8(input logic signed [11:0] value);
    if (value > 12'sd127) begin
      return 8'h7f;
    end else if (value < -12'sd128) begin
      return 8'h80;
    end else begin
      return value[7:0];
    end
  endfunction

  assign first_notch = 10'(first_product_c8 >>> 10);
  assign partial_small = (partial_c8[WIDTH-1:9] == '0) || (partial_c8[WIDTH-1:9] == '1);
  assign u_small = (u_c8[WIDTH-1:9] == '0) || (u_c8[WIDTH-1:9] == '1);
  assign y = 11'($signed(partial_c8[9:0])) - 11'(first_notch);
  assign u = 11'($signed(u_c8[9:0]));

  always_comb begin
    if (!partial_small) begin
      next_decision = partial_c8[WIDTH-1] ? 2'b11 : 2'b01;
      next_error = partial_c8[WIDTH-1] ? 8'h80 : 8'h7f;
    end else if (y >= 11'sd64) begin
      next_decision = 2'b01;
      next_error = saturate8(12'(y) - 12'sd128);
    end else if (y <= -11'sd64) begin
      next_decision = 2'b11;
      next_error = saturate8(12'(y) + 12'sd128);
    end else begin
      next_decision = 2'b00;
      next_error = saturate8(12'(y));
    end
  end

  always_comb begin
    if (!u_small) begin
      next_residual = u_c8[WIDTH-1] ? 8'h80 : 8'h7f;
    end else begin
      case (next_decision)
        2'b01: next_residual = saturate8(12'(u) - 12'sd128);
        2'b11: next_residual = saturate8(12'(u) + 12'sd128);
        default: next_residual = saturate8(12'(u));
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      decision <= '0;
      error8 <= '0;
      residual8 <= '0;
    end else begin
      slice_valid <= valid_c8;
      if (valid_c8) begin
        decision <= next_decision;
        error8 <= next_error;
        residual8 <= next_residual;
      end
    end
  end

endmodule

// Automatic gain control from the mean sample magnitude.
// Every block of 256 accepted samples sums |s[n]|, and at the block's last sample the mean (sum >> 8)
// is held against the target with a dead band of 8 codes, stepping the PGA gain code by one. The step is
// applied in cycle 9 of that sample, so the new code reaches the pin with its decision in cycle 11.

module agc (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       step_c2,
  input  logic [9:0] sample_c1,
  input  logic       ctl_freeze_agc,
  input  logic [9:0] ctl_agc_target,

  output logic [5:0] gain
);

  localparam int DEAD_BAND = 8;
  localparam int LAST_STAGE = 9;

  logic [9:0]  sample_c2;
  logic [9:0]  magnitude_c3;
  logic        valid_c3;
  logic [7:0]  count;
  logic [17:0] sum;
  logic [9:0]  mean;

  // Magnitude, cycle 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_c2 <= '0;
      magnitude_c3 <= '0;
      valid_c3 <= 1'b0;
    end else begin
      sample_c2 <= sample_c1;
      valid_c3 <= step_c2;
      if (step_c2) begin
        magnitude_c3 <= sample_c2[9] ? 10'(-$signed(sample_c2)) : sample_c2;
      end
    end
  end

  // Block sum, cycle 3
  logic       block_end;
  logic [17:0] block_sum;

  assign block_end = valid_c3 && (count == 8'd255);
  assign block_sum = sum + 18'(magnitude_c3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      sum <= '0;
      mean <= '0;
    end else if (valid_c3) begin
      count <= count + 8'd1;
      if (block_end) begin
        sum <= '0;
        mean <= block_sum[17:8];
      end else begin
        sum <= block_sum;
      end
    end
  end

  // Block end carried to cycle 9
  logic [LAST_STAGE:4] block_end_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_end_delay <= '0;
    end else begin
      block_end_delay <= {block_end_delay[LAST_STAGE-1:4], block_end};
    end
  end

  // Gain step, cycle 9
  logic signed [11:0] level;
  logic signed [11:0] upper;
  logic signed [11:0] lower;

  assign level = 12'(mean);
  assign upper = 12'(ctl_agc_target) + 12'(DEAD_BAND);
  assign lower = 12'(ctl_agc_target) - 12'(DEAD_BAND);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 6'd32;
    end else if (block_end_delay[LAST_STAGE] && !ctl_freeze_agc) begin
      if (level > upper && gain != 6'd0) begin
        gain <= gain - 6'd1;
      end else if (level < lower && gain != 6'd63) begin
        gain <= gain + 6'd1;
      end
    end
  end

endmodule

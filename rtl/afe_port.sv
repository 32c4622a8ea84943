// West edge registers of the AFE interface

module afe_port (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [9:0] afe_adc_data,
  input  logic       afe_adc_strobe,
  output logic [5:0] afe_pga_gain,
  output logic [7:0] afe_slicer_error,
  output logic       afe_error_valid,

  output logic [9:0] sample_c1,
  output logic       strobe_c1,
  input  logic [5:0] gain,
  input  logic       slice_valid,
  input  logic [7:0] slice_error
);

  // Input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_c1 <= '0;
      strobe_c1 <= 1'b0;
    end else begin
      sample_c1 <= afe_adc_data;
      strobe_c1 <= afe_adc_strobe;
    end
  end

  // Output registers. The gain code resets to mid-range, and the error reads 0 between pulses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      afe_pga_gain <= 6'd32;
      afe_slicer_error <= '0;
      afe_error_valid <= 1'b0;
    end else begin
      afe_pga_gain <= gain;
      afe_error_valid <= slice_valid;
      afe_slicer_error <= slice_valid ? slice_error : 8'd0;
    end
  end

endmodule

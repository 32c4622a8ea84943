// East edge registers of the PCS interface, with the symbol and decision pipelines across the die

module pcs_port (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [1:0] pcs_tx_symbol,
  input  logic       pcs_tx_valid,
  output logic [1:0] pcs_rx_decision,
  output logic       pcs_rx_valid,

  input  logic       ready,
  output logic       symbol_valid,
  output logic [1:0] symbol,
  output logic       ev_illegal,
  input  logic       slice_valid,
  input  logic [1:0] decision
);

  localparam logic [1:0] ILLEGAL = 2'b10;

  // Pin registers
  logic [1:0] symbol_pin;
  logic       valid_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_pin <= '0;
      valid_pin <= 1'b0;
    end else begin
      symbol_pin <= pcs_tx_symbol;
      valid_pin <= pcs_tx_valid;
    end
  end

  // Symbols west, one register mid-die. The illegal code 10 is taken as 0, and it is reported in the
  // cycle after the FIFO takes it, so that a symbol the block ignores before ready sets no status.
  logic [1:0] symbol_mid;
  logic       valid_mid;
  logic       illegal_mid;
  logic       symbol_illegal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_mid <= '0;
      valid_mid <= 1'b0;
      illegal_mid <= 1'b0;
      symbol <= '0;
      symbol_valid <= 1'b0;
      symbol_illegal <= 1'b0;
      ev_illegal <= 1'b0;
    end else begin
      valid_mid <= valid_pin;
      illegal_mid <= (symbol_pin == ILLEGAL);
      symbol_mid <= (symbol_pin == ILLEGAL) ? 2'b00 : symbol_pin;
      symbol_valid <= valid_mid;
      symbol_illegal <= illegal_mid;
      symbol <= symbol_mid;
      ev_illegal <= symbol_valid && symbol_illegal && ready;
    end
  end

  // Decisions east: one register mid-die, then the pin register, 0 between pulses
  logic [1:0] decision_mid;
  logic       valid_out_mid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_mid <= '0;
      valid_out_mid <= 1'b0;
      pcs_rx_decision <= '0;
      pcs_rx_valid <= 1'b0;
    end else begin
      valid_out_mid <= slice_valid;
      decision_mid <= slice_valid ? decision : 2'b00;
      pcs_rx_valid <= valid_out_mid;
      pcs_rx_decision <= decision_mid;
    end
  end

endmodule

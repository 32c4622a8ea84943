// End of the tail bank cascade, with the combined readback and clear status of the tail units
module echo_tail_sum #(
  parameter int TAIL_BANKS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        step_c2,
  input  logic [TAIL_BANKS-1:0][25:0] bank_sum,
  input  logic [TAIL_BANKS-1:0]       bank_clear_done,
  input  logic                        history_clear_done,
  input  logic [TAIL_BANKS-1:0]       bank_rb_valid,
  input  logic [TAIL_BANKS-1:0][15:0] bank_rb_data,
  output logic [25:0]                 tail_sum_c6,
  output logic                        clear_done,
  output logic                        rb_valid,
  output logic [15:0]                 rb_data
);

  logic cycle_b;
  logic cycle_c;
  logic cycle_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_b <= 1'b0;
      cycle_c <= 1'b0;
      cycle_d <= 1'b0;
    end else begin
      cycle_b <= step_c2;
      cycle_c <= cycle_b;
      cycle_d <= cycle_c;
    end
  end

  // Bank 0 head, north hop (bank 1) and south hop (bank 2)
  logic [25:0] south;

  if (TAIL_BANKS > 2) begin : g_south
    assign south = bank_sum[2];
  end else begin : g_no_south
    assign south = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tail_sum_c6 <= '0;
    else if (cycle_d)
      tail_sum_c6 <= bank_sum[0] + bank_sum[1] + south;
  end

  // Status and readback
  logic [15:0] rb_any;

  always_comb begin
    rb_any = '0;
    for (int b = 0; b < TAIL_BANKS; b++)
      rb_any = rb_any | bank_rb_data[b];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
      rb_valid <= 1'b0;
      rb_data <= '0;
    end else begin
      clear_done <= history_clear_done & (&bank_clear_done);
      rb_valid <= |bank_rb_valid;
      rb_data <= rb_any;
    end
  end

endmodule

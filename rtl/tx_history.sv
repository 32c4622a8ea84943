// Transmit history: the last 2048 symbols in one SRAM, 32 to a word, and a fixed schedule of word reads
// that refills the symbol rings of the tail banks. Each step may read one word, which reaches every bank on
// the history bus tagged with the bank and the ring slot it is meant for.
module tx_history #(
  parameter int TAIL_BANKS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        step_c2,
  input  logic [1:0]  x_c2,
  output logic [63:0] hist_word,
  output logic        hist_valid,
  output logic [2:0]  hist_bank,
  output logic [1:0]  hist_slot,
  output logic        clear_done
);

  // Step count modulo 2048, the index of the next step
  logic [10:0] step_count;
  logic        cycle_b;
  logic        cycle_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
      cycle_b <= 1'b0;
      cycle_c <= 1'b0;
    end else begin
      if (step_c2)
        step_count <= step_count + 11'd1;
      cycle_b <= step_c2;
      cycle_c <= cycle_b;
    end
  end

  // Read schedule. A word read in step s reaches its bank in cycle B of step s+1. Counted in the bank's own
  // phase, the newest filter word arrives at block step 2+4b and gradient words 3 and 4 at period steps 4b+1
  // and 4b+3. A bank takes the filter word in block steps 1 to 24 and needs gradient words 3 and 4 by period
  // steps 33 and 49, and these choices give every bank of up to five a step of its own.
  logic       plan_valid;
  logic [2:0] plan_bank;
  logic [1:0] plan_slot;
  logic [5:0] plan_word;

  always_comb begin
    plan_valid = 1'b0;
    plan_bank = '0;
    plan_slot = '0;
    plan_word = '0;
    for (int b = 0; b < TAIL_BANKS; b++) begin
      logic [10:0] filter_base;
      logic [10:0] tap3_base;
      logic [10:0] tap4_base;
      filter_base = step_count + 11'(1 + (b + 1) / 2 - (2 + 4 * b));
      tap3_base = step_count + 11'(1 + (b + 1) / 2 - 96 - (4 * b + 1));
      tap4_base = step_count + 11'(1 + (b + 1) / 2 - 96 - (4 * b + 3));
      if (b > 0 && filter_base[4:0] == 5'd0) begin
        plan_valid = 1'b1;
        plan_bank = 3'(b);
        plan_slot = 2'd0;
        plan_word = filter_base[10:5] - 6'(4 * b);
      end
      if (tap3_base[5:0] == 6'd0) begin
        plan_valid = 1'b1;
        plan_bank = 3'(b);
        plan_slot = 2'd1;
        plan_word = tap3_base[10:5] - 6'(4 * b);
      end
      if (tap4_base[5:0] == 6'd0) begin
        plan_valid = 1'b1;
        plan_bank = 3'(b);
        plan_slot = 2'd2;
        plan_word = tap4_base[10:5] - 6'(4 * b) + 6'd1;
      end
    end
  end

  // Pack buffer
  logic        pack_clk;
  logic [63:0] pack;
  logic        flush_due;
  logic [5:0]  flush_word;

  // Every gate of the unit is also open during reset, so its flops take the reset value on a clock edge.
  // A two-state simulator applies an asynchronous reset only at its falling edge, and a reset held from
  // power-up has none.
  clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (step_c2 | ~rst_n),
    .test_enable (scan_en),
    .gclk        (pack_clk)
  );

  // Each slot has its own decode. A variable part-select on the left elaborates into a shift by a negative
  // amount, which simulates wrongly once the elaborated design is written out as Verilog.
  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n)
      pack <= '0;
    else
      for (int slot = 0; slot < 32; slot++)
        if (step_count[4:0] == 5'(slot))
          pack[2 * slot +: 2] <= x_c2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_due <= 1'b0;
      flush_word <= '0;
    end else if (step_c2) begin
      flush_due <= (step_count[4:0] == 5'd31);
      flush_word <= step_count[10:5];
    end
  end

  // SRAM clear after reset
  logic [6:0] clear_count;
  logic       clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clear_count <= '0;
    else if (clearing)
      clear_count <= clear_count + 7'd1;
  end

  assign clearing = ~clear_count[6];
  assign clear_done = clear_count[6];

  // History SRAM
  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [5:0]  ram_addr;
  logic [63:0] ram_din;
  logic [63:0] ram_dout;

  always_comb begin
    ram_wen = 1'b0;
    ram_ren = 1'b0;
    ram_addr = '0;
    if (clearing) begin
      ram_wen = 1'b1;
      ram_addr = clear_count[5:0];
    end else if (step_c2 & plan_valid) begin
      ram_ren = 1'b1;
      ram_addr = plan_word;
    end else if (cycle_b & flush_due) begin
      ram_wen = 1'b1;
      ram_addr = flush_word;
    end
    ram_men = ram_wen | ram_ren;
  end

  assign ram_din = clearing ? '0 : pack;

  sram_64x64 u_hist_ram (
    .clk       (clk),
    .men       (ram_men),
    .wen       (ram_wen),
    .ren       (ram_ren),
    .addr      (ram_addr),
    .din       (ram_din),
    .dout      (ram_dout),
    .scan_mode (scan_mode)
  );

  // History bus, loaded two cycles after the read
  logic       read_valid;
  logic [2:0] read_bank;
  logic [1:0] read_slot;
  logic       bus_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bank <= '0;
      read_slot <= '0;
    end else if (step_c2) begin
      read_valid <= plan_valid;
      read_bank <= plan_bank;
      read_slot <= plan_slot;
    end
  end

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (cycle_c | ~rst_n),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_word <= '0;
      hist_valid <= 1'b0;
      hist_bank <= '0;
      hist_slot <= '0;
    end else begin
      hist_word <= ram_dout;
      hist_valid <= read_valid;
      hist_bank <= read_bank;
      hist_slot <= read_slot;
    end
  end

endmodule

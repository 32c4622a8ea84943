// One tail bank of the echo canceller, holding taps 32+128*BANK to 159+128*BANK.
// Each step the filter reads one active coefficient word and adds it, two taps a cycle, into the 32 partial
// sums of its block, so the sums are complete with the block's last word and leave one per step through the
// output shift register and the cascade. The LMS side collects 64 errors, correlates them with the transmit
// history two taps a step and writes the rounded coefficients into the shadow half, which becomes active at
// the block boundary after the period ends.
module echo_bank #(
  parameter int BANK = 0,
  parameter int TAIL_BANKS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        strobe_c1,
  input  logic        step_c2,
  input  logic [1:0]  x_c2,
  input  logic        tail_err_valid,
  input  logic [7:0]  tail_err,
  input  logic        ctl_freeze_tail,
  input  logic [3:0]  ctl_mu_echo,
  input  logic [63:0] hist_word,
  input  logic        hist_valid,
  input  logic [2:0]  hist_bank,
  input  logic [1:0]  hist_slot,
  input  logic [25:0] sum_in,
  output logic [25:0] sum_out,
  input  logic        rb_req,
  input  logic [9:0]  rb_addr,
  output logic        rb_valid,
  output logic [15:0] rb_data,
  output logic        clear_done
);

  localparam int HOPS = (BANK + 1) / 2;
  localparam int LANES = 32;
  localparam int GROUPS = 4;
  // A period's first gradient window starts this many symbols into the oldest gradient ring word
  localparam int TAP_OFFSET = 27 - HOPS;
  localparam bit UPSTREAM = (BANK + 2 < TAIL_BANKS);

  function automatic logic signed [16:0] select_term(input logic [15:0] coef, input logic [1:0] symbol);
    logic signed [16:0] value;
    value = 17'(signed'(coef));
    case (symbol)
      2'b01: return value;
      2'b11: return -value;
      default: return '0;
    endcase
  endfunction

  function automatic logic signed [8:0] error_term(input logic [7:0] error, input logic [1:0] symbol);
    logic signed [8:0] value;
    value = 9'(signed'(error));
    case (symbol)
      2'b01: return value;
      2'b11: return -value;
      default: return '0;
    endcase
  endfunction

  function automatic logic [15:0] round_coef(input logic [31:0] acc);
    if (acc[31:15] == 17'h0ffff)
      return 16'h7fff;
    return acc[31:16] + 16'(acc[15]);
  endfunction

  function automatic logic [31:0] saturate32(input logic signed [32:0] value);
    if (value > 33'sh0_7fff_ffff)
      return 32'h7fff_ffff;
    if (value < -33'sh0_8000_0000)
      return 32'h8000_0000;
    return value[31:0];
  endfunction

  // Step cycles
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

  // Step phase, (step + HOPS) mod 64
  logic [5:0] phase;
  logic [5:0] step_phase;
  logic [4:0] read_index;
  logic [5:0] period_step;
  logic [5:0] step_period;
  logic       block_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 6'(HOPS);
      step_phase <= '0;
    end else if (step_c2) begin
      phase <= phase + 6'd1;
      step_phase <= phase;
    end
  end

  assign read_index = phase[4:0];
  assign period_step = {~phase[5], phase[4:0]};
  assign step_period = {~step_phase[5], step_phase[4:0]};
  assign block_end = (step_phase[4:0] == 5'd0);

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

  // Period control
  logic       active_half;
  logic       dest_half;
  logic       frozen;
  logic [3:0] step_size;
  logic       swap_now;
  logic       read_half;

  assign swap_now = (period_step == 6'd0) & ~frozen;
  assign read_half = active_half ^ swap_now;

  // The period that is running at reset never had a first step, so it counts as frozen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_half <= 1'b0;
      dest_half <= 1'b1;
      frozen <= 1'b1;
      step_size <= '0;
    end else begin
      if (step_c2 & swap_now)
        active_half <= ~active_half;
      if (cycle_b & (step_period == 6'd0)) begin
        dest_half <= ~active_half;
        frozen <= ctl_freeze_tail;
        step_size <= ctl_mu_echo;
      end
    end
  end

  // Error queue
  logic       error_valid;
  logic [7:0] error_in;
  logic [7:0] error_queue [8];
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [7:0] error_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_in <= '0;
    end else begin
      error_valid <= tail_err_valid;
      error_in <= tail_err;
    end
  end

  // The queue starts with six zeros, so step s takes e8[s-6] and the first six steps take 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++)
        error_queue[i] <= '0;
      queue_write <= 3'd6;
      queue_read <= '0;
    end else begin
      if (error_valid) begin
        error_queue[queue_write] <= error_in;
        queue_write <= queue_write + 3'd1;
      end
      if (step_c2)
        queue_read <= queue_read + 3'd1;
    end
  end

  assign error_next = error_queue[queue_read];

  // Error buffers
  logic       collect_clk;
  logic       period_clk;
  logic       period_load;
  logic [7:0] error_collect [64];
  logic [7:0] error_period [64];

  assign period_load = step_c2 & (period_step == 6'd63);

  // Every gate of the unit is also open during reset, so its flops take the reset value on a clock edge.
  // A two-state simulator applies an asynchronous reset only at its falling edge, and a reset held from
  // power-up has none.
  clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (step_c2 | ~rst_n),
    .test_enable (scan_en),
    .gclk        (collect_clk)
  );

  clock_gate u_period_gate (
    .clk         (clk),
    .enable      (period_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (period_clk)
  );

  always_ff @(posedge collect_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 64; j++)
        error_collect[j] <= '0;
    end else begin
      for (int j = 0; j < 63; j++)
        error_collect[j] <= error_collect[j + 1];
      error_collect[63] <= error_next;
    end
  end

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 64; j++)
        error_period[j] <= '0;
    end else begin
      for (int j = 0; j < 63; j++)
        error_period[j] <= error_collect[j + 1];
      error_period[63] <= error_next;
    end
  end

  // History deliveries
  logic fetch;
  logic fetch_tap3;
  logic fetch_tap4;

  assign fetch = cycle_b & hist_valid & (hist_bank == 3'(BANK));
  assign fetch_tap3 = fetch & (hist_slot == 2'd1);
  assign fetch_tap4 = fetch & (hist_slot == 2'd2);

  // Gradient symbol ring
  logic         tap_ring_clk;
  logic         tap3_clk;
  logic         tap4_clk;
  logic [191:0] tap_ring;
  logic [63:0]  tap_word3;
  logic [63:0]  tap_word4;
  logic [319:0] tap_symbols;

  clock_gate u_tap_ring_gate (
    .clk         (clk),
    .enable      (period_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (tap_ring_clk)
  );

  clock_gate u_tap3_gate (
    .clk         (clk),
    .enable      (fetch_tap3 | ~rst_n),
    .test_enable (scan_en),
    .gclk        (tap3_clk)
  );

  clock_gate u_tap4_gate (
    .clk         (clk),
    .enable      (fetch_tap4 | ~rst_n),
    .test_enable (scan_en),
    .gclk        (tap4_clk)
  );

  assign tap_symbols = {tap_word4, tap_word3, tap_ring};

  always_ff @(posedge tap_ring_clk or negedge rst_n) begin
    if (!rst_n)
      tap_ring <= '0;
    else
      tap_ring <= tap_symbols[319:128];
  end

  always_ff @(posedge tap3_clk or negedge rst_n) begin
    if (!rst_n)
      tap_word3 <= '0;
    else
      tap_word3 <= hist_word;
  end

  always_ff @(posedge tap4_clk or negedge rst_n) begin
    if (!rst_n)
      tap_word4 <= '0;
    else
      tap_word4 <= hist_word;
  end

  // Gradient window, one symbol newer per tap
  logic         tap_window_clk;
  logic [127:0] tap_window;
  logic [6:0]   tap_feed;
  logic [1:0]   tap_feed_symbol;

  assign tap_feed_symbol = tap_symbols[2 * (TAP_OFFSET + int'(tap_feed)) +: 2];

  clock_gate u_tap_window_gate (
    .clk         (clk),
    .enable      (period_load | cycle_b | cycle_c | ~rst_n),
    .test_enable (scan_en),
    .gclk        (tap_window_clk)
  );

  always_ff @(posedge tap_window_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_window <= '0;
      tap_feed <= '0;
    end else if (period_load) begin
      // At the minimum spacing the load meets the last shift of the previous period, which nothing uses
      tap_window <= tap_symbols[2 * TAP_OFFSET +: 128];
      tap_feed <= '0;
    end else begin
      tap_window <= {tap_feed_symbol, tap_window[127:2]};
      tap_feed <= tap_feed + 7'd1;
    end
  end

  // Gradient tree, eight groups of eight products
  logic              partial_clk;
  logic signed [11:0] partial [8];
  logic signed [11:0] partial_next [8];

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      logic signed [9:0]  pair_sum [4];
      logic signed [10:0] quad_sum [2];
      for (int k = 0; k < 4; k++)
        pair_sum[k] = 10'(error_term(error_period[8 * group + 2 * k], tap_window[2 * (8 * group + 2 * k) +: 2]))
                    + 10'(error_term(error_period[8 * group + 2 * k + 1], tap_window[2 * (8 * group + 2 * k + 1) +: 2]));
      for (int k = 0; k < 2; k++)
        quad_sum[k] = 11'(pair_sum[2 * k]) + 11'(pair_sum[2 * k + 1]);
      partial_next[group] = 12'(quad_sum[0]) + 12'(quad_sum[1]);
    end
  end

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (cycle_b | cycle_c | ~rst_n),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < 8; group++)
        partial[group] <= '0;
    end else begin
      for (int group = 0; group < 8; group++)
        partial[group] <= partial_next[group];
    end
  end

  // Gradient tree, second stage
  logic signed [14:0] gradient_next;
  logic signed [14:0] gradient_high;
  logic signed [14:0] gradient_low;

  always_comb begin
    logic signed [12:0] pair_sum [4];
    logic signed [13:0] quad_sum [2];
    for (int k = 0; k < 4; k++)
      pair_sum[k] = 13'(partial[2 * k]) + 13'(partial[2 * k + 1]);
    for (int k = 0; k < 2; k++)
      quad_sum[k] = 14'(pair_sum[2 * k]) + 14'(pair_sum[2 * k + 1]);
    gradient_next = 15'(quad_sum[0]) + 15'(quad_sum[1]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_high <= '0;
      gradient_low <= '0;
    end else begin
      if (cycle_c)
        gradient_high <= gradient_next;
      if (cycle_d)
        gradient_low <= gradient_next;
    end
  end

  // Step size
  logic signed [29:0] scaled_high;
  logic signed [29:0] scaled_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_high <= '0;
      scaled_low <= '0;
    end else if (cycle_c) begin
      scaled_high <= 30'(gradient_high) <<< step_size;
      scaled_low <= 30'(gradient_low) <<< step_size;
    end
  end

  // Accumulator update. Pair r (bank taps 127-2r and 126-2r) is correlated in cycles B and C of period step
  // r-1, scaled in cycle C of step r and added to its accumulator word, read in step r, in cycle B of step r+1.
  // Two pairs make one coefficient word, so the last word of a period is written in the step that swaps halves.
  logic        acc_clk;
  logic [63:0] acc_word;
  logic [63:0] acc_dout;
  logic [31:0] acc_high_next;
  logic [31:0] acc_low_next;
  logic [15:0] coef_high_next;
  logic [15:0] coef_low_next;
  logic [31:0] coef_held;
  logic        acc_write;
  logic        coef_write;
  logic [4:0]  write_word;

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (cycle_c | ~rst_n),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  // The accumulator word was read two cycles earlier, and this capture ends the two-cycle path from the macro.
  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n)
      acc_word <= '0;
    else
      acc_word <= acc_dout;
  end

  assign acc_high_next = saturate32(33'(signed'(acc_word[63:32])) + 33'(scaled_high));
  assign acc_low_next = saturate32(33'(signed'(acc_word[31:0])) + 33'(scaled_low));
  assign coef_high_next = round_coef(acc_high_next);
  assign coef_low_next = round_coef(acc_low_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coef_held <= '0;
    else if (cycle_b & step_period[0])
      coef_held <= {coef_high_next, coef_low_next};
  end

  assign acc_write = cycle_b & ~frozen;
  assign coef_write = cycle_b & ~frozen & ~step_period[0];
  assign write_word = 5'd0 - step_period[5:1];

  // Readback request
  logic       request_pending;
  logic [4:0] request_word;
  logic [1:0] request_lane;
  logic [3:0] idle_count;
  logic       direct_read;
  logic       filter_match;
  logic       capture_1;
  logic       capture_2;

  assign filter_match = step_c2 & request_pending & (~read_index == request_word);

  // A direct read waits for strobe_c1 low, because a strobe there means a step read in the next cycle.
  assign direct_read = request_pending & clear_done & (idle_count == 4'd8) & ~step_c2 & ~strobe_c1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_word <= '0;
      request_lane <= '0;
      idle_count <= '0;
      capture_1 <= 1'b0;
      capture_2 <= 1'b0;
    end else begin
      if (rb_req & (rb_addr[9:7] == 3'(BANK + 1))) begin
        request_pending <= 1'b1;
        request_word <= rb_addr[6:2];
        request_lane <= rb_addr[1:0];
      end else if (filter_match | direct_read) begin
        request_pending <= 1'b0;
      end
      if (step_c2)
        idle_count <= '0;
      else if (idle_count != 4'd8)
        idle_count <= idle_count + 4'd1;
      capture_1 <= filter_match | direct_read;
      capture_2 <= capture_1;
    end
  end

  // Coefficient SRAM
  logic        coef_men;
  logic        coef_wen;
  logic        coef_ren;
  logic [5:0]  coef_addr;
  logic [63:0] coef_din;
  logic [63:0] coef_dout;

  always_comb begin
    coef_wen = 1'b0;
    coef_ren = 1'b0;
    coef_addr = '0;
    if (clearing) begin
      coef_wen = 1'b1;
      coef_addr = clear_count[5:0];
    end else if (step_c2) begin
      coef_ren = 1'b1;
      coef_addr = {read_half, ~read_index};
    end else if (coef_write) begin
      coef_wen = 1'b1;
      coef_addr = {dest_half, write_word};
    end else if (direct_read) begin
      coef_ren = 1'b1;
      coef_addr = {active_half, request_word};
    end
    coef_men = coef_wen | coef_ren;
  end

  assign coef_din = clearing ? '0 : {coef_held, coef_high_next, coef_low_next};

  sram_64x64 u_coef_ram (
    .clk       (clk),
    .men       (coef_men),
    .wen       (coef_wen),
    .ren       (coef_ren),
    .addr      (coef_addr),
    .din       (coef_din),
    .dout      (coef_dout),
    .scan_mode (scan_mode)
  );

  // Accumulator SRAM
  logic        acc_men;
  logic        acc_wen;
  logic        acc_ren;
  logic [5:0]  acc_addr;
  logic [63:0] acc_din;

  always_comb begin
    acc_wen = 1'b0;
    acc_ren = 1'b0;
    acc_addr = '0;
    if (clearing) begin
      acc_wen = 1'b1;
      acc_addr = clear_count[5:0];
    end else if (step_c2) begin
      acc_ren = 1'b1;
      acc_addr = period_step;
    end else if (acc_write) begin
      acc_wen = 1'b1;
      acc_addr = step_period - 6'd1;
    end
    acc_men = acc_wen | acc_ren;
  end

  assign acc_din = clearing ? '0 : {acc_high_next, acc_low_next};

  sram_64x64 u_acc_ram (
    .clk       (clk),
    .men       (acc_men),
    .wen       (acc_wen),
    .ren       (acc_ren),
    .addr      (acc_addr),
    .din       (acc_din),
    .dout      (acc_dout),
    .scan_mode (scan_mode)
  );

  // Readback answer, taken from the macro two cycles after its read. The lane select sits inside that two-cycle
  // path, which has several nanoseconds to spare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
      rb_data <= '0;
    end else begin
      rb_valid <= capture_2;
      rb_data <= capture_2 ? coef_dout[16 * request_lane +: 16] : '0;
    end
  end

  // Coefficient lane copies, one per group of eight lanes
  logic        copy_clk;
  logic [63:0] coef_copy [GROUPS];

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (cycle_c | ~rst_n),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < GROUPS; group++)
        coef_copy[group] <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++)
        coef_copy[group] <= coef_dout;
    end
  end

  // Filter symbol ring, three held words and the newest
  logic         ring_clk;
  logic         newest_clk;
  logic [191:0] filter_ring;
  logic [63:0]  filter_newest;
  logic [255:0] filter_symbols;

  assign filter_symbols = {filter_newest, filter_ring};

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      ((cycle_c & block_end) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n)
      filter_ring <= '0;
    else
      filter_ring <= filter_symbols[255:64];
  end

  if (BANK == 0) begin : g_live
    // Bank 0 needs symbols of the word that is still being filled, so it writes them itself as they arrive.
    logic [1:0] symbol_held;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        symbol_held <= '0;
      else if (step_c2)
        symbol_held <= x_c2;
    end

    clock_gate u_newest_gate (
      .clk         (clk),
      .enable      (cycle_c | ~rst_n),
      .test_enable (scan_en),
      .gclk        (newest_clk)
    );

    // Decoded slot writes, because a variable part-select on the left elaborates into a negative shift
    always_ff @(posedge newest_clk or negedge rst_n) begin
      if (!rst_n)
        filter_newest <= '0;
      else
        for (int slot = 0; slot < 32; slot++)
          if (step_phase[4:0] == 5'(slot))
            filter_newest[2 * slot +: 2] <= symbol_held;
    end
  end else begin : g_fetched
    clock_gate u_newest_gate (
      .clk         (clk),
      .enable      ((fetch & (hist_slot == 2'd0)) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (newest_clk)
    );

    always_ff @(posedge newest_clk or negedge rst_n) begin
      if (!rst_n)
        filter_newest <= '0;
      else
        filter_newest <= hist_word;
    end
  end

  // Filter window, two symbols newer per cycle
  logic        window_clk;
  logic [65:0] filter_window;
  logic [5:0]  filter_feed;
  logic        window_load;

  assign window_load = cycle_c & block_end;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (cycle_b | cycle_c | ~rst_n),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_window <= '0;
      filter_feed <= 6'd1;
    end else if (window_load) begin
      filter_window <= filter_symbols[2 +: 66];
      filter_feed <= 6'd1;
    end else begin
      filter_window <= {filter_symbols[4 * filter_feed +: 4], filter_window[65:4]};
      filter_feed <= filter_feed + 6'd1;
    end
  end

  // Lanes, taps 3 and 2 of the word in cycle B and taps 1 and 0 in cycle C
  logic               lane_clk;
  logic               sum_clk;
  logic signed [23:0] lane [LANES];
  logic signed [23:0] lane_next [LANES];
  logic signed [23:0] sum_shift [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [31:0] coef_pair;
      coef_pair = cycle_c ? coef_copy[i / 8][31:0] : coef_copy[i / 8][63:32];
      lane_next[i] = lane[i]
                   + 24'(select_term(coef_pair[31:16], filter_window[2 * i +: 2]))
                   + 24'(select_term(coef_pair[15:0], filter_window[2 * i + 2 +: 2]));
    end
  end

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (cycle_b | cycle_c | ~rst_n),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LANES; i++)
        lane[i] <= '0;
    end else if (window_load) begin
      for (int i = 0; i < LANES; i++)
        lane[i] <= '0;
    end else begin
      for (int i = 0; i < LANES; i++)
        lane[i] <= lane_next[i];
    end
  end

  // Output shift register
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (cycle_c | ~rst_n),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LANES; i++)
        sum_shift[i] <= '0;
    end else if (block_end) begin
      for (int i = 0; i < LANES; i++)
        sum_shift[i] <= lane_next[i];
    end else begin
      for (int i = 0; i < LANES - 1; i++)
        sum_shift[i] <= sum_shift[i + 1];
      sum_shift[LANES - 1] <= '0;
    end
  end

  // Cascade towards bank 0
  if (BANK == 0) begin : g_head
    assign sum_out = 26'(sum_shift[0]);
  end else begin : g_hop
    logic signed [25:0] upstream;

    assign upstream = UPSTREAM ? signed'(sum_in) : '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        sum_out <= '0;
      else if (cycle_d)
        sum_out <= 26'(sum_shift[0]) + upstream;
    end
  end

endmodule

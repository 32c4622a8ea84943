// Top-level testbench of rxdsp, checked against the reference model's vectors
`timescale 1ns / 1ps

module tb_rxdsp;

  // Limits of the vector files
  localparam int MAX_SYMBOLS = 9216;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_COEFS = 60 + 128 * 5;
  localparam logic [31:0] UNLOADED = 32'hDEAD_BEEF;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  // Reset synchronizer (2) plus the registered request and acknowledge (2)
  localparam int CFG_RELEASE_LATENCY = 4;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STEP = 12'h008;
  localparam logic [11:0] ADDR_AGC = 12'h00C;
  localparam logic [11:0] ADDR_FIFO = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_FFE = 12'h100;
  localparam logic [11:0] ADDR_DFE = 12'h140;
  localparam logic [11:0] ADDR_NOTCH = 12'h160;
  localparam logic [11:0] ADDR_HEAD = 12'h180;
  localparam logic [11:0] ADDR_TAIL = 12'h200;

  localparam logic [31:0] STEP_DEFAULT = 32'h0000_ACA6;
  localparam logic [31:0] AGC_DEFAULT = 32'd96;
  localparam logic [31:0] FIFO_DEFAULT = 32'd4;
  localparam int STATUS_READY = 8;
  localparam int STATUS_PRIMED = 9;

  // Timing from the specification
  localparam int ERROR_LATENCY = 10;
  localparam int DECISION_LATENCY = 11;
  localparam logic [5:0] GAIN_RESET = 6'd32;
  localparam int FIFO_ENTRIES = 16;
  localparam real CFG_PERIOD = 40.0;
  localparam real RESET_MINIMUM = 4 * CFG_PERIOD;
  localparam int EVENT_WAIT_CYCLES = 40;

  // Resets are moved this long after a falling clock edge, away from every edge of both clocks
  localparam real EDGE_OFFSET = 0.7;

  localparam int SPACING_FIXED = 0;
  localparam int SPACING_BURSTY = 1;

  // Ports
  logic        dsp_clk;
  logic        dsp_rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic [9:0]  afe_adc_data;
  logic        afe_adc_strobe;
  logic [5:0]  afe_pga_gain;
  logic [7:0]  afe_slicer_error;
  logic        afe_error_valid;
  logic [1:0]  pcs_tx_symbol;
  logic        pcs_tx_valid;
  logic [1:0]  pcs_rx_decision;
  logic        pcs_rx_valid;
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  rxdsp dut (
    .dsp_clk          (dsp_clk),
    .dsp_rst_n        (dsp_rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .afe_adc_data     (afe_adc_data),
    .afe_adc_strobe   (afe_adc_strobe),
    .afe_pga_gain     (afe_pga_gain),
    .afe_slicer_error (afe_slicer_error),
    .afe_error_valid  (afe_error_valid),
    .pcs_tx_symbol    (pcs_tx_symbol),
    .pcs_tx_valid     (pcs_tx_valid),
    .pcs_rx_decision  (pcs_rx_decision),
    .pcs_rx_valid     (pcs_rx_valid),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  cfg_master u_cfg (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  // Run selection
  string test_name;
  string test_now;
  string cases_dir;
  real dsp_period;
  real watchdog_us;
  bit watchdog_armed;
  int unsigned errors;
  int unsigned rng;

  // Clocks; cfg_clk starts at an odd phase so that its edges never meet dsp_clk's
  initial begin
    dsp_clk = 1'b0;
    dsp_period = 6.4;
    void'($value$plusargs("period_ns=%f", dsp_period));
    forever #(dsp_period / 2.0) dsp_clk = ~dsp_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #13.7;
    forever begin
      cfg_clk = ~cfg_clk;
      #(CFG_PERIOD / 2.0);
    end
  end

  longint dsp_cycle;

  initial dsp_cycle = 0;

  always @(posedge dsp_clk)
    dsp_cycle <= dsp_cycle + 1;

  // Failure reporting
  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR: %0.1f ns: %s", $realtime, text);
    if (errors + u_cfg.errors >= 50) begin
      $display("BENCH FAIL (%0d errors, stopped early)", errors + u_cfg.errors);
      $finish;
    end
  endtask

  task automatic fatal(input string text);
    $display("ERROR: %0.1f ns: %s", $realtime, text);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    watchdog_armed = 0;
    wait (watchdog_armed);
    #(watchdog_us * 1000.0);
    fatal($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
  end

  // xorshift, so that every simulator draws the same stimulus
  function automatic logic [31:0] random_word();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Vectors
  string case_name;
  logic [31:0] stim [0:MAX_SYMBOLS-1];
  logic [31:0] count_word [0:0];
  logic [95:0] events [0:MAX_EVENTS-1];
  logic [31:0] coef_expected [0:MAX_COEFS-1];
  int symbol_count;
  int event_count;
  int event_next;
  int tail_banks;
  int coef_count;

  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal($sformatf("cannot read %s", path));
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string base;
    base = {cases_dir, "/", name};
    case_name = name;
    event_next = 0;
    require_file({base, "/stim.hex"});
    require_file({base, "/count.hex"});
    require_file({base, "/events.hex"});
    require_file({base, "/coef.hex"});

    for (int i = 0; i < MAX_SYMBOLS; i++)
      stim[i] = UNLOADED;
    for (int i = 0; i < MAX_EVENTS; i++)
      events[i] = '1;
    for (int i = 0; i < MAX_COEFS; i++)
      coef_expected[i] = UNLOADED;
    count_word[0] = '0;

    $readmemh({base, "/stim.hex"}, stim);
    $readmemh({base, "/count.hex"}, count_word);
    $readmemh({base, "/events.hex"}, events);
    $readmemh({base, "/coef.hex"}, coef_expected);

    symbol_count = int'(count_word[0]);
    if (symbol_count < 100 || symbol_count > MAX_SYMBOLS)
      fatal($sformatf("case %s: symbol count %0d out of range", name, symbol_count));
    if (stim[symbol_count - 1] === UNLOADED || stim[symbol_count] !== UNLOADED)
      fatal($sformatf("case %s: stim.hex does not hold %0d words", name, symbol_count));

    event_count = 0;
    while (event_count < MAX_EVENTS && events[event_count] !== '1)
      event_count++;
    if (event_count == MAX_EVENTS)
      fatal($sformatf("case %s: events.hex has no end marker", name));
    $display("case %s: %0d symbols, %0d events", name, symbol_count, event_count);
  endtask

  function automatic logic [9:0] sample_of(input int n);
    return stim[n][31:22];
  endfunction

  function automatic logic [1:0] symbol_of(input int n);
    return stim[n][21:20];
  endfunction

  function automatic logic [1:0] decision_of(input int n);
    return stim[n][19:18];
  endfunction

  function automatic logic [7:0] error_of(input int n);
    return stim[n][17:10];
  endfunction

  function automatic logic [5:0] gain_of(input int n);
    return stim[n][9:4];
  endfunction

  function automatic int symbol_value(input logic [1:0] code);
    case (code)
      2'b01: return 1;
      2'b11: return -1;
      default: return 0;
    endcase
  endfunction

  function automatic int event_symbol(input int i);
    return int'(events[i][95:64]);
  endfunction

  function automatic logic [11:0] event_address(input int i);
    return events[i][43:32];
  endfunction

  function automatic logic [31:0] event_data(input int i);
    return events[i][31:0];
  endfunction

  // Readback addresses in the order of coef.hex
  function automatic logic [11:0] coef_address(input int i);
    if (i < 16)
      return ADDR_FFE + 12'(4 * i);
    if (i < 24)
      return ADDR_DFE + 12'(4 * (i - 16));
    if (i < 28)
      return ADDR_NOTCH + 12'(4 * (i - 24));
    if (i < 60)
      return ADDR_HEAD + 12'(4 * (i - 28));
    return ADDR_TAIL + 12'(4 * (i - 60));
  endfunction

  function automatic logic [11:0] tail_address(input int tap);
    return ADDR_TAIL + 12'(4 * (tap - 32));
  endfunction

  function automatic int bank_of(input int tap);
    return (tap - 32) / 128;
  endfunction

  function automatic int hops_of(input int bank);
    return (bank + 1) / 2;
  endfunction

  function automatic int period_offset(input int bank);
    return 26 - hops_of(bank);
  endfunction

  function automatic int swap_step(input int bank, input int period);
    return 64 * period + period_offset(bank) + 134;
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -high - 1;
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // Tail controls in force at a step, from the case's events
  function automatic void tail_control(input int step, output bit frozen, output int mu);
    logic [31:0] control;
    logic [31:0] step_sizes;
    control = '0;
    step_sizes = STEP_DEFAULT;
    for (int i = 0; i < event_count; i++) begin
      if (event_symbol(i) <= step) begin
        if (event_address(i) == ADDR_CONTROL)
          control = event_data(i);
        if (event_address(i) == ADDR_STEP)
          step_sizes = event_data(i);
      end
    end
    frozen = control[4];
    mu = int'(step_sizes[15:12]);
  endfunction

  // Active tail coefficient after every swap up to and including the given step. The
  // periods, swaps and freeze rules are those of the tail adaptation in the specification.
  function automatic int tail_expected(input int tap, input int step);
    int bank;
    int offset;
    int first;
    int mu;
    bit frozen;
    longint accumulator;
    longint gradient;
    int value;
    bank = bank_of(tap);
    offset = period_offset(bank);
    accumulator = 0;
    value = 0;
    for (int period = -1; swap_step(bank, period) <= step; period++) begin
      first = 64 * period + offset + 70;
      tail_control(first, frozen, mu);
      if (frozen)
        continue;
      gradient = 0;
      for (int j = 64 * period + offset; j < 64 * period + offset + 64; j++) begin
        if (j - tap >= 0 && j < symbol_count)
          gradient += longint'($signed(error_of(j))) * symbol_value(symbol_of(j - tap));
      end
      accumulator = saturate(accumulator + (gradient <<< mu), 32);
      value = int'(saturate((accumulator + 32768) >>> 16, 16));
    end
    return value;
  endfunction

  // Output checks
  typedef struct {
    int index;
    longint cycle;
    logic [1:0] decision;
    logic [7:0] error;
    logic [5:0] gain;
  } expect_t;

  expect_t decision_queue [$];
  expect_t error_queue [$];
  int observed_error [0:MAX_SYMBOLS-1];
  logic [5:0] gain_expected;
  bit checking;
  int latency_min;
  int latency_max;
  int unsigned decisions;
  longint first_decision_cycle;
  longint last_decision_cycle;

  initial begin
    checking = 0;
    gain_expected = GAIN_RESET;
    latency_min = 1 << 30;
    latency_max = -1;
    decisions = 0;
    first_decision_cycle = 0;
    last_decision_cycle = 0;
  end

  always @(negedge dsp_clk) begin
    expect_t item;
    int latency;
    if (checking) begin
      if ($isunknown({afe_pga_gain, afe_slicer_error, afe_error_valid, pcs_rx_decision, pcs_rx_valid,
                      scan_out}))
        fail("a dsp_clk output is unknown");

      if (!dsp_rst_n) begin
        if (afe_error_valid || pcs_rx_valid || afe_slicer_error != 8'd0 || pcs_rx_decision != 2'd0 ||
            afe_pga_gain != GAIN_RESET)
          fail("dsp_clk outputs not at their reset values during dsp reset");
      end else begin
        if (!afe_error_valid && afe_slicer_error != 8'd0)
          fail($sformatf("afe_slicer_error %0d while afe_error_valid is low", $signed(afe_slicer_error)));
        if (!pcs_rx_valid && pcs_rx_decision != 2'd0)
          fail($sformatf("pcs_rx_decision %b while pcs_rx_valid is low", pcs_rx_decision));

        if (afe_error_valid) begin
          if (error_queue.size() == 0) begin
            fail("afe_error_valid without an accepted strobe");
          end else begin
            item = error_queue.pop_front();
            latency = int'(dsp_cycle - item.cycle);
            if (latency != ERROR_LATENCY)
              fail($sformatf("symbol %0d: afe_error_valid %0d cycles after its strobe", item.index, latency));
            if (afe_slicer_error !== item.error)
              fail($sformatf("symbol %0d: afe_slicer_error %0d, expected %0d", item.index,
                             $signed(afe_slicer_error), $signed(item.error)));
            observed_error[item.index] = int'($signed(afe_slicer_error));
          end
        end

        if (pcs_rx_valid) begin
          if (decision_queue.size() == 0) begin
            fail("pcs_rx_valid without an accepted strobe");
          end else begin
            item = decision_queue.pop_front();
            latency = int'(dsp_cycle - item.cycle);
            if (latency < latency_min)
              latency_min = latency;
            if (latency > latency_max)
              latency_max = latency;
            if (latency != DECISION_LATENCY)
              fail($sformatf("symbol %0d: pcs_rx_valid %0d cycles after its strobe", item.index, latency));
            if (pcs_rx_decision !== item.decision)
              fail($sformatf("symbol %0d: pcs_rx_decision %b, expected %b", item.index, pcs_rx_decision,
                             item.decision));
            gain_expected = item.gain;
            if (decisions == 0)
              first_decision_cycle = dsp_cycle;
            last_decision_cycle = dsp_cycle;
            decisions++;
          end
        end

        if (afe_pga_gain !== gain_expected)
          fail($sformatf("afe_pga_gain %0d, expected %0d", afe_pga_gain, gain_expected));

        if (error_queue.size() > 0 && dsp_cycle - error_queue[0].cycle > longint'(ERROR_LATENCY)) begin
          fail($sformatf("symbol %0d: no afe_error_valid", error_queue[0].index));
          void'(error_queue.pop_front());
        end
        if (decision_queue.size() > 0 && dsp_cycle - decision_queue[0].cycle > longint'(DECISION_LATENCY)) begin
          fail($sformatf("symbol %0d: no pcs_rx_valid", decision_queue[0].index));
          void'(decision_queue.pop_front());
        end
      end
    end
  end

  // Traffic state
  bit primed_bench;
  int next_strobe;
  int next_push;
  int push_limit;
  int depth_register;
  int depth_now;
  int push_ahead;
  int illegal_index;
  longint last_accept_cycle;
  bit [3:0] sticky_expected;
  int spacing_mode;
  int spacing_fixed;
  int burst_left;

  initial begin
    primed_bench = 0;
    next_strobe = 0;
    next_push = 0;
    push_limit = MAX_SYMBOLS;
    depth_register = int'(FIFO_DEFAULT);
    depth_now = int'(FIFO_DEFAULT);
    push_ahead = int'(FIFO_DEFAULT);
    illegal_index = -1;
    last_accept_cycle = -10;
    sticky_expected = '0;
    spacing_mode = SPACING_FIXED;
    spacing_fixed = 2;
    burst_left = 0;
  end

  // A dsp reset loses every symbol in flight
  always @(negedge dsp_rst_n) begin
    decision_queue.delete();
    error_queue.delete();
    gain_expected = GAIN_RESET;
    primed_bench = 0;
  end

  always @(negedge cfg_rst_n)
    sticky_expected = '0;

  // One dsp_clk cycle of the AFE and PCS inputs, driven from a falling edge. Data that no
  // strobe or valid qualifies is noise. A call that follows a register access or any other
  // wait first moves to the next falling edge of dsp_clk.
  realtime drive_edge;

  initial drive_edge = -1.0;

  task automatic drive_cycle(input bit strobe, input int index, input bit push, input logic [1:0] code);
    logic [31:0] noise;
    bit accepted;
    if ($realtime != drive_edge)
      @(negedge dsp_clk);
    noise = random_word();
    afe_adc_strobe = strobe;
    afe_adc_data = (strobe && index >= 0) ? sample_of(index) : noise[9:0];
    pcs_tx_valid = push;
    pcs_tx_symbol = push ? code : noise[21:20];

    accepted = strobe && primed_bench && dsp_rst_n && dsp_cycle != last_accept_cycle + 1;
    if (strobe && primed_bench && dsp_rst_n && !accepted)
      sticky_expected[3] = 1'b1;
    if (accepted) begin
      last_accept_cycle = dsp_cycle;
      if (index < 0)
        fatal("testbench: an accepted strobe carries no symbol");
      enqueue(index);
    end

    @(negedge dsp_clk);
    drive_edge = $realtime;
    afe_adc_strobe = 1'b0;
    pcs_tx_valid = 1'b0;
  endtask

  task automatic enqueue(input int index);
    expect_t item;
    item.index = index;
    item.cycle = dsp_cycle;
    item.decision = decision_of(index);
    item.error = error_of(index);
    item.gain = gain_of(index);
    decision_queue.push_back(item);
    error_queue.push_back(item);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      drive_cycle(1'b0, -1, 1'b0, 2'b00);
  endtask

  function automatic logic [1:0] push_code(input int index);
    if (index == illegal_index)
      return 2'b10;
    return symbol_of(index);
  endfunction

  task automatic push_only(input int index);
    if (index == illegal_index)
      sticky_expected[2] = 1'b1;
    drive_cycle(1'b0, -1, 1'b1, push_code(index));
  endtask

  // Strobe symbol n, and keep the FIFO `push_ahead` symbols ahead of the strobes
  task automatic send(input int n);
    bit push;
    longint accepted_before;
    push = next_push < symbol_count && next_push < push_limit && next_push < n + 1 + push_ahead;
    if (push && next_push == illegal_index)
      sticky_expected[2] = 1'b1;
    accepted_before = last_accept_cycle;
    drive_cycle(1'b1, n, push, push ? push_code(next_push) : 2'b00);
    if (last_accept_cycle == accepted_before)
      fatal($sformatf("testbench: strobe for symbol %0d would not be accepted", n));
    if (push)
      next_push++;
    next_strobe = n + 1;
  endtask

  // Strobe spacing in cycles, from the previous strobe to this one
  function automatic int spacing_of(input int n);
    int phase;
    if (spacing_mode == SPACING_FIXED)
      return spacing_fixed;

    // Bursts at the minimum spacing across the error-window start of every bank (phase 24
    // to 26), the first processing step and swap (30 to 32) and the block starts, then
    // long gaps at the same points of the next period
    phase = n % 128;
    if (phase >= 18 && phase <= 40)
      return 2;
    if (phase == 88 || phase == 89 || phase == 90 || phase == 94 || phase == 95 || phase == 96)
      return random_range(20, 60);
    if (burst_left > 0) begin
      burst_left--;
      return 2;
    end
    burst_left = random_range(0, 30);
    case (random_word() % 16)
      0, 1, 2, 3, 4, 5, 6, 7: return random_range(3, 6);
      8, 9, 10, 11, 12, 13: return random_range(7, 20);
      default: return random_range(21, 90);
    endcase
  endfunction

  // Register access. Local registers, unmapped addresses and every write answer in exactly two
  // cycles. A coefficient read answers within 16 cycles, and a tail bank with no strobes adds
  // its 8-cycle wait for a direct read, up to two more. Only accesses with the dsp side ready
  // and no strobes running go through here.
  localparam int LOCAL_LATENCY = 2;
  localparam int COEF_LATENCY = 16;
  localparam int TAIL_LATENCY = 18;

  function automatic bit is_coefficient(input logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    return (word >= 'h040 && word < 'h05C) || (word >= 'h060 && word < 'h080 + 128 * tail_banks);
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit chain = 1'b0);
    bit acked;
    u_cfg.access(1'b0, address, '0, data, acked, chain);
    if (!acked)
      fail($sformatf("read of 0x%03h not acknowledged", address));
    else if (!is_coefficient(address) && u_cfg.latency != LOCAL_LATENCY)
      fail($sformatf("read of 0x%03h acknowledged after %0d cycles", address, u_cfg.latency));
    else if (is_coefficient(address) && u_cfg.latency > (address >= ADDR_TAIL ? TAIL_LATENCY : COEF_LATENCY))
      fail($sformatf("coefficient read of 0x%03h acknowledged after %0d cycles", address, u_cfg.latency));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit chain = 1'b0);
    logic [31:0] unused;
    bit acked;
    u_cfg.access(1'b1, address, data, unused, acked, chain);
    if (!acked)
      fail($sformatf("write of 0x%03h not acknowledged", address));
    else if (u_cfg.latency != LOCAL_LATENCY)
      fail($sformatf("write of 0x%03h acknowledged after %0d cycles", address, u_cfg.latency));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (status[31:10] != '0 || status[7:4] != '0)
      fail($sformatf("STATUS 0x%08h has bits set outside its fields", status));
  endtask

  // STATUS.ready must read 1 within 32 cfg_clk cycles of the later reset release; a read
  // samples the register two cycles after it is presented
  localparam int READY_CYCLES = 32;
  longint ready_deadline;

  initial ready_deadline = 0;

  task automatic wait_status(input int bit_index, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_status(status);
      if (status[bit_index])
        return;
      if (bit_index == STATUS_READY && u_cfg.cycle - longint'(LOCAL_LATENCY) > ready_deadline)
        fail($sformatf("STATUS.ready still 0 %0d cfg_clk cycles after the reset release",
                       u_cfg.cycle - longint'(LOCAL_LATENCY) - ready_deadline + longint'(READY_CYCLES)));
    end
    fatal($sformatf("STATUS.%s never set", what));
  endtask

  // Status events cross into cfg_clk through a synchronizer, so a check waits this long after
  // the last event
  localparam int STATUS_SETTLE_CYCLES = 6;

  task automatic check_sticky(input string what);
    logic [31:0] status;
    u_cfg.wait_cycles(STATUS_SETTLE_CYCLES);
    read_status(status);
    if (status[3:0] !== sticky_expected)
      fail($sformatf("%s: STATUS sticky bits %b, expected %b", what, status[3:0], sticky_expected));
  endtask

  task automatic set_depth(input int depth);
    reg_write(ADDR_FIFO, 32'(depth));
    depth_register = depth;
  endtask

  // Start-up: wait for ready, fill the FIFO to its depth, then wait for primed
  task automatic prime();
    logic [31:0] status;
    depth_now = depth_register == 0 ? 1 : depth_register;
    next_strobe = 0;
    next_push = 0;
    push_limit = MAX_SYMBOLS;
    primed_bench = 0;
    wait_status(STATUS_READY, "ready");

    for (int m = 0; m < depth_now - 1; m++) begin
      push_only(m);
      next_push++;
    end
    idle(4);
    read_status(status);
    if (status[STATUS_PRIMED])
      fail($sformatf("STATUS.primed set with %0d of %0d symbols", depth_now - 1, depth_now));

    push_only(depth_now - 1);
    next_push++;
    idle(2);
    wait_status(STATUS_PRIMED, "primed");
    primed_bench = 1;

    // A symbol that arrives with a strobe is not always there for the next strobe two
    // cycles later, so at a depth of 1 the bench keeps one more symbol in the FIFO
    push_ahead = depth_now < 2 ? 2 : depth_now;
    while (next_push < push_ahead) begin
      push_only(next_push);
      next_push++;
    end
  endtask

  // Traffic from symbol first up to last - 1, with the run's own actions before each symbol
  bit extra_strobe;
  int extra_idle;

  task automatic run_traffic(input int first, input int last);
    int gap;
    for (int n = first; n < last; n++) begin
      extra_idle = 0;
      before_symbol(n);
      gap = spacing_of(n) - 1 + extra_idle;
      if (extra_strobe) begin
        drive_cycle(1'b1, -1, 1'b0, 2'b00);
        gap--;
        extra_strobe = 0;
      end
      if (n > first && gap > 0)
        idle(gap);
      send(n);
    end
  endtask

  task automatic drain();
    for (int wait_cycle = 0; wait_cycle < 2 * DECISION_LATENCY; wait_cycle++) begin
      if (decision_queue.size() == 0 && error_queue.size() == 0)
        break;
      idle(1);
    end
    idle(2);
    if (decision_queue.size() != 0 || error_queue.size() != 0)
      fail("decisions still outstanding after the last strobe");
  endtask

  // Every readable coefficient against coef.hex, with the requests back to back
  task automatic check_coefficients();
    logic [31:0] data;
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < coef_count; i++) begin
      reg_read(coef_address(i), data, i < coef_count - 1);
      if (data !== coef_expected[i]) begin
        mismatches++;
        fail($sformatf("coefficient at 0x%03h reads 0x%08h, expected 0x%08h", coef_address(i), data,
                       coef_expected[i]));
      end
    end
    $display("coefficient readback: %0d of %0d match", coef_count - mismatches, coef_count);
  endtask

  // The bench's tail adaptation against coef.hex, which tells a fault of the bench or of the
  // vectors apart from one of the design
  task automatic check_tail_model();
    int mismatches;
    int expected;
    mismatches = 0;
    for (int tap = 32; tap < 32 + 128 * tail_banks; tap++) begin
      expected = tail_expected(tap, symbol_count - 1);
      if (32'(expected) !== coef_expected[60 + tap - 32]) begin
        mismatches++;
        if (mismatches <= 5)
          $display("ERROR: testbench tail model gives %0d for tap %0d, coef.hex 0x%08h", expected, tap,
                   coef_expected[60 + tap - 32]);
      end
    end
    if (mismatches != 0)
      fail($sformatf("testbench tail model disagrees with coef.hex on %0d taps", mismatches));
  endtask

  // A tail readback during traffic must return a value that the active half held while it
  // was pending; either side of a swap is accepted
  bit probe_busy;
  int probes_before;
  int probes_after;
  int probes_same;

  initial begin
    probe_busy = 0;
    probes_before = 0;
    probes_after = 0;
    probes_same = 0;
  end

  function automatic bit tail_in_window(input int tap, input logic [31:0] data, input int first_step,
                                        input int last_step);
    for (int step = first_step; step <= last_step; step++)
      if (32'(tail_expected(tap, step)) === data)
        return 1;
    return 0;
  endfunction

  task automatic tail_probe(input int tap);
    logic [31:0] data;
    bit acked;
    int first_step;
    int last_step;
    probe_busy = 1;
    first_step = next_strobe - 2;
    u_cfg.access(1'b0, tail_address(tap), '0, data, acked);
    last_step = next_strobe;
    if (!acked)
      fail($sformatf("tail readback of tap %0d not acknowledged", tap));
    else if (!tail_in_window(tap, data, first_step, last_step))
      fail($sformatf("tail tap %0d reads 0x%08h, held by the active half at no step from %0d to %0d", tap,
                     data, first_step, last_step));
    probe_busy = 0;
  endtask

  task automatic swap_probe(input int tap, input int swap);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit acked;
    probe_busy = 1;
    old_value = 32'(tail_expected(tap, swap - 1));
    new_value = 32'(tail_expected(tap, swap));
    u_cfg.access(1'b0, tail_address(tap), '0, data, acked);
    if (!acked)
      fail($sformatf("tail readback of tap %0d not acknowledged", tap));
    else if (data !== old_value && data !== new_value)
      fail($sformatf("tail tap %0d across the swap at step %0d reads 0x%08h, expected 0x%08h or 0x%08h", tap,
                     swap, data, old_value, new_value));
    else if (old_value === new_value)
      probes_same++;
    else if (data === old_value)
      probes_before++;
    else
      probes_after++;
    probe_busy = 0;
  endtask

  // Tail readback with the strobes stopped, which must be exact
  task automatic tail_exact(input int tap, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    expected = 32'(tail_expected(tap, next_strobe - 1));
    reg_read(tail_address(tap), data);
    if (data !== expected)
      fail($sformatf("%s: tail tap %0d reads 0x%08h, expected 0x%08h", what, tap, data, expected));
  endtask

  // Reset pulses, placed away from every clock edge
  task automatic reset_pulse(input bit dsp, input bit cfg, input real length);
    if (dsp)
      dsp_rst_n = 1'b0;
    if (cfg)
      cfg_rst_n = 1'b0;
    #(length);
    if (dsp)
      dsp_rst_n = 1'b1;
    if (cfg)
      cfg_rst_n = 1'b1;
    ready_deadline = u_cfg.cycle + longint'(READY_CYCLES);
  endtask

  task automatic initial_reset();
    #1.0;
    dsp_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    u_cfg.wait_cycles(3);
    checking = 1;
    u_cfg.checking = 1;
    u_cfg.wait_cycles(5);
    #(EDGE_OFFSET);
    cfg_rst_n = 1'b1;
    u_cfg.wait_cycles(4);
    @(negedge dsp_clk);
    #(EDGE_OFFSET);
    dsp_rst_n = 1'b1;
    ready_deadline = u_cfg.cycle + longint'(READY_CYCLES);
    @(negedge dsp_clk);
  endtask

  task automatic read_identity();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    if (id[31:16] !== 16'h5244 || id[7:0] !== 8'h01)
      fail($sformatf("ID reads 0x%08h", id));
    tail_banks = int'(id[15:8]);
    if (tail_banks < 2 || tail_banks > 5)
      fatal($sformatf("ID gives %0d tail banks", tail_banks));
    coef_count = 60 + 128 * tail_banks;
  endtask

  task automatic check_coef_file();
    if (coef_expected[coef_count - 1] === UNLOADED || coef_expected[coef_count] !== UNLOADED)
      fatal($sformatf("case %s: coef.hex does not hold %0d words for %0d tail banks", case_name, coef_count,
                      tail_banks));
  endtask

  task automatic start_case(input string name, input int depth);
    load_case(name);
    read_identity();
    check_coef_file();
    if (depth != depth_register)
      set_depth(depth);
    prime();
  endtask

  // End of a traffic run
  task automatic finish_traffic(input bit throughput);
    logic [31:0] status;
    read_status(status);
    if (status[3:0] !== sticky_expected)
      fail($sformatf("STATUS sticky bits %b at the end, expected %b", status[3:0], sticky_expected));
    if (!status[STATUS_READY] || !status[STATUS_PRIMED])
      fail($sformatf("STATUS 0x%08h at the end, ready and primed expected", status));
    if (decisions == 0)
      fail("no decisions");
    if (latency_min != latency_max)
      fail($sformatf("latency varied from %0d to %0d cycles", latency_min, latency_max));
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE max_latency_cycles %0d", latency_max);
    $display("FIGURE min_latency_cycles %0d", latency_min);
    if (throughput && decisions > 1)
      $display("FIGURE cycles_per_symbol %0.3f",
               real'(last_decision_cycle - first_decision_cycle) / real'(decisions - 1));
  endtask

  // Actions before each symbol, by run
  int plan_gap_start [0:15];
  int plan_gap_tap [0:15];
  int plan_swap_symbol [0:4];
  int plan_swap_step [0:4];
  int plan_underflow;
  int plan_overflow;
  int plan_too_close;
  int plan_status;

  task automatic before_symbol(input int n);
    event_actions(n);
    case (test_now)
      "registers": register_actions(n);
      "fifo": fifo_actions(n);
      "depth": depth_actions(n);
      default: ;
    endcase
  endtask

  // Register writes of events.hex, with the strobes stopped and the tail checked exactly first
  task automatic event_actions(input int n);
    bit any;
    any = 0;
    while (event_next < event_count && event_symbol(event_next) == n) begin
      if (!any) begin
        idle(DECISION_LATENCY + 2);
        for (int bank = 0; bank < tail_banks; bank++)
          tail_exact(32 + 128 * bank + 4 * ((n / 64 + bank) % 32) + 1,
                     $sformatf("before the event at symbol %0d", n));
      end
      any = 1;
      reg_write(event_address(event_next), event_data(event_next));
      event_next++;
    end
    if (any)
      u_cfg.wait_cycles(EVENT_WAIT_CYCLES);
  endtask

  // registers: tail readback across swaps, and a readback pending while the strobes stop and
  // restart at each cycle offset
  task automatic register_actions(input int n);
    for (int g = 0; g < 16; g++) begin
      if (n == plan_gap_start[g]) begin
        automatic int tap = plan_gap_tap[g];
        wait (!probe_busy);
        fork
          tail_probe(tap);
        join_none
      end
      if (n == plan_gap_start[g] + 16)
        extra_idle = 3 + g;
    end
    for (int bank = 0; bank < tail_banks; bank++) begin
      if (n == plan_swap_symbol[bank]) begin
        automatic int tap = 32 + 128 * bank + 127;
        automatic int swap = plan_swap_step[bank];
        wait (!probe_busy);
        fork
          swap_probe(tap, swap);
        join_none
      end
      if (n >= plan_swap_symbol[bank] && n <= plan_swap_step[bank])
        extra_idle = 2;
    end
  endtask

  // fifo: too-close strobes, illegal symbol, underflow and overflow
  task automatic fifo_actions(input int n);
    if (n == plan_too_close || n == plan_too_close + 1 || n == plan_too_close + 2)
      extra_strobe = 1;

    if (n == plan_status) begin
      idle(DECISION_LATENCY + 2);
      check_sticky("after the too-close strobes and the illegal symbol");
      reg_write(ADDR_STATUS, 32'h0000_0000);
      check_sticky("after writing 0 to STATUS");
      reg_write(ADDR_STATUS, 32'h0000_0008);
      sticky_expected[3] = 1'b0;
      check_sticky("after clearing strobe_too_close");
      reg_write(ADDR_STATUS, 32'hFFFF_FFF4);
      sticky_expected[2] = 1'b0;
      check_sticky("after clearing illegal_symbol");
    end

    // Underflow: hold the pushes back so that the FIFO is empty at this strobe, then refill
    if (n == plan_underflow - push_ahead)
      push_limit = plan_underflow;
    if (n == plan_underflow + 1) begin
      sticky_expected[0] = 1'b1;
      next_push = plan_underflow + 1;
      push_limit = MAX_SYMBOLS;
      idle(2);
      while (next_push < n + push_ahead && next_push < symbol_count) begin
        push_only(next_push);
        next_push++;
      end
      idle(2);
    end

    // Overflow: fill all entries with the strobes stopped, then push one more, which is dropped
    // and pushed again later
    if (n == plan_overflow) begin
      idle(2);
      while (next_push - n < FIFO_ENTRIES) begin
        push_only(next_push);
        next_push++;
      end
      push_only(next_push);
      sticky_expected[1] = 1'b1;
      check_sticky("after the overflow");
    end
  endtask

  // Runs

  task automatic test_workload();
    start_case("workload", 4);
    spacing_mode = SPACING_FIXED;
    spacing_fixed = 2;
    run_traffic(0, symbol_count);
    drain();
    finish_traffic(1);
    check_coefficients();
  endtask

  task automatic test_bursts();
    start_case("workload", 15);
    spacing_mode = SPACING_BURSTY;
    run_traffic(0, symbol_count);
    drain();
    finish_traffic(0);
    check_coefficients();
  endtask

  // Symbols and strobes that the AFE and PCS keep sending while the dsp side is in reset or
  // clearing its memories, none of which may enter the FIFO
  task automatic noise_traffic(input int cycles);
    logic [31:0] noise;
    for (int c = 0; c < cycles; c++) begin
      noise = random_word();
      drive_cycle(c % 2 == 0, -1, 1'b1, noise[0] ? 2'b01 : (noise[1] ? 2'b11 : 2'b00));
    end
  endtask

  task automatic test_dsp_reset();
    logic [31:0] status;
    logic [31:0] data;
    bit acked;
    bit pending_done;
    int pending_tap;
    int middle;
    int n;
    start_case("short", 4);
    spacing_mode = SPACING_FIXED;
    spacing_fixed = 3;
    middle = symbol_count / 2;
    run_traffic(0, middle);

    // A FIFO write, then a tail readback that is still pending when the reset comes
    pending_tap = 32 + 128 * (tail_banks - 1) + 7;
    pending_done = 0;
    fork
      begin
        reg_write(ADDR_FIFO, 32'd6);
        u_cfg.access(1'b0, tail_address(pending_tap), '0, data, acked);
        pending_done = 1;
      end
    join_none
    n = middle;
    while (!(u_cfg.active && !u_cfg.cfg_write)) begin
      idle(spacing_fixed - 1);
      send(n);
      n++;
    end
    repeat (2) begin
      idle(spacing_fixed - 1);
      send(n);
      n++;
    end
    #(EDGE_OFFSET);
    fork
      reset_pulse(1'b1, 1'b0, 6 * CFG_PERIOD);
    join_none
    @(negedge dsp_clk);
    noise_traffic(int'(6 * CFG_PERIOD / dsp_period) + 30);
    depth_register = 6;

    wait (pending_done);
    if (!acked)
      fail("readback pending at the dsp reset not acknowledged");
    else if (data !== 32'd0)
      fail($sformatf("readback pending at the dsp reset returns 0x%08h, expected 0 after the reset", data));
    reg_expect(ADDR_FIFO, 32'd6, "FIFO depth written before the dsp reset");

    // The register port during a dsp reset, and an FFE readback in the first cfg_clk cycle
    // after the reset ends
    @(negedge dsp_clk);
    #(EDGE_OFFSET);
    dsp_rst_n = 1'b0;
    u_cfg.wait_cycles(4);
    read_status(status);
    if (status[STATUS_READY] || status[STATUS_PRIMED])
      fail($sformatf("STATUS 0x%08h during the dsp reset", status));
    reg_write(ADDR_CONTROL, 32'd0);
    reg_expect(ADDR_CONTROL, 32'd0, "CONTROL written during the dsp reset");
    @(negedge dsp_clk);
    #(EDGE_OFFSET);
    dsp_rst_n = 1'b1;
    ready_deadline = u_cfg.cycle + longint'(READY_CYCLES);
    u_cfg.access(1'b0, ADDR_FFE + 12'd8, '0, data, acked);
    if (!acked)
      fail("FFE readback in the first cycle after the dsp reset not acknowledged");
    else if (data !== 32'h0000_1000)
      fail($sformatf("FFE cursor after the dsp reset reads 0x%08h, expected 0x00001000", data));

    // The case again from symbol 0, primed with the depth written before the reset
    decisions = 0;
    prime();
    spacing_fixed = 2;
    run_traffic(0, symbol_count);
    drain();
    finish_traffic(0);
    check_coefficients();
  endtask

  task automatic test_cfg_reset();
    logic [31:0] data;
    bit acked;
    bit traffic_done;
    int first_zero;
    load_case("short");
    read_identity();
    check_coef_file();
    first_zero = -1;
    for (int m = 40; m < symbol_count && first_zero < 0; m++)
      if (symbol_of(m) == 2'b00)
        first_zero = m;
    illegal_index = first_zero;
    prime();
    spacing_mode = SPACING_FIXED;
    spacing_fixed = 3;
    traffic_done = 0;
    fork
      begin
        run_traffic(0, symbol_count);
        traffic_done = 1;
      end
    join_none

    wait (next_strobe >= symbol_count / 3);
    check_sticky("after the illegal symbol");
    set_depth(7);

    // A readback pending at the cfg reset is dropped, and the next one gets its own answer
    fork
      u_cfg.access(1'b0, tail_address(40), '0, data, acked);
    join_none
    u_cfg.wait_cycles(3);
    #(EDGE_OFFSET);
    cfg_rst_n = 1'b0;
    u_cfg.wait_cycles(5);
    if (acked)
      fail("readback pending at the cfg reset was acknowledged");
    depth_register = int'(FIFO_DEFAULT);

    // A write in the first cycle after the reset ends
    fork
      begin
        #(EDGE_OFFSET);
        cfg_rst_n = 1'b1;
      end
    join_none
    u_cfg.access(1'b1, ADDR_AGC, AGC_DEFAULT, data, acked, 1'b0, 1'b1);
    if (!acked)
      fail("write in the first cycle after the cfg reset not acknowledged");
    else if (u_cfg.latency != CFG_RELEASE_LATENCY)
      fail($sformatf("write in the first cycle after the cfg reset acknowledged after %0d cycles, not %0d",
                     u_cfg.latency, CFG_RELEASE_LATENCY));
    reg_expect(ADDR_AGC, AGC_DEFAULT, "AGC after the cfg reset");
    reg_expect(ADDR_FIFO, FIFO_DEFAULT, "FIFO after the cfg reset");
    reg_expect(ADDR_CONTROL, 32'd0, "CONTROL after the cfg reset");
    reg_expect(ADDR_STEP, STEP_DEFAULT, "STEP after the cfg reset");
    check_sticky("after the cfg reset");
    tail_probe(32 + 128 * (tail_banks - 1) + 100);

    wait (traffic_done);
    drain();
    finish_traffic(0);
    check_coefficients();

    // The same release in scan mode, which bypasses the reset synchronizer, so only the registered
    // request and acknowledge remain. The strobes have stopped, so the SRAMs may be disabled.
    scan_mode = 1'b1;
    @(negedge cfg_clk);
    #(EDGE_OFFSET);
    cfg_rst_n = 1'b0;
    u_cfg.wait_cycles(5);
    fork
      begin
        #(EDGE_OFFSET);
        cfg_rst_n = 1'b1;
      end
    join_none
    u_cfg.access(1'b1, ADDR_AGC, 32'd200, data, acked, 1'b0, 1'b1);
    if (!acked)
      fail("write in the first cycle after a cfg reset in scan mode not acknowledged");
    else if (u_cfg.latency != LOCAL_LATENCY)
      fail($sformatf("write after a cfg reset in scan mode acknowledged after %0d cycles, not %0d", u_cfg.latency,
                     LOCAL_LATENCY));
    reg_expect(ADDR_AGC, 32'd200, "AGC written after a cfg reset in scan mode");
    reg_expect(ADDR_STEP, STEP_DEFAULT, "STEP after a cfg reset in scan mode");
    scan_mode = 1'b0;
    reg_expect(ADDR_AGC, 32'd200, "AGC after leaving scan mode");
  endtask

  // resets: both resets at their minimum length, alone and together, asserted in each dsp_clk
  // cycle of a register transfer (a control write, or a tail readback)
  bit transfer_done;
  bit transfer_acked;
  logic [31:0] transfer_data;

  task automatic reset_during_transfer(input bit dsp, input bit cfg, input int offset, input bit readback,
                                       input int tap);
    transfer_done = 0;
    transfer_acked = 0;
    @(negedge cfg_clk);
    fork
      begin
        if (readback)
          u_cfg.access(1'b0, tail_address(tap), '0, transfer_data, transfer_acked, 1'b0, 1'b1);
        else
          u_cfg.access(1'b1, ADDR_STEP, STEP_DEFAULT, transfer_data, transfer_acked, 1'b0, 1'b1);
        transfer_done = 1;
      end
    join_none
    repeat (offset)
      @(negedge dsp_clk);
    #(EDGE_OFFSET);
    reset_pulse(dsp, cfg, RESET_MINIMUM);
    wait (transfer_done);
  endtask

  task automatic test_resets();
    bit traffic_done;
    int tap;
    int first_step;
    int last_step;
    string kind;
    start_case("short", 4);

    // cfg reset alone during slow traffic, which must go on exactly
    spacing_mode = SPACING_FIXED;
    spacing_fixed = 40;
    traffic_done = 0;
    fork
      begin
        run_traffic(0, symbol_count);
        traffic_done = 1;
      end
    join_none
    for (int offset = 0; offset < 48; offset++) begin
      for (int readback = 0; readback < 2; readback++) begin
        tap = 32 + 128 * (offset % tail_banks) + (offset * 5) % 128;
        first_step = next_strobe;
        reset_during_transfer(1'b0, 1'b1, offset, readback == 1, tap);
        if (transfer_acked && readback == 1 &&
            !tail_in_window(tap, transfer_data, first_step - 2, next_strobe))
          fail($sformatf("cfg reset at offset %0d: tail tap %0d reads 0x%08h", offset, tap, transfer_data));
        u_cfg.wait_cycles(3);
        reg_expect(ADDR_CONTROL, 32'd0, $sformatf("CONTROL after a cfg reset at offset %0d", offset));
        reg_expect(ADDR_STEP, STEP_DEFAULT, $sformatf("STEP after a cfg reset at offset %0d", offset));
      end
    end
    if (traffic_done)
      fail("traffic ended before the cfg reset sweep");
    wait (traffic_done);
    drain();
    check_sticky("after the cfg reset sweep");

    // dsp reset alone, then both together; each followed by the first symbols of the case
    for (int both = 0; both < 2; both++) begin
      kind = both == 1 ? "both resets" : "dsp reset";
      for (int offset = 0; offset < 48; offset++) begin
        for (int readback = 0; readback < 2; readback++) begin
          tap = 32 + 128 * (offset % tail_banks) + (offset * 7) % 128;
          last_step = next_strobe - 1;
          if (readback == 0) begin
            reg_write(ADDR_CONTROL, 32'h0000_003F);
            reg_write(ADDR_STEP, 32'h0000_1111);
            reg_write(ADDR_CONTROL, 32'h0000_0000);
          end
          reset_during_transfer(1'b1, both == 1, offset, readback == 1, tap);
          if (!transfer_acked && both == 0)
            fail($sformatf("%s at offset %0d: access not acknowledged", kind, offset));
          if (transfer_acked && readback == 0 && both == 0 && u_cfg.latency != LOCAL_LATENCY)
            fail($sformatf("%s at offset %0d: write acknowledged after %0d cycles", kind, offset, u_cfg.latency));
          if (transfer_acked && readback == 1 && transfer_data !== 32'd0 &&
              transfer_data !== 32'(tail_expected(tap, last_step)))
            fail($sformatf("%s at offset %0d: tail tap %0d reads 0x%08h", kind, offset, tap, transfer_data));
          if (both == 1)
            depth_register = int'(FIFO_DEFAULT);
          u_cfg.wait_cycles(3);
          reg_expect(ADDR_CONTROL, 32'd0, $sformatf("CONTROL after the %s at offset %0d", kind, offset));
          reg_expect(ADDR_STEP, STEP_DEFAULT, $sformatf("STEP after the %s at offset %0d", kind, offset));
          prime();
          spacing_fixed = 2;
          run_traffic(0, 64);
          drain();
        end
      end
    end
    finish_traffic(0);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int unmapped [$];
    int bank;
    int target;
    load_case("workload");
    read_identity();
    check_coef_file();

    // Reset values
    reg_expect(ADDR_CONTROL, 32'd0, "CONTROL reset value");
    reg_expect(ADDR_STEP, STEP_DEFAULT, "STEP reset value");
    reg_expect(ADDR_AGC, AGC_DEFAULT, "AGC reset value");
    reg_expect(ADDR_FIFO, FIFO_DEFAULT, "FIFO reset value");
    wait_status(STATUS_READY, "ready");
    check_sticky("after reset");

    // Bits that exist, and those that read 0
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'h0000_003F, "CONTROL written with ones");
    reg_write(ADDR_STEP, 32'hFFFF_FFFF);
    reg_expect(ADDR_STEP, 32'h0000_FFFF, "STEP written with ones");
    reg_write(ADDR_AGC, 32'hFFFF_FFFF);
    reg_expect(ADDR_AGC, 32'h0000_03FF, "AGC written with ones");
    reg_write(ADDR_FIFO, 32'hFFFF_FFFF);
    reg_expect(ADDR_FIFO, 32'h0000_000F, "FIFO written with ones");
    reg_write(ADDR_CONTROL, 32'h5555_5555);
    reg_expect(ADDR_CONTROL, 32'h0000_0015, "CONTROL written with 0x55555555");
    reg_write(ADDR_STEP, 32'h5A5A_5A5A);
    reg_expect(ADDR_STEP, 32'h0000_5A5A, "STEP written with 0x5A5A5A5A");
    reg_write(ADDR_AGC, 32'hAAAA_AAAA);
    reg_expect(ADDR_AGC, 32'h0000_02AA, "AGC written with 0xAAAAAAAA");
    reg_write(ADDR_FIFO, 32'h0000_0009);
    reg_expect(ADDR_FIFO, 32'h0000_0009, "FIFO written with 9");
    reg_write(ADDR_CONTROL, 32'h0000_002A);
    reg_expect(ADDR_CONTROL, 32'h0000_002A, "CONTROL written with 0x2A");

    // Read-only and unmapped addresses take writes without effect and read 0
    reg_write(ADDR_ID, 32'h0000_0000);
    reg_write(ADDR_FFE + 12'd8, 32'h0000_0000);
    reg_write(ADDR_TAIL, 32'h0000_7777);
    reg_write(12'h018, 32'hFFFF_FFFF);
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    read_identity();
    reg_expect(12'h001, {16'h5244, 8'(tail_banks), 8'h01}, "ID at byte offset 1");
    reg_expect(12'h002, {16'h5244, 8'(tail_banks), 8'h01}, "ID at byte offset 2");
    reg_expect(12'h007, 32'h0000_002A, "CONTROL at byte offset 3");
    reg_expect(ADDR_FIFO, 32'h0000_0009, "FIFO after writes elsewhere");
    unmapped = '{'h018, 'h01C, 'h020, 'h080, 'h0FC, 'h170, 'h174, 'h17C};
    if (tail_banks < 5) begin
      unmapped.push_back(int'(ADDR_TAIL) + 4 * 128 * tail_banks);
      unmapped.push_back(int'(ADDR_TAIL) + 4 * 128 * tail_banks + 4);
    end
    unmapped.push_back('hFF8);
    unmapped.push_back('hFFC);
    foreach (unmapped[i])
      reg_expect(12'(unmapped[i]), 32'd0, "unmapped address");
    check_sticky("after writing ones to STATUS");

    // Back-to-back requests, each presented in the cycle after the previous acknowledge
    reg_write(ADDR_CONTROL, 32'h0000_0011, 1'b1);
    reg_read(ADDR_CONTROL, data, 1'b1);
    if (data !== 32'h0000_0011)
      fail($sformatf("back-to-back read of CONTROL gives 0x%08h", data));
    reg_read(ADDR_ID, data, 1'b1);
    reg_write(ADDR_CONTROL, 32'h0000_0000, 1'b1);
    reg_read(ADDR_FFE + 12'd8, data, 1'b1);
    if (data !== 32'h0000_1000)
      fail($sformatf("back-to-back read of the FFE cursor gives 0x%08h", data));
    reg_read(ADDR_CONTROL, data);
    if (data !== 32'h0000_0000)
      fail($sformatf("back-to-back read of CONTROL gives 0x%08h", data));

    // Coefficient reset values, one readback of each class and one word of each bank
    reg_expect(ADDR_FFE + 12'd0, 32'd0, "FFE tap 0 after reset");
    reg_expect(ADDR_FFE + 12'd8, 32'h0000_1000, "FFE cursor after reset");
    reg_expect(ADDR_FFE + 12'd60, 32'd0, "FFE tap 15 after reset");
    reg_expect(ADDR_DFE, 32'd0, "DFE tap 1 after reset");
    reg_expect(ADDR_NOTCH + 12'd12, 32'd0, "notch tap 4 after reset");
    reg_expect(ADDR_HEAD + 12'd124, 32'd0, "head tap 31 after reset");
    for (int b = 0; b < tail_banks; b++) begin
      reg_expect(tail_address(32 + 128 * b), 32'd0, "tail after reset");
      reg_expect(tail_address(32 + 128 * b + 127), 32'd0, "tail after reset");
    end

    // Defaults back, and a FIFO depth of 0, which acts as 1
    reg_write(ADDR_STEP, STEP_DEFAULT);
    reg_write(ADDR_AGC, AGC_DEFAULT);
    set_depth(0);

    // Probe plans: a readback pending while the strobes stop for 3 to 18 extra cycles, with
    // a tap whose word the filter reads some 30 steps later; and one readback per bank
    // issued shortly before a swap, of the word that the filter reads first in a block
    for (int g = 0; g < 16; g++) begin
      plan_gap_start[g] = 200 + 80 * g;
      bank = g % tail_banks;
      target = (plan_gap_start[g] + 30 + hops_of(bank)) % 32;
      plan_gap_tap[g] = 32 + 128 * bank + 124 - 4 * target + g % 4;
    end
    for (int b = 0; b < 5; b++) begin
      plan_swap_step[b] = swap_step(b, (1600 + 100 * b) / 64);
      plan_swap_symbol[b] = plan_swap_step[b] - 12;
    end

    spacing_mode = SPACING_FIXED;
    spacing_fixed = 2;
    prime();
    run_traffic(0, symbol_count);
    wait (!probe_busy);
    drain();
    finish_traffic(0);
    reg_expect(ADDR_FIFO, 32'd0, "FIFO depth 0 after traffic");
    $display("tail readback across a swap: %0d before, %0d after, %0d unchanged", probes_before,
             probes_after, probes_same);
    check_coefficients();
    check_tail_model();
  endtask

  task automatic test_freeze();
    start_case("freeze", 4);
    if (event_count == 0)
      fail("case freeze has no events");
    spacing_mode = SPACING_FIXED;
    spacing_fixed = 2;
    run_traffic(0, symbol_count);
    drain();
    finish_traffic(0);
    check_coefficients();
    check_tail_model();
  endtask

  task automatic test_fifo();
    logic [31:0] status;
    load_case("short");

    // Symbols and strobes before ready are ignored
    noise_traffic(20);
    read_identity();
    check_coef_file();
    wait_status(STATUS_READY, "ready");

    // Strobes before priming are ignored silently, those one cycle apart too
    depth_now = depth_register;
    next_push = 0;
    for (int m = 0; m < depth_now - 1; m++) begin
      push_only(m);
      next_push++;
    end
    idle(3);
    for (int s = 0; s < 6; s++)
      drive_cycle(1'b1, -1, 1'b0, 2'b00);
    for (int s = 0; s < 4; s++) begin
      drive_cycle(1'b1, -1, 1'b0, 2'b00);
      idle(2);
    end
    idle(2 * DECISION_LATENCY);
    u_cfg.wait_cycles(STATUS_SETTLE_CYCLES);
    read_status(status);
    if (status[3:0] != 4'd0 || status[STATUS_PRIMED])
      fail($sformatf("STATUS 0x%08h after strobes before priming", status));
    push_only(depth_now - 1);
    next_push++;
    idle(2);
    wait_status(STATUS_PRIMED, "primed");
    primed_bench = 1;
    push_ahead = depth_now;
    next_strobe = 0;
    push_limit = MAX_SYMBOLS;

    // Plans; the underflow uses a symbol that is 0 in the case, since an empty FIFO gives 0
    plan_too_close = 60;
    plan_status = 120;
    plan_underflow = -1;
    for (int m = 200; m < symbol_count && plan_underflow < 0; m++)
      if (symbol_of(m) == 2'b00)
        plan_underflow = m;
    illegal_index = -1;
    for (int m = 80; m < symbol_count && illegal_index < 0; m++)
      if (symbol_of(m) == 2'b00)
        illegal_index = m;
    plan_overflow = plan_underflow + 60;
    if (plan_underflow < 0 || illegal_index < 0 || plan_overflow + 40 > symbol_count)
      fatal("case short has too few zero symbols for the FIFO run");

    spacing_mode = SPACING_FIXED;
    spacing_fixed = 2;
    run_traffic(0, symbol_count);
    drain();
    finish_traffic(0);
    reg_write(ADDR_STATUS, 32'h0000_0003);
    sticky_expected[1:0] = 2'b00;
    check_sticky("after clearing underflow and overflow");
    check_coefficients();
  endtask

  task automatic test_tone();
    longint early;
    longint late;
    int window;
    int error;
    start_case("tone", 4);
    spacing_mode = SPACING_FIXED;
    spacing_fixed = 2;
    run_traffic(0, symbol_count);
    drain();
    finish_traffic(0);
    check_coefficients();

    // Error power of the first and last 500 symbols; the decisions and errors above are
    // exact, so this holds the case itself to the notch's purpose
    window = 500;
    early = 0;
    late = 0;
    for (int n = 0; n < window; n++) begin
      error = int'($signed(error_of(n)));
      early += error * error;
      error = int'($signed(error_of(symbol_count - window + n)));
      late += error * error;
    end
    $display("tone: mean square error %0.2f early, %0.2f late", real'(early) / window, real'(late) / window);
    if (late * 4 > early)
      fail("tone: error power did not fall by 6 dB");
  endtask

  // saturation: every step size at 15 on full-scale samples, so that the FFE output and the FFE,
  // notch and head accumulators reach both of their limits. The tail is frozen from the first
  // symbol, which keeps its echo at 0, and the bench works out the expected values itself with
  // the numerics of the specification.
  localparam int CHAOS_SYMBOLS = 400;
  localparam int HEAD_PATTERN = 32;
  localparam logic [31:0] STEP_FASTEST = 32'h0000_FFFF;
  localparam logic [31:0] FREEZE_TAIL = 32'h0000_0010;
  localparam logic [31:0] FREEZE_ALL_BUT_FFE = 32'h0000_001E;
  localparam logic [31:0] FREEZE_ALL_BUT_HEAD = 32'h0000_0017;

  // Limits reached by the reference: FFE accumulator, FFE output, DFE, notch and head, low then high
  localparam int UNIT_FFE = 0;
  localparam int UNIT_FFE_OUTPUT = 1;
  localparam int UNIT_DFE = 2;
  localparam int UNIT_NOTCH = 3;
  localparam int UNIT_HEAD = 4;

  longint reference_ffe [16];
  longint reference_dfe [8];
  longint reference_notch [4];
  longint reference_head [32];
  int reference_sample [0:MAX_SYMBOLS-1];
  int reference_symbol [0:MAX_SYMBOLS-1];
  int reference_decision [0:MAX_SYMBOLS-1];
  int reference_error [0:MAX_SYMBOLS-1];
  int reference_residual [0:MAX_SYMBOLS-1];
  logic [31:0] reference_control [0:MAX_SYMBOLS-1];
  logic [31:0] reference_step [0:MAX_SYMBOLS-1];
  logic [31:0] control_now;
  logic [31:0] step_now;
  logic [31:0] target_now;
  int reference_gain;
  longint agc_sum;
  int clips [5][2];

  function automatic longint limit(input longint value, input int bits, input int unit);
    longint result;
    result = saturate(value, bits);
    if (value < result)
      clips[unit][0]++;
    if (value > result)
      clips[unit][1]++;
    return result;
  endfunction

  function automatic string unit_name(input int unit);
    case (unit)
      UNIT_FFE: return "FFE";
      UNIT_FFE_OUTPUT: return "FFE output";
      UNIT_DFE: return "DFE";
      UNIT_NOTCH: return "notch";
      default: return "head";
    endcase
  endfunction

  function automatic longint coefficient(input longint accumulator, input int bits, input int shift);
    return saturate((accumulator + (longint'(1) <<< (shift - 1))) >>> shift, bits);
  endfunction

  function automatic longint past_sample(input int n);
    return n < 0 ? 0 : longint'(reference_sample[n]);
  endfunction

  function automatic longint past_symbol(input int n);
    return n < 0 ? 0 : longint'(reference_symbol[n]);
  endfunction

  function automatic longint past_decision(input int n);
    return n < 0 ? 0 : longint'(reference_decision[n]);
  endfunction

  function automatic longint past_residual(input int n);
    return n < 0 ? 0 : longint'(reference_residual[n]);
  endfunction

  function automatic logic [1:0] symbol_code(input int value);
    return value > 0 ? 2'b01 : (value < 0 ? 2'b11 : 2'b00);
  endfunction

  function automatic void reference_reset();
    foreach (reference_ffe[k])
      reference_ffe[k] = k == 2 ? longint'(1) <<< 28 : 0;
    foreach (reference_dfe[i])
      reference_dfe[i] = 0;
    foreach (reference_notch[i])
      reference_notch[i] = 0;
    foreach (reference_head[k])
      reference_head[k] = 0;
    foreach (clips[unit, side])
      clips[unit][side] = 0;
    control_now = '0;
    step_now = STEP_DEFAULT;
    target_now = AGC_DEFAULT;
    reference_gain = int'(GAIN_RESET);
    agc_sum = 0;
  endfunction

  // The update from e8[j], with the step sizes and freezes held for symbol j
  function automatic void reference_update(input int j);
    longint error;
    int mu;
    if (j < 0 || reference_error[j] == 0)
      return;
    error = longint'(reference_error[j]);
    if (!reference_control[j][0]) begin
      mu = int'(reference_step[j][3:0]);
      foreach (reference_ffe[k])
        reference_ffe[k] = limit(reference_ffe[k] - ((error * past_sample(j - k)) <<< mu), 32, UNIT_FFE);
    end
    if (!reference_control[j][1]) begin
      mu = int'(reference_step[j][7:4]);
      foreach (reference_dfe[i])
        reference_dfe[i] = limit(reference_dfe[i] + ((error * past_decision(j - 1 - i)) <<< mu), 32, UNIT_DFE);
    end
    if (!reference_control[j][2]) begin
      mu = int'(reference_step[j][11:8]);
      foreach (reference_notch[i])
        reference_notch[i] = limit(reference_notch[i] + ((error * past_residual(j - 1 - i)) <<< mu), 32,
                                   UNIT_NOTCH);
    end
    if (!reference_control[j][3]) begin
      mu = int'(reference_step[j][15:12]);
      foreach (reference_head[k])
        reference_head[k] = limit(reference_head[k] + ((error * past_symbol(j - k)) <<< mu), 32, UNIT_HEAD);
    end
  endfunction

  // Symbol n through the receive path, the AGC and the updates, into stim[n]
  function automatic void reference_process(input int n, input int sample, input int symbol);
    longint total;
    longint head;
    longint u;
    longint y;
    longint mean;
    int decision;
    reference_sample[n] = sample;
    reference_symbol[n] = symbol;
    reference_control[n] = control_now;
    reference_step[n] = step_now;

    total = 0;
    foreach (reference_ffe[k])
      total += coefficient(reference_ffe[k], 16, 16) * past_sample(n - k);
    head = 0;
    foreach (reference_head[k])
      head += coefficient(reference_head[k], 16, 16) * past_symbol(n - k);
    u = limit(total >>> 12, 16, UNIT_FFE_OUTPUT) - (head >>> 4);
    foreach (reference_dfe[i])
      u -= coefficient(reference_dfe[i], 16, 16) * past_decision(n - 1 - i);
    y = u;
    foreach (reference_notch[i])
      y -= (coefficient(reference_notch[i], 12, 20) * past_residual(n - 1 - i)) >>> 10;

    decision = y >= 64 ? 1 : (y <= -64 ? -1 : 0);
    reference_decision[n] = decision;
    reference_error[n] = int'(saturate(y - 128 * decision, 8));
    reference_residual[n] = int'(saturate(u - 128 * decision, 8));

    agc_sum += sample < 0 ? -sample : sample;
    if (n % 256 == 255) begin
      mean = agc_sum >>> 8;
      if (!control_now[5]) begin
        if (mean > longint'(target_now) + 8)
          reference_gain = reference_gain > 0 ? reference_gain - 1 : 0;
        else if (mean < longint'(target_now) - 8)
          reference_gain = reference_gain < 63 ? reference_gain + 1 : 63;
      end
      agc_sum = 0;
    end

    stim[n] = {10'(sample), symbol_code(symbol), symbol_code(decision), 8'(reference_error[n]),
               6'(reference_gain), 4'b0000};
    reference_update(n - 5);
  endfunction

  // A case that the bench builds itself, from reset values and with no events yet
  function automatic void clear_case(input string name);
    case_name = name;
    for (int i = 0; i < MAX_SYMBOLS; i++)
      stim[i] = UNLOADED;
    for (int i = 0; i < MAX_EVENTS; i++)
      events[i] = '1;
    for (int i = 0; i < MAX_COEFS; i++)
      coef_expected[i] = UNLOADED;
    reference_reset();
    event_count = 0;
    event_next = 0;
  endfunction

  // Readback after the last symbol; the tail is frozen in these cases and reads 0
  function automatic void reference_readback();
    for (int k = 0; k < 16; k++)
      coef_expected[k] = 32'(coefficient(reference_ffe[k], 16, 16));
    for (int i = 0; i < 8; i++)
      coef_expected[16 + i] = 32'(coefficient(reference_dfe[i], 16, 16));
    for (int i = 0; i < 4; i++)
      coef_expected[24 + i] = 32'(coefficient(reference_notch[i], 12, 20));
    for (int k = 0; k < 32; k++)
      coef_expected[28 + k] = 32'(coefficient(reference_head[k], 16, 16));
    for (int i = 60; i < coef_count; i++)
      coef_expected[i] = '0;
  endfunction

  function automatic void add_event(input int n, input logic [11:0] address, input logic [31:0] data);
    events[event_count] = {32'(n), 20'd0, address, data};
    event_count++;
    if (address == ADDR_CONTROL)
      control_now = data;
    if (address == ADDR_STEP)
      step_now = data;
    if (address == ADDR_AGC)
      target_now = data;
  endfunction

  // Chaos with every unit but the tail adapting, then the FFE alone at s = +511 until the six
  // pending errors all push it to its upper limit, where it is frozen. The head then adapts alone
  // on a square wave of period 32, and its sparse symbol pattern leaves it too weak to cancel the
  // saturated FFE output, so the taps in phase with the wave climb to one limit and those in
  // opposite phase to the other.
  task automatic build_saturation_case();
    logic [31:0] state;
    int phase;
    int start;
    int last;
    int sample;
    int symbol;
    int t;
    bit settled;
    clear_case("saturation");
    add_event(0, ADDR_STEP, STEP_FASTEST);
    add_event(0, ADDR_CONTROL, FREEZE_TAIL);

    state = 32'h1F12_3BB5;
    phase = 0;
    start = 0;
    last = -1;
    for (int n = 0; n < MAX_SYMBOLS; n++) begin
      if (phase == 0 && n == CHAOS_SYMBOLS) begin
        add_event(n, ADDR_CONTROL, FREEZE_ALL_BUT_FFE);
        phase = 1;
      end else if (phase == 1 && n >= CHAOS_SYMBOLS + 22) begin
        settled = 1;
        for (int k = 1; k <= 6; k++)
          if (reference_error[n - k] > -64)
            settled = 0;
        if (settled) begin
          add_event(n, ADDR_CONTROL, FREEZE_ALL_BUT_HEAD);
          phase = 2;
          start = n;
        end
      end

      if (phase == 0) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sample = state[0] ? 511 : -512;
        symbol = state[2:1] == 2'd1 ? 1 : (state[2:1] == 2'd2 ? -1 : 0);
      end else if (phase == 1) begin
        sample = 511;
        symbol = 0;
      end else begin
        t = (n - start) % HEAD_PATTERN;
        sample = t < HEAD_PATTERN / 2 ? 511 : -512;
        symbol = t < 7 ? 1 : ((t >= HEAD_PATTERN / 2 && t < HEAD_PATTERN / 2 + 7) ? -1 : 0);
      end
      reference_process(n, sample, symbol);

      // A few more symbols, so that the last limit is passed well before the strobes stop
      if (last < 0 && phase == 2 && clips[UNIT_HEAD][0] > 0 && clips[UNIT_HEAD][1] > 0)
        last = n + 8;
      if (n == last)
        break;
    end
    if (last < 0 || last >= MAX_SYMBOLS)
      fatal("case saturation: the head never reached both limits");
    symbol_count = last + 1;

    for (int unit = 0; unit < 5; unit++) begin
      $display("case saturation: %s limits reached %0d times low, %0d times high", unit_name(unit),
               clips[unit][0], clips[unit][1]);
      if (unit != UNIT_DFE && (clips[unit][0] == 0 || clips[unit][1] == 0))
        fatal($sformatf("case saturation: the %s missed a limit", unit_name(unit)));
    end
    $display("case saturation: %0d symbols, %0d events", symbol_count, event_count);

    reference_readback();
  endtask

  task automatic test_saturation();
    read_identity();
    build_saturation_case();
    check_coef_file();
    prime();
    spacing_mode = SPACING_FIXED;
    spacing_fixed = 2;
    run_traffic(0, symbol_count);
    drain();
    finish_traffic(0);
    check_coefficients();
  endtask

  // limits: the gain floor and the notch's rounding point. With the AGC target at 0 the gain steps
  // down once a block, reaches 0 with the 32nd block and must stay there with the 33rd. The notch is
  // the only unit that adapts. Two pairs of small samples park the accumulator of tap 1 one step
  // (2^12 at mu_notch 12) below its rounding point 2^19, and isolated impulses then keep the AGC
  // busy with no notch gradient, so tap 1 must read 0 for thousands of updates. A last pair lands
  // the accumulator exactly on the rounding point, which reads 1. The impulses are negative because
  // only a negative residual lets a tap of 1 show in the next error ((1 * -128) >>> 10 = -1).
  localparam int LIMITS_SYMBOLS = 33 * 256 + 16;
  localparam int IMPULSE_SPACING = 40;
  localparam int IMPULSE = -512;
  localparam logic [31:0] FREEZE_ALL_BUT_NOTCH = 32'h0000_001B;
  localparam longint NOTCH_ROUNDING = longint'(1) <<< 19;
  localparam longint NOTCH_STEP = longint'(1) <<< 12;

  task automatic build_limits_case();
    int sample;
    int last_pair;
    clear_case("limits");
    add_event(0, ADDR_CONTROL, FREEZE_ALL_BUT_NOTCH);
    add_event(0, ADDR_AGC, 32'd0);
    last_pair = LIMITS_SYMBOLS - 16;
    for (int n = 0; n < LIMITS_SYMBOLS; n++) begin
      // Tap 1 correlates r[j-1] with e8[j], which equal the samples of two symbols earlier
      // while every notch coefficient is 0: 9 * 14 + 1 * 1 = 127 steps
      case (n)
        20: sample = 9;
        21: sample = 14;
        30, 31, last_pair, last_pair + 1: sample = 1;
        default: sample = (n % IMPULSE_SPACING == 0 && n > 0 && n < last_pair - 8) ? IMPULSE : 0;
      endcase
      reference_process(n, sample, 0);

      if ((n == 40 || n == last_pair) &&
          (reference_notch[0] != NOTCH_ROUNDING - NOTCH_STEP || reference_notch[1] != 0 ||
           reference_notch[2] != 0 || reference_notch[3] != 0))
        fatal($sformatf("case limits: notch accumulators %0d %0d %0d %0d at symbol %0d", reference_notch[0],
                        reference_notch[1], reference_notch[2], reference_notch[3], n));
      if (n == 32 * 256 - 1 && reference_gain != 0)
        fatal($sformatf("case limits: gain %0d after 32 blocks", reference_gain));
    end
    if (reference_notch[0] != NOTCH_ROUNDING || reference_gain != 0)
      fatal($sformatf("case limits: notch accumulator %0d and gain %0d at the end", reference_notch[0],
                      reference_gain));
    symbol_count = LIMITS_SYMBOLS;
    reference_readback();
    $display("case limits: %0d symbols, %0d events", symbol_count, event_count);
  endtask

  task automatic test_limits();
    read_identity();
    build_limits_case();
    check_coef_file();
    prime();
    spacing_mode = SPACING_FIXED;
    spacing_fixed = 2;
    run_traffic(0, symbol_count);
    drain();
    finish_traffic(0);
    check_coefficients();
  endtask

  // depth: an echo that first shows in the sample strobed ECHO_DELAY symbol periods after its
  // symbol was at the PCS port, against pairing depths within and past the bounds. The strobes run
  // ahead of the symbols by STROBE_LEAD and fall behind by STROBE_LAG, so the bounds are
  // STROBE_LEAD + 1 <= depth <= ECHO_DELAY. Only the head adapts.
  localparam int ECHO_DELAY = 5;
  localparam int STROBE_LEAD = 2;
  localparam int STROBE_LAG = 3;
  localparam int DEPTH_SYMBOLS = 1200;
  localparam int DEPTH_WINDOW = 400;
  localparam int ECHO_TAPS = 4;
  localparam int ECHO_PROFILE [ECHO_TAPS] = '{24, -16, 10, 6};
  localparam logic [31:0] STEP_DEPTH = 32'h0000_ECA6;
  localparam logic [31:0] FREEZE_ALL_BUT_HEAD_AND_AGC = 32'h0000_0017;

  int transmit [0:MAX_SYMBOLS-1];
  int remote [0:MAX_SYMBOLS-1];

  function automatic int pam3(input logic [1:0] bits);
    return bits == 2'd1 ? 1 : (bits == 2'd2 ? -1 : 0);
  endfunction

  function automatic int transmit_at(input int m);
    return m < 0 ? 0 : transmit[m];
  endfunction

  // Sample n holds the echo of the symbol that was at the port ECHO_DELAY periods earlier. Symbol m
  // is at the port depth periods before strobe m, whatever the swing of the strobes.
  task automatic build_depth_case(input int depth);
    logic [31:0] state;
    int sample;
    clear_case($sformatf("depth %0d", depth));
    add_event(0, ADDR_STEP, STEP_DEPTH);
    add_event(0, ADDR_CONTROL, FREEZE_ALL_BUT_HEAD_AND_AGC);
    state = 32'h6C07_8965;
    for (int m = 0; m < MAX_SYMBOLS; m++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      transmit[m] = pam3(state[1:0]);
      remote[m] = pam3(state[3:2]);
    end
    for (int n = 0; n < DEPTH_SYMBOLS; n++) begin
      sample = 128 * remote[n];
      for (int i = 0; i < ECHO_TAPS; i++)
        sample += ECHO_PROFILE[i] * transmit_at(n - ECHO_DELAY + depth - i);
      reference_process(n, sample, transmit[n]);
    end
    symbol_count = DEPTH_SYMBOLS;
    reference_readback();
    $display("case %s: %0d symbols, %0d events", case_name, symbol_count, event_count);
  endtask

  task automatic depth_actions(input int n);
    case ((n / 100) % 4)
      1: push_ahead = depth_now - STROBE_LEAD;
      3: push_ahead = depth_now + STROBE_LAG;
      default: push_ahead = depth_now;
    endcase
    while (next_push < n + push_ahead && next_push < symbol_count) begin
      push_only(next_push);
      next_push++;
    end
  endtask

  // The FFE's cursor at tap 2 brings sample n to the slicer with symbol n+2, so the echo that no
  // tap of the canceller can reach is that of x[n+1], and only once the depth is more than two past
  // the echo delay. Its share of the late slicer errors is measured at the pins.
  task automatic check_echo(input int depth, input bit cancelled);
    longint power;
    longint newest;
    longint weight;
    longint echo_power;
    real residual;
    power = 0;
    newest = 0;
    weight = 0;
    echo_power = 0;
    for (int n = symbol_count - DEPTH_WINDOW; n < symbol_count; n++) begin
      power += observed_error[n] * observed_error[n];
      newest += observed_error[n] * transmit[n + 1];
      weight += transmit[n + 1] * transmit[n + 1];
    end
    foreach (ECHO_PROFILE[i])
      echo_power += ECHO_PROFILE[i] * ECHO_PROFILE[i] * weight;
    residual = real'(newest) / real'(weight);
    $display("depth %0d: mean square error %0.2f over the last %0d symbols, echo %0.2f, newest echo left %0.2f",
             depth, real'(power) / DEPTH_WINDOW, DEPTH_WINDOW, real'(echo_power) / DEPTH_WINDOW, residual);
    if (cancelled && (power * 16 > echo_power || residual * 4.0 > ECHO_PROFILE[0] ||
                      residual * 4.0 < -ECHO_PROFILE[0]))
      fail($sformatf("depth %0d: the echo is not cancelled", depth));
    if (!cancelled && (residual * 4.0 < 3.0 * ECHO_PROFILE[0] || residual * 4.0 > 5.0 * ECHO_PROFILE[0]))
      fail($sformatf("depth %0d: the echo of the newest symbol is not left in the error", depth));
  endtask

  task automatic test_depth();
    int depths [3];
    bit cancelled [3];
    // At the full rate a symbol that arrives with a strobe is not there for the next one, so the
    // FIFO must hold two symbols when the strobes are furthest ahead: the smallest depth is one
    // above the lower bound
    depths = '{ECHO_DELAY, STROBE_LEAD + 2, ECHO_DELAY + 3};
    cancelled = '{1'b1, 1'b1, 1'b0};
    read_identity();
    for (int c = 0; c < 3; c++) begin
      // A new depth takes effect at the priming after a dsp reset
      set_depth(depths[c]);
      u_cfg.wait_cycles(EVENT_WAIT_CYCLES);
      @(negedge dsp_clk);
      #(EDGE_OFFSET);
      reset_pulse(1'b1, 1'b0, RESET_MINIMUM);
      reg_expect(ADDR_FIFO, 32'(depths[c]), "FIFO depth after the dsp reset");

      build_depth_case(depths[c]);
      check_coef_file();
      prime();
      spacing_mode = SPACING_FIXED;
      spacing_fixed = 2;
      run_traffic(0, symbol_count);
      drain();
      finish_traffic(0);
      check_coefficients();
      check_echo(depths[c], cancelled[c]);
    end
  endtask

  // A run may chain tests ("+test=tone,saturation"). Both resets come between them, so that each
  // starts from the power-up state.
  string chain [$];

  function automatic void split_tests(input string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        chain.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic real watchdog_of(input string name);
    case (name)
      "resets": return 2500.0;
      "registers": return 1500.0;
      "bursts", "freeze": return 900.0;
      default: return 600.0;
    endcase
  endfunction

  task automatic restart();
    @(negedge dsp_clk);
    #(EDGE_OFFSET);
    reset_pulse(1'b1, 1'b1, RESET_MINIMUM);
    depth_register = int'(FIFO_DEFAULT);
    illegal_index = -1;
    u_cfg.wait_cycles(CFG_RELEASE_LATENCY);
  endtask

  initial begin
    errors = 0;
    rng = 32'h2545_F491;
    dsp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    afe_adc_data = '0;
    afe_adc_strobe = 1'b0;
    pcs_tx_symbol = '0;
    pcs_tx_valid = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    extra_strobe = 0;
    extra_idle = 0;
    event_next = 0;
    tail_banks = 4;
    coef_count = 60 + 128 * 4;
    plan_underflow = -1;
    plan_overflow = -1;
    plan_too_close = -1;
    plan_status = -1;
    for (int g = 0; g < 16; g++) begin
      plan_gap_start[g] = -100;
      plan_gap_tap[g] = 32;
    end
    for (int b = 0; b < 5; b++) begin
      plan_swap_symbol[b] = -100;
      plan_swap_step[b] = -100;
    end

    if (!$value$plusargs("test=%s", test_name))
      fatal("no +test=NAME given");
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        rng = rng ^ 32'(seed * 32'h9E37_79B9);
    end

    split_tests(test_name);
    watchdog_us = 0.0;
    foreach (chain[i])
      watchdog_us += watchdog_of(chain[i]);
    watchdog_armed = 1;
    initial_reset();
    foreach (chain[i]) begin
      test_now = chain[i];
      if (i > 0)
        restart();
      case (test_now)
        "workload": test_workload();
        "bursts": test_bursts();
        "dsp_reset": test_dsp_reset();
        "cfg_reset": test_cfg_reset();
        "resets": test_resets();
        "registers": test_registers();
        "freeze": test_freeze();
        "fifo": test_fifo();
        "tone": test_tone();
        "saturation": test_saturation();
        "limits": test_limits();
        "depth": test_depth();
        default: fatal($sformatf("unknown run %s", test_now));
      endcase
    end

    idle(4);
    if (errors + u_cfg.errors == 0) begin
      $display("run %s: %0d decisions, %0d register accesses", test_name, decisions, u_cfg.acknowledged);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors + u_cfg.errors);
    end
    $finish;
  end

endmodule

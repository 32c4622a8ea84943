// Shift test of the scan chains on a layout netlist of rxdsp
`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int CHAIN_COUNT = 16;
  localparam int MAX_LENGTH = 8192;
  localparam int PATTERN_LENGTH = 64;
  localparam int MAX_EDGES = 2 * MAX_LENGTH + PATTERN_LENGTH + 2;
  // Shift rate of the tester, 25 MHz
  localparam realtime HALF_PERIOD = 20ns;
  localparam int REPORTED_MISMATCHES = 4;

  logic        dsp_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire  [5:0]  afe_pga_gain;
  wire  [7:0]  afe_slicer_error;
  wire         afe_error_valid;
  wire  [1:0]  pcs_rx_decision;
  wire         pcs_rx_valid;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;

  // Test mode with shift enabled and both resets held inactive
  rxdsp dut (
    .dsp_clk          (dsp_clk),
    .dsp_rst_n        (1'b1),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (1'b1),
    .afe_adc_data     (10'd0),
    .afe_adc_strobe   (1'b0),
    .afe_pga_gain     (afe_pga_gain),
    .afe_slicer_error (afe_slicer_error),
    .afe_error_valid  (afe_error_valid),
    .pcs_tx_symbol    (2'd0),
    .pcs_tx_valid     (1'b0),
    .pcs_rx_decision  (pcs_rx_decision),
    .pcs_rx_valid     (pcs_rx_valid),
    .cfg_req          (1'b0),
    .cfg_write        (1'b0),
    .cfg_addr         (12'd0),
    .cfg_wdata        (32'd0),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Both clocks from the tester, in phase
  always #(HALF_PERIOD) dsp_clk = ~dsp_clk;
  always #(HALF_PERIOD) cfg_clk = ~cfg_clk;

  logic [31:0] lengths [CHAIN_COUNT];
  logic [PATTERN_LENGTH-1:0] patterns [CHAIN_COUNT];
  logic [MAX_EDGES-1:0] seen [CHAIN_COUNT];
  int flush_length;
  int edge_count;
  int mismatches [CHAIN_COUNT];
  int failed_chains;

  // Pattern of each chain, from its own seed. Its first bit is 1, so a chain that is one flop short shows
  // the pattern one shift early, while zeros are expected.
  task automatic make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      patterns[chain][0] = 1'b1;
      for (int index = 1; index < PATTERN_LENGTH; index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        patterns[chain][index] = state[0];
      end
    end
  endtask

  // Zeros for flush_length shifts, then the pattern, then zeros
  function automatic logic stimulus(int chain, int index);
    if (index < flush_length || index >= flush_length + PATTERN_LENGTH) begin
      return 1'b0;
    end
    return patterns[chain][index - flush_length];
  endfunction

  // Shift count after which the pattern came out of a chain, or -1
  function automatic int pattern_delay(int chain);
    for (int delay = 1; delay + flush_length + PATTERN_LENGTH <= edge_count; delay++) begin
      int matched = 1;
      for (int index = 0; index < PATTERN_LENGTH; index++) begin
        if (seen[chain][flush_length + index + delay] !== patterns[chain][index]) begin
          matched = 0;
          break;
        end
      end
      if (matched != 0) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    string lengths_file;
    logic expected;
    int delay;

    // Chain lengths
    foreach (lengths[chain]) lengths[chain] = '0;
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "SCAN FAIL: no chain lengths given (+lengths=FILE)");
    end
    $readmemh(lengths_file, lengths);
    flush_length = 0;
    foreach (lengths[chain]) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0 || lengths[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: no usable length for chain %0d in %s", chain, lengths_file);
      end
      if (int'(lengths[chain]) > flush_length) begin
        flush_length = int'(lengths[chain]);
      end
    end
    make_patterns();
    edge_count = 2 * flush_length + PATTERN_LENGTH + 2;

    // Shift
    // scan_out is read and scan_in driven while both clocks are low. After e rising edges the last flop of a
    // chain of length L holds what scan_in carried before edge e - L + 1.
    foreach (mismatches[chain]) mismatches[chain] = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[chain] = stimulus(chain, 0);
    for (int edges = 1; edges <= edge_count; edges++) begin
      @(posedge dsp_clk);
      @(negedge dsp_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][edges] = scan_out[chain];
        if (edges >= int'(lengths[chain])) begin
          expected = stimulus(chain, edges - int'(lengths[chain]));
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < REPORTED_MISMATCHES) begin
              $display("chain %0d: after %0d shifts scan_out is %b, expected %b", chain, edges,
                       scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = stimulus(chain, edges);
      end
    end

    // Results
    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d flops, pattern seen after %0d shifts", chain, lengths[chain], lengths[chain]);
      end else begin
        failed_chains++;
        delay = pattern_delay(chain);
        if (delay < 0) begin
          $display("chain %0d: %0d flops, %0d mismatches, pattern never seen", chain, lengths[chain],
                   mismatches[chain]);
        end else begin
          $display("chain %0d: %0d flops, %0d mismatches, pattern seen after %0d shifts", chain,
                   lengths[chain], mismatches[chain], delay);
        end
      end
    end
    if (failed_chains != 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed_chains, CHAIN_COUNT);
    end
    $display("SCAN PASS: %0d chains, %0d shifts", CHAIN_COUNT, edge_count);
    $finish;
  end

endmodule

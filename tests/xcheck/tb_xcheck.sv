// Four-state check that no functional output of rxdsp is unknown in reset or after it
`timescale 1ns / 1ps

module tb_xcheck;

  localparam real DSP_PERIOD = 6.4;
  localparam real CFG_PERIOD = 40.0;

  // Twice the minimum reset length of four cfg_clk cycles
  localparam int RESET_CFG_CYCLES = 8;

  // Resets are released this long after a falling clock edge, away from every edge of both clocks
  localparam real EDGE_OFFSET = 0.7;

  localparam int ACK_TIMEOUT = 64;
  localparam int REPORT_LIMIT = 10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STEP = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_FFE_CURSOR = 12'h108;
  localparam int STATUS_READY = 8;
  localparam int STATUS_PRIMED = 9;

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

  // Clocks; cfg_clk starts at an odd phase so that its edges never meet dsp_clk's
  initial begin
    dsp_clk = 1'b0;
    forever #(DSP_PERIOD / 2.0) dsp_clk = ~dsp_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #13.7;
    forever begin
      cfg_clk = ~cfg_clk;
      #(CFG_PERIOD / 2.0);
    end
  end

  // Checks, sampled mid-cycle
  // scan_out is left out. Outside scan shift it shows the last flop of each chain, which can be a data
  // register that holds X until its valid bit is set, such as a word read from an SRAM before it is written.
  bit check_dsp;
  bit check_cfg;
  int unsigned unknown_samples;
  int unsigned dsp_checked;
  int unsigned cfg_checked;
  int unsigned decisions;
  int unsigned errors_seen;
  int unsigned acknowledged;

  task automatic unknown(input string name, input string value);
    unknown_samples++;
    if (unknown_samples <= REPORT_LIMIT)
      $error("%0.1f ns: %s is unknown (%s)", $realtime, name, value);
  endtask

  always @(negedge dsp_clk) begin
    if (check_dsp) begin
      dsp_checked++;
      if ($isunknown(afe_error_valid))
        unknown("afe_error_valid", $sformatf("%b", afe_error_valid));
      if ($isunknown(afe_slicer_error))
        unknown("afe_slicer_error", $sformatf("%b", afe_slicer_error));
      if ($isunknown(afe_pga_gain))
        unknown("afe_pga_gain", $sformatf("%b", afe_pga_gain));
      if ($isunknown(pcs_rx_valid))
        unknown("pcs_rx_valid", $sformatf("%b", pcs_rx_valid));
      if ($isunknown(pcs_rx_decision))
        unknown("pcs_rx_decision", $sformatf("%b", pcs_rx_decision));
      if (pcs_rx_valid === 1'b1)
        decisions++;
      if (afe_error_valid === 1'b1)
        errors_seen++;
    end
  end

  always @(negedge cfg_clk) begin
    if (check_cfg) begin
      cfg_checked++;
      if ($isunknown(cfg_ack))
        unknown("cfg_ack", $sformatf("%b", cfg_ack));
      if ($isunknown(cfg_rdata))
        unknown("cfg_rdata", $sformatf("%h", cfg_rdata));
    end
  end

  // Register access from a falling edge of cfg_clk; the request is dropped in the cycle after the acknowledge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    read_data = 'x;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (cfg_ack === 1'b1) begin
      read_data = cfg_rdata;
      acknowledged++;
    end
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    @(negedge cfg_clk);
  endtask

  // Register traffic: identity, wait for ready and primed, a coefficient read through the crossing,
  // a write that resends the control bundle, then status reads until the end
  task automatic register_traffic();
    logic [31:0] data;
    @(negedge cfg_clk);
    access(1'b0, ADDR_ID, '0, data);
    for (int poll = 0; poll < 64; poll++) begin
      access(1'b0, ADDR_STATUS, '0, data);
      if (data[STATUS_READY] === 1'b1 && data[STATUS_PRIMED] === 1'b1)
        break;
    end
    access(1'b0, ADDR_FFE_CURSOR, '0, data);
    access(1'b1, ADDR_STEP, 32'h0000_ACA6, data);
    forever
      access(1'b0, ADDR_STATUS, '0, data);
  endtask

  // Sample and symbol traffic: one strobe and one symbol every second cycle from the release on.
  // The block ignores both until it is ready, and the strobes until it is primed.
  task automatic sample_traffic();
    logic [15:0] lfsr;
    lfsr = 16'hACE1;
    forever begin
      @(negedge dsp_clk);
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      afe_adc_strobe = 1'b1;
      afe_adc_data = {{2{lfsr[7]}}, lfsr[7:0]};
      pcs_tx_valid = 1'b1;
      case (lfsr[9:8])
        2'd0: pcs_tx_symbol = 2'b01;
        2'd1: pcs_tx_symbol = 2'b11;
        default: pcs_tx_symbol = 2'b00;
      endcase
      @(negedge dsp_clk);
      afe_adc_strobe = 1'b0;
      afe_adc_data = '0;
      pcs_tx_valid = 1'b0;
      pcs_tx_symbol = '0;
    end
  endtask

  int unsigned cycles;

  initial begin
    check_dsp = 0;
    check_cfg = 0;
    unknown_samples = 0;
    dsp_checked = 0;
    cfg_checked = 0;
    decisions = 0;
    errors_seen = 0;
    acknowledged = 0;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;

    // Every input is known from the start and both resets are asserted from power-up
    dsp_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    afe_adc_data = '0;
    afe_adc_strobe = 1'b0;
    pcs_tx_symbol = '0;
    pcs_tx_valid = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Outputs in reset, once each clock has had two edges
    fork
      begin
        repeat (2) @(posedge dsp_clk);
        check_dsp = 1;
      end
      begin
        repeat (2) @(posedge cfg_clk);
        check_cfg = 1;
      end
    join

    // Release, cfg first, each away from the edges
    repeat (RESET_CFG_CYCLES - 2) @(posedge cfg_clk);
    @(negedge cfg_clk);
    #(EDGE_OFFSET);
    cfg_rst_n = 1'b1;
    @(negedge dsp_clk);
    #(EDGE_OFFSET);
    dsp_rst_n = 1'b1;

    fork
      register_traffic();
      sample_traffic();
    join_none

    repeat (cycles) @(posedge dsp_clk);
    @(negedge dsp_clk);
    #(EDGE_OFFSET);

    $display("xcheck: %0d dsp_clk and %0d cfg_clk samples, %0d cycles after release, %0d acknowledges, %0d slicer errors, %0d decisions",
             dsp_checked, cfg_checked, cycles, acknowledged, errors_seen, decisions);
    if (unknown_samples > 0)
      $fatal(1, "XCHECK FAIL (%0d unknown samples)", unknown_samples);
    // A window that never saw the outputs active has not checked them
    if (acknowledged == 0 || errors_seen == 0 || decisions == 0)
      $fatal(1, "XCHECK FAIL (outputs never active in %0d cycles after release)", cycles);
    $display("XCHECK PASS");
    $finish;
  end

endmodule

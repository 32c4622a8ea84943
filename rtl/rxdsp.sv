// Receive DSP of the 100BASE-T1 PHY: echo canceller, equalizers, adaptive notch and PAM3 slicer.
// The scan chains are stitched in layout, so scan_in is unread here and scan_out is tied low.

module rxdsp #(
  parameter int TAIL_BANKS = 3
) (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic [9:0]  afe_adc_data,
  input  logic        afe_adc_strobe,
  output logic [5:0]  afe_pga_gain,
  output logic [7:0]  afe_slicer_error,
  output logic        afe_error_valid,

  input  logic [1:0]  pcs_tx_symbol,
  input  logic        pcs_tx_valid,
  output logic [1:0]  pcs_rx_decision,
  output logic        pcs_rx_valid,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // Resets
  logic dsp_reset_n;
  logic cfg_reset_n;

  reset_sync u_dsp_reset_sync (
    .clk       (dsp_clk),
    .rst_n_in  (dsp_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (dsp_reset_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_reset_n)
  );

  // Register port and crossings
  logic [35:0] cfg_bundle;
  logic        cfg_bundle_write;
  logic        cfg_rb_start;
  logic [9:0]  cfg_rb_word;
  logic        cfg_rb_done;
  logic [15:0] cfg_rb_value;
  logic [3:0]  cfg_status_event;
  logic        cfg_status_ready;
  logic        cfg_status_primed;

  logic        ctl_freeze_ffe;
  logic        ctl_freeze_dfe;
  logic        ctl_freeze_notch;
  logic        ctl_freeze_head;
  logic        ctl_freeze_tail;
  logic        ctl_freeze_agc;
  logic [3:0]  ctl_mu_ffe;
  logic [3:0]  ctl_mu_dfe;
  logic [3:0]  ctl_mu_notch;
  logic [3:0]  ctl_mu_echo;
  logic [9:0]  ctl_agc_target;
  logic [3:0]  ctl_fifo_depth;
  logic        ctl_loaded;

  logic        rb_req;
  logic [9:0]  rb_addr;
  logic        rb_valid;
  logic [15:0] rb_data;

  logic        ev_underflow;
  logic        ev_overflow;
  logic        ev_illegal;
  logic        ev_too_close;
  logic        ready;
  logic        primed;

  cfg_regs #(
    .TAIL_BANKS (TAIL_BANKS)
  ) u_cfg_regs (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_reset_n),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .cfg_bundle        (cfg_bundle),
    .cfg_bundle_write  (cfg_bundle_write),
    .cfg_rb_start      (cfg_rb_start),
    .cfg_rb_word       (cfg_rb_word),
    .cfg_rb_done       (cfg_rb_done),
    .cfg_rb_value      (cfg_rb_value),
    .cfg_status_event  (cfg_status_event),
    .cfg_status_ready  (cfg_status_ready),
    .cfg_status_primed (cfg_status_primed)
  );

  cfg_cdc u_cfg_cdc (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_reset_n),
    .cfg_bundle        (cfg_bundle),
    .cfg_bundle_write  (cfg_bundle_write),
    .cfg_rb_start      (cfg_rb_start),
    .cfg_rb_word       (cfg_rb_word),
    .cfg_rb_done       (cfg_rb_done),
    .cfg_rb_value      (cfg_rb_value),
    .cfg_status_event  (cfg_status_event),
    .cfg_status_ready  (cfg_status_ready),
    .cfg_status_primed (cfg_status_primed),
    .dsp_clk           (dsp_clk),
    .dsp_rst_n         (dsp_reset_n),
    .ev_underflow      (ev_underflow),
    .ev_overflow       (ev_overflow),
    .ev_illegal        (ev_illegal),
    .ev_too_close      (ev_too_close),
    .ready             (ready),
    .primed            (primed),
    .ctl_freeze_ffe    (ctl_freeze_ffe),
    .ctl_freeze_dfe    (ctl_freeze_dfe),
    .ctl_freeze_notch  (ctl_freeze_notch),
    .ctl_freeze_head   (ctl_freeze_head),
    .ctl_freeze_tail   (ctl_freeze_tail),
    .ctl_freeze_agc    (ctl_freeze_agc),
    .ctl_mu_ffe        (ctl_mu_ffe),
    .ctl_mu_dfe        (ctl_mu_dfe),
    .ctl_mu_notch      (ctl_mu_notch),
    .ctl_mu_echo       (ctl_mu_echo),
    .ctl_agc_target    (ctl_agc_target),
    .ctl_fifo_depth    (ctl_fifo_depth),
    .ctl_loaded        (ctl_loaded),
    .rb_req            (rb_req),
    .rb_addr           (rb_addr),
    .rb_valid          (rb_valid),
    .rb_data           (rb_data)
  );

  // West edge
  logic [9:0] sample_c1;
  logic       strobe_c1;
  logic [5:0] gain;
  logic       slice_valid;
  logic [1:0] decision;
  logic [7:0] error8;
  logic [7:0] residual8;

  afe_port u_afe_port (
    .clk              (dsp_clk),
    .rst_n            (dsp_reset_n),
    .afe_adc_data     (afe_adc_data),
    .afe_adc_strobe   (afe_adc_strobe),
    .afe_pga_gain     (afe_pga_gain),
    .afe_slicer_error (afe_slicer_error),
    .afe_error_valid  (afe_error_valid),
    .sample_c1        (sample_c1),
    .strobe_c1        (strobe_c1),
    .gain             (gain),
    .slice_valid      (slice_valid),
    .slice_error      (error8)
  );

  // East edge and transmit FIFO
  logic       symbol_valid;
  logic [1:0] symbol;
  logic       step_c2;
  logic [1:0] x_c2;
  logic       clear_done;

  pcs_port u_pcs_port (
    .clk             (dsp_clk),
    .rst_n           (dsp_reset_n),
    .pcs_tx_symbol   (pcs_tx_symbol),
    .pcs_tx_valid    (pcs_tx_valid),
    .pcs_rx_decision (pcs_rx_decision),
    .pcs_rx_valid    (pcs_rx_valid),
    .ready           (ready),
    .symbol_valid    (symbol_valid),
    .symbol          (symbol),
    .ev_illegal      (ev_illegal),
    .slice_valid     (slice_valid),
    .decision        (decision)
  );

  tx_fifo u_tx_fifo (
    .clk            (dsp_clk),
    .rst_n          (dsp_reset_n),
    .strobe_c1      (strobe_c1),
    .symbol_valid   (symbol_valid),
    .symbol         (symbol),
    .clear_done     (clear_done),
    .ctl_loaded     (ctl_loaded),
    .ctl_fifo_depth (ctl_fifo_depth),
    .step_c2        (step_c2),
    .x_c2           (x_c2),
    .ready          (ready),
    .primed         (primed),
    .ev_underflow   (ev_underflow),
    .ev_overflow    (ev_overflow),
    .ev_too_close   (ev_too_close)
  );

  // Gain control
  agc u_agc (
    .clk            (dsp_clk),
    .rst_n          (dsp_reset_n),
    .step_c2        (step_c2),
    .sample_c1      (sample_c1),
    .ctl_freeze_agc (ctl_freeze_agc),
    .ctl_agc_target (ctl_agc_target),
    .gain           (gain)
  );

  // Error distribution
  logic        ffe_lms_enable;
  logic [10:0] ffe_lms_error;
  logic [1:0]  ffe_lms_shift;
  logic        dfe_lms_enable;
  logic [22:0] dfe_lms_step;
  logic        notch_lms_enable;
  logic [10:0] notch_lms_error;
  logic [1:0]  notch_lms_shift;
  logic        head_lms_enable;
  logic [22:0] head_lms_step;
  logic        tail_err_valid;
  logic [7:0]  tail_err;

  lms_engine u_lms_engine (
    .clk              (dsp_clk),
    .rst_n            (dsp_reset_n),
    .step_c2          (step_c2),
    .slice_valid      (slice_valid),
    .slice_error      (error8),
    .ctl_freeze_ffe   (ctl_freeze_ffe),
    .ctl_freeze_dfe   (ctl_freeze_dfe),
    .ctl_freeze_notch (ctl_freeze_notch),
    .ctl_freeze_head  (ctl_freeze_head),
    .ctl_mu_ffe       (ctl_mu_ffe),
    .ctl_mu_dfe       (ctl_mu_dfe),
    .ctl_mu_notch     (ctl_mu_notch),
    .ctl_mu_echo      (ctl_mu_echo),
    .ffe_lms_enable   (ffe_lms_enable),
    .ffe_lms_error    (ffe_lms_error),
    .ffe_lms_shift    (ffe_lms_shift),
    .dfe_lms_enable   (dfe_lms_enable),
    .dfe_lms_step     (dfe_lms_step),
    .notch_lms_enable (notch_lms_enable),
    .notch_lms_error  (notch_lms_error),
    .notch_lms_shift  (notch_lms_shift),
    .head_lms_enable  (head_lms_enable),
    .head_lms_step    (head_lms_step),
    .tail_err_valid   (tail_err_valid),
    .tail_err         (tail_err)
  );

  // Equalizers and echo head
  logic [15:0] ffe_c6;
  logic [20:0] head_sum_c6;
  logic [18:0] dfe_sum_c6;
  logic [10:0] notch_sum_c7;
  logic [15:0] dfe_tap1;
  logic [11:0] notch_tap1;
  logic        ffe_rb_valid;
  logic [15:0] ffe_rb_data;
  logic        head_rb_valid;
  logic [15:0] head_rb_data;
  logic        dfe_rb_valid;
  logic [15:0] dfe_rb_data;
  logic        notch_rb_valid;
  logic [15:0] notch_rb_data;

  ffe u_ffe (
    .clk        (dsp_clk),
    .rst_n      (dsp_reset_n),
    .scan_en    (scan_en),
    .step_c2    (step_c2),
    .sample_c1  (sample_c1),
    .lms_enable (ffe_lms_enable),
    .lms_error  (ffe_lms_error),
    .lms_shift  (ffe_lms_shift),
    .rb_req     (rb_req),
    .rb_addr    (rb_addr),
    .rb_valid   (ffe_rb_valid),
    .rb_data    (ffe_rb_data),
    .ffe_c6     (ffe_c6)
  );

  echo_head u_echo_head (
    .clk         (dsp_clk),
    .rst_n       (dsp_reset_n),
    .scan_en     (scan_en),
    .step_c2     (step_c2),
    .x_c2        (x_c2),
    .lms_enable  (head_lms_enable),
    .lms_step    (head_lms_step),
    .rb_req      (rb_req),
    .rb_addr     (rb_addr),
    .rb_valid    (head_rb_valid),
    .rb_data     (head_rb_data),
    .head_sum_c6 (head_sum_c6)
  );

  dfe u_dfe (
    .clk        (dsp_clk),
    .rst_n      (dsp_reset_n),
    .scan_en    (scan_en),
    .step_c2    (step_c2),
    .decision   (decision),
    .lms_enable (dfe_lms_enable),
    .lms_step   (dfe_lms_step),
    .rb_req     (rb_req),
    .rb_addr    (rb_addr),
    .rb_valid   (dfe_rb_valid),
    .rb_data    (dfe_rb_data),
    .tap1       (dfe_tap1),
    .dfe_sum_c6 (dfe_sum_c6)
  );

  notch u_notch (
    .clk          (dsp_clk),
    .rst_n        (dsp_reset_n),
    .scan_en      (scan_en),
    .step_c2      (step_c2),
    .residual     (residual8),
    .lms_enable   (notch_lms_enable),
    .lms_error    (notch_lms_error),
    .lms_shift    (notch_lms_shift),
    .rb_req       (rb_req),
    .rb_addr      (rb_addr),
    .rb_valid     (notch_rb_valid),
    .rb_data      (notch_rb_data),
    .tap1         (notch_tap1),
    .notch_sum_c7 (notch_sum_c7)
  );

  // Echo tail: transmit history, banks and combiner
  logic [63:0]                 hist_word;
  logic                        hist_valid;
  logic [2:0]                  hist_bank;
  logic [1:0]                  hist_slot;
  logic                        history_clear_done;
  logic [TAIL_BANKS-1:0][25:0] bank_sum;
  logic [TAIL_BANKS-1:0]       bank_clear_done;
  logic [TAIL_BANKS-1:0]       bank_rb_valid;
  logic [TAIL_BANKS-1:0][15:0] bank_rb_data;
  logic [25:0]                 tail_sum_c6;
  logic                        tail_rb_valid;
  logic [15:0]                 tail_rb_data;

  tx_history #(
    .TAIL_BANKS (TAIL_BANKS)
  ) u_tx_history (
    .clk        (dsp_clk),
    .rst_n      (dsp_reset_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .step_c2    (step_c2),
    .x_c2       (x_c2),
    .hist_word  (hist_word),
    .hist_valid (hist_valid),
    .hist_bank  (hist_bank),
    .hist_slot  (hist_slot),
    .clear_done (history_clear_done)
  );

  // Bank b+2 feeds bank b, and banks 0, 1 and 2 end at the combiner
  for (genvar b = 0; b < TAIL_BANKS; b++) begin : g_bank
    logic [25:0] upstream_sum;

    if (b + 2 < TAIL_BANKS) begin : g_upstream
      assign upstream_sum = bank_sum[b+2];
    end else begin : g_last
      assign upstream_sum = '0;
    end

    echo_bank #(
      .BANK       (b),
      .TAIL_BANKS (TAIL_BANKS)
    ) u_bank (
      .clk             (dsp_clk),
      .rst_n           (dsp_reset_n),
      .scan_mode       (scan_mode),
      .scan_en         (scan_en),
      .strobe_c1       (strobe_c1),
      .step_c2         (step_c2),
      .x_c2            (x_c2),
      .tail_err_valid  (tail_err_valid),
      .tail_err        (tail_err),
      .ctl_freeze_tail (ctl_freeze_tail),
      .ctl_mu_echo     (ctl_mu_echo),
      .hist_word       (hist_word),
      .hist_valid      (hist_valid),
      .hist_bank       (hist_bank),
      .hist_slot       (hist_slot),
      .sum_in          (upstream_sum),
      .sum_out         (bank_sum[b]),
      .rb_req          (rb_req),
      .rb_addr         (rb_addr),
      .rb_valid        (bank_rb_valid[b]),
      .rb_data         (bank_rb_data[b]),
      .clear_done      (bank_clear_done[b])
    );
  end

  echo_tail_sum #(
    .TAIL_BANKS (TAIL_BANKS)
  ) u_echo_tail_sum (
    .clk                (dsp_clk),
    .rst_n              (dsp_reset_n),
    .step_c2            (step_c2),
    .bank_sum           (bank_sum),
    .bank_clear_done    (bank_clear_done),
    .history_clear_done (history_clear_done),
    .bank_rb_valid      (bank_rb_valid),
    .bank_rb_data       (bank_rb_data),
    .tail_sum_c6        (tail_sum_c6),
    .clear_done         (clear_done),
    .rb_valid           (tail_rb_valid),
    .rb_data            (tail_rb_data)
  );

  // Slicer loop
  slicer_loop u_slicer_loop (
    .clk          (dsp_clk),
    .rst_n        (dsp_reset_n),
    .step_c2      (step_c2),
    .ffe_c6       (ffe_c6),
    .head_sum_c6  (head_sum_c6),
    .tail_sum_c6  (tail_sum_c6),
    .dfe_sum_c6   (dfe_sum_c6),
    .notch_sum_c7 (notch_sum_c7),
    .dfe_tap1     (dfe_tap1),
    .notch_tap1   (notch_tap1),
    .slice_valid  (slice_valid),
    .decision     (decision),
    .error8       (error8),
    .residual8    (residual8)
  );

  // Readback answers, at most one unit at a time
  assign rb_valid = ffe_rb_valid | head_rb_valid | dfe_rb_valid | notch_rb_valid | tail_rb_valid;
  assign rb_data = ffe_rb_data | head_rb_data | dfe_rb_data | notch_rb_data | tail_rb_data;

endmodule

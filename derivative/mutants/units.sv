// Surroundings of a unit in the mutant proofs
// A unit sees the dsp reset and the step as the block gives them, and every other input is free. Once
// requested, the reset stays asserted for 25 clock edges, as dsp_rst_n must stay low for 160 ns with dsp_clk
// running. It is asserted and released just after an edge. The pin may assert it at any time, but until the
// next edge every register that a unit drives is held in reset as well, so nothing of that partial cycle
// reaches the block's outputs. The step follows the transmit FIFO's acceptance rule, which never gives steps
// in two cycles in a row.

module reset_hold (
  input  logic clk,
  input  logic request_n,
  output logic rst_n
);

  logic [4:0] left;

  always_ff @(posedge clk) begin
    if (!request_n)
      left <= 5'd25;
    else if (left != 5'd0)
      left <= left - 5'd1;
  end

  assign rst_n = (left == 5'd0);

endmodule

module step_rule (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic step_c2
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step_c2 <= 1'b0;
    else
      step_c2 <= request & ~step_c2;
  end

endmodule

module lms_engine_unit (
  input  logic        clk,
  input  logic        dsp_rst_n,
  input  logic        step_request,
  input  logic        slice_valid,
  input  logic [7:0]  slice_error,
  input  logic        ctl_freeze_ffe,
  input  logic        ctl_freeze_dfe,
  input  logic        ctl_freeze_notch,
  input  logic        ctl_freeze_head,
  input  logic [3:0]  ctl_mu_ffe,
  input  logic [3:0]  ctl_mu_dfe,
  input  logic [3:0]  ctl_mu_notch,
  input  logic [3:0]  ctl_mu_echo,
  output logic        ffe_lms_enable,
  output logic [10:0] ffe_lms_error,
  output logic [1:0]  ffe_lms_shift,
  output logic        dfe_lms_enable,
  output logic [22:0] dfe_lms_step,
  output logic        notch_lms_enable,
  output logic [10:0] notch_lms_error,
  output logic [1:0]  notch_lms_shift,
  output logic        head_lms_enable,
  output logic [22:0] head_lms_step,
  output logic        tail_err_valid,
  output logic [7:0]  tail_err
);

  logic rst_n;
  logic step_c2;

  reset_hold u_reset (.clk, .request_n(dsp_rst_n), .rst_n);
  step_rule u_step (.clk, .rst_n, .request(step_request), .step_c2);
  lms_engine u_unit (.*);

endmodule

module dfe_unit (
  input  logic        clk,
  input  logic        dsp_rst_n,
  input  logic        scan_en,
  input  logic        step_request,
  input  logic [1:0]  decision,
  input  logic        lms_enable,
  input  logic [22:0] lms_step,
  input  logic        rb_req,
  input  logic [9:0]  rb_addr,
  output logic        rb_valid,
  output logic [15:0] rb_data,
  output logic [15:0] tap1,
  output logic [18:0] dfe_sum_c6
);

  logic rst_n;
  logic step_c2;

  reset_hold u_reset (.clk, .request_n(dsp_rst_n), .rst_n);
  step_rule u_step (.clk, .rst_n, .request(step_request), .step_c2);
  dfe u_unit (.*);

endmodule

module tx_history_unit (
  input  logic        clk,
  input  logic        dsp_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        step_request,
  input  logic [1:0]  x_c2,
  output logic [63:0] hist_word,
  output logic        hist_valid,
  output logic [2:0]  hist_bank,
  output logic [1:0]  hist_slot,
  output logic        clear_done
);

  logic rst_n;
  logic step_c2;

  reset_hold u_reset (.clk, .request_n(dsp_rst_n), .rst_n);
  step_rule u_step (.clk, .rst_n, .request(step_request), .step_c2);
  tx_history #(.TAIL_BANKS(4)) u_unit (.*);

endmodule

module echo_bank_unit #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        dsp_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        strobe_c1,
  input  logic        step_request,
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

  logic rst_n;
  logic step_c2;

  reset_hold u_reset (.clk, .request_n(dsp_rst_n), .rst_n);
  step_rule u_step (.clk, .rst_n, .request(step_request), .step_c2);
  echo_bank #(.BANK(BANK), .TAIL_BANKS(4)) u_unit (.*);

endmodule

// Register port on cfg_clk. The request is registered at the pins, and local registers answer two
// cycles after it appears. Coefficient reads go to the DSP side through cfg_cdc and are acknowledged
// when the data returns. After every acknowledge the registered request is ignored for two cycles,
// because it still shows the access that has just completed.

module cfg_regs #(
  parameter int TAIL_BANKS = 4
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic [35:0] cfg_bundle,
  output logic        cfg_bundle_write,
  output logic        cfg_rb_start,
  output logic [9:0]  cfg_rb_word,
  input  logic        cfg_rb_done,
  input  logic [15:0] cfg_rb_value,
  input  logic [3:0]  cfg_status_event,
  input  logic        cfg_status_ready,
  input  logic        cfg_status_primed
);

  localparam logic [9:0] WORD_ID      = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STEP    = 10'h002;
  localparam logic [9:0] WORD_AGC     = 10'h003;
  localparam logic [9:0] WORD_FIFO    = 10'h004;
  localparam logic [9:0] WORD_STATUS  = 10'h005;
  localparam logic [9:0] WORD_FFE     = 10'h040;
  localparam logic [9:0] WORD_NOTCH_LAST = 10'h05B;
  localparam logic [9:0] WORD_HEAD    = 10'h060;
  localparam logic [9:0] WORD_TAIL    = 10'h080;
  localparam logic [10:0] WORD_TAIL_END = 11'(WORD_TAIL) + 11'(128 * TAIL_BANKS);

  // Pin registers
  logic        req_q;
  logic        write_q;
  logic [9:0]  word_q;
  logic [15:0] wdata_q;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_q   <= 1'b0;
      write_q <= 1'b0;
      word_q  <= '0;
      wdata_q <= '0;
    end else begin
      req_q   <= cfg_req;
      write_q <= cfg_write;
      word_q  <= cfg_addr[11:2];
      wdata_q <= cfg_wdata[15:0];
    end
  end

  // Access decode
  logic ack_delay;
  logic remote_pending;
  logic accept;
  logic coefficient;
  logic remote;
  logic local_read;
  logic local_write;

  assign accept      = req_q && !cfg_ack && !ack_delay && !remote_pending;
  assign coefficient = (word_q >= WORD_FFE && word_q <= WORD_NOTCH_LAST) ||
                       (word_q >= WORD_HEAD && 11'(word_q) < WORD_TAIL_END);
  assign remote      = accept && !write_q && coefficient;
  assign local_read  = accept && !write_q && !coefficient;
  assign local_write = accept && write_q;

  // Control and status registers
  logic [5:0] freeze;
  logic [3:0] mu_ffe;
  logic [3:0] mu_dfe;
  logic [3:0] mu_notch;
  logic [3:0] mu_echo;
  logic [9:0] agc_target;
  logic [3:0] fifo_depth;
  logic [3:0] sticky;
  logic [3:0] sticky_clear;

  assign sticky_clear = (local_write && word_q == WORD_STATUS) ? wdata_q[3:0] : 4'd0;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      freeze     <= 6'd0;
      mu_ffe     <= 4'd6;
      mu_dfe     <= 4'd10;
      mu_notch   <= 4'd12;
      mu_echo    <= 4'd10;
      agc_target <= 10'd96;
      fifo_depth <= 4'd4;
      sticky     <= 4'd0;
    end else begin
      if (local_write && word_q == WORD_CONTROL) begin
        freeze <= wdata_q[5:0];
      end
      if (local_write && word_q == WORD_STEP) begin
        mu_ffe   <= wdata_q[3:0];
        mu_dfe   <= wdata_q[7:4];
        mu_notch <= wdata_q[11:8];
        mu_echo  <= wdata_q[15:12];
      end
      if (local_write && word_q == WORD_AGC) begin
        agc_target <= wdata_q[9:0];
      end
      if (local_write && word_q == WORD_FIFO) begin
        fifo_depth <= wdata_q[3:0];
      end
      // An event in the same cycle as its clear stays set
      sticky <= (sticky & ~sticky_clear) | cfg_status_event;
    end
  end

  // Control bundle and readback request
  assign cfg_bundle       = {freeze, mu_ffe, mu_dfe, mu_notch, mu_echo, agc_target, fifo_depth};
  assign cfg_bundle_write = local_write && word_q >= WORD_CONTROL && word_q <= WORD_FIFO;
  assign cfg_rb_start     = remote;
  assign cfg_rb_word      = word_q;

  // Local read data
  logic [31:0] local_rdata;

  always_comb begin
    case (word_q)
      WORD_ID:      local_rdata = {16'h5244, 8'(TAIL_BANKS), 8'h01};
      WORD_CONTROL: local_rdata = {26'd0, freeze};
      WORD_STEP:    local_rdata = {16'd0, mu_echo, mu_notch, mu_dfe, mu_ffe};
      WORD_AGC:     local_rdata = {22'd0, agc_target};
      WORD_FIFO:    local_rdata = {28'd0, fifo_depth};
      WORD_STATUS:  local_rdata = {22'd0, cfg_status_primed, cfg_status_ready, 4'd0, sticky};
      default:      local_rdata = 32'd0;
    endcase
  end

  // Acknowledge and read data
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_ack        <= 1'b0;
      cfg_rdata      <= '0;
      ack_delay      <= 1'b0;
      remote_pending <= 1'b0;
    end else begin
      ack_delay <= cfg_ack;
      cfg_ack   <= local_read || local_write || cfg_rb_done;
      if (cfg_rb_done) begin
        cfg_rdata <= {{16{cfg_rb_value[15]}}, cfg_rb_value};
      end else if (local_read) begin
        cfg_rdata <= local_rdata;
      end else begin
        cfg_rdata <= 32'd0;
      end
      if (remote) begin
        remote_pending <= 1'b1;
      end else if (cfg_rb_done) begin
        remote_pending <= 1'b0;
      end
    end
  end

endmodule

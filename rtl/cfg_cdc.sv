// Crossings between the register port on cfg_clk and the DSP on dsp_clk. The control bundle and the
// coefficient readback use toggle handshakes with the data held stable by the sender, and the status
// events cross as toggles. Each half sees the other domain's reset only through a synchronizer and
// clears its own half of every handshake while that reset is seen. Afterwards the cfg half resends the
// bundle and reissues any readback that was cleared, once the DSP side reports ready.

module cfg_cdc (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic [35:0] cfg_bundle,
  input  logic        cfg_bundle_write,
  input  logic        cfg_rb_start,
  input  logic [9:0]  cfg_rb_word,
  output logic        cfg_rb_done,
  output logic [15:0] cfg_rb_value,
  output logic [3:0]  cfg_status_event,
  output logic        cfg_status_ready,
  output logic        cfg_status_primed,

  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        ev_underflow,
  input  logic        ev_overflow,
  input  logic        ev_illegal,
  input  logic        ev_too_close,
  input  logic        ready,
  input  logic        primed,
  output logic        ctl_freeze_ffe,
  output logic        ctl_freeze_dfe,
  output logic        ctl_freeze_notch,
  output logic        ctl_freeze_head,
  output logic        ctl_freeze_tail,
  output logic        ctl_freeze_agc,
  output logic [3:0]  ctl_mu_ffe,
  output logic [3:0]  ctl_mu_dfe,
  output logic [3:0]  ctl_mu_notch,
  output logic [3:0]  ctl_mu_echo,
  output logic [9:0]  ctl_agc_target,
  output logic [3:0]  ctl_fifo_depth,
  output logic        ctl_loaded,
  output logic        rb_req,
  output logic [9:0]  rb_addr,
  input  logic        rb_valid,
  input  logic [15:0] rb_data
);

  // Register defaults, in bundle order
  localparam logic [35:0] BUNDLE_DEFAULT = {6'd0, 4'd6, 4'd10, 4'd12, 4'd10, 10'd96, 4'd4};

  // Each event toggle state is held for eight dsp_clk cycles (51.2 ns), longer than a cfg_clk period.
  // Without the hold, two events a few cycles apart flip the toggle twice between cfg_clk edges and vanish.
  localparam int STATUS_HOLD = 8;

  // Launch registers seen by the other domain
  logic        cfg_bundle_toggle;
  logic [35:0] cfg_bundle_hold;
  logic        cfg_rb_toggle;
  logic [9:0]  cfg_rb_word_hold;
  logic        dsp_bundle_toggle;
  logic        dsp_rb_toggle;
  logic [15:0] dsp_rb_hold;
  logic [3:0]  dsp_event_toggle;

  // cfg_clk half

  // DSP reset as seen on this side
  logic cfg_dsp_up;
  logic cfg_clear;

  sync_2ff u_cfg_dsp_reset_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (dsp_rst_n),
    .q     (cfg_dsp_up)
  );

  assign cfg_clear = !cfg_dsp_up;

  // Toggles from the DSP side get one register after the synchronizer, so that a toggle cleared by a
  // DSP reset is never used before that reset is seen here, even when the two synchronizers resolve
  // one cycle apart.
  logic       cfg_bundle_ack_sync;
  logic       cfg_rb_ack_sync;
  logic [3:0] cfg_event_sync;

  sync_2ff u_cfg_bundle_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (dsp_bundle_toggle),
    .q     (cfg_bundle_ack_sync)
  );

  sync_2ff u_cfg_rb_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (dsp_rb_toggle),
    .q     (cfg_rb_ack_sync)
  );

  sync_2ff #(.WIDTH(4)) u_cfg_event_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (dsp_event_toggle),
    .q     (cfg_event_sync)
  );

  sync_2ff #(.WIDTH(2)) u_cfg_level_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     ({primed, ready}),
    .q     ({cfg_status_primed, cfg_status_ready})
  );

  // Control bundle, sender
  logic cfg_bundle_ack_seen;
  logic cfg_bundle_busy;
  logic cfg_bundle_dirty;
  logic cfg_bundle_send;

  assign cfg_bundle_send = cfg_bundle_dirty && !cfg_bundle_busy && !cfg_clear;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_bundle_ack_seen <= 1'b0;
      cfg_bundle_toggle   <= 1'b0;
      cfg_bundle_busy     <= 1'b0;
      cfg_bundle_dirty    <= 1'b1;
    end else begin
      cfg_bundle_ack_seen <= cfg_bundle_ack_sync;
      if (cfg_clear) begin
        cfg_bundle_toggle <= 1'b0;
        cfg_bundle_busy   <= 1'b0;
        cfg_bundle_dirty  <= 1'b1;
      end else begin
        if (cfg_bundle_send) begin
          cfg_bundle_toggle <= !cfg_bundle_toggle;
          cfg_bundle_busy   <= 1'b1;
        end else if (cfg_bundle_busy && cfg_bundle_ack_seen == cfg_bundle_toggle) begin
          cfg_bundle_busy <= 1'b0;
        end
        cfg_bundle_dirty <= cfg_bundle_write || (cfg_bundle_dirty && !cfg_bundle_send);
      end
    end
  end

  // The held data has no reset and changes only when a send starts
  always_ff @(posedge cfg_clk) begin
    if (cfg_bundle_send) begin
      cfg_bundle_hold <= cfg_bundle;
    end
  end

  // Readback, requester
  logic cfg_rb_ack_seen;
  logic cfg_rb_pending;
  logic cfg_rb_busy;
  logic cfg_rb_issue;
  logic cfg_rb_complete;

  assign cfg_rb_issue    = cfg_rb_pending && !cfg_rb_busy && !cfg_clear && cfg_status_ready;
  assign cfg_rb_complete = cfg_rb_busy && cfg_rb_ack_seen == cfg_rb_toggle && !cfg_clear;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_rb_ack_seen <= 1'b0;
      cfg_rb_toggle   <= 1'b0;
      cfg_rb_busy     <= 1'b0;
      cfg_rb_pending  <= 1'b0;
      cfg_rb_done     <= 1'b0;
    end else begin
      cfg_rb_ack_seen <= cfg_rb_ack_sync;
      cfg_rb_done     <= cfg_rb_complete;
      if (cfg_rb_start) begin
        cfg_rb_pending <= 1'b1;
      end else if (cfg_rb_complete) begin
        cfg_rb_pending <= 1'b0;
      end
      // A cleared read stays pending and is issued again
      if (cfg_clear) begin
        cfg_rb_toggle <= 1'b0;
        cfg_rb_busy   <= 1'b0;
      end else if (cfg_rb_issue) begin
        cfg_rb_toggle <= !cfg_rb_toggle;
        cfg_rb_busy   <= 1'b1;
      end else if (cfg_rb_complete) begin
        cfg_rb_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rb_start) begin
      cfg_rb_word_hold <= cfg_rb_word;
    end
    if (cfg_rb_complete) begin
      cfg_rb_value <= dsp_rb_hold;
    end
  end

  // Status events
  logic [3:0] cfg_event_seen;
  logic [3:0] cfg_event_last;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_event_seen <= 4'd0;
      cfg_event_last <= 4'd0;
    end else begin
      cfg_event_seen <= cfg_event_sync;
      cfg_event_last <= cfg_event_seen;
    end
  end

  assign cfg_status_event = (cfg_event_seen ^ cfg_event_last) & {4{!cfg_clear}};

  // dsp_clk half

  // cfg reset as seen on this side
  logic dsp_cfg_up;
  logic dsp_clear;

  sync_2ff u_dsp_cfg_reset_sync (
    .clk   (dsp_clk),
    .rst_n (dsp_rst_n),
    .d     (cfg_rst_n),
    .q     (dsp_cfg_up)
  );

  assign dsp_clear = !dsp_cfg_up;

  // Requests from the cfg side get two registers after the synchronizer. A cfg reset on the edge that
  // starts a send can clear the request toggle while the held data is still settling, and the delay lets
  // the reset's own synchronizer win even with skew between the two crossing paths.
  logic dsp_bundle_req_sync;
  logic dsp_rb_req_sync;

  sync_2ff u_dsp_bundle_req_sync (
    .clk   (dsp_clk),
    .rst_n (dsp_rst_n),
    .d     (cfg_bundle_toggle),
    .q     (dsp_bundle_req_sync)
  );

  sync_2ff u_dsp_rb_req_sync (
    .clk   (dsp_clk),
    .rst_n (dsp_rst_n),
    .d     (cfg_rb_toggle),
    .q     (dsp_rb_req_sync)
  );

  // Control bundle, receiver
  logic        dsp_bundle_req_delay;
  logic        dsp_bundle_req_seen;
  logic [35:0] dsp_bundle;

  always_ff @(posedge dsp_clk or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      dsp_bundle_req_delay <= 1'b0;
      dsp_bundle_req_seen  <= 1'b0;
      dsp_bundle_toggle    <= 1'b0;
      dsp_bundle           <= BUNDLE_DEFAULT;
      ctl_loaded           <= 1'b0;
    end else begin
      dsp_bundle_req_delay <= dsp_bundle_req_sync;
      dsp_bundle_req_seen  <= dsp_bundle_req_delay;
      if (dsp_clear) begin
        dsp_bundle_toggle <= 1'b0;
      end else if (dsp_bundle_req_seen != dsp_bundle_toggle) begin
        dsp_bundle        <= cfg_bundle_hold;
        dsp_bundle_toggle <= dsp_bundle_req_seen;
        ctl_loaded        <= 1'b1;
      end
    end
  end

  assign {ctl_freeze_agc, ctl_freeze_tail, ctl_freeze_head, ctl_freeze_notch, ctl_freeze_dfe, ctl_freeze_ffe,
          ctl_mu_ffe, ctl_mu_dfe, ctl_mu_notch, ctl_mu_echo, ctl_agc_target, ctl_fifo_depth} = dsp_bundle;

  // Readback, responder. The units cannot cancel a read, so an answer still outstanding when a cfg
  // reset clears the handshake is waited for and dropped before the next request goes out.
  logic dsp_rb_req_delay;
  logic dsp_rb_req_seen;
  logic dsp_rb_live;
  logic dsp_rb_outstanding;
  logic dsp_rb_issue;
  logic dsp_rb_answer;

  assign dsp_rb_issue  = dsp_rb_req_seen != dsp_rb_toggle && !dsp_rb_live && !dsp_rb_outstanding && !dsp_clear;
  assign dsp_rb_answer = rb_valid && dsp_rb_live && !dsp_clear;

  always_ff @(posedge dsp_clk or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      dsp_rb_req_delay   <= 1'b0;
      dsp_rb_req_seen    <= 1'b0;
      dsp_rb_toggle      <= 1'b0;
      dsp_rb_live        <= 1'b0;
      dsp_rb_outstanding <= 1'b0;
      rb_req             <= 1'b0;
      rb_addr            <= '0;
    end else begin
      dsp_rb_req_delay <= dsp_rb_req_sync;
      dsp_rb_req_seen  <= dsp_rb_req_delay;
      rb_req           <= dsp_rb_issue;
      if (dsp_rb_issue) begin
        rb_addr <= cfg_rb_word_hold;
      end
      if (dsp_rb_issue) begin
        dsp_rb_outstanding <= 1'b1;
      end else if (rb_valid) begin
        dsp_rb_outstanding <= 1'b0;
      end
      if (dsp_clear) begin
        dsp_rb_toggle <= 1'b0;
        dsp_rb_live   <= 1'b0;
      end else if (dsp_rb_issue) begin
        dsp_rb_live <= 1'b1;
      end else if (dsp_rb_answer) begin
        dsp_rb_toggle <= dsp_rb_req_seen;
        dsp_rb_live   <= 1'b0;
      end
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (dsp_rb_answer) begin
      dsp_rb_hold <= rb_data;
    end
  end

  // Status events
  logic [3:0] dsp_event_pending;
  logic [3:0] dsp_event_new;
  logic [2:0] dsp_event_hold;

  assign dsp_event_new = dsp_event_pending | {ev_too_close, ev_illegal, ev_overflow, ev_underflow};

  always_ff @(posedge dsp_clk or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      dsp_event_toggle  <= 4'd0;
      dsp_event_pending <= 4'd0;
      dsp_event_hold    <= 3'd0;
    end else if (dsp_clear) begin
      dsp_event_toggle  <= 4'd0;
      dsp_event_pending <= 4'd0;
      dsp_event_hold    <= 3'd0;
    end else if (dsp_event_hold != 3'd0) begin
      dsp_event_pending <= dsp_event_new;
      dsp_event_hold    <= dsp_event_hold - 3'd1;
    end else if (dsp_event_new != 4'd0) begin
      dsp_event_toggle  <= dsp_event_toggle ^ dsp_event_new;
      dsp_event_pending <= 4'd0;
      dsp_event_hold    <= 3'(STATUS_HOLD - 1);
    end
  end

endmodule

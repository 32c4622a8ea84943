// Transmit symbol FIFO and strobe acceptance.
// After the block is ready the FIFO takes every valid symbol and discards strobes until it holds the
// set depth, so that the k-th symbol after ready pairs with the k-th accepted strobe after every reset.
// From then a strobe is accepted unless the strobe of the previous cycle was, and each accepted strobe
// pops one symbol (0 when the FIFO is empty).

module tx_fifo (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       strobe_c1,
  input  logic       symbol_valid,
  input  logic [1:0] symbol,
  input  logic       clear_done,
  input  logic       ctl_loaded,
  input  logic [3:0] ctl_fifo_depth,

  output logic       step_c2,
  output logic [1:0] x_c2,
  output logic       ready,
  output logic       primed,
  output logic       ev_underflow,
  output logic       ev_overflow,
  output logic       ev_too_close
);

  localparam int ENTRIES = 16;

  logic [1:0] storage [ENTRIES];
  logic [3:0] read_pointer;
  logic [3:0] write_pointer;
  logic [4:0] count;

  // Acceptance and FIFO moves
  logic accept;
  logic push;
  logic pop;
  logic empty;
  logic full;

  assign empty = (count == 5'd0);
  assign full = (count == 5'(ENTRIES));
  assign accept = strobe_c1 && primed && !step_c2;
  assign pop = accept && !empty;
  assign push = symbol_valid && ready && !full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push && !pop) begin
        count <= count + 5'd1;
      end else if (pop && !push) begin
        count <= count - 5'd1;
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        storage[i] <= '0;
      end else if (push && write_pointer == 4'(i)) begin
        storage[i] <= symbol;
      end
    end
  end

  // Ready, then primed at the set depth (0 counts as 1)
  logic [4:0] depth;

  assign depth = (ctl_fifo_depth == 4'd0) ? 5'd1 : 5'(ctl_fifo_depth);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      primed <= 1'b0;
    end else begin
      if (clear_done && ctl_loaded) begin
        ready <= 1'b1;
      end
      if (ready && count >= depth) begin
        primed <= 1'b1;
      end
    end
  end

  // Step and symbol for the pipeline, and status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_c2 <= 1'b0;
      x_c2 <= '0;
      ev_underflow <= 1'b0;
      ev_overflow <= 1'b0;
      ev_too_close <= 1'b0;
    end else begin
      step_c2 <= accept;
      x_c2 <= pop ? storage[read_pointer] : 2'b00;
      ev_underflow <= accept && empty;
      ev_overflow <= symbol_valid && ready && full;
      ev_too_close <= strobe_c1 && step_c2;
    end
  end

endmodule

// Slicer error distribution for every adaptive unit.
// Each error is stored as it leaves the slicer loop in cycle 9, with the freeze bits and step sizes in
// force then, in a ring of eight indexed by symbol number. The update from error j is made while symbol
// j+5 passes, so the ring is read at the step count less five, and the copies for the units hold e8[j]
// in cycles 3 and 4 of symbol j+5 at any strobe spacing. The tail takes every error as it arrives.

module lms_engine (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        step_c2,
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

  localparam int LMS_DELAY = 5;

  // Ring entry
  typedef struct packed {
    logic [7:0] error;
    logic       freeze_ffe;
    logic       freeze_dfe;
    logic       freeze_notch;
    logic       freeze_head;
    logic [3:0] mu_ffe;
    logic [3:0] mu_dfe;
    logic [3:0] mu_notch;
    logic [3:0] mu_echo;
  } entry_t;

  entry_t     ring [8];
  logic [2:0] write_index;
  logic [2:0] step_count;
  logic [2:0] warmup;
  logic       warm;

  entry_t     next_entry;
  logic       next_valid;

  // Ring write, one entry per symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (slice_valid) begin
      write_index <= write_index + 3'd1;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_ring
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ring[i] <= '0;
      end else if (slice_valid && write_index == 3'(i)) begin
        ring[i].error <= slice_error;
        ring[i].freeze_ffe <= ctl_freeze_ffe;
        ring[i].freeze_dfe <= ctl_freeze_dfe;
        ring[i].freeze_notch <= ctl_freeze_notch;
        ring[i].freeze_head <= ctl_freeze_head;
        ring[i].mu_ffe <= ctl_mu_ffe;
        ring[i].mu_dfe <= ctl_mu_dfe;
        ring[i].mu_notch <= ctl_mu_notch;
        ring[i].mu_echo <= ctl_mu_echo;
      end
    end
  end

  // Step count and the first five symbols, which have no error to apply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
      warmup <= '0;
    end else if (step_c2) begin
      step_count <= step_count + 3'd1;
      if (!warm) begin
        warmup <= warmup + 3'd1;
      end
    end
  end

  assign warm = (warmup == 3'(LMS_DELAY));

  // Root register, read at the next symbol's number less five
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_entry <= '0;
      next_valid <= 1'b0;
    end else begin
      next_entry <= ring[step_count - 3'(LMS_DELAY)];
      next_valid <= warm;
    end
  end

  // Copies per unit. Where a unit needs no product the step size is applied here. Where it does, the
  // error is shifted by the low two bits of the step size and the unit shifts its product by four times
  // the upper two, which keeps the shifter ahead of its accumulators short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ffe_lms_enable <= 1'b0;
      ffe_lms_error <= '0;
      ffe_lms_shift <= '0;
      dfe_lms_enable <= 1'b0;
      dfe_lms_step <= '0;
      notch_lms_enable <= 1'b0;
      notch_lms_error <= '0;
      notch_lms_shift <= '0;
      head_lms_enable <= 1'b0;
      head_lms_step <= '0;
    end else begin
      ffe_lms_enable <= next_valid && !next_entry.freeze_ffe;
      ffe_lms_error <= 11'($signed(next_entry.error)) <<< next_entry.mu_ffe[1:0];
      ffe_lms_shift <= next_entry.mu_ffe[3:2];
      dfe_lms_enable <= next_valid && !next_entry.freeze_dfe;
      dfe_lms_step <= 23'($signed(next_entry.error)) <<< next_entry.mu_dfe;
      notch_lms_enable <= next_valid && !next_entry.freeze_notch;
      notch_lms_error <= 11'($signed(next_entry.error)) <<< next_entry.mu_notch[1:0];
      notch_lms_shift <= next_entry.mu_notch[3:2];
      head_lms_enable <= next_valid && !next_entry.freeze_head;
      head_lms_step <= 23'($signed(next_entry.error)) <<< next_entry.mu_echo;
    end
  end

  // Tail copy, two registers towards the banks
  logic       tail_root_valid;
  logic [7:0] tail_root;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_root_valid <= 1'b0;
      tail_root <= '0;
      tail_err_valid <= 1'b0;
      tail_err <= '0;
    end else begin
      tail_root_valid <= slice_valid;
      if (slice_valid) begin
        tail_root <= slice_error;
      end
      tail_err_valid <= tail_root_valid;
      if (tail_root_valid) begin
        tail_err <= tail_root;
      end
    end
  end

endmodule

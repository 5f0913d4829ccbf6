// ============================================================================
// oxb_time_input.sv : 802.1AS time register and step detection
// ============================================================================

module oxb_time_input (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  core_phase,
  input  logic [63:0] time_ns,
  output logic [63:0] time_now,
  output logic        step,
  output logic [3:0]  step_amount
);

  // ---------------------------------------------------------------- samples
  // excess is the difference of two samples minus one, taken as sample plus
  // the complement of the one before, so no carry input is needed. previous
  // holds the later sample of excess in the cycle after.
  logic [63:0] sample;
  logic [63:0] previous;
  logic [63:0] excess;

  always_ff @(posedge clk) begin
    sample   <= time_ns;
    previous <= sample;
    excess   <= sample + ~previous;
  end

  // ---------------------------------------------------------------- step detection
  // A difference of 0, 1 or 2 is an excess of -1, 0 or 1. The gate engines
  // take the step amount modulo 16, so the sums keep four bits.
  logic        normal;
  logic        is_step;
  logic [3:0]  contribution;
  logic [63:0] step_time;

  assign normal = (&excess) | (excess[63:1] == 63'd0);

  always_ff @(posedge clk) begin
    is_step      <= ~normal;
    contribution <= normal ? 4'd0 : excess[3:0];
    step_time    <= previous;
  end

  // ---------------------------------------------------------------- port period window
  // The four core cycles of a port period are summed and published at its
  // end, so the gate engines see each step exactly once.
  logic        window_step;
  logic [3:0]  window_amount;
  logic        step_next;
  logic [3:0]  amount_next;
  logic        first;
  logic        last;

  assign first       = core_phase == 2'd0;
  assign last        = core_phase == 2'd3;
  assign step_next   = (window_step & ~first) | is_step;
  assign amount_next = (first ? 4'd0 : window_amount) + contribution;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_step   <= 1'b0;
      window_amount <= 4'd0;
      step          <= 1'b0;
      step_amount   <= 4'd0;
    end else begin
      window_step   <= step_next;
      window_amount <= amount_next;
      if (last) begin
        step        <= step_next;
        step_amount <= amount_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last) begin
      time_now <= step_time;
    end
  end

endmodule

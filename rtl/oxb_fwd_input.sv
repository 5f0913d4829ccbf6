// ============================================================================
// oxb_fwd_input.sv : descriptor input register and queues
// ============================================================================

module oxb_fwd_input #(
  parameter int QUEUES_PER_PORT = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_pre,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the buf-period half of the phase is needed here
  input  logic [1:0]        core_phase,
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- forwarding link
  input  logic              fwd_valid,
  output logic              fwd_ready,
  input  logic [39:0]       fwd_desc,

  // ---------------------------------------------------------------- queue heads
  output logic [15:0]       desc_valid,
  output logic [15:0][39:0] desc_data,
  input  logic [15:0]       desc_pop
);

  // ---------------------------------------------------------------- stored form
  // The queue manager takes the queue field (bits 16:14) modulo
  // QUEUES_PER_PORT, so with four queues its top bit is not stored and
  // reads 0.
  localparam int QUEUE_BITS = (QUEUES_PER_PORT == 4) ? 2 : 3;
  localparam int KEPT_BITS  = 33 + QUEUE_BITS;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [KEPT_BITS-1:0] stored(input logic [35:0] desc);
    return {desc[35:17], desc[14 +: QUEUE_BITS], desc[13:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [35:0] restored(input logic [KEPT_BITS-1:0] kept);
    return {kept[KEPT_BITS-1 -: 19], 3'(kept[14 +: QUEUE_BITS]), kept[13:0]};
  endfunction

  // ---------------------------------------------------------------- input register
  logic                 in_valid;
  logic [3:0]           in_queue;
  logic [KEPT_BITS-1:0] in_desc;
  logic                 drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (fwd_ready) begin
      in_valid <= fwd_valid;
    end else if (drain) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fwd_ready) begin
      in_queue <= fwd_desc[39:36];
      in_desc  <= stored(fwd_desc[35:0]);
    end
  end

  // fwd_valid may reach only a register enable, so fwd_ready is set without
  // it. It falls after every cycle in which it was 1 and rises again once the
  // input register is empty, which allows one descriptor in two core cycles.
  logic ready_next;

  assign ready_next = ~rst & ~fwd_ready & ~(in_valid & ~drain);

  // Cleared by rst_pre so that it falls in the first port cycle of a reset.
  // Its D input is 0 until rst falls, so the release of rst_pre is harmless.
  always_ff @(posedge clk or posedge rst_pre) begin
    if (rst_pre) begin
      fwd_ready <= 1'b0;
    end else begin
      fwd_ready <= ready_next;
    end
  end

  // ---------------------------------------------------------------- descriptor queues
  // Queue 2p + e holds two descriptors of ingress port p and class e. The
  // port and class bits are given by the index and not stored.
  logic [15:0]                head_valid;
  logic [15:0]                tail_valid;
  logic [15:0][KEPT_BITS-1:0] head_desc;
  logic [15:0][KEPT_BITS-1:0] tail_desc;
  logic [15:0]                push;
  logic [15:0]                pop;

  assign drain = in_valid & ~tail_valid[in_queue];

  // desc_pop is held for one clk_buf period and acts in its first core cycle
  for (genvar i = 0; i < 16; i++) begin : g_queue
    assign push[i] = drain & (in_queue == 4'(i));
    assign pop[i]  = desc_pop[i] & ~core_phase[0];

    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid[i] <= 1'b0;
        tail_valid[i] <= 1'b0;
      end else begin
        head_valid[i] <= push[i] | tail_valid[i] | (head_valid[i] & ~pop[i]);
        tail_valid[i] <= (tail_valid[i] & ~pop[i]) | (push[i] & head_valid[i] & ~pop[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (pop[i] & ~push[i]) begin
        head_desc[i] <= tail_desc[i];
      end else if (push[i] & (pop[i] | ~head_valid[i])) begin
        head_desc[i] <= in_desc;
      end
      if (push[i] & head_valid[i] & ~pop[i]) begin
        tail_desc[i] <= in_desc;
      end
    end

    assign desc_valid[i] = head_valid[i];
    assign desc_data[i]  = {4'(i), restored(head_desc[i])};

    assert property (@(posedge clk) disable iff (rst) !(pop[i] && !head_valid[i]));
  end

endmodule

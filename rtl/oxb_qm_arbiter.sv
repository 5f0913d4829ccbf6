// ============================================================================
// oxb_qm_arbiter.sv : round-robin arbiter of the queue manager
// ============================================================================

module oxb_qm_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // start is one-hot and names the requester searched first
  logic [WIDTH-1:0] start;
  logic [WIDTH-1:0] at_or_after;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] search;

  always_comb begin
    logic seen;

    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      seen           = seen | start[i];
      at_or_after[i] = seen;
    end
  end

  assign upper  = request & at_or_after;
  assign search = (upper != '0) ? upper : request;
  assign grant  = search & (~search + WIDTH'(1));

  // the winner goes last in the next search
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= WIDTH'(1);
    end else if (advance & (grant != '0)) begin
      start <= {grant[WIDTH-2:0], grant[WIDTH-1]};
    end
  end

endmodule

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

  // Bit i is set when any bit below i is set. The OR is built as a tree
  // of log2(WIDTH) steps, because synthesis made a ripple of the same
  // function written as a negation.
  function automatic logic [WIDTH-1:0] any_below(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] spread;

    spread = bits << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  // after marks the requesters above the last winner, which are searched
  // first. It is kept as a mask, so no prefix chain lies on the grant.
  logic [WIDTH-1:0] after;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] search;

  assign upper  = request & after;
  assign search = (upper != '0) ? upper : request;
  assign grant  = search & ~any_below(search);

  always_ff @(posedge clk) begin
    if (rst) begin
      after <= '1;
    end else if (advance & (grant != '0)) begin
      after <= ~(grant | any_below(grant));
    end
  end

endmodule

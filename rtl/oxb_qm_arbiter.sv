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

  // after marks the requesters above the last winner, which are searched
  // first. It is kept as a mask, so no prefix chain lies on the grant.
  logic [WIDTH-1:0] after;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] search;

  assign upper  = request & after;
  assign search = (upper != '0) ? upper : request;
  assign grant  = search & (~search + WIDTH'(1));

  always_ff @(posedge clk) begin
    if (rst) begin
      after <= '1;
    end else if (advance & (grant != '0)) begin
      after <= ~(grant | (grant - WIDTH'(1)));
    end
  end

endmodule

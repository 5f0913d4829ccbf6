// ============================================================================
// oxb_sync.sv : two-flop synchronizer
// ============================================================================

module oxb_sync #(
  parameter int               WIDTH       = 1,
  parameter bit               RESET       = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  if (RESET) begin : g_reset
    always_ff @(posedge clk) begin
      if (rst) begin
        sync_stage1 <= RESET_VALUE;
        sync_stage2 <= RESET_VALUE;
      end else begin
        sync_stage1 <= d;
        sync_stage2 <= sync_stage1;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule

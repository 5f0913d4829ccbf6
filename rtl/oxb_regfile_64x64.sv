// ============================================================================
// oxb_regfile_64x64.sv : two-port 64x64 register file
// ============================================================================

module oxb_regfile_64x64 (
  input  logic        scan_en,

  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic read_enable;
  logic write_enable;

  // No access during scan shift
  assign read_enable  = ren & ~scan_en;
  assign write_enable = wen & ~scan_en;

  fakeregfile_64x64 u_macro (
    .rclk      (rclk),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (wclk),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule

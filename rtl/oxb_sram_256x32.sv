// ============================================================================
// oxb_sram_256x32.sv : single-port 256x32 SRAM
// ============================================================================

module oxb_sram_256x32 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata
);

  logic chip_enable;
  logic write_enable;

  // No access during scan shift
  assign chip_enable  = enable & ~scan_en;
  assign write_enable = write & ~scan_en;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

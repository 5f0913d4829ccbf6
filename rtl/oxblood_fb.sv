// ============================================================================
// oxblood_fb.sv : TSN frame buffer with frame preemption, top level
// ============================================================================

module oxblood_fb
  import oxb_pkg::*;
#(
  parameter int QUEUES_PER_PORT = 8
) (
  // ---------------------------------------------------------------- clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         phase_sync,
  input  logic         clk_apb,
  input  logic         rst_apb_n,
  input  logic         clk_scan,

  // ---------------------------------------------------------------- MAC receive
  input  logic [7:0]   mac_rx_valid,
  input  logic [255:0] mac_rx_data,
  input  logic [7:0]   mac_rx_start,
  input  logic [7:0]   mac_rx_cont,
  input  logic [15:0]  mac_rx_frag,
  input  logic [7:0]   mac_rx_end,
  input  logic [7:0]   mac_rx_final,
  input  logic [15:0]  mac_rx_bytes,
  input  logic [7:0]   mac_rx_express,
  input  logic [7:0]   mac_rx_error,

  // ---------------------------------------------------------------- MAC transmit
  output logic [7:0]   mac_tx_valid,
  input  logic [7:0]   mac_tx_ready,
  output logic [255:0] mac_tx_data,
  output logic [7:0]   mac_tx_start,
  output logic [7:0]   mac_tx_cont,
  output logic [15:0]  mac_tx_frag,
  output logic [7:0]   mac_tx_end,
  output logic [7:0]   mac_tx_final,
  output logic [15:0]  mac_tx_bytes,
  output logic [7:0]   mac_tx_express,

  // ---------------------------------------------------------------- forwarding link
  input  logic         fwd_valid,
  output logic         fwd_ready,
  input  logic [39:0]  fwd_desc,

  // ---------------------------------------------------------------- 802.1AS time
  input  logic [63:0]  time_ns,

  // ---------------------------------------------------------------- management
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // ---------------------------------------------------------------- test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule

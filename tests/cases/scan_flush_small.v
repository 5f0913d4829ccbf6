// ============================================================================
// scan_flush_small.v : hand-stitched netlist with eight short scan chains
// ============================================================================

// Chain lengths 1 to 8 in flops. Chain 2 has a buffer and chain 3 an
// inverter between flops, chain 5 an inverter pair before scan_out, and
// chain 6 a flop whose QN also feeds logic and a buffer. Cells mix the
// three threshold flavours of the kit.

module oxblood_fb (apb_irq, apb_penable, apb_pready, apb_psel, apb_pslverr, apb_pwrite,
    clk_apb, clk_core, clk_scan, fwd_ready, fwd_reset, fwd_valid, phase_sync,
    rst_apb_n, rst_core_n, scan_en, scan_mode, apb_paddr, apb_prdata, apb_pstrb,
    apb_pwdata, fwd_desc, mac_rx_bytes, mac_rx_cont, mac_rx_data, mac_rx_end,
    mac_rx_error, mac_rx_express, mac_rx_final, mac_rx_frag, mac_rx_start,
    mac_rx_valid, mac_tx_bytes, mac_tx_cont, mac_tx_data, mac_tx_end,
    mac_tx_express, mac_tx_final, mac_tx_frag, mac_tx_ready, mac_tx_start,
    mac_tx_valid, scan_in, scan_out, time_ns);
 output apb_irq;
 input apb_penable;
 output apb_pready;
 input apb_psel;
 output apb_pslverr;
 input apb_pwrite;
 input clk_apb;
 input clk_core;
 input clk_scan;
 output fwd_ready;
 output fwd_reset;
 input fwd_valid;
 input phase_sync;
 input rst_apb_n;
 input rst_core_n;
 input scan_en;
 input scan_mode;
 input [15:0] apb_paddr;
 output [31:0] apb_prdata;
 input [3:0] apb_pstrb;
 input [31:0] apb_pwdata;
 input [39:0] fwd_desc;
 input [15:0] mac_rx_bytes;
 input [7:0] mac_rx_cont;
 input [255:0] mac_rx_data;
 input [7:0] mac_rx_end;
 input [7:0] mac_rx_error;
 input [7:0] mac_rx_express;
 input [7:0] mac_rx_final;
 input [15:0] mac_rx_frag;
 input [7:0] mac_rx_start;
 input [7:0] mac_rx_valid;
 output [15:0] mac_tx_bytes;
 output [7:0] mac_tx_cont;
 output [255:0] mac_tx_data;
 output [7:0] mac_tx_end;
 output [7:0] mac_tx_express;
 output [7:0] mac_tx_final;
 output [15:0] mac_tx_frag;
 input [7:0] mac_tx_ready;
 output [7:0] mac_tx_start;
 output [7:0] mac_tx_valid;
 input [7:0] scan_in;
 output [7:0] scan_out;
 input [63:0] time_ns;

 wire select_n;
 wire clk_root;
 wire clk_gated;
 wire clk_leaf_a;
 wire clk_leaf_b;
 wire se_a;
 wire se_b;
 wire c1_1;
 wire c2_1;
 wire c2_1b;
 wire c2_2;
 wire c3_1;
 wire c3_2;
 wire c3_2n;
 wire c3_3;
 wire c4_1;
 wire c4_2;
 wire c4_3;
 wire c4_4;
 wire c5_1;
 wire c5_2;
 wire c5_3;
 wire c5_4;
 wire c5_5;
 wire c5_6;
 wire c5_6n;
 wire c6_1;
 wire c6_2;
 wire c6_3;
 wire c6_4;
 wire c6_5;
 wire c6_6;
 wire c6_3b;
 wire c7_1;
 wire c7_2;
 wire c7_3;
 wire c7_4;
 wire c7_5;
 wire c7_6;
 wire c7_7;
 wire logic_a;
 wire tie_lo;

 // clock mux, gate and leaves
 INVx1_ASAP7_75t_R u_select_inv (.A(scan_mode), .Y(select_n));
 AO22x2_ASAP7_75t_R \u_clock_reset.u_core_mux.u_mux  (.A1(clk_core), .A2(select_n), .B1(clk_scan), .B2(scan_mode), .Y(clk_root));
 ICGx1_ASAP7_75t_R \u_clock_reset.u_core_gate.u_icg  (.CLK(clk_root), .ENA(tie_lo), .SE(scan_mode), .GCLK(clk_gated));
 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk_gated), .Y(clk_leaf_a));
 BUFx4_ASAP7_75t_L clkbuf_1 (.A(clk_gated), .Y(clk_leaf_b));
 TIELOx1_ASAP7_75t_R tie_0 (.L(tie_lo));
 TAPCELL_ASAP7_75t_R TAP_0 ();

 // scan enable tree
 BUFx2_ASAP7_75t_R se_buf_a (.A(scan_en), .Y(se_a));
 BUFx2_ASAP7_75t_SL se_buf_b (.A(se_a), .Y(se_b));

 // chain 0
 SDFHx1_ASAP7_75t_R \u_a.r0$_DFF_P_  (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(scan_in[0]), .QN(scan_out[0]));

 // chain 1
 SDFHx1_ASAP7_75t_R \u_a.r1[0]$_DFF_P_  (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(scan_in[1]), .QN(c1_1));
 SDFHx2_ASAP7_75t_L \u_a.r1[1]$_DFF_P_  (.CLK(clk_leaf_b), .D(c1_1), .SE(se_b), .SI(c1_1), .QN(scan_out[1]));

 // chain 2, buffer after the first flop
 SDFHx1_ASAP7_75t_R c2_f1 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(scan_in[2]), .QN(c2_1));
 BUFx2_ASAP7_75t_R c2_buf (.A(c2_1), .Y(c2_1b));
 SDFHx1_ASAP7_75t_R c2_f2 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(c2_1b), .QN(c2_2));
 SDFHx1_ASAP7_75t_SL c2_f3 (.CLK(clk_leaf_a), .D(c2_2), .SE(se_a), .SI(c2_2), .QN(scan_out[2]));

 // chain 3, inverter after the second flop
 SDFHx1_ASAP7_75t_R c3_f1 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(scan_in[3]), .QN(c3_1));
 SDFHx1_ASAP7_75t_R c3_f2 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(c3_1), .QN(c3_2));
 INVx1_ASAP7_75t_R c3_inv (.A(c3_2), .Y(c3_2n));
 SDFHx1_ASAP7_75t_R c3_f3 (.CLK(clk_leaf_b), .D(tie_lo), .SE(se_b), .SI(c3_2n), .QN(c3_3));
 SDFHx1_ASAP7_75t_R c3_f4 (.CLK(clk_leaf_b), .D(tie_lo), .SE(se_b), .SI(c3_3), .QN(scan_out[3]));

 // chain 4
 SDFHx1_ASAP7_75t_R c4_f1 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(scan_in[4]), .QN(c4_1));
 SDFHx1_ASAP7_75t_R c4_f2 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(c4_1), .QN(c4_2));
 SDFHx1_ASAP7_75t_R c4_f3 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(c4_2), .QN(c4_3));
 SDFHx1_ASAP7_75t_R c4_f4 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(c4_3), .QN(c4_4));
 SDFHx1_ASAP7_75t_R c4_f5 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(c4_4), .QN(scan_out[4]));

 // chain 5, inverter pair before scan_out
 SDFHx1_ASAP7_75t_R c5_f1 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(scan_in[5]), .QN(c5_1));
 SDFHx1_ASAP7_75t_R c5_f2 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(c5_1), .QN(c5_2));
 SDFHx1_ASAP7_75t_R c5_f3 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(c5_2), .QN(c5_3));
 SDFHx1_ASAP7_75t_R c5_f4 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(c5_3), .QN(c5_4));
 SDFHx1_ASAP7_75t_R c5_f5 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(c5_4), .QN(c5_5));
 SDFHx1_ASAP7_75t_R c5_f6 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(c5_5), .QN(c5_6));
 INVx1_ASAP7_75t_R c5_inv_a (.A(c5_6), .Y(c5_6n));
 INVx2_ASAP7_75t_L c5_inv_b (.A(c5_6n), .Y(scan_out[5]));

 // chain 6, the third flop's QN also feeds logic and a functional buffer
 SDFHx1_ASAP7_75t_R c6_f1 (.CLK(clk_leaf_b), .D(tie_lo), .SE(se_b), .SI(scan_in[6]), .QN(c6_1));
 SDFHx1_ASAP7_75t_R c6_f2 (.CLK(clk_leaf_b), .D(tie_lo), .SE(se_b), .SI(c6_1), .QN(c6_2));
 SDFHx1_ASAP7_75t_R c6_f3 (.CLK(clk_leaf_b), .D(logic_a), .SE(se_b), .SI(c6_2), .QN(c6_3));
 NAND2xp5_ASAP7_75t_R c6_logic (.A(c6_3), .B(c6_1), .Y(logic_a));
 BUFx2_ASAP7_75t_R c6_func_buf (.A(c6_3), .Y(c6_3b));
 SDFHx1_ASAP7_75t_R c6_f4 (.CLK(clk_leaf_b), .D(c6_3b), .SE(se_b), .SI(c6_3), .QN(c6_4));
 SDFHx1_ASAP7_75t_R c6_f5 (.CLK(clk_leaf_b), .D(tie_lo), .SE(se_b), .SI(c6_4), .QN(c6_5));
 SDFHx1_ASAP7_75t_R c6_f6 (.CLK(clk_leaf_b), .D(tie_lo), .SE(se_b), .SI(c6_5), .QN(c6_6));
 SDFHx1_ASAP7_75t_R c6_f7 (.CLK(clk_leaf_b), .D(tie_lo), .SE(se_b), .SI(c6_6), .QN(scan_out[6]));

 // chain 7
 SDFHx1_ASAP7_75t_R c7_f1 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(scan_in[7]), .QN(c7_1));
 SDFHx1_ASAP7_75t_R c7_f2 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(c7_1), .QN(c7_2));
 SDFHx1_ASAP7_75t_R c7_f3 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(c7_2), .QN(c7_3));
 SDFHx1_ASAP7_75t_R c7_f4 (.CLK(clk_leaf_a), .D(tie_lo), .SE(se_a), .SI(c7_3), .QN(c7_4));
 SDFHx1_ASAP7_75t_R c7_f5 (.CLK(clk_leaf_b), .D(tie_lo), .SE(se_b), .SI(c7_4), .QN(c7_5));
 SDFHx1_ASAP7_75t_R c7_f6 (.CLK(clk_leaf_b), .D(tie_lo), .SE(se_b), .SI(c7_5), .QN(c7_6));
 SDFHx1_ASAP7_75t_R c7_f7 (.CLK(clk_leaf_b), .D(tie_lo), .SE(se_b), .SI(c7_6), .QN(c7_7));
 SDFHx1_ASAP7_75t_R c7_f8 (.CLK(clk_leaf_b), .D(tie_lo), .SE(se_b), .SI(c7_7), .QN(scan_out[7]));

endmodule

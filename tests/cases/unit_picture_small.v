module oxblood_fb (clk_core, mac_rx_valid, apb_psel);
  input clk_core;
  input [7:0] mac_rx_valid;
  input apb_psel;
  wire hold_n;
  wire hold;
  DFFHQNx1_ASAP7_75t_R \gen_port[0].u_staging.hold$_DFF_P_  (.CLK(clk_core), .D(mac_rx_valid[0]), .QN(hold_n));
  DFFHQNx1_ASAP7_75t_R \u_queue_manager.head$_DFF_P_  (.CLK(clk_core), .D(hold), .QN());
  INVx1_ASAP7_75t_R _101_ (.A(hold_n), .Y(hold));
endmodule

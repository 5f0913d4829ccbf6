module breakdown_small (clk,
    d_in,
    en,
    q_out,
    state_n);
 input clk;
 input d_in;
 input en;
 output q_out;
 output state_n;

 wire clknet_0;
 wire net_d1;
 wire first_qn;
 wire first_q;
 wire second_qn;
 wire net_data_n;
 wire en_n;
 wire mux_out;
 wire tie_low;

 BUFx8_ASAP7_75t_SL clkbuf_leaf_0 (.A(clk),
    .Y(clknet_0));
 BUFx2_ASAP7_75t_R hold1 (.A(d_in),
    .Y(net_d1));
 SDFHx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(clknet_0),
    .QN(first_qn),
    .D(net_d1),
    .SE(tie_low),
    .SI(tie_low));
 INVx1_ASAP7_75t_R _1_ (.A(first_qn),
    .Y(first_q));
 SDFHx1_ASAP7_75t_R \second$_DFF_P_  (.CLK(clknet_0),
    .QN(second_qn),
    .D(first_q),
    .SE(tie_low),
    .SI(tie_low));
 INVx1_ASAP7_75t_R _2_ (.A(second_qn),
    .Y(q_out));
 BUFx3_ASAP7_75t_R rebuffer2 (.A(second_qn),
    .Y(net_data_n));
 INVx1_ASAP7_75t_R _4_ (.A(en),
    .Y(en_n));
 AOI22x1_ASAP7_75t_R _3_ (.A1(en),
    .A2(net_data_n),
    .B1(en_n),
    .B2(state_n),
    .Y(mux_out));
 SDFHx1_ASAP7_75t_R \third[0]$_DFFE_PP_  (.CLK(clknet_0),
    .QN(state_n),
    .D(mux_out),
    .SE(tie_low),
    .SI(tie_low));
 TIELOx1_ASAP7_75t_R _5_ (.L(tie_low));
endmodule

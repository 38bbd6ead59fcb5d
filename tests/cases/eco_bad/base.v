module mws_top (cfg_clk,
    fault,
    request,
    busy);
 input cfg_clk;
 input fault;
 input request;
 output busy;

 wire _001_;
 wire _002_;
 wire spare_g00_tieoff_0;

 DFFHQNx1_ASAP7_75t_R \u_regs.busy$_DFF_P_  (.CLK(cfg_clk),
    .D(request),
    .QN(_001_));
 DFFHQNx1_ASAP7_75t_R \u_regs.fault_held$_DFF_P_  (.CLK(cfg_clk),
    .D(fault),
    .QN(_002_));
 INVx1_ASAP7_75t_R _003_ (.A(_001_),
    .Y(busy));
 TIELOx1_ASAP7_75t_R spare_g00_tieoff_0 (.L(spare_g00_tieoff_0));
 INVx1_ASAP7_75t_R spare_g00_inv_0 (.A(spare_g00_tieoff_0));
 DFFHQNx1_ASAP7_75t_R spare_g00_dff_0 (.CLK(spare_g00_tieoff_0),
    .D(spare_g00_tieoff_0));
endmodule

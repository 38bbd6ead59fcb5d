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
 wire _004_;

 DFFHQNx1_ASAP7_75t_R \u_regs.busy$_DFF_P_  (.CLK(cfg_clk),
    .D(request),
    .QN(_001_));
 DFFHQNx1_ASAP7_75t_R \u_regs.fault_seen$_DFF_P_  (.CLK(cfg_clk),
    .D(_004_),
    .QN(_002_));
 NAND2x1_ASAP7_75t_R _003_ (.A(fault),
    .B(_001_),
    .Y(_004_));
 INVx1_ASAP7_75t_R _005_ (.A(_001_),
    .Y(busy));
endmodule

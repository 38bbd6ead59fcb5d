VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mws_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - u_regs.busy$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_regs.fault_held$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 3240 ) N ;
    - _003_ INVx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - spare_g00_tieoff_0 TIELOx1_ASAP7_75t_R + PLACED ( 10000 10800 ) N ;
    - spare_g00_inv_0 INVx1_ASAP7_75t_R + PLACED ( 10216 10800 ) N ;
    - spare_g00_dff_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10432 10800 ) N ;
END COMPONENTS
NETS 7 ;
    - cfg_clk ( PIN cfg_clk ) ( u_regs.busy$_DFF_P_ CLK ) ( u_regs.fault_held$_DFF_P_ CLK ) + USE CLOCK ;
    - fault ( PIN fault ) ( u_regs.fault_held$_DFF_P_ D ) + USE SIGNAL ;
    - request ( PIN request ) ( u_regs.busy$_DFF_P_ D ) + USE SIGNAL ;
    - busy ( PIN busy ) ( _003_ Y ) + USE SIGNAL ;
    - _001_ ( u_regs.busy$_DFF_P_ QN ) ( _003_ A ) + USE SIGNAL ;
    - _002_ ( u_regs.fault_held$_DFF_P_ QN ) + USE SIGNAL ;
    - spare_g00_tieoff_0 ( spare_g00_tieoff_0 L ) ( spare_g00_inv_0 A ) ( spare_g00_dff_0 D ) ( spare_g00_dff_0 CLK ) + USE SIGNAL ;
END NETS
END DESIGN

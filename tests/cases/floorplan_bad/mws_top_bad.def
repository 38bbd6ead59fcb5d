# ===========================================================================
# mws_top_bad.def  hand-written layout that breaks every floorplan target
# ===========================================================================
#
# utilization  one buffer and two flops in a core of about 19,600 um2
# aspect       a 200 x 100 um die, 2:1
# macros       one fakeram_256x128 of the 19 macros, turned S (upside down)
# keepouts     u_buffer stands 0.8 um east of the macro's edge
# pins         s_pix_a_tvalid lies on the south edge
# layers       a VDD stripe on M8
# chains       one chain of 16, and it passes from core_clk to cfg_clk
#              without a lockup latch

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mws_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;

ROW ROW_0 asap7sc7p5t 1026 1080 N DO 3666 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1026 98550 FS DO 3666 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
    - u_ram fakeram_256x128 + FIXED ( 20000 10000 ) S ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 37520 20250 ) N ;
    - u_scan_first SDFHx1_ASAP7_75t_R + PLACED ( 60000 20250 ) N ;
    - u_scan_second SDFHx1_ASAP7_75t_R + PLACED ( 70000 20250 ) N ;
END COMPONENTS

PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 50000 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 52000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 54000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 56000 ) N ;
    - s_pix_a_tvalid + NET s_pix_a_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 100000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M7 ( -272 -1000 ) ( 272 1000 ) + FIXED ( 150000 99000 ) N ;
END PINS

SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 150000 1080 ) ( 150000 99090 ) ;
END SPECIALNETS

NETS 6 ;
    - core_clk ( PIN core_clk ) ( u_scan_first CLK ) + USE CLOCK ;
    - cfg_clk ( PIN cfg_clk ) ( u_scan_second CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan_first SI ) + USE SIGNAL ;
    - scan_link ( u_scan_first QN ) ( u_scan_second SI ) + USE SIGNAL ;
    - scan_out[0] ( u_scan_second QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - s_pix_a_tvalid ( PIN s_pix_a_tvalid ) ( u_buffer A ) + USE SIGNAL ;
END NETS

END DESIGN

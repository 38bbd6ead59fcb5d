# ===========================================================================
# cells_bad.def  layout below the gating and threshold targets
# ===========================================================================
#
# Bad input of the gating and threshold checks. Of its three flip-flops
# only f_gated is clocked through the clock gate (behind one buffer), so
# 33.3% are gated against a target of 92%. Three of its five standard
# cells are SLVT (60.0% against at most 32%), and the tap cell counts in
# neither share.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_clock_buffer BUFx2_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - f_gated SDFHx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - f_direct_a DFFHQNx1_ASAP7_75t_SL + PLACED ( 2160 1350 ) FS ;
    - f_direct_b DFFHQNx1_ASAP7_75t_SL + PLACED ( 7560 1350 ) FS ;
END COMPONENTS

PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 5 ;
    - clk ( PIN clk ) ( u_gate CLK ) ( f_direct_a CLK ) ( f_direct_b CLK ) ;
    - enable ( PIN enable ) ( u_gate ENA ) ( u_gate SE ) ( f_gated SE ) ;
    - data ( PIN data ) ( f_gated D ) ( f_gated SI ) ( f_direct_a D ) ( f_direct_b D ) ;
    - gclk ( u_gate GCLK ) ( u_clock_buffer A ) ;
    - gclk_buffered ( u_clock_buffer Y ) ( f_gated CLK ) ;
END NETS

END DESIGN

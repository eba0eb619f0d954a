# ----------------------------------------------------------------------------
# hold_buffers_over_limit.def : hold buffers at 27% of cell area
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_buffers_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
    - gate NAND2xp5_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2916 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 3186 0 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 3456 0 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 3726 0 ) N ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 3996 0 ) N ;
    - ram fakeram7_64x256 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
NETS 6 ;
    - a_out ( flop_a QN ) ( hold1 A ) ( gate A ) ;
    - a_held ( hold1 Y ) ( hold2 A ) ;
    - a_scan ( hold2 Y ) ( flop_b SI ) ;
    - b_out ( flop_b QN ) ( hold3 A ) ;
    - b_held ( hold3 Y ) ( flop_a D ) ;
    - gate_out ( gate Y ) ( hold4 A ) + USE SIGNAL ;
    - ram_enable ( hold4 Y ) ( ram ce_in ) ;
END NETS
END DESIGN

# ----------------------------------------------------------------------------
# cell_mix_slvt_heavy.def : two of four cells SLVT
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_mix_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - flop SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - gate NAND2xp5_ASAP7_75t_L + PLACED ( 1350 0 ) N ;
    - buffer BUFx2_ASAP7_75t_SL + PLACED ( 1566 0 ) N ;
    - inverter INVx1_ASAP7_75t_SL + PLACED ( 1836 0 ) N ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - fill_a FILLER_ASAP7_75t_SL + PLACED ( 108 270 ) FS ;
    - fill_b FILLER_ASAP7_75t_SL + PLACED ( 216 270 ) FS ;
END COMPONENTS
END DESIGN

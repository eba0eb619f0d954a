# ----------------------------------------------------------------------------
# floorplan_pin_on_wrong_edge.def : SRAMs and pins, cin_data[7] moved south
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fairmont_sar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 524070 131760 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2430 FS DO 636 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 2160 2700 N DO 636 BY 1 STEP 54 0 ;
ROW ROW_3_1 asap7sc7p5t 2160 2970 FS DO 636 BY 1 STEP 54 0 ;
ROW ROW_471_6 asap7sc7p5t 262656 129330 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_471_8 asap7sc7p5t 314118 129330 FS DO 258 BY 1 STEP 54 0 ;
ROW ROW_471_9 asap7sc7p5t 348840 129330 FS DO 3205 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - g_rx\[0\].u_rx_plane.u_sram.u_ram fakeram7_64x256 + FIXED ( 38556 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - g_rx\[1\].u_rx_plane.u_sram.u_ram fakeram7_64x256 + FIXED ( 89802 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - g_rx\[2\].u_rx_plane.u_sram.u_ram fakeram7_64x256 + FIXED ( 364824 2160 ) N + HALO 2000 2000 2000 2000 ;
    - g_rx\[3\].u_rx_plane.u_sram.u_ram fakeram7_64x256 + FIXED ( 416070 2160 ) N + HALO 2000 2000 2000 2000 ;
    - g_rx\[4\].u_rx_plane.u_sram.u_ram fakeram7_64x256 + FIXED ( 467316 2160 ) N + HALO 2000 2000 2000 2000 ;
    - u_reasm.u_bank0_q0.u_macro fakeram_256x128 + FIXED ( 141048 45360 ) FN + HALO 2000 2000 2000 2000 ;
    - u_reasm.u_bank0_q1.u_macro fakeram_256x128 + FIXED ( 192488 45360 ) FN + HALO 2000 2000 2000 2000 ;
    - u_reasm.u_bank0_q2.u_macro fakeram_256x128 + FIXED ( 243928 45360 ) FN + HALO 2000 2000 2000 2000 ;
    - u_reasm.u_bank0_q3.u_macro fakeram_256x128 + FIXED ( 295368 45360 ) FN + HALO 2000 2000 2000 2000 ;
    - u_reasm.u_bank1_q0.u_macro fakeram_256x128 + FIXED ( 175768 45360 ) N + HALO 2000 2000 2000 2000 ;
    - u_reasm.u_bank1_q1.u_macro fakeram_256x128 + FIXED ( 227208 45360 ) N + HALO 2000 2000 2000 2000 ;
    - u_reasm.u_bank1_q2.u_macro fakeram_256x128 + FIXED ( 278648 45360 ) N + HALO 2000 2000 2000 2000 ;
    - u_reasm.u_bank1_q3.u_macro fakeram_256x128 + FIXED ( 330088 45360 ) N + HALO 2000 2000 2000 2000 ;
END COMPONENTS
PINS 26 ;
    - cin_data[300] + NET cin_data[300] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 325356 131718 ) N ;
    - cin_data[7] + NET cin_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 299820 42 ) N ;
    - cin_valid + NET cin_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 296940 131718 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 258060 42 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2508 ) N ;
    - clk_scan + NET clk_scan + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2604 ) N ;
    - cout_data[5] + NET cout_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 171756 131718 ) N ;
    - cout_ready + NET cout_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 164364 131718 ) N ;
    - prx0_hdr[3] + NET prx0_hdr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 64140 42 ) N ;
    - prx1_data[9] + NET prx1_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 133356 42 ) N ;
    - prx2_credit + NET prx2_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 256428 42 ) N ;
    - prx3_data[100] + NET prx3_data[100] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 404844 42 ) N ;
    - prx4_peer_up + NET prx4_peer_up + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 475596 42 ) N ;
    - ptx0_data[0] + NET ptx0_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63084 42 ) N ;
    - ptx1_valid + NET ptx1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 109452 42 ) N ;
    - ptx2_first + NET ptx2_first + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 389388 42 ) N ;
    - ptx3_up + NET ptx3_up + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 423468 42 ) N ;
    - ptx4_hdr[31] + NET ptx4_hdr[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 490668 42 ) N ;
    - reg_rdata[31] + NET reg_rdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 127884 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 121932 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 258156 42 ) N ;
    - rst_reg_n + NET rst_reg_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 122892 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 64716 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3084 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2700 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2124 ) N ;
END PINS
END DESIGN

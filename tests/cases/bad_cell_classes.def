VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kanyakumari ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2937600 1840860 ) ;
COMPONENTS 8 ;
    - sb0.macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 294720 1644300 ) N ;
    - _070301_ sg13g2_xnor2_1 + PLACED ( 400000 1500000 ) N ;
    - u_ifft.first_stage\[3\]$_DFF_P_ sg13g2_sdfrbp_1 + PLACED ( 400960 1500000 ) N ;
    - rebuffer120 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 410000 1500000 ) N ;
    - FILLER_0_10 sg13g2_fill_2 + SOURCE DIST + PLACED ( 420000 1500000 ) N ;
    - u_ifft.stray_gate sg13g2_nand5_1 + PLACED ( 430000 1500000 ) N ;
    - hold9999 sg13g2_nand2_1 + SOURCE TIMING + PLACED ( 440000 1500000 ) N ;
    - mystery_7 sg13g2_buf_2 + PLACED ( 450000 1500000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 1468800 500 ) N ;
END PINS
NETS 1 ;
    - _001552_ ( _070301_ Y ) ( u_ifft.first_stage\[3\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN

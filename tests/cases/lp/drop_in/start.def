VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
ROW ROW_0 CoreSite 100320 100800 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 100320 104580 FS DO 400 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 100320 108360 N DO 400 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_bank0.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 150000 150000 ) N ;
    - u_bank1.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 150000 250000 ) FS ;
    - u_pad_scan_in_0 sg13g2_IOPadIn + FIXED ( 180000 0 ) N ;
    - IO_BOND_u_pad_scan_in_0 bondpad_70x70 + FIXED ( 180000 10000 ) N ;
    - u_logic_0 sg13g2_inv_1 + PLACED ( 101280 100800 ) N ;
    - u_logic_1 sg13g2_buf_1 + PLACED ( 102240 104580 ) FS ;
END COMPONENTS
PINS 1 ;
    - scan_in[0] + NET scan_in[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 215000 45000 ) N ;
END PINS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN compare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
ROW ROW_0 CoreSite 20160 200000 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 203780 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 300000 0 ) N ;
    - clkbuf_0_core_clk sg13g2_buf_2 + PLACED ( 20160 200000 ) N ;
    - u_core.u_unit.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 24000 200000 ) N ;
    - clkbuf_1_0_core_clk sg13g2_buf_1 + PLACED ( 33600 200000 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 40800 200000 ) N ;
    - _100_ sg13g2_inv_1 + PLACED ( 50400 200000 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 52800 200000 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 54720 200000 ) N ;
    - u_core.u_unit.state_q sg13g2_sdfrbpq_1 + PLACED ( 20160 203780 ) FS ;
    - u_core.u_unit.data_q sg13g2_sdfrbpq_1 + PLACED ( 37440 203780 ) FS ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -100 0 ) ( 100 200 )
      + PLACED ( 340000 0 ) N ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( u_pad_core_clk pad ) + USE CLOCK ;
    - clk_pad ( u_pad_core_clk p2c ) ( clkbuf_0_core_clk A ) + USE CLOCK
      + ROUTED Metal2 ( 21000 190000 ) ( * 200000 ) ;
    - clk_root ( clkbuf_0_core_clk X ) ( u_core.u_unit.state_q CLK ) ( u_core.u_unit.u_gate.u_cell CLK ) + USE CLOCK
      + ROUTED Metal3 ( 22000 201000 ) ( 30000 * )
      NEW Metal2 ( 30000 201000 ) ( * 205000 )
      NEW Metal2 ( 30000 201000 ) Via2_YX ;
    - clk_gated ( u_core.u_unit.u_gate.u_cell GCLK ) ( clkbuf_1_0_core_clk A ) + USE CLOCK
      + ROUTED Metal1 ( 31000 202000 ) ( 35000 * ) ;
    - clk_leaf ( clkbuf_1_0_core_clk X ) ( u_core.u_unit.data_q CLK ) + USE CLOCK
      + ROUTED Metal4 ( 36000 202000 ) ( * 212000 ) ;
    - data ( u_core.u_unit.state_q Q ) ( hold1 A ) + USE SIGNAL ;
    - data_late ( hold1 X ) ( u_core.u_unit.data_q D ) ( _100_ A ) + USE SIGNAL ;
    - enable ( _100_ Y ) ( u_core.u_unit.u_gate.u_cell GATE ) + USE SIGNAL ;
END NETS
END DESIGN

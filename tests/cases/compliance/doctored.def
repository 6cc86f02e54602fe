VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 20160 ) ;
VIAS 1 ;
    - via4_block
      + RECT Metal4 ( -145 -105 ) ( 145 105 )
      + RECT Via4 ( -95 -95 ) ( 95 95 )
      + RECT Metal5 ( -145 -100 ) ( 145 100 ) ;
END VIAS
ROW ROW_0 CoreSite 960 3780 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 960 7560 FS DO 80 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) N ;
    - u_logic sg13g2_nand2_1 + PLACED ( 21600 3780 ) N ;
    - u_fill sg13g2_fill_1 + PLACED ( 4320 3780 ) N ;
    - u_clock_buffer sg13g2_buf_2 + PLACED ( 4800 7560 ) FS ;
    - u_trunk_buffer sg13g2_buf_2 + PLACED ( 14400 7560 ) FS ;
    - u_flop_ok sg13g2_sdfrbpq_1 + PLACED ( 12000 7560 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 9000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 1000 16000 ) ( 39000 16000 )
      NEW Metal5 960 + SHAPE STRIPE ( 0 5040 ) ( 40320 5040 )
      NEW Metal5 0 + SHAPE STRIPE ( 20000 5040 ) TopVia1EWNS ;
END SPECIALNETS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( u_clock_buffer A )
      + ROUTED Metal2 ( 100 9000 ) ( 5200 9000 )
      NEW Metal2 ( 5200 9000 ) RECT ( -100 -100 100 100 ) ;
    - clk_trunk ( u_clock_buffer X ) ( u_trunk_buffer A )
      + ROUTED Metal1 ( 5900 9660 ) Via1_XY_s
      NEW Metal2 ( 5900 9660 ) Via2_YX_s
      NEW Metal3 ( 5900 9660 ) Via3_XY_s
      NEW Metal4 ( 5900 9660 ) ( 5900 12000 )
      NEW Metal4 ( 5900 12000 ) ( 17320 12000 )
      NEW Metal4 ( 17320 12000 ) ( 17320 9660 )
      NEW Metal1 ( 16320 9660 ) Via1_XY_s
      NEW Metal2 ( 16320 9660 ) Via2_YX_s
      NEW Metal3 ( 16320 9660 ) ( 17320 9660 )
      NEW Metal3 ( 17320 9660 ) Via3_XY_s ;
    - clk_leaf ( u_trunk_buffer X ) ( u_flop CLK ) ( u_flop_ok CLK )
      + ROUTED Metal4 ( 6000 9000 ) ( 6000 4200 ) Via4_XX
      NEW Metal4 ( 6000 5000 ) via4_block ;
    - data ( u_logic Y ) ( u_flop D )
      + ROUTED Metal5 ( 1000 840 ) ( 30000 840 )
      NEW Metal5 ( 1000 2820 ) ( 30000 2820 ) ;
END NETS
END DESIGN

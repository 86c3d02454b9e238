# A partition trunk and a signal net rerouted beside it, the trunk kept as a routed net in the session
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1636320 1591380 ) ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER Metal1 WIDTH 160 SPACING 520
      + LAYER Metal2 WIDTH 200 SPACING 560
      + LAYER Metal3 WIDTH 200 SPACING 440
      + LAYER Metal4 WIDTH 200 SPACING 560
      + LAYER Metal5 WIDTH 200 SPACING 440
      + LAYER TopMetal1 WIDTH 1640 SPACING 1640
      + LAYER TopMetal2 WIDTH 2000 SPACING 4000
    ;
END NONDEFAULTRULES
COMPONENTS 11 ;
    - clkbuf_4_4__f_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 1212000 601020 ) FS ;
    - clkbuf_5_5__f_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 1167360 487620 ) FS ;
    - clkbuf_5_6__f_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 1194720 597240 ) N ;
    - clkbuf_leaf_20_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 1248000 483840 ) N ;
    - clkbuf_5_7__f_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 1160160 793800 ) N ;
    - clkbuf_5_8__f_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 1275360 555660 ) FS ;
    - clkbuf_5_9__f_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 1246560 706860 ) FS ;
    - _23575_ sg13g2_xnor2_1 + PLACED ( 1159200 559440 ) FN ;
    - _23514_ sg13g2_xnor2_1 + PLACED ( 1193760 510300 ) S ;
    - u_mapper.x_q\[6\]\[16\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1169280 555660 ) FS ;
    - u_mapper.x_q\[6\]\[15\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1164960 559440 ) N ;
END COMPONENTS
NETS 2 ;
    - clknet_4_4__f_clk ( clkbuf_4_4__f_clk X ) ( clkbuf_5_5__f_clk A ) ( clkbuf_5_6__f_clk A ) ( clkbuf_leaf_20_clk A ) ( clkbuf_5_7__f_clk A ) ( clkbuf_5_8__f_clk A ) ( clkbuf_5_9__f_clk A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED Metal2 TAPER ( 1276320 557760 ) RECT ( -100 45 100 565 ) 
      NEW Metal2 TAPER ( 1248960 485520 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 TAPER ( 1247520 708960 ) RECT ( 45 -100 565 100 ) 
      NEW Metal2 TAPER ( 1247520 708960 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 TAPER ( 1216345 601860 ) RECT ( 45 -100 540 100 ) 
      NEW Metal2 TAPER ( 1216345 601860 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 TAPER ( 1195680 598920 ) RECT ( 45 -100 565 100 ) 
      NEW Metal2 TAPER ( 1195680 598920 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 TAPER ( 1168320 489720 ) RECT ( 45 -100 565 100 ) 
      NEW Metal2 TAPER ( 1168320 489720 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 TAPER ( 1161120 795480 ) RECT ( 45 -100 565 100 ) 
      NEW Metal4 TAPER ( 1161120 795480 ) RECT ( -100 45 100 565 ) 
      NEW Metal2 TAPER ( 1161120 795480 ) RECT ( -100 45 100 565 ) 
      NEW Metal5 ( 1161120 795480 ) ( 1166400 * )
      NEW Metal5 ( 1166400 719880 ) ( 1247520 * )
      NEW Metal5 ( 1247520 598920 ) ( 1259520 * )
      NEW Metal5 ( 1216320 598920 ) ( 1247520 * )
      NEW Metal5 ( 1195680 598920 ) ( 1216320 * )
      NEW Metal5 ( 1259520 559020 ) ( 1276800 * )
      NEW Metal5 ( 1248480 559020 ) ( 1259520 * )
      NEW Metal5 ( 1168320 490980 ) ( 1195680 * )
      NEW Metal4 ( 1276800 557760 ) ( * 559020 )
      NEW Metal4 ( 1259520 559020 ) ( * 598920 )
      NEW Metal4 ( 1248480 485520 ) ( * 559020 )
      NEW Metal4 ( 1247520 708960 ) ( * 719880 )
      NEW Metal4 ( 1247520 598920 ) ( * 708960 )
      NEW Metal4 TAPER ( 1216320 601650 ) ( * 601860 )
      NEW Metal4 ( 1216320 598920 ) ( * 601650 )
      NEW Metal4 ( 1195680 490980 ) ( * 598920 )
      NEW Metal4 ( 1168320 489720 ) ( * 490980 )
      NEW Metal4 ( 1166400 719880 ) ( * 795480 )
      NEW Metal3 TAPER ( 1216320 601860 ) ( 1216345 * )
      NEW Metal3 ( 1276560 557760 ) ( 1276800 * )
      NEW Metal3 TAPER ( 1276320 557760 ) ( 1276560 * )
      NEW Metal3 TAPER ( 1248720 485520 ) ( 1248960 * )
      NEW Metal3 ( 1248480 485520 ) ( 1248720 * )
      NEW Metal4 ( 1166400 795480 ) Via4_YX
      NEW Metal4 ( 1161120 795480 ) Via4_YX
      NEW Metal4 ( 1247520 719880 ) Via4_YX
      NEW Metal4 ( 1166400 719880 ) Via4_YX
      NEW Metal4 ( 1259520 598920 ) Via4_YX
      NEW Metal4 ( 1247520 598920 ) Via4_YX
      NEW Metal4 ( 1216320 598920 ) Via4_YX
      NEW Metal4 ( 1195680 598920 ) Via4_YX
      NEW Metal4 ( 1276800 559020 ) Via4_YX
      NEW Metal4 ( 1259520 559020 ) Via4_YX
      NEW Metal4 ( 1248480 559020 ) Via4_YX
      NEW Metal4 ( 1195680 490980 ) Via4_YX
      NEW Metal4 ( 1168320 490980 ) Via4_YX
      NEW Metal3 ( 1161120 795480 ) Via3_XY
      NEW Metal3 ( 1247520 708960 ) Via3_XY
      NEW Metal3 TAPER ( 1216320 601860 ) Via3_XY
      NEW Metal3 ( 1195680 598920 ) Via3_XY
      NEW Metal3 ( 1276800 557760 ) Via3_XY
      NEW Metal3 ( 1168320 489720 ) Via3_XY
      NEW Metal3 ( 1248480 485520 ) Via3_XY
      NEW Metal2 TAPER ( 1161120 795480 ) Via2_YX
      NEW Metal2 ( 1247520 708960 ) Via2_YX
      NEW Metal2 TAPER ( 1216345 601860 ) Via2_YX
      NEW Metal2 ( 1195680 598920 ) Via2_YX
      NEW Metal2 TAPER ( 1276320 557760 ) Via2_YX
      NEW Metal2 ( 1168320 489720 ) Via2_YX
      NEW Metal2 TAPER ( 1248960 485520 ) Via2_YX
      NEW Metal1 TAPER ( 1161120 795480 ) Via1_XY
      NEW Metal1 TAPER ( 1247520 708960 ) Via1_XY
      NEW Metal1 TAPER ( 1216345 601860 ) Via1_YY
      NEW Metal1 TAPER ( 1195680 598920 ) Via1_XY
      NEW Metal1 TAPER ( 1276320 557760 ) Via1_XY
      NEW Metal1 TAPER ( 1168320 489720 ) Via1_XY
      NEW Metal1 TAPER ( 1248960 485520 ) Via1_XY ;
    - u_mapper.x_q\[6\]\[16\] ( _23575_ A ) ( _23514_ A ) ( u_mapper.x_q\[6\]\[16\]$_DFF_PP0_ Q ) ( u_mapper.x_q\[6\]\[15\]$_DFF_PP0_ SCD ) + USE SIGNAL
      + ROUTED Metal4 ( 1194240 512820 ) ( * 560280 )
      NEW Metal3 ( 1185600 560280 ) ( 1194240 * )
      NEW Metal3 ( 1167840 560280 ) ( 1185600 * )
      NEW Metal3 ( 1161120 560280 ) ( 1167840 * )
      NEW Metal3 ( 1194240 512820 ) ( 1195680 * )
      NEW Metal2 ( 1195680 512400 ) ( * 512820 )
      NEW Metal2 ( 1185600 558180 ) ( * 560280 )
      NEW Metal2 ( 1167840 560280 ) ( * 560700 )
      NEW Metal2 ( 1161120 560280 ) ( * 561120 )
      NEW Metal3 ( 1194240 560280 ) Via3_XY
      NEW Metal3 ( 1194240 512820 ) Via3_XY
      NEW Metal2 ( 1185600 560280 ) Via2_YX
      NEW Metal2 ( 1167840 560280 ) Via2_YX
      NEW Metal2 ( 1161120 560280 ) Via2_YX
      NEW Metal2 ( 1195680 512820 ) Via2_YX
      NEW Metal1 ( 1161120 561120 ) Via1_XY
      NEW Metal1 ( 1167840 560700 ) Via1_YY
      NEW Metal1 ( 1185600 558180 ) Via1_XY
      NEW Metal1 ( 1195680 512400 ) Via1_XY ;
END NETS
END DESIGN

# Known-good input for the hold-area check: the same shift register with the two
# hold buffers that a repair without margin inserts
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shreg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 55080 55080 ) ;
COMPONENTS 13 ;
    - clkbuf_0_clk sg13g2_buf_4 + SOURCE TIMING + PLACED ( 18240 34020 ) FS ;
    - hold1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 5280 37800 ) N ;
    - hold2 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 22080 34020 ) FS ;
    - in0 sg13g2_buf_1 + PLACED ( 5280 45360 ) N ;
    - out0 sg13g2_buf_1 + PLACED ( 32640 45360 ) N ;
    - r0 sg13g2_dfrbpq_1 + PLACED ( 5280 41580 ) FS ;
    - r1 sg13g2_dfrbpq_1 + PLACED ( 5280 34020 ) FS ;
    - r2 sg13g2_dfrbpq_1 + PLACED ( 5280 26460 ) FS ;
    - r3 sg13g2_dfrbpq_1 + PLACED ( 6720 22680 ) N ;
    - r4 sg13g2_dfrbpq_1 + PLACED ( 19680 22680 ) N ;
    - r5 sg13g2_dfrbpq_1 + PLACED ( 19200 30240 ) N ;
    - r6 sg13g2_dfrbpq_1 + PLACED ( 18240 37800 ) N ;
    - r7 sg13g2_dfrbpq_1 + PLACED ( 19200 41580 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 19740 54720 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 44640 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 35700 54720 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 37920 ) N ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( r2 CLK ) ( r1 CLK ) ( r0 CLK ) ( r3 CLK ) ( r6 CLK ) ( r5 CLK )
      ( r7 CLK ) ( r4 CLK ) + USE CLOCK ;
    - d ( PIN d ) ( in0 A ) + USE SIGNAL ;
    - n0 ( in0 X ) ( hold1 A ) + USE SIGNAL ;
    - n1 ( r1 D ) ( r0 Q ) + USE SIGNAL ;
    - n2 ( r2 D ) ( r1 Q ) + USE SIGNAL ;
    - n3 ( r3 D ) ( r2 Q ) + USE SIGNAL ;
    - n4 ( r4 D ) ( r3 Q ) + USE SIGNAL ;
    - n5 ( r5 D ) ( r4 Q ) + USE SIGNAL ;
    - n6 ( r6 D ) ( r5 Q ) + USE SIGNAL ;
    - n7 ( r7 D ) ( r6 Q ) + USE SIGNAL ;
    - n8 ( r7 Q ) ( out0 A ) + USE SIGNAL ;
    - net1 ( hold1 X ) ( r0 D ) + USE SIGNAL ;
    - net2 ( hold2 X ) ( r0 RESET_B ) ( r1 RESET_B ) ( r2 RESET_B ) ( r3 RESET_B ) ( r4 RESET_B ) ( r5 RESET_B )
      ( r6 RESET_B ) ( r7 RESET_B ) + USE SIGNAL ;
    - q ( PIN q ) ( out0 X ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( hold2 A ) + USE SIGNAL ;
END NETS
END DESIGN

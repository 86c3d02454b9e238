# Deliberate bad input for the hold-area check: hold repair padded an eight-flop
# shift register with 21 delay cells and buffers, 43 % of its cell area
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shreg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 55080 55080 ) ;
COMPONENTS 32 ;
    - clkbuf_0_clk sg13g2_buf_4 + SOURCE TIMING + PLACED ( 18240 34020 ) FS ;
    - hold1 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 5280 37800 ) N ;
    - hold10 sg13g2_dlygate4sd2_1 + SOURCE TIMING + PLACED ( 17760 45360 ) N ;
    - hold11 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 13440 45360 ) N ;
    - hold12 sg13g2_dlygate4sd2_1 + SOURCE TIMING + PLACED ( 5280 30240 ) N ;
    - hold13 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 9120 30240 ) N ;
    - hold14 sg13g2_dlygate4sd2_1 + SOURCE TIMING + PLACED ( 11520 37800 ) N ;
    - hold15 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 13440 18900 ) FS ;
    - hold16 sg13g2_dlygate4sd2_1 + SOURCE TIMING + PLACED ( 22080 26460 ) FS ;
    - hold17 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 25920 26460 ) FS ;
    - hold18 sg13g2_dlygate4sd2_1 + SOURCE TIMING + PLACED ( 21600 45360 ) N ;
    - hold19 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 26400 34020 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 7200 45360 ) N ;
    - hold20 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 34560 45360 ) N ;
    - hold21 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 33600 41580 ) FS ;
    - hold3 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 9600 37800 ) N ;
    - hold4 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 22080 34020 ) FS ;
    - hold5 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 14880 30240 ) N ;
    - hold6 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 17760 18900 ) FS ;
    - hold7 sg13g2_dlygate4sd2_1 + SOURCE TIMING + PLACED ( 18240 26460 ) FS ;
    - hold8 sg13g2_dlygate4sd2_1 + SOURCE TIMING + PLACED ( 5280 18900 ) FS ;
    - hold9 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 9120 18900 ) FS ;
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
NETS 35 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( r2 CLK ) ( r1 CLK ) ( r0 CLK ) ( r3 CLK ) ( r6 CLK ) ( r5 CLK )
      ( r7 CLK ) ( r4 CLK ) + USE CLOCK ;
    - d ( PIN d ) ( in0 A ) + USE SIGNAL ;
    - n0 ( in0 X ) ( hold1 A ) + USE SIGNAL ;
    - n1 ( r0 Q ) ( hold14 A ) + USE SIGNAL ;
    - n2 ( r1 Q ) ( hold12 A ) + USE SIGNAL ;
    - n3 ( r2 Q ) ( hold8 A ) + USE SIGNAL ;
    - n4 ( r3 Q ) ( hold6 A ) + USE SIGNAL ;
    - n5 ( r4 Q ) ( hold16 A ) + USE SIGNAL ;
    - n6 ( r5 Q ) ( hold18 A ) + USE SIGNAL ;
    - n7 ( r6 Q ) ( hold10 A ) + USE SIGNAL ;
    - n8 ( r7 Q ) ( out0 A ) + USE SIGNAL ;
    - net1 ( hold1 X ) ( hold2 A ) + USE SIGNAL ;
    - net10 ( hold10 X ) ( hold11 A ) + USE SIGNAL ;
    - net11 ( hold11 X ) ( r7 D ) + USE SIGNAL ;
    - net12 ( hold12 X ) ( hold13 A ) + USE SIGNAL ;
    - net13 ( hold13 X ) ( r2 D ) + USE SIGNAL ;
    - net14 ( hold14 X ) ( hold15 A ) + USE SIGNAL ;
    - net15 ( hold15 X ) ( r1 D ) + USE SIGNAL ;
    - net16 ( hold16 X ) ( hold17 A ) + USE SIGNAL ;
    - net17 ( hold17 X ) ( r5 D ) + USE SIGNAL ;
    - net18 ( hold18 X ) ( hold19 A ) + USE SIGNAL ;
    - net19 ( hold19 X ) ( r6 D ) + USE SIGNAL ;
    - net2 ( hold2 X ) ( hold3 A ) + USE SIGNAL ;
    - net20 ( out0 X ) ( hold20 A ) + USE SIGNAL ;
    - net21 ( hold20 X ) ( hold21 A ) + USE SIGNAL ;
    - net3 ( hold3 X ) ( r0 D ) + USE SIGNAL ;
    - net4 ( hold4 X ) ( hold5 A ) + USE SIGNAL ;
    - net5 ( hold5 X ) ( r0 RESET_B ) ( r1 RESET_B ) ( r2 RESET_B ) ( r3 RESET_B ) ( r4 RESET_B ) ( r5 RESET_B )
      ( r6 RESET_B ) ( r7 RESET_B ) + USE SIGNAL ;
    - net6 ( hold6 X ) ( hold7 A ) + USE SIGNAL ;
    - net7 ( hold7 X ) ( r4 D ) + USE SIGNAL ;
    - net8 ( hold8 X ) ( hold9 A ) + USE SIGNAL ;
    - net9 ( hold9 X ) ( r3 D ) + USE SIGNAL ;
    - q ( PIN q ) ( hold21 X ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( hold4 A ) + USE SIGNAL ;
END NETS
END DESIGN

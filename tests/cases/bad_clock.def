# Deliberate bad input for the cell-list check: a drive-2 buffer in a clock tree
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - clkbuf_root sg13g2_buf_8 + PLACED ( 1000 3780 ) N ;
    - clkbuf_leaf sg13g2_buf_2 + PLACED ( 6000 3780 ) N ;
    - flop sg13g2_sdfrbpq_1 + PLACED ( 10000 3780 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK ;
    - clknet_root ( clkbuf_root X ) ( clkbuf_leaf A ) + USE CLOCK ;
    - clknet_leaf ( clkbuf_leaf X ) ( flop CLK ) + USE CLOCK ;
END NETS
END DESIGN

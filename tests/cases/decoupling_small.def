# Small placed level for the decoupling report: two decaps (one beside the clock buffer, one
# farther than 10 um from it), a filler, a clock buffer on USE CLOCK nets, a flop on the clock,
# an inverter on a signal net only and a logic cell. Die 23.04 x 15.12 um, four rows.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decoupling_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 23040 15120 ) ;
ROW ROW_0 CoreSite 0 0 FS DO 48 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 N DO 48 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 FS DO 48 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 N DO 48 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - decap_near sg13g2_decap_8 + PLACED ( 0 0 ) FS ;
    - decap_far sg13g2_decap_4
      + SOURCE DIST
      + PLACED ( 19200 11340 ) N ;
    - fill_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 3360 0 ) FS ;
    - clkbuf_0 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 5760 3780 ) N ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 5760 7560 ) FS ;
    - u_inv sg13g2_inv_1 + PLACED ( 1920 11340 ) N ;
    - u_nand sg13g2_nand2_1 + PLACED ( 11520 0 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clk_0 ( clkbuf_0 X ) ( u_flop CLK )
      + ROUTED Metal2 ( 7000 5000 ) ( * 8000 )
      NEW Metal3 ( 7000 8000 ) ( 9000 * )
      + USE CLOCK ;
    - d ( PIN d ) ( u_inv A ) + USE SIGNAL ;
    - n1 ( u_inv Y ) ( u_nand A ) ( u_flop D )
      + ROUTED Metal2 ( 2500 12000 ) ( * 2000 ) ;
    - q ( u_flop Q ) ( u_nand B ) + USE SIGNAL ;
END NETS
END DESIGN

# A small written chip for tests/test_pad_table.py: die 1,200 um square, core 340 um to 860 um, a keep-out at the
# south-west core corner, 15 pads (10 signal, 5 supply) on 14 ports. Bond pads 70 um to 140 um and pad cells 140 um
# to 320 um from the die edge, placed and oriented as the flow places them.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 1200000 ) ;
ROW ROW_0 CoreSite 440000 340000 N DO 42 BY 10 STEP 10000 10000 ;
ROW ROW_1 CoreSite 340000 440000 N DO 52 BY 42 STEP 10000 10000 ;
TRACKS X 240 DO 4999 STEP 480 LAYER Metal2 ;
VIAS 1 ;
    - Via1_case + RECT Metal1 ( -95 -95 ) ( 95 95 ) + RECT Via1 ( -95 -95 ) ( 95 95 ) ;
END VIAS
COMPONENTS 38 ;
    - IO_BOND_u_pad_vdd_west.u_pad bondpad_70x70 + FIXED ( 70000 335000 ) FW ;
    - IO_BOND_u_pad_vss_west.u_pad bondpad_70x70 + FIXED ( 70000 425000 ) FW ;
    - IO_BOND_u_pad_in_a.u_pad bondpad_70x70 + FIXED ( 70000 525000 ) FW ;
    - IO_BOND_u_pad_in_b.u_pad bondpad_70x70 + FIXED ( 70000 607000 ) FW ;
    - IO_BOND_u_pad_in_c.u_pad bondpad_70x70 + FIXED ( 70000 690000 ) FW ;
    - IO_BOND_u_pad_iovdd_south.u_pad bondpad_70x70 + FIXED ( 335000 70000 ) N ;
    - IO_BOND_u_pad_iovss_south.u_pad bondpad_70x70 + FIXED ( 425000 70000 ) N ;
    - IO_BOND_u_pad_out_a.u_pad bondpad_70x70 + FIXED ( 565000 70000 ) N ;
    - IO_BOND_u_pad_out_b.u_pad bondpad_70x70 + FIXED ( 715250 70000 ) N ;
    - IO_BOND_u_pad_out_c.u_pad bondpad_70x70 + FIXED ( 1060000 365000 ) W ;
    - IO_BOND_u_pad_vdd_east.u_pad bondpad_70x70 + FIXED ( 1060000 465000 ) W ;
    - IO_BOND_u_pad_in_d.u_pad bondpad_70x70 + FIXED ( 1060000 565000 ) W ;
    - IO_BOND_u_pad_in_e.u_pad bondpad_70x70 + FIXED ( 1060000 665000 ) W ;
    - IO_BOND_u_pad_in_f.u_pad bondpad_70x70 + FIXED ( 465000 1060000 ) FS ;
    - IO_BOND_u_pad_clk.u_pad bondpad_70x70 + FIXED ( 605000 1060000 ) FS ;
    - u_pad_vdd_west.u_pad sg13g2_IOPadVdd + FIXED ( 140000 330000 ) FW ;
    - u_pad_vss_west.u_pad sg13g2_IOPadVss + FIXED ( 140000 420000 ) FW ;
    - u_pad_in_a.u_pad sg13g2_IOPadIn + FIXED ( 140000 520000 ) FW ;
    - u_pad_in_b.u_pad sg13g2_IOPadIn + FIXED ( 140000 602000 ) FW ;
    - u_pad_in_c.u_pad sg13g2_IOPadIn + FIXED ( 140000 685000 ) FW ;
    - u_pad_iovdd_south.u_pad sg13g2_IOPadIOVdd + FIXED ( 330000 140000 ) N ;
    - u_pad_iovss_south.u_pad sg13g2_IOPadIOVss + FIXED ( 420000 140000 ) N ;
    - u_pad_out_a.u_pad sg13g2_IOPadOut16mA + FIXED ( 560000 140000 ) N ;
    - u_pad_out_b.u_pad sg13g2_IOPadOut4mA + FIXED ( 710250 140000 ) N ;
    - u_pad_out_c.u_pad sg13g2_IOPadOut16mA + FIXED ( 880000 360000 ) W ;
    - u_pad_vdd_east.u_pad sg13g2_IOPadVdd + FIXED ( 880000 460000 ) W ;
    - u_pad_in_d.u_pad sg13g2_IOPadIn + FIXED ( 880000 560000 ) W ;
    - u_pad_in_e.u_pad sg13g2_IOPadIn + FIXED ( 880000 660000 ) W ;
    - u_pad_in_f.u_pad sg13g2_IOPadIn + FIXED ( 460000 880000 ) FS ;
    - u_pad_clk.u_pad sg13g2_IOPadIn + FIXED ( 600000 880000 ) FS ;
    - IO_CORNER_SOUTH_WEST sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - IO_CORNER_SOUTH_EAST sg13g2_Corner + FIXED ( 880000 140000 ) FN ;
    - IO_CORNER_NORTH_EAST sg13g2_Corner + FIXED ( 880000 880000 ) S ;
    - IO_CORNER_NORTH_WEST sg13g2_Corner + FIXED ( 140000 880000 ) FS ;
    - IO_FILL_WEST_0 sg13g2_Filler1000 + FIXED ( 140000 500000 ) FW ;
    - IO_FILL_SOUTH_0 sg13g2_Filler1000 + FIXED ( 500000 140000 ) N ;
    - u_core_inv sg13g2_inv_1 + PLACED ( 500000 500000 ) N
      + SOURCE NETLIST ;
    - u_core_inv2 sg13g2_inv_1 + PLACED ( 520000 500000 ) FS ;
END COMPONENTS
PINS 14 ;
    - IOVDD + NET IOVDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 370000 105000 ) N ;
    - IOVSS + NET IOVSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 460000 105000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 370000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1095000 500000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 460000 ) N ;
    - clk + NET clk + SPECIAL + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 640000 1095000 ) N ;
    - in_a + NET in_a + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 560000 ) N ;
    - in_b + NET in_b + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 642000 ) N ;
    - in_c + NET in_c + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 725000 ) N ;
    - in_d + NET in_d + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1095000 600000 ) N ;
    - in_e + NET in_e + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1095000 700000 ) N ;
    - in_f + NET in_f + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 500000 1095000 ) N ;
    - out_a + NET out_a + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 600000 105000 ) N ;
    - out_b + NET out_b + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 750250 105000 ) N ;
    - out_c + NET out_c + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1095000 400000 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER Metal1 RECT ( 340000 340000 ) ( 440000 440000 ) ;
    - PLACEMENT RECT ( 340000 340000 ) ( 440000 440000 ) ;
END BLOCKAGES
SPECIALNETS 4 ;
    - IOVDD ( PIN IOVDD ) ( * iovdd ) ( IO_BOND_u_pad_iovdd_south.u_pad pad ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE RING ( 340000 340000 ) ( 860000 * )
      NEW TopMetal2 10000 + SHAPE RING ( 860000 340000 ) ( * 860000 ) ;
    - IOVSS ( PIN IOVSS ) ( * iovss ) ( IO_BOND_u_pad_iovss_south.u_pad pad ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE RING ( 340000 340000 ) ( 860000 * )
      NEW TopMetal2 10000 + SHAPE RING ( 860000 340000 ) ( * 860000 ) ;
    - VDD ( PIN VDD ) ( * vdd ) ( IO_BOND_u_pad_vdd_west.u_pad pad ) ( IO_BOND_u_pad_vdd_east.u_pad pad ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE RING ( 340000 340000 ) ( 860000 * )
      NEW TopMetal2 10000 + SHAPE RING ( 860000 340000 ) ( * 860000 ) ;
    - VSS ( PIN VSS ) ( * vss ) ( IO_BOND_u_pad_vss_west.u_pad pad ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE RING ( 340000 340000 ) ( 860000 * )
      NEW TopMetal2 10000 + SHAPE RING ( 860000 340000 ) ( * 860000 ) ;
END SPECIALNETS
NETS 12 ;
    - clk ( PIN clk ) ( u_pad_clk.u_pad pad ) ( IO_BOND_u_pad_clk.u_pad pad ) + USE CLOCK ;
    - in_a ( PIN in_a ) ( u_pad_in_a.u_pad pad ) ( IO_BOND_u_pad_in_a.u_pad pad ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( u_pad_in_b.u_pad pad ) ( IO_BOND_u_pad_in_b.u_pad pad ) + USE SIGNAL ;
    - in_c ( PIN in_c ) ( u_pad_in_c.u_pad pad ) ( IO_BOND_u_pad_in_c.u_pad pad ) + USE SIGNAL ;
    - in_d ( PIN in_d ) ( u_pad_in_d.u_pad pad ) ( IO_BOND_u_pad_in_d.u_pad pad ) + USE SIGNAL ;
    - in_e ( PIN in_e ) ( u_pad_in_e.u_pad pad ) ( IO_BOND_u_pad_in_e.u_pad pad ) + USE SIGNAL ;
    - in_f ( PIN in_f ) ( u_pad_in_f.u_pad pad ) ( IO_BOND_u_pad_in_f.u_pad pad ) + USE SIGNAL ;
    - out_a ( PIN out_a ) ( u_pad_out_a.u_pad pad ) ( IO_BOND_u_pad_out_a.u_pad pad ) + USE SIGNAL ;
    - out_b ( PIN out_b ) ( u_pad_out_b.u_pad pad ) ( IO_BOND_u_pad_out_b.u_pad pad ) + USE SIGNAL ;
    - out_c ( PIN out_c ) ( u_pad_out_c.u_pad pad ) ( IO_BOND_u_pad_out_c.u_pad pad ) + USE SIGNAL ;
    - n_in_a ( u_pad_in_a.u_pad p2c ) ( u_core_inv A ) + USE SIGNAL
      + ROUTED Metal2 ( 320000 560000 ) ( 500000 * )
      NEW Metal3 ( 500000 560000 ) ( * 500000 ) ;
    - n_out_a ( u_core_inv Y ) ( u_pad_out_a.u_pad c2p ) + USE SIGNAL
      + ROUTED Metal2 ( 501000 500000 ) ( 600000 * )
      NEW Metal3 ( 600000 500000 ) ( * 320000 ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
    ;
END NONDEFAULTRULES
NETS 2 ;
    - clk_trunk_root_net ( clk_trunk_root Y ) ( clk_trunk_west_repeater1 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M6 TAPER ( 10000 5000 ) ( 60000 * )
      NEW M5 TAPER ( 60000 5000 ) VIA56 ;
    - clk_trunk_west_repeater1_net ( clk_trunk_west_repeater1 Y ) ( clk_trunk_west A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M6 ( 60000 5000 ) ( 110000 * )
      NEW M4 TAPER ( 110000 5000 ) ( 110500 * ) ;
END NETS
END DESIGN

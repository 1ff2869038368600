# Detailed route: two trunk nets under the rule, their pin access tapered
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER M1 WIDTH 18
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64 ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - spare BUFx2_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - root BUFx12_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - leaf BUFx8_ASAP7_75t_L + PLACED ( 5040 1080 ) N ;
    - flop DFFHQNx1_ASAP7_75t_L + PLACED ( 5040 2160 ) N ;
END COMPONENTS
NETS 4 ;
    - clknet_root ( spare Y ) ( root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M2 TAPER ( 1300 2322 ) ( 1400 * ) VIA23
      NEW M3 ( 1400 2322 ) ( * 1296 ) VIA23
      NEW M2 TAPER ( 1400 1296 ) ( 1300 * ) ;
    - clknet_0 ( root Y ) ( leaf A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M2 TAPER ( 1400 1242 ) ( 1512 * ) VIA23
      NEW M3 ( 1512 1242 ) ( * 1512 ) VIA34
      NEW M4 ( 1512 1512 ) ( 5184 * ) VIA34
      NEW M3 ( 5184 1512 ) ( * 1242 ) VIA23
      NEW M2 TAPER ( 5184 1242 ) ( 5300 * ) ;
    - clknet_1 ( leaf Y ) ( flop CLK ) + USE CLOCK
      + ROUTED M2 ( 5400 1300 ) ( 5600 * ) ;
    - data ( flop QN ) ( spare A ) + USE SIGNAL
      + ROUTED M4 ( 2000 3000 ) ( 4000 * ) ;
END NETS
END DESIGN

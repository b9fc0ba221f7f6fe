VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN own_clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
COMPONENTS 4 ;
- root BUFx4_ASAP7_75t_R + PLACED ( 2052 5400 ) N ;
- leaf BUFx4_ASAP7_75t_R + PLACED ( 12042 5400 ) N ;
- first DFFHQNx1_ASAP7_75t_R + PLACED ( 15012 2700 ) N ;
- second DFFHQNx1_ASAP7_75t_R + PLACED ( 15012 8100 ) N ;
END COMPONENTS
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 0 5400 ) N ;
END PINS
NETS 3 ;
- core_clk ( PIN core_clk ) ( root A ) + USE CLOCK
  + ROUTED M5 ( 0 5424 ) ( 2088 * ) ;
- clock_trunk ( root Y ) ( leaf A ) + USE CLOCK
  + ROUTED M3 ( 2376 5532 ) ( 12078 * ) ;
- clock_leaf ( leaf Y ) ( first CLK ) ( second CLK ) + USE CLOCK
  + ROUTED M2 ( 12366 5532 ) ( 15100 * )
    NEW M3 ( 15100 2800 ) ( 15100 8200 ) ;
END NETS
END DESIGN

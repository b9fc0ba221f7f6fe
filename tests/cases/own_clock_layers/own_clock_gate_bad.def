VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN own_clock_gate_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
COMPONENTS 5 ;
- root BUFx4_ASAP7_75t_R + PLACED ( 2052 5400 ) N ;
- gate ICGx1_ASAP7_75t_R + PLACED ( 12042 5400 ) N ;
- first DFFHQNx1_ASAP7_75t_R + PLACED ( 15012 2700 ) N ;
- second DFFHQNx1_ASAP7_75t_R + PLACED ( 15012 8100 ) N ;
- third DFFHQNx1_ASAP7_75t_R + PLACED ( 17010 8100 ) N ;
END COMPONENTS
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 0 5400 ) N ;
END PINS
NETS 3 ;
- core_clk ( PIN core_clk ) ( root A ) + USE CLOCK
  + ROUTED M5 ( 0 5424 ) ( 2088 * ) ;
- clock_shared ( root Y ) ( gate CLK ) ( first CLK ) + USE CLOCK
  + ROUTED M3 ( 2376 5532 ) ( 12078 * )
    NEW M2 ( 12078 5532 ) ( 15100 * )
    NEW M2 ( 15100 2800 ) ( 15100 5532 ) ;
- clock_gated ( gate GCLK ) ( second CLK ) ( third CLK ) + USE CLOCK
  + ROUTED M2 ( 12800 5532 ) ( 15100 * )
    NEW M3 ( 15100 5532 ) ( 15100 8200 )
    NEW M2 ( 15100 8200 ) ( 17100 * ) ;
END NETS
END DESIGN

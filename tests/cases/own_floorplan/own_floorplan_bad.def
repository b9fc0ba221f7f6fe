VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN own_floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 100008 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 98010 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_block0 own_block + FIXED ( 5400 70200 ) N ;
- u_block1 own_block + FIXED ( 5400 30240 ) N ;
- slow_buffer BUFx4_ASAP7_75t_SL + PLACED ( 10044 55080 ) N ;
- fast_buffer BUFx4_ASAP7_75t_SL + PLACED ( 20034 55080 ) N ;
- plain_buffer BUFx4_ASAP7_75t_R + PLACED ( 60048 1080 ) N ;
- tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN

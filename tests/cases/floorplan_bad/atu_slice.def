VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW row0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW row1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
ROW row2 asap7sc7p5t 1080 9180 N DO 700 BY 1 STEP 54 0 ;
ROW row3 asap7sc7p5t 1080 9990 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_ram fakeram7_64x28 + PLACED ( 2000 2000 ) W ;
- f1 SDFHx1_ASAP7_75t_R + PLACED ( 30024 9990 ) N ;
- f2 SDFHx1_ASAP7_75t_R + PLACED ( 5024 9180 ) N ;
- f3 DFFHQNx1_ASAP7_75t_R + PLACED ( 20024 9990 ) N ;
END COMPONENTS
PINS 5 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( 0 -16 ) ( 240 16 ) + PLACED ( 39760 10000 ) N ;
- rq_valid + NET rq_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 39760 12000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 21000 19760 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 20000 19760 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 20000 0 ) N ;
END PINS
NETS 6 ;
- core_clk ( PIN core_clk ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) + USE SIGNAL ;
- rq_valid ( PIN rq_valid ) ( f3 D ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( f1 SE ) ( f2 SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( f1 SI ) + USE SIGNAL ;
- link ( f1 QN ) ( f2 SI ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( f2 QN ) + USE SIGNAL ;
END NETS
END DESIGN

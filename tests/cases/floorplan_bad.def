VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lamoille_pdaf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
ROW ROW_0 asap7sc7p5t 3240 2160 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 3240 97570 N DO 2000 BY 1 STEP 54 0 ;
TRACKS X 16 DO 1875 STEP 64 LAYER M7 ;
COMPONENTS 3 ;
- u_ram0 fakeregfile_128x64 + FIXED ( 10000 2160 ) N ;
- u_ram1 fakeregfile_128x64 + FIXED ( 20000 2160 ) N ;
- u_gain fakeram7_256x32 + FIXED ( 60000 30000 ) N ;
END COMPONENTS
PINS 2 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -40 -12 ) ( 40 12 )
    + PLACED ( 119960 50000 ) W ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -40 -12 ) ( 40 12 )
    + PLACED ( 40 50000 ) E ;
END PINS
BLOCKAGES 1 ;
- LAYER M7 RECT ( 10000 0 ) ( 20000 100000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
- VDD ( * VDD ) + ROUTED M7 544 + SHAPE STRIPE ( 15000 2160 ) ( 15000 97840 ) + USE POWER ;
END SPECIALNETS
NETS 1 ;
- scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN

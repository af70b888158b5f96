# Floorplan that breaks every rule of tests/check_floorplan.py: a plain box
# with no notch, a data macro turned R180 over the upper-right quarter, a
# request pin on M6 at the bottom edge, an M8 supply strap and M8 tracks,
# cells without taps and no scan chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 276000 197000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 150120 FS DO 5000 BY 1 STEP 54 0 ;
TRACKS X 16 DO 3450 STEP 80 LAYER M8 ;
TRACKS Y 16 DO 2462 STEP 64 LAYER M7 ;
COMPONENTS 3 ;
    - g_bank\[0\].u_bank.u_sram_way01.u_macro fakeram_256x64 + PLACED ( 200000 140000 ) S ;
    - u_tag_array0.u_sram_way01.u_macro fakeram7_128x64 + FIXED ( 2000 2001 ) N ;
    - a_reg SDFHx1_ASAP7_75t_L + PLACED ( 250000 150120 ) N ;
END COMPONENTS
PINS 2 ;
    - req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -100 ) ( 12 100 )
        + FIXED ( 50000 100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 150000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 544 + SHAPE STRIPE ( 10000 2160 ) ( 10000 194000 ) ;
END SPECIALNETS
NETS 1 ;
    - scan_in[0] ( PIN scan_in[0] ) ( a_reg SI ) + USE SIGNAL ;
END NETS
END DESIGN

# ============================================================================
# floorplan.def : carrier floorplan that misses its targets
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfx_carrier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 152000 92340 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2775 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_wsram0.u_macro fakeram_256x128 + FIXED ( 40000 4176 ) N ;
    - u_psram0.u_macro fakeram7_256x32 + FIXED ( 80000 40000 ) E ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
END COMPONENTS
END DESIGN

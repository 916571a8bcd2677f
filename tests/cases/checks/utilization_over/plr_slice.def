VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN plr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 43200 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 0 42930 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_memory fakeram_256x64 + FIXED ( 1080 540 ) N ;
- u_tap TAPCELL_ASAP7_75t_L + PLACED ( 18000 0 ) FS ;
- u_fill FILLER_ASAP7_75t_L + PLACED ( 18540 0 ) FS ;
END COMPONENTS
END DESIGN

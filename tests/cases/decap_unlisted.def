# bad input for scripts/decap_figures.py summary: a DECAPx2b, which the decap table leaves out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decap_unlisted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 3 ;
    - u_decap0 DECAPx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_decap1 DECAPx2b_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - u_decap2 DECAPx10_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
END COMPONENTS
END DESIGN

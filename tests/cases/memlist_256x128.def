VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN memlist_256x128 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;
COMPONENTS 2 ;
    - u_bank0 fakeram_256x64 + FIXED ( 1000 1000 ) N ;
    - u_bank1 fakeram_256x128 + FIXED ( 20000 1000 ) N ;
END COMPONENTS
END DESIGN

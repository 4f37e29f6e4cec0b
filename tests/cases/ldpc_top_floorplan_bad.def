# hand-written bad floorplan for scripts/check_top_floorplan.py, which must fail on it:
# u_engine1 not mirrored, a 20 um central channel, rd_valid on the east edge, a wire on M8
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 438280 219140 ) ;
COMPONENTS 6 ;
    - u_engine0 ldpc_engine + FIXED ( 63120 119500 ) N ;
    - u_engine1 ldpc_engine + FIXED ( 63120 5000 ) N ;
    - u_engine2 ldpc_engine + FIXED ( 217104 119500 ) N ;
    - u_engine3 ldpc_engine + FIXED ( 217104 5000 ) FS ;
    - u_staging fakeram_256x64 + FIXED ( 34400 112512 ) N ;
    - u_output fakeram_256x64 + FIXED ( 371124 112512 ) FN ;
END COMPONENTS
PINS 6 ;
    - rd_valid + NET rd_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 438268 110000 ) W ;
    - cd_valid + NET cd_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 438268 100000 ) E ;
    - csr_req + NET csr_req + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 12 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 12000 12 ) S ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 219140 12 ) S ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 14000 12 ) S ;
END PINS
NETS 1 ;
    - rd_valid ( PIN rd_valid )
      + ROUTED M8 ( 300000 110000 ) ( 438268 * ) ;
END NETS
END DESIGN

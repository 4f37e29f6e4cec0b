# hand-written bad floorplan for the two-engine rules of scripts/check_top_floorplan.py, which must fail on it:
# the engines stacked in one column on a 1.19:1 outline, a staging RAM in the east half, core_clk away from the engines' clock pins
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 252000 211680 ) ;
COMPONENTS 11 ;
    - u_engine0 ldpc_engine + FIXED ( 55296 111770 ) N ;
    - u_engine1 ldpc_engine + FIXED ( 55296 5000 ) N ;
    - u_dispatcher.g_staging\[0\].u_ram.u_macro fakeram_256x64 + FIXED ( 2080 5400 ) N ;
    - u_dispatcher.g_staging\[1\].u_ram.u_macro fakeram_256x64 + FIXED ( 20800 5400 ) N ;
    - u_dispatcher.g_staging\[2\].u_ram.u_macro fakeram_256x64 + FIXED ( 2080 55400 ) N ;
    - u_dispatcher.g_staging\[3\].u_ram.u_macro fakeram_256x64 + FIXED ( 20800 55400 ) N ;
    - u_dispatcher.g_staging\[4\].u_ram.u_macro fakeram_256x64 + FIXED ( 215200 5400 ) N ;
    - u_collector.g_output\[0\].u_ram.u_macro fakeram_256x64 + FIXED ( 233200 60000 ) FN ;
    - u_collector.g_output\[1\].u_ram.u_macro fakeram_256x64 + FIXED ( 233200 110000 ) FN ;
    - u_collector.g_output\[2\].u_ram.u_macro fakeram_256x64 + FIXED ( 233200 160000 ) FN ;
    - u_collector.g_output\[3\].u_ram.u_macro fakeram_256x64 + FIXED ( 196700 10000 ) FN ;
END COMPONENTS
PINS 8 ;
    - rd_valid + NET rd_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 105840 ) W ;
    - cd_valid + NET cd_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 251988 105840 ) E ;
    - csr_req + NET csr_req + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 12 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 12000 12 ) S ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 12 ) S ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 128000 12 ) S ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 14000 12 ) S ;
    - reg_rst_n + NET reg_rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 16000 12 ) S ;
END PINS
END DESIGN

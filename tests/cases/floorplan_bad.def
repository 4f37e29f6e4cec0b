# bad input for scripts/check_floorplan.py: wide die, wrong orientations and halos,
# ports off the south edge, a plain flop and a broken scan chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 90000 ) ;
ROW row_0 asap7sc7p5t 40000 44000 N DO 1000 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 40000 44270 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 40000 44540 N DO 1000 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 40000 44810 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_banks.g_bank\[0\].u_received.u_macro fakeram_256x64 + FIXED ( 0 48000 ) FN + HALO 1000 1000 1000 1000 ;
    - u_banks.g_bank\[0\].u_decision.u_macro fakeram_256x64 + FIXED ( 24000 48000 ) N + HALO 1000 1000 1000 1000 ;
    - u_banks.g_bank\[1\].u_received.u_macro fakeram_256x64 + FIXED ( 60000 48000 ) FN + HALO 2000 1000 1000 1000 ;
    - u_banks.g_bank\[1\].u_decision.u_macro fakeram_256x64 + FIXED ( 84000 48000 ) N + HALO 1000 1000 1000 1000 ;
    - u_banks.g_bank\[2\].u_received.u_macro fakeram_256x64 + FIXED ( 120000 48000 ) N + HALO 1000 1000 1000 1000 ;
    - u_banks.g_bank\[2\].u_decision.u_macro fakeram_256x64 + FIXED ( 144000 48000 ) N + HALO 1000 1000 1000 1000 ;
    - u_banks.g_bank\[3\].u_received.u_macro fakeram_256x64 + FIXED ( 0 0 ) FN + HALO 1000 1000 1000 1000 ;
    - u_banks.g_bank\[3\].u_decision.u_macro fakeram_256x64 + FIXED ( 24000 0 ) N + HALO 1000 1000 1000 1000 ;
    - u_banks.g_bank\[4\].u_received.u_macro fakeram_256x64 + FIXED ( 160000 0 ) FN ;
    - u_banks.g_bank\[4\].u_decision.u_macro fakeram_256x64 + FIXED ( 184000 0 ) N + HALO 1000 1000 1000 1000 ;
    - u_column.g_layer\[0\].u_syndrome.u_macro fakeregfile_64x64 + FIXED ( 70000 5000 ) N + HALO 1000 1000 1000 1000 ;
    - u_column.g_layer\[1\].u_syndrome.u_macro fakeregfile_64x64 + FIXED ( 80000 5000 ) FN + HALO 1000 1000 1000 1000 ;
    - u_column.g_layer\[2\].u_syndrome.u_macro fakeregfile_64x64 + FIXED ( 90000 5000 ) N + HALO 1000 1000 1000 1000 ;
    - u_column.g_layer\[3\].u_syndrome.u_macro fakeregfile_64x64 + FIXED ( 100000 5000 ) FN + HALO 1000 1000 1000 1000 ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 40000 44000 ) N ;
    - flop_b DFFHQNx1_ASAP7_75t_R + PLACED ( 42000 44000 ) N ;
    - tap_a TAPCELL_ASAP7_75t_R + FIXED ( 44000 44000 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 30000 0 ) N ;
    - ld_data[0] + NET ld_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 50000 90000 ) N ;
    - ul_valid + NET ul_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 20000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -12 0 ) ( 12 200 ) + FIXED ( 60000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 61000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER M7 ( 0 -144 ) ( 200000 144 ) + FIXED ( 0 45000 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( flop_b D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN

# hand-written outline of the engine's abstract (release 2.1): its size and
# its core_clk pin, for the bad floorplans of the top's rule sets
VERSION 5.8 ;
MACRO ldpc_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 141.372 BY 94.77 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 70.656 0.0 70.68 0.084 ;
    END
  END core_clk
END ldpc_engine
END LIBRARY

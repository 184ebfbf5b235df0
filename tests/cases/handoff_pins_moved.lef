# ============================================================================
# handoff_pins_moved.lef  The same abstract, pass_out[0] one track up
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ecf_tile
  FOREIGN ecf_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 156.978 BY 99.36 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.936 0 57.96 0.084 ;
    END
  END clk
  PIN jet_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.6 99.276 63.624 99.36 ;
    END
  END jet_in_valid
  PIN pass_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.36 0.084 3.384 ;
    END
  END pass_in[0]
  PIN pass_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.894 3.408 156.978 3.432 ;
    END
  END pass_out[0]
  PIN result_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.928 0 26.952 0.084 ;
    END
  END result_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  1.08 92.68 155.898 93.48 ;
        RECT  1.08 6.28 155.898 7.08 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  1.08 91.08 155.898 91.88 ;
        RECT  1.08 4.68 155.898 5.48 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 156.978 99.36 ;
  END
END ecf_tile
END LIBRARY

# Bad case of scripts/check_views.py, with tests/cases/views_bad.def: vl_nb_out[0] is on M5, not M7
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_bad
  FOREIGN views_bad 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN vl_sb_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.232 19.916 5.256 20 ;
    END
  END vl_sb_in[0]
  PIN vl_nb_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.508 19.916 5.532 20 ;
    END
  END vl_nb_out[0]
  PIN mesh_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.008 0.084 10.032 ;
    END
  END mesh_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  9.2 0 10.8 20 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 20 20 ;
  END
END views_bad

END LIBRARY

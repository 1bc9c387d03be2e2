# Bad case of scripts/check_views.py, with tests/cases/views_bad.lef: the abstract puts vl_nb_out[0] on M5
VERSION 5.8 ;
DESIGN views_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
PINS 4 ;
    - vl_sb_in[0] + NET vl_sb_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5244 19958 ) N ;
    - vl_nb_out[0] + NET vl_nb_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 5520 19965 ) N ;
    - mesh_clk + NET mesh_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 10020 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -20 ) ( 800 20 )
        + LAYER M9 ( -800 -19980 ) ( 800 20 )
        + FIXED ( 10000 19980 ) N ;
END PINS
END DESIGN

# Bad case of scripts/pin_order.py: bit 1 of vl_sb_out stands 0.576 um east of vl_sb_in[1]
VERSION 5.8 ;
DESIGN pin_order_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
PINS 8 ;
    - vl_sb_in[0] + NET vl_sb_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5244 19958 ) N ;
    - vl_sb_in[1] + NET vl_sb_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5820 19958 ) N ;
    - vl_sb_out[0] + NET vl_sb_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5244 42 ) N ;
    - vl_sb_out[1] + NET vl_sb_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6396 42 ) N ;
    - vl_nb_in[0] + NET vl_nb_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 5520 35 ) N ;
    - vl_nb_in[1] + NET vl_nb_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 6096 35 ) N ;
    - vl_nb_out[0] + NET vl_nb_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 5520 19965 ) N ;
    - vl_nb_out[1] + NET vl_nb_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 6096 19965 ) N ;
END PINS
END DESIGN

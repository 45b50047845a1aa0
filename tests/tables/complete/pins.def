VERSION 5.8 ;
DESIGN fsc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 978480 208070 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 185724 ) N ;
    - pt_out_data[0] + NET pt_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 978330 97212 ) N ;
END PINS
END DESIGN

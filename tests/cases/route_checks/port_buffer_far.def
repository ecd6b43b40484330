VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200160 100170 ) ;
COMPONENTS 2 ;
    - near_buffer sg13g2_buf_1 + PLACED ( 10080 49140 ) N ;
    - far_buffer sg13g2_buf_1 + PLACED ( 150240 49140 ) N ;
END COMPONENTS
PINS 2 ;
    - in_near + NET in_near + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 0 50190 ) N ;
    - in_far + NET in_far + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 0 54390 ) N ;
END PINS
NETS 2 ;
    - in_near ( PIN in_near ) ( near_buffer A ) + USE SIGNAL ;
    - in_far ( PIN in_far ) ( far_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jialing_hdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 4536 ) ;
COMPONENTS 2 ;
    - valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - valid_out INVx1_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
END COMPONENTS
END DESIGN

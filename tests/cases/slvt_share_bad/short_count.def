VERSION 5.8 ;
DESIGN slvt_short_count ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
END COMPONENTS
END DESIGN

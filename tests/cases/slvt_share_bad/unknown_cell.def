VERSION 5.8 ;
DESIGN slvt_unknown_cell ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_XL + PLACED ( 1000 0 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DESIGN slvt_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN

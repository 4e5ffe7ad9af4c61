VERSION 5.8 ;
DESIGN vt_heavy ;
COMPONENTS 4 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - cell_2 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN

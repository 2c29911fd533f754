VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 400000 ) ;
COMPONENTS 20 ;
    - \u_lane.state_reg\[0\] sg13g2_dfrbpq_1 + PLACED ( 10000 10000 ) N ;
    - \u_lane.state_reg\[1\] sg13g2_dfrbpq_1 + PLACED ( 23000 10000 ) N ;
    - \u_lane.state_reg\[2\] sg13g2_dfrbpq_1 + PLACED ( 36000 10000 ) N ;
    - \u_lane.state_reg\[3\] sg13g2_dfrbpq_1 + PLACED ( 49000 10000 ) N ;
    - _100_ sg13g2_nand2_1 + PLACED ( 62000 10000 ) N ;
    - _101_ sg13g2_nand2_1 + PLACED ( 75000 10000 ) N ;
    - _102_ sg13g2_nand2_1 + PLACED ( 88000 10000 ) N ;
    - _103_ sg13g2_nand2_1 + PLACED ( 101000 10000 ) N ;
    - \u_session.status_ready_hold_reg sg13g2_dfrbpq_1 + PLACED ( 114000 10000 ) N ;
    - hold_release sg13g2_nand2_1 + PLACED ( 127000 10000 ) N ;
    - u_state_memory RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 140000 10000 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 153000 10000 ) N ;
END COMPONENTS
END DESIGN

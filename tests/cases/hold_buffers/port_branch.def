VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 400000 ) ;
COMPONENTS 94 ;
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
    - cts_hold_hold1 sg13g2_dlygate4sd3_1 + PLACED ( 153000 10000 ) N ;
    - eco_hold_hold2 sg13g2_dlygate4sd3_1 + PLACED ( 166000 10000 ) N ;
    - cts_hold_port_branch3 sg13g2_dlygate4sd3_1 + PLACED ( 179000 10000 ) N ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 192000 10000 ) N ;
    - FILLER_1 sg13g2_fill_8 + PLACED ( 205000 10000 ) N ;
    - FILLER_2 sg13g2_fill_8 + PLACED ( 218000 10000 ) N ;
    - FILLER_3 sg13g2_fill_8 + PLACED ( 231000 10000 ) N ;
    - FILLER_4 sg13g2_fill_8 + PLACED ( 244000 10000 ) N ;
    - FILLER_5 sg13g2_fill_8 + PLACED ( 257000 10000 ) N ;
    - FILLER_6 sg13g2_fill_8 + PLACED ( 270000 10000 ) N ;
    - FILLER_7 sg13g2_fill_8 + PLACED ( 283000 10000 ) N ;
    - FILLER_8 sg13g2_fill_8 + PLACED ( 296000 10000 ) N ;
    - FILLER_9 sg13g2_fill_8 + PLACED ( 309000 10000 ) N ;
    - FILLER_10 sg13g2_fill_8 + PLACED ( 322000 10000 ) N ;
    - FILLER_11 sg13g2_fill_8 + PLACED ( 335000 10000 ) N ;
    - FILLER_12 sg13g2_fill_8 + PLACED ( 348000 10000 ) N ;
    - FILLER_13 sg13g2_fill_8 + PLACED ( 361000 10000 ) N ;
    - FILLER_14 sg13g2_fill_8 + PLACED ( 374000 10000 ) N ;
    - FILLER_15 sg13g2_fill_8 + PLACED ( 387000 10000 ) N ;
    - FILLER_16 sg13g2_fill_8 + PLACED ( 400000 10000 ) N ;
    - FILLER_17 sg13g2_fill_8 + PLACED ( 413000 10000 ) N ;
    - FILLER_18 sg13g2_fill_8 + PLACED ( 426000 10000 ) N ;
    - FILLER_19 sg13g2_fill_8 + PLACED ( 439000 10000 ) N ;
    - FILLER_20 sg13g2_fill_8 + PLACED ( 452000 10000 ) N ;
    - FILLER_21 sg13g2_fill_8 + PLACED ( 465000 10000 ) N ;
    - FILLER_22 sg13g2_fill_8 + PLACED ( 478000 10000 ) N ;
    - FILLER_23 sg13g2_fill_8 + PLACED ( 491000 10000 ) N ;
    - FILLER_24 sg13g2_fill_8 + PLACED ( 504000 10000 ) N ;
    - FILLER_25 sg13g2_fill_8 + PLACED ( 517000 10000 ) N ;
    - FILLER_26 sg13g2_fill_8 + PLACED ( 10000 13780 ) N ;
    - FILLER_27 sg13g2_fill_8 + PLACED ( 23000 13780 ) N ;
    - FILLER_28 sg13g2_fill_8 + PLACED ( 36000 13780 ) N ;
    - FILLER_29 sg13g2_fill_8 + PLACED ( 49000 13780 ) N ;
    - FILLER_30 sg13g2_fill_8 + PLACED ( 62000 13780 ) N ;
    - FILLER_31 sg13g2_fill_8 + PLACED ( 75000 13780 ) N ;
    - FILLER_32 sg13g2_fill_8 + PLACED ( 88000 13780 ) N ;
    - FILLER_33 sg13g2_fill_8 + PLACED ( 101000 13780 ) N ;
    - FILLER_34 sg13g2_fill_8 + PLACED ( 114000 13780 ) N ;
    - FILLER_35 sg13g2_fill_8 + PLACED ( 127000 13780 ) N ;
    - FILLER_36 sg13g2_fill_8 + PLACED ( 140000 13780 ) N ;
    - FILLER_37 sg13g2_fill_8 + PLACED ( 153000 13780 ) N ;
    - FILLER_38 sg13g2_fill_8 + PLACED ( 166000 13780 ) N ;
    - FILLER_39 sg13g2_fill_8 + PLACED ( 179000 13780 ) N ;
    - DECAP_0 sg13g2_decap_8 + PLACED ( 192000 13780 ) N ;
    - DECAP_1 sg13g2_decap_8 + PLACED ( 205000 13780 ) N ;
    - DECAP_2 sg13g2_decap_8 + PLACED ( 218000 13780 ) N ;
    - DECAP_3 sg13g2_decap_8 + PLACED ( 231000 13780 ) N ;
    - DECAP_4 sg13g2_decap_8 + PLACED ( 244000 13780 ) N ;
    - DECAP_5 sg13g2_decap_8 + PLACED ( 257000 13780 ) N ;
    - DECAP_6 sg13g2_decap_8 + PLACED ( 270000 13780 ) N ;
    - DECAP_7 sg13g2_decap_8 + PLACED ( 283000 13780 ) N ;
    - DECAP_8 sg13g2_decap_8 + PLACED ( 296000 13780 ) N ;
    - DECAP_9 sg13g2_decap_8 + PLACED ( 309000 13780 ) N ;
    - DECAP_10 sg13g2_decap_8 + PLACED ( 322000 13780 ) N ;
    - DECAP_11 sg13g2_decap_8 + PLACED ( 335000 13780 ) N ;
    - DECAP_12 sg13g2_decap_8 + PLACED ( 348000 13780 ) N ;
    - DECAP_13 sg13g2_decap_8 + PLACED ( 361000 13780 ) N ;
    - DECAP_14 sg13g2_decap_8 + PLACED ( 374000 13780 ) N ;
    - DECAP_15 sg13g2_decap_8 + PLACED ( 387000 13780 ) N ;
    - DECAP_16 sg13g2_decap_8 + PLACED ( 400000 13780 ) N ;
    - DECAP_17 sg13g2_decap_8 + PLACED ( 413000 13780 ) N ;
    - DECAP_18 sg13g2_decap_8 + PLACED ( 426000 13780 ) N ;
    - DECAP_19 sg13g2_decap_8 + PLACED ( 439000 13780 ) N ;
    - DECAP_20 sg13g2_decap_8 + PLACED ( 452000 13780 ) N ;
    - DECAP_21 sg13g2_decap_8 + PLACED ( 465000 13780 ) N ;
    - DECAP_22 sg13g2_decap_8 + PLACED ( 478000 13780 ) N ;
    - DECAP_23 sg13g2_decap_8 + PLACED ( 491000 13780 ) N ;
    - DECAP_24 sg13g2_decap_8 + PLACED ( 504000 13780 ) N ;
    - DECAP_25 sg13g2_decap_8 + PLACED ( 517000 13780 ) N ;
    - DECAP_26 sg13g2_decap_8 + PLACED ( 10000 17560 ) N ;
    - DECAP_27 sg13g2_decap_8 + PLACED ( 23000 17560 ) N ;
    - DECAP_28 sg13g2_decap_8 + PLACED ( 36000 17560 ) N ;
    - DECAP_29 sg13g2_decap_8 + PLACED ( 49000 17560 ) N ;
    - DECAP_30 sg13g2_decap_8 + PLACED ( 62000 17560 ) N ;
    - DECAP_31 sg13g2_decap_8 + PLACED ( 75000 17560 ) N ;
    - DECAP_32 sg13g2_decap_8 + PLACED ( 88000 17560 ) N ;
    - DECAP_33 sg13g2_decap_8 + PLACED ( 101000 17560 ) N ;
    - DECAP_34 sg13g2_decap_8 + PLACED ( 114000 17560 ) N ;
    - DECAP_35 sg13g2_decap_8 + PLACED ( 127000 17560 ) N ;
    - DECAP_36 sg13g2_decap_8 + PLACED ( 140000 17560 ) N ;
    - DECAP_37 sg13g2_decap_8 + PLACED ( 153000 17560 ) N ;
    - DECAP_38 sg13g2_decap_8 + PLACED ( 166000 17560 ) N ;
    - DECAP_39 sg13g2_decap_8 + PLACED ( 179000 17560 ) N ;
END COMPONENTS
END DESIGN

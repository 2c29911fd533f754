VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sdvmux ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 500000 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 26460 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 30240 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20160 34020 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 20160 37800 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 20160 41580 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 20160 45360 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 20160 49140 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 20160 52920 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 20160 56700 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 20160 60480 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 20160 64260 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 20160 68040 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 20160 71820 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 20160 75600 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 20160 79380 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 20160 83160 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 20160 86940 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 20160 90720 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 20160 94500 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 20160 98280 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 20160 102060 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 20160 105840 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 20160 109620 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 20160 113400 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 20160 117180 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 20160 120960 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 20160 124740 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 20160 128520 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 20160 132300 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 20160 136080 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 20160 139860 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 20160 143640 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 20160 147420 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 20160 151200 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 20160 154980 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 20160 158760 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 20160 162540 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 20160 166320 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 20160 170100 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 20160 173880 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 20160 177660 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 20160 181440 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 20160 185220 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 20160 189000 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 20160 192780 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 20160 196560 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 20160 200340 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 20160 204120 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 20160 207900 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 20160 211680 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 20160 215460 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 20160 219240 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 20160 223020 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 20160 226800 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 20160 230580 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 20160 234360 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 20160 238140 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 20160 241920 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 20160 245700 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 20160 249480 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 20160 253260 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 20160 257040 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 20160 260820 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 20160 264600 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 20160 268380 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 20160 272160 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 20160 275940 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 20160 279720 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 20160 283500 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 20160 287280 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 20160 291060 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 20160 294840 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 20160 298620 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 20160 302400 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 20160 306180 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 20160 309960 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 20160 313740 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 20160 317520 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 20160 321300 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 20160 325080 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 20160 328860 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 20160 332640 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 20160 336420 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 20160 340200 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 20160 343980 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 20160 347760 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 20160 351540 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 20160 355320 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 20160 359100 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 20160 362880 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 20160 366660 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 20160 370440 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 20160 374220 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 20160 378000 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 20160 381780 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 20160 385560 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 20160 389340 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 20160 393120 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 20160 396900 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 20160 400680 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 20160 404460 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 20160 408240 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 20160 412020 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 20160 415800 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 20160 419580 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 20160 423360 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 20160 427140 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 20160 430920 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 20160 434700 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 20160 438480 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 20160 442260 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 20160 446040 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 20160 449820 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 20160 453600 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 20160 457380 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 20160 461160 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 20160 464940 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 20160 468720 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 20160 472500 FS DO 1791 BY 1 STEP 480 0 ;
COMPONENTS 23 ;
    - u_table.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 200160 300240 ) FS ;
    - u_map.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 40320 40320 ) N ;
    - u_state.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 40320 260400 ) N ;
    - u_core_clock_mux_0.u_mux sg13g2_mux2_2 + PLACED ( 440000 200340 ) N ;
    - u_core_clock_mux_1.u_mux sg13g2_mux2_2 + PLACED ( 446000 200340 ) N ;
    - u_core_clock_mux_2.u_mux sg13g2_mux2_2 + PLACED ( 452000 200340 ) N ;
    - u_core_clock_mux_3.u_mux sg13g2_mux2_2 + PLACED ( 458000 200340 ) N ;
    - f0a sg13g2_sdfrbpq_1 + PLACED ( 100000 480000 ) N ;
    - f0b sg13g2_sdfrbpq_1 + PLACED ( 130000 480000 ) N ;
    - f1a sg13g2_sdfrbpq_1 + PLACED ( 700000 480000 ) N ;
    - f1b sg13g2_sdfrbpq_1 + PLACED ( 730000 480000 ) N ;
    - f2a sg13g2_sdfrbpq_1 + PLACED ( 300000 250000 ) N ;
    - f2b sg13g2_sdfrbpq_1 + PLACED ( 330000 260000 ) N ;
    - f3a sg13g2_sdfrbpq_1 + PLACED ( 700000 100000 ) N ;
    - f3b sg13g2_sdfrbpq_1 + PLACED ( 730000 100000 ) N ;
    - f1c sg13g2_sdfrbpq_1 + PLACED ( 760000 480000 ) N ;
    - f0c sg13g2_sdfrbpq_1 + PLACED ( 160000 480000 ) N ;
    - lk2 sg13g2_dllrq_1 + PLACED ( 340000 262000 ) N ;
    - lk2_tie sg13g2_tiehi + PLACED ( 350000 262000 ) N ;
    - ob0 sg13g2_buf_1 + PLACED ( 400000 460000 ) N ;
    - ob1 sg13g2_buf_1 + PLACED ( 410000 460000 ) N ;
    - ob2 sg13g2_buf_1 + PLACED ( 420000 460000 ) N ;
    - ob3 sg13g2_buf_1 + PLACED ( 430000 460000 ) N ;
END COMPONENTS
PINS 20 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 300000 499640 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 500000 499640 ) N ;
    - scan_clk0 + NET scan_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 440000 499640 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 310000 499640 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 510000 499640 ) N ;
    - scan_clk1 + NET scan_clk1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 445000 499640 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 320000 499640 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 520000 499640 ) N ;
    - scan_clk2 + NET scan_clk2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 450000 499640 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 330000 499640 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 530000 499640 ) N ;
    - scan_clk3 + NET scan_clk3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 455000 499640 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 470000 499640 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 475000 499640 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 450000 360 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 455000 360 ) N ;
    - session_command[0] + NET session_command[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 300000 360 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 600000 360 ) N ;
    - ingress0_tdata[0] + NET ingress0_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 899640 300000 ) N ;
    - egress0_tdata[0] + NET egress0_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -360 ) ( 100 360 )
        + PLACED ( 899640 300000 ) N ;
END PINS
NETS 36 ;
    - scan_clk0 ( PIN scan_clk0 ) ( u_core_clock_mux_0.u_mux A1 ) + USE SIGNAL ;
    - core_clk ( u_core_clock_mux_0.u_mux A0 ) ( u_core_clock_mux_1.u_mux A0 ) ( u_core_clock_mux_2.u_mux A0 ) ( u_core_clock_mux_3.u_mux A0 ) ( PIN core_clk ) + USE SIGNAL ;
    - test_mode ( u_core_clock_mux_0.u_mux S ) ( u_core_clock_mux_1.u_mux S ) ( u_core_clock_mux_2.u_mux S ) ( u_core_clock_mux_3.u_mux S ) ( PIN test_mode ) + USE SIGNAL ;
    - group_clock_0 ( u_core_clock_mux_0.u_mux X ) ( f0a CLK ) ( f0b CLK ) ( f0c CLK ) + USE SIGNAL ;
    - scan_clk1 ( PIN scan_clk1 ) ( u_core_clock_mux_1.u_mux A1 ) + USE SIGNAL ;
    - group_clock_1 ( u_core_clock_mux_1.u_mux X ) ( f1a CLK ) ( f1b CLK ) ( f1c CLK ) + USE SIGNAL ;
    - scan_clk2 ( PIN scan_clk2 ) ( u_core_clock_mux_2.u_mux A1 ) + USE SIGNAL ;
    - group_clock_2 ( u_core_clock_mux_2.u_mux X ) ( f2a CLK ) ( f2b CLK ) ( u_table.u_macro A_CLK ) ( lk2 GATE_N ) + USE SIGNAL ;
    - scan_clk3 ( PIN scan_clk3 ) ( u_core_clock_mux_3.u_mux A1 ) + USE SIGNAL ;
    - group_clock_3 ( u_core_clock_mux_3.u_mux X ) ( f3a CLK ) ( f3b CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0a SCE ) ( f0b SCE ) ( f1a SCE ) ( f1b SCE ) ( f2a SCE ) ( f2b SCE ) ( f3a SCE ) ( f3b SCE ) ( f1c SCE ) ( f0c SCE ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( f0a RESET_B ) ( f0b RESET_B ) ( f1a RESET_B ) ( f1b RESET_B ) ( f2a RESET_B ) ( f2b RESET_B ) ( f3a RESET_B ) ( f3b RESET_B ) ( f1c RESET_B ) ( f0c RESET_B ) + USE SIGNAL ;
    - lk2_high ( lk2_tie L_HI ) ( lk2 RESET_B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0a SCD ) + USE SIGNAL ;
    - f0a_q ( f0a Q ) ( f0b SCD ) + USE SIGNAL ;
    - f0b_q ( f0b Q ) ( ob0 A ) + USE SIGNAL ;
    - scan_out[0] ( ob0 X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f1a SCD ) + USE SIGNAL ;
    - f1a_q ( f1a Q ) ( f1b SCD ) + USE SIGNAL ;
    - f1b_q ( f1b Q ) ( f1c SCD ) ( PIN egress0_tdata[0] ) + USE SIGNAL ;
    - f1c_q ( f1c Q ) ( ob1 A ) + USE SIGNAL ;
    - scan_out[1] ( ob1 X ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( f2a SCD ) + USE SIGNAL ;
    - f2a_q ( f2a Q ) ( lk2 D ) + USE SIGNAL ;
    - lk2_q ( lk2 Q ) ( f3a SCD ) + USE SIGNAL ;
    - f3a_q ( f3a Q ) ( ob2 A ) + USE SIGNAL ;
    - scan_out[2] ( ob2 X ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( f2b SCD ) + USE SIGNAL ;
    - f2b_q ( f2b Q ) ( f3b SCD ) ( u_table.u_macro A_ADDR[0] ) + USE SIGNAL ;
    - f3b_q ( f3b Q ) ( ob3 A ) + USE SIGNAL ;
    - scan_out[3] ( ob3 X ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - ingress0_tdata[0] ( PIN ingress0_tdata[0] ) ( f0a D ) ( f0b D ) ( f1a D ) ( f1b D ) ( f3a D ) ( f3b D ) ( f1c D ) + USE SIGNAL ;
    - table_read_0 ( u_table.u_macro A_DOUT[0] ) ( f2a D ) + USE SIGNAL ;
    - session_command[0] ( PIN session_command[0] ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) + USE SIGNAL ;
    - unstitched ( f0c D ) ( f0c SCD ) + USE SIGNAL ;
END NETS
END DESIGN

# Two spare groups in a small slice, for the spare cell check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 30240 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2430 FS DO 1586 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 2160 2700 N DO 1586 BY 1 STEP 54 0 ;
ROW ROW_46_1 asap7sc7p5t 2160 14580 N DO 1586 BY 1 STEP 54 0 ;
ROW ROW_47_1 asap7sc7p5t 2160 14850 FS DO 1586 BY 1 STEP 54 0 ;
ROW ROW_48_1 asap7sc7p5t 2160 15120 N DO 1586 BY 1 STEP 54 0 ;
ROW ROW_49_1 asap7sc7p5t 2160 15390 FS DO 1586 BY 1 STEP 54 0 ;
ROW ROW_82_1 asap7sc7p5t 2160 24300 N DO 1586 BY 1 STEP 54 0 ;
ROW ROW_92_1 asap7sc7p5t 2160 27000 N DO 1586 BY 1 STEP 54 0 ;
COMPONENTS 39 ;
    - DECAP_48_2 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 2268 15120 ) N ;
    - FILLER_47_2 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2268 14850 ) FS ;
    - FILLER_47_4 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 2376 14850 ) FS ;
    - TAP_TAPCELL_ROW_47_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 14850 ) FS ;
    - TAP_TAPCELL_ROW_48_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 15120 ) N ;
    - _1001_ NAND2x1_ASAP7_75t_L + PLACED ( 16200 14580 ) N ;
    - _1002_ INVx1_ASAP7_75t_L + PLACED ( 30240 14580 ) N ;
    - _1003_ NOR2x1_ASAP7_75t_L + PLACED ( 45360 24300 ) N ;
    - clkbuf_0_clk_a BUFx12f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 39960 14850 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 21060 15390 ) FS ;
    - input1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2700 15120 ) N ;
    - output2 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 86940 14580 ) N ;
    - rebuffer1 INVx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 45360 2430 ) FS ;
    - rebuffer2 INVx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 45360 2700 ) N ;
    - rebuffer3 INVx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 61020 15390 ) FS ;
    - scan_en_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 45360 14580 ) N ;
    - scan_in_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 10800 2430 ) FS ;
    - scan_out_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 75600 2430 ) FS ;
    - scan_repeater_0_0 BUFx4_ASAP7_75t_L + PLACED ( 43200 15120 ) N ;
    - spare_g000_c00 INVx2_ASAP7_75t_L + FIXED ( 19440 14850 ) FS ;
    - spare_g000_c01 INVx2_ASAP7_75t_L + FIXED ( 19656 14850 ) FS ;
    - spare_g000_c02 NAND2x1_ASAP7_75t_L + FIXED ( 19872 14850 ) FS ;
    - spare_g000_c03 NOR2x1_ASAP7_75t_L + FIXED ( 20196 14850 ) FS ;
    - spare_g000_c04 SDFHx1_ASAP7_75t_L + FIXED ( 19440 15120 ) N ;
    - spare_g000_c05 SDFHx1_ASAP7_75t_L + FIXED ( 20790 15120 ) N ;
    - spare_g000_tie0 TIELOx1_ASAP7_75t_L + FIXED ( 20520 14850 ) FS ;
    - spare_g000_tie1 TIELOx1_ASAP7_75t_L + FIXED ( 20682 14850 ) FS ;
    - spare_g001_c00 INVx2_ASAP7_75t_L + FIXED ( 59400 14850 ) FS ;
    - spare_g001_c01 INVx2_ASAP7_75t_L + FIXED ( 59616 14850 ) FS ;
    - spare_g001_c02 NAND2x1_ASAP7_75t_L + FIXED ( 59832 14850 ) FS ;
    - spare_g001_c03 NOR2x1_ASAP7_75t_L + FIXED ( 60156 14850 ) FS ;
    - spare_g001_c04 SDFHx1_ASAP7_75t_L + FIXED ( 59400 15120 ) N ;
    - spare_g001_c05 SDFHx1_ASAP7_75t_L + FIXED ( 60750 15120 ) N ;
    - spare_g001_tie0 TIELOx1_ASAP7_75t_L + FIXED ( 60480 14850 ) FS ;
    - spare_g001_tie1 TIELOx1_ASAP7_75t_L + FIXED ( 60642 14850 ) FS ;
    - u_clk_mux.sel_q\[0\]$_DFF_PN0_ DFFHQNx1_ASAP7_75t_L + PLACED ( 85968 27000 ) N ;
    - u_lms.acc_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 22032 14580 ) N ;
    - u_mlse.llr_q\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 39960 24300 ) N ;
    - u_mlse.state_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 57024 14580 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_a + NET clk_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 45012 30198 ) N ;
    - e_data[0] + NET e_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 89958 14580 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 45396 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10836 42 ) N ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 75636 42 ) N ;
    - w_data[0] + NET w_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 15120 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 14580 ) ( 87840 14580 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 15120 ) ( 87840 15120 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 14850 ) ( 87840 14850 ) ;
END SPECIALNETS
NETS 30 ;
    - _0001_ ( _1001_ Y ) ( u_lms.acc_q\[0\]$_DFFE_PP_ D ) ( u_mlse.llr_q\[3\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 16443 14715 ) ( 22113 * )
      NEW M3 ( 22113 14715 ) ( * 24435 )
      NEW M2 ( 22113 24435 ) ( 40041 * )
      NEW M2 ( 22113 14715 ) VIA23
      NEW M2 ( 22113 24435 ) VIA23
      NEW M1 ( 16443 14715 ) VIA12
      NEW M1 ( 40041 24435 ) VIA12 ;
    - _0002_ ( u_lms.acc_q\[0\]$_DFFE_PP_ QN ) ( _1002_ A ) ( spare_g000_c04 SI ) ( _1001_ B ) + USE SIGNAL ;
    - _0003_ ( _1002_ Y ) ( u_mlse.state_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _0004_ ( u_mlse.state_q\[0\]$_DFF_P_ QN ) ( output2 A ) ( _1003_ B ) ( spare_g001_c04 SI ) + USE SIGNAL ;
    - _0005_ ( u_mlse.llr_q\[3\]$_DFF_P_ QN ) ( _1003_ A ) + USE SIGNAL ;
    - _0006_ ( _1003_ Y ) ( u_clk_mux.sel_q\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - clk_a ( PIN clk_a ) ( clkbuf_0_clk_a A ) ( u_clk_mux.sel_q\[0\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - clknet_0_clk_a ( clkbuf_0_clk_a Y ) ( u_lms.acc_q\[0\]$_DFFE_PP_ CLK ) ( u_mlse.llr_q\[3\]$_DFF_P_ CLK ) ( u_mlse.state_q\[0\]$_DFF_P_ CLK )
      ( spare_g000_c04 CLK ) ( spare_g000_c05 CLK ) ( spare_g001_c04 CLK ) ( spare_g001_c05 CLK ) + USE CLOCK ;
    - e_data[0] ( PIN e_data[0] ) ( output2 Y ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( _1001_ A ) + USE SIGNAL ;
    - net101 ( rebuffer1 Y ) ( rebuffer2 A ) + USE SIGNAL ;
    - net102 ( rebuffer2 Y ) ( scan_en_buf_0 A ) ( spare_g000_c04 SE ) ( spare_g000_c05 SE ) + USE SIGNAL ;
    - net103 ( hold1 Y ) ( spare_g000_c05 SI ) + USE SIGNAL
      + ROUTED M2 ( 21141 15525 ) ( 21303 * )
      NEW M1 ( 21141 15525 ) VIA12
      NEW M1 ( 21303 15525 ) VIA12 ;
    - net104 ( rebuffer3 Y ) ( spare_g001_c05 SI ) + USE SIGNAL ;
    - scan_chain_0_1 ( spare_g000_c04 QN ) ( hold1 A ) + USE SIGNAL ;
    - scan_chain_0_2 ( spare_g000_c05 QN ) ( scan_repeater_0_0 A ) + USE SIGNAL ;
    - scan_chain_0_4 ( spare_g001_c04 QN ) ( rebuffer3 A ) + USE SIGNAL ;
    - scan_chain_0_5 ( spare_g001_c05 QN ) ( scan_out_buf_0 A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( rebuffer1 A ) ( u_lms.acc_q\[0\]$_DFFE_PP_ SE ) + USE SIGNAL ;
    - scan_en_0 ( scan_en_buf_0 Y ) ( u_mlse.state_q\[0\]$_DFF_P_ SE ) ( spare_g001_c04 SE ) ( spare_g001_c05 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_buf_0 A ) + USE SIGNAL ;
    - scan_in_0 ( scan_in_buf_0 Y ) ( u_lms.acc_q\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_out_0 ( PIN scan_out[0] ) ( scan_out_buf_0 Y ) + USE SIGNAL ;
    - scan_repeater_0_net_0 ( scan_repeater_0_0 Y ) ( u_mlse.state_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - spare_g000_c01_y ( spare_g000_c01 Y ) + USE SIGNAL ;
    - spare_g000_lo0 ( spare_g000_tie0 L ) ( spare_g000_c00 A ) ( spare_g000_c01 A ) ( spare_g000_c02 A ) ( spare_g000_c02 B ) + USE SIGNAL ;
    - spare_g000_lo1 ( spare_g000_tie1 L ) ( spare_g000_c03 A ) ( spare_g000_c03 B ) ( spare_g000_c04 D ) ( spare_g000_c05 D ) + USE SIGNAL
      + ROUTED M2 ( 20763 14985 ) ( 21033 * )
      NEW M1 ( 20763 14985 ) VIA12
      NEW M1 ( 21033 14985 ) VIA12 ;
    - spare_g001_lo0 ( spare_g001_tie0 L ) ( spare_g001_c00 A ) ( spare_g001_c01 A ) ( spare_g001_c02 A ) ( spare_g001_c02 B ) + USE SIGNAL ;
    - spare_g001_lo1 ( spare_g001_tie1 L ) ( spare_g001_c03 A ) ( spare_g001_c03 B ) ( spare_g001_c04 D ) ( spare_g001_c05 D ) + USE SIGNAL ;
    - w_data[0] ( PIN w_data[0] ) ( input1 A ) + USE SIGNAL ;
END NETS
END DESIGN

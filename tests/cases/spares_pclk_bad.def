VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dph_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4960000 1248000 ) ;
ROW ROW_0 unithd 10120 5440 N DO 10000 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 1240320 FS DO 10000 BY 1 STEP 460 0 ;
COMPONENTS 19 ;
    - u_regs.irq_q$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 4616100 593000 ) N ;
    - u_regs.u_gate_flags.u_cell sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 4627140 552160 ) N ;
    - u_regs.flags_q\[0\]$_DFFE_PP0P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 4618000 603840 ) N ;
    - u_gate_fab.u_cell sky130_fd_sc_hd__sdlclkp_4 + FIXED ( 4650000 723520 ) N ;
    - spare_regs_1_tie sky130_fd_sc_hd__conb_1 + FIXED ( 4620000 612000 ) N ;
    - spare_regs_1_inv sky130_fd_sc_hd__inv_2 + FIXED ( 4622300 612000 ) N ;
    - spare_regs_1_reg sky130_fd_sc_hd__sdfxtp_1 + FIXED ( 4624140 612000 ) N ;
    - spare_regs_2_tie sky130_fd_sc_hd__conb_1 + FIXED ( 4600000 580000 ) N ;
    - spare_regs_2_inv sky130_fd_sc_hd__inv_2 + FIXED ( 4602300 580000 ) N ;
    - spare_regs_2_reg sky130_fd_sc_hd__sdfxtp_1 + FIXED ( 4604140 580000 ) N ;
    - spare_regs_3_tie sky130_fd_sc_hd__conb_1 + FIXED ( 4620000 1100000 ) N ;
    - spare_regs_3_inv sky130_fd_sc_hd__inv_2 + FIXED ( 4622300 1100000 ) N ;
    - spare_regs_3_reg sky130_fd_sc_hd__sdfxtp_1 + FIXED ( 4624140 1100000 ) N ;
    - spare_regs_4_tie sky130_fd_sc_hd__conb_1 + FIXED ( 4660000 726240 ) N ;
    - spare_regs_4_inv sky130_fd_sc_hd__inv_2 + FIXED ( 4662300 726240 ) N ;
    - spare_regs_4_reg sky130_fd_sc_hd__sdfxtp_1 + FIXED ( 4664140 726240 ) N ;
    - spare_regs_5_tie sky130_fd_sc_hd__conb_1 + FIXED ( 4625000 620000 ) N ;
    - spare_regs_5_inv sky130_fd_sc_hd__inv_2 + FIXED ( 4627300 620000 ) N ;
    - spare_regs_5_reg sky130_fd_sc_hd__sdfxtp_1 + FIXED ( 4629140 620000 ) N ;
END COMPONENTS
PINS 9 ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 4959600 600000 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 4959600 606000 ) N ;
    - clk_fab + NET clk_fab + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 4959600 612000 ) N ;
    - scan_pclk_in + NET scan_pclk_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 4959600 618000 ) N ;
    - scan_pclk_out + NET scan_pclk_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 4959600 624000 ) N ;
    - scan_fab_in + NET scan_fab_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 4959600 630000 ) N ;
    - scan_fab_out + NET scan_fab_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 4959600 636000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 624000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 630000 ) N ;
END PINS
REGIONS 1 ;
    - east_end ( 4513344 5440 ) ( 4919140 1243040 ) ;
END REGIONS
NETS 21 ;
    - pclk ( PIN pclk ) ( u_regs.u_gate_flags.u_cell CLK ) ( u_regs.irq_q$_DFF_P_ CLK ) ( spare_regs_1_reg CLK ) ( spare_regs_2_reg CLK ) ( spare_regs_3_reg CLK ) + USE SIGNAL ;
    - u_regs.clk_flags ( u_regs.u_gate_flags.u_cell GCLK ) ( u_regs.flags_q\[0\]$_DFFE_PP0P_ CLK ) ( spare_regs_5_reg CLK ) + USE SIGNAL ;
    - clk_fab ( PIN clk_fab ) ( u_gate_fab.u_cell CLK ) + USE SIGNAL ;
    - fab_clock ( u_gate_fab.u_cell GCLK ) ( spare_regs_4_reg CLK ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_regs.u_gate_flags.u_cell SCE ) ( u_gate_fab.u_cell SCE ) + USE SIGNAL ;
    - apb_psel ( PIN apb_psel ) ( u_regs.u_gate_flags.u_cell GATE ) ( u_gate_fab.u_cell GATE ) ( u_regs.irq_q$_DFF_P_ D ) ( u_regs.flags_q\[0\]$_DFFE_PP0P_ D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_regs.irq_q$_DFF_P_ SCE ) ( u_regs.flags_q\[0\]$_DFFE_PP0P_ SCE ) ( spare_regs_1_reg SCE ) ( spare_regs_2_reg SCE ) ( spare_regs_3_reg SCE ) ( spare_regs_4_reg SCE ) ( spare_regs_5_reg SCE ) + USE SIGNAL ;
    - spare_regs_1_low ( spare_regs_1_tie LO ) ( spare_regs_1_inv A ) ( spare_regs_1_reg D ) + USE SIGNAL ;
    - spare_regs_2_low ( spare_regs_2_tie LO ) ( spare_regs_2_inv A ) ( spare_regs_2_reg D ) + USE SIGNAL ;
    - spare_regs_3_low ( spare_regs_3_tie LO ) ( spare_regs_3_inv A ) ( spare_regs_3_reg D ) + USE SIGNAL ;
    - spare_regs_4_low ( spare_regs_4_tie LO ) ( spare_regs_4_inv A ) ( spare_regs_4_reg D ) + USE SIGNAL ;
    - spare_regs_5_low ( spare_regs_5_tie LO ) ( spare_regs_5_inv A ) ( spare_regs_5_reg D ) + USE SIGNAL ;
    - scan_pclk_in ( PIN scan_pclk_in ) ( u_regs.irq_q$_DFF_P_ SCD ) + USE SIGNAL ;
    - pclk_chain_1 ( u_regs.irq_q$_DFF_P_ Q ) ( spare_regs_1_reg SCD ) + USE SIGNAL ;
    - pclk_chain_2 ( spare_regs_1_reg Q ) ( spare_regs_2_reg SCD ) + USE SIGNAL ;
    - pclk_chain_3 ( spare_regs_2_reg Q ) ( spare_regs_3_reg SCD ) + USE SIGNAL ;
    - pclk_chain_4 ( spare_regs_3_reg Q ) ( spare_regs_5_reg SCD ) + USE SIGNAL ;
    - pclk_chain_5 ( spare_regs_5_reg Q ) ( u_regs.flags_q\[0\]$_DFFE_PP0P_ SCD ) + USE SIGNAL ;
    - scan_pclk_out ( u_regs.flags_q\[0\]$_DFFE_PP0P_ Q ) ( PIN scan_pclk_out ) + USE SIGNAL ;
    - scan_fab_in ( PIN scan_fab_in ) ( spare_regs_4_reg SCD ) + USE SIGNAL ;
    - scan_fab_out ( spare_regs_4_reg Q ) ( PIN scan_fab_out ) + USE SIGNAL ;
END NETS
END DESIGN

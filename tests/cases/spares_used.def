VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dph_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4960000 1248000 ) ;
ROW ROW_0 unithd 10120 5440 N DO 10000 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 1240320 FS DO 10000 BY 1 STEP 460 0 ;
COMPONENTS 11 ;
    - u_regs.ready_q$_DFF_PP0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 4600000 723520 ) N ;
    - irq_or sky130_fd_sc_hd__or2_2 + PLACED ( 4610000 723520 ) N ;
    - clock_pclk_feed_1 sky130_fd_sc_hd__clkbuf_4 + PLACED ( 4615000 723520 ) N ;
    - u_gate_fab.u_cell sky130_fd_sc_hd__sdlclkp_4 + FIXED ( 4650000 723520 ) N ;
    - fab_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 4660000 723520 ) N ;
    - output_irq sky130_fd_sc_hd__buf_1 + PLACED ( 4900000 723520 ) N ;
    - spare_east_end_1_tie sky130_fd_sc_hd__conb_1 + FIXED ( 4636340 723520 ) N ;
    - spare_east_end_1_mux2 sky130_fd_sc_hd__mux2_2 + FIXED ( 4628980 723520 ) N ;
    - spare_east_end_1_nand2 sky130_fd_sc_hd__nand2_2 + FIXED ( 4633580 723520 ) N ;
    - spare_east_end_1_reg sky130_fd_sc_hd__sdfxtp_1 + FIXED ( 4645080 723520 ) N ;
    - spare_east_end_2_reg sky130_fd_sc_hd__sdfxtp_1 + FIXED ( 4640000 723520 ) N ;
END COMPONENTS
PINS 12 ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 4959600 600000 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 4959600 606000 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 4959600 612000 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 4959600 618000 ) N ;
    - clk_fab + NET clk_fab + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 4959600 624000 ) N ;
    - axis_tready + NET axis_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 4959600 630000 ) N ;
    - scan_pclk_in + NET scan_pclk_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 4959600 636000 ) N ;
    - scan_pclk_out + NET scan_pclk_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 4959600 642000 ) N ;
    - scan_fab_in + NET scan_fab_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 4959600 648000 ) N ;
    - scan_fab_out + NET scan_fab_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 4959600 654000 ) N ;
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
NETS 19 ;
    - pclk ( PIN pclk ) ( clock_pclk_feed_1 A ) + USE SIGNAL ;
    - clock_pclk_feed_1_net ( clock_pclk_feed_1 X ) ( u_regs.ready_q$_DFF_PP0_ CLK ) ( spare_east_end_1_reg CLK ) + USE SIGNAL ;
    - clk_fab ( PIN clk_fab ) ( u_gate_fab.u_cell CLK ) + USE SIGNAL ;
    - fab_clock ( u_gate_fab.u_cell GCLK ) ( spare_east_end_2_reg CLK ) ( fab_flop CLK ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_gate_fab.u_cell SCE ) + USE SIGNAL ;
    - axis_tready ( PIN axis_tready ) ( u_gate_fab.u_cell GATE ) ( fab_flop D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_regs.ready_q$_DFF_PP0_ SCE ) ( spare_east_end_1_reg SCE ) ( spare_east_end_2_reg SCE ) ( fab_flop SCE ) + USE SIGNAL ;
    - apb_psel ( PIN apb_psel ) ( u_regs.ready_q$_DFF_PP0_ D ) ( irq_or A ) + USE SIGNAL ;
    - presetn ( PIN presetn ) ( spare_east_end_1_mux2 S ) + USE SIGNAL ;
    - scan_pclk_in ( PIN scan_pclk_in ) ( u_regs.ready_q$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - ready ( u_regs.ready_q$_DFF_PP0_ Q ) ( spare_east_end_1_reg SCD ) ( irq_or B ) + USE SIGNAL ;
    - irq_next ( irq_or X ) ( spare_east_end_1_reg D ) + USE SIGNAL ;
    - irq_q ( spare_east_end_1_reg Q ) ( spare_east_end_1_mux2 A1 ) ( PIN scan_pclk_out ) + USE SIGNAL ;
    - irq_and ( spare_east_end_1_mux2 X ) ( output_irq A ) + USE SIGNAL ;
    - irq ( output_irq X ) ( PIN irq ) + USE SIGNAL ;
    - spare_east_end_1_low ( spare_east_end_1_tie LO ) ( spare_east_end_1_mux2 A0 ) ( spare_east_end_1_nand2 A ) ( spare_east_end_1_nand2 B ) ( spare_east_end_2_reg D ) + USE SIGNAL ;
    - scan_fab_in ( PIN scan_fab_in ) ( spare_east_end_2_reg SCD ) + USE SIGNAL ;
    - fab_spare ( spare_east_end_2_reg Q ) ( fab_flop SCD ) + USE SIGNAL ;
    - scan_fab_out ( fab_flop Q ) ( PIN scan_fab_out ) + USE SIGNAL ;
END NETS
END DESIGN

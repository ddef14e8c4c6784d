VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dph_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4960000 1248000 ) ;
ROW ROW_0 unithd 10120 5440 N DO 10000 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 1240320 FS DO 10000 BY 1 STEP 460 0 ;
COMPONENTS 15 ;
    - u_gate_window.u_cell sky130_fd_sc_hd__sdlclkp_4 + FIXED ( 3871780 129200 ) N ;
    - u_input.valid_q sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 300000 600000 ) N ;
    - u_window.data_q sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 3900000 150000 ) N ;
    - spare_west_end_1_tie sky130_fd_sc_hd__conb_1 + FIXED ( 220000 530000 ) N ;
    - spare_west_end_1_inv sky130_fd_sc_hd__inv_2 + FIXED ( 222300 530000 ) N ;
    - spare_west_end_1_nand2 sky130_fd_sc_hd__nand2_2 + FIXED ( 224140 530000 ) N ;
    - spare_west_end_1_nor2 sky130_fd_sc_hd__nor2_2 + FIXED ( 226900 530000 ) N ;
    - spare_west_end_1_reg sky130_fd_sc_hd__sdfxtp_1 + FIXED ( 229660 530000 ) N ;
    - spare_doppler_1_tie sky130_fd_sc_hd__conb_1 + FIXED ( 3946780 129200 ) N ;
    - spare_doppler_1_buf sky130_fd_sc_hd__buf_2 + FIXED ( 3949080 129200 ) N ;
    - spare_doppler_1_reg sky130_fd_sc_hd__sdfxtp_1 + FIXED ( 3951380 129200 ) N ;
    - spare_doppler_1_mux2 sky130_fd_sc_hd__mux2_2 + FIXED ( 3961040 129200 ) N ;
    - spare_doppler_1_a21oi sky130_fd_sc_hd__a21oi_2 + FIXED ( 3965180 129200 ) N ;
    - spare_doppler_1_o21ai sky130_fd_sc_hd__o21ai_2 + FIXED ( 3968400 129200 ) N ;
    - spare_doppler_1_or2 sky130_fd_sc_hd__or2_2 + FIXED ( 3971620 129200 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 624000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 630000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 636000 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 642000 ) N ;
    - scan_core_in[0] + NET scan_core_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 648000 ) N ;
    - scan_core_out[0] + NET scan_core_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 654000 ) N ;
END PINS
REGIONS 3 ;
    - west_end ( 40120 5440 ) ( 639980 1243040 ) ;
    - doppler ( 3621780 5440 ) ( 4121780 1243040 ) ;
    - east_end ( 4513344 5440 ) ( 4919140 1243040 ) ;
END REGIONS
NETS 12 ;
    - clk_core ( PIN clk_core ) ( u_gate_window.u_cell CLK ) ( u_input.valid_q CLK ) ( spare_west_end_1_reg CLK ) + USE SIGNAL ;
    - gated_window ( u_gate_window.u_cell GCLK ) ( u_window.data_q CLK ) ( spare_doppler_1_reg CLK ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_gate_window.u_cell SCE ) ( u_gate_window.u_cell GATE ) ( spare_west_end_1_reg SCE ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_input.valid_q SCE ) ( u_window.data_q SCE ) ( spare_doppler_1_reg SCE ) + USE SIGNAL ;
    - smp_valid ( PIN smp_valid ) ( spare_west_end_1_nand2 B ) + USE SIGNAL ;
    - spare_west_end_1_low ( spare_west_end_1_tie LO ) ( spare_west_end_1_nand2 A ) ( spare_west_end_1_inv A ) ( spare_west_end_1_reg D ) + USE SIGNAL ;
    - spare_west_end_1_high ( spare_west_end_1_tie HI ) ( spare_west_end_1_nor2 A ) ( spare_west_end_1_nor2 B ) + USE SIGNAL ;
    - spare_west_end_1_inv_y ( spare_west_end_1_inv Y ) ( u_input.valid_q D ) + USE SIGNAL ;
    - spare_doppler_1_low ( spare_doppler_1_tie LO ) ( spare_doppler_1_buf A ) ( spare_doppler_1_reg D ) ( spare_doppler_1_mux2 A0 ) ( spare_doppler_1_mux2 A1 ) ( spare_doppler_1_mux2 S ) ( spare_doppler_1_a21oi A1 ) ( spare_doppler_1_a21oi A2 ) ( spare_doppler_1_a21oi B1 ) ( spare_doppler_1_o21ai A1 ) ( spare_doppler_1_o21ai A2 ) ( spare_doppler_1_o21ai B1 ) + USE SIGNAL ;
    - spare_doppler_1_high ( spare_doppler_1_tie HI ) ( spare_doppler_1_or2 A ) ( spare_doppler_1_or2 B ) + USE SIGNAL ;
    - scan_core_in[0] ( PIN scan_core_in[0] ) ( u_window.data_q SCD ) + USE SIGNAL ;
    - chain_1 ( u_window.data_q Q ) ( spare_doppler_1_reg SCD ) + USE SIGNAL ;
    - scan_core_out[0] ( PIN scan_core_out[0] ) ( spare_doppler_1_reg Q ) + USE SIGNAL ;
END NETS
END DESIGN

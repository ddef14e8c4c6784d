VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dph_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1000000 ) ;
ROW ROW_0 unithd 10120 46240 N DO 4000 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 952080 FS DO 4000 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
    - u_bank_0.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 649980 537000 ) N ;
    - u_bank_4.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 649980 46240 ) N ;
    - u_input.valid_q sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1340000 300000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + PLACED ( 1000000 1000000 ) N ;
    - scan_core_in[0] + NET scan_core_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -300 -300 ) ( 300 300 )
        + PLACED ( 0 500000 ) N ;
END PINS
NETS 2 ;
    - clk_core ( PIN clk_core ) ( u_input.valid_q CLK ) + USE SIGNAL ;
    - scan_core_in[0] ( PIN scan_core_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN

// Interrupt AND on an inverting test-mode select with no inverter after it

module dph_top (pclk, presetn, test_mode, apb_psel, apb_pwdata, irq);
 input pclk;
 input presetn;
 input test_mode;
 input apb_psel;
 input [3:0] apb_pwdata;
 output irq;

 // pclk tree, free-running feed and the flags gate
 wire clock_pclk_root_net;
 wire clock_pclk_feed_1_net;
 wire flags_clock;
 sky130_fd_sc_hd__clkbuf_16 clock_pclk_root (.A(pclk), .X(clock_pclk_root_net));
 sky130_fd_sc_hd__clkbuf_4 clock_pclk_feed_1 (.A(clock_pclk_root_net), .X(clock_pclk_feed_1_net));
 sky130_fd_sc_hd__sdlclkp_4 \u_regs.u_gate_flags.u_cell  (.CLK(clock_pclk_root_net), .GATE(apb_psel), .SCE(test_mode), .GCLK(flags_clock));

 // pclk reset synchroniser, test-mode select and reset tree
 wire release_high;
 wire release_first;
 wire release_second;
 wire reset_select;
 wire reset_tree;
 sky130_fd_sc_hd__conb_1 release_tie (.HI(release_high));
 sky130_fd_sc_hd__dfrtp_1 \u_reset_sync_pclk.release_first_q$_DFF_PN0_  (.CLK(clock_pclk_feed_1_net), .D(release_high), .RESET_B(presetn), .Q(release_first));
 sky130_fd_sc_hd__dfrtp_1 \u_reset_sync_pclk.release_second_q$_DFF_PN0_  (.CLK(clock_pclk_feed_1_net), .D(release_first), .RESET_B(presetn), .Q(release_second));
 sky130_fd_sc_hd__mux2i_4 reset_mux (.A0(release_second), .A1(presetn), .S(test_mode), .Y(reset_select));
 sky130_fd_sc_hd__buf_4 reset_tree_buffer (.A(reset_select), .X(reset_tree));

 // flags and mask registers and their OR
 wire flags_0;
 wire flags_1;
 wire mask_0;
 wire mask_1;
 wire irq_next;
 sky130_fd_sc_hd__dfrtp_1 \u_regs.flags_q[0]$_DFF_PP0_  (.CLK(flags_clock), .D(apb_pwdata[0]), .RESET_B(reset_tree), .Q(flags_0));
 sky130_fd_sc_hd__dfrtp_1 \u_regs.flags_q[1]$_DFF_PP0_  (.CLK(flags_clock), .D(apb_pwdata[1]), .RESET_B(reset_tree), .Q(flags_1));
 sky130_fd_sc_hd__dfrtp_1 \u_regs.irq_mask_q[0]$_DFF_PP0_  (.CLK(flags_clock), .D(apb_pwdata[2]), .RESET_B(reset_tree), .Q(mask_0));
 sky130_fd_sc_hd__dfrtp_1 \u_regs.irq_mask_q[1]$_DFF_PP0_  (.CLK(flags_clock), .D(apb_pwdata[3]), .RESET_B(reset_tree), .Q(mask_1));
 sky130_fd_sc_hd__a22o_1 irq_or (.A1(flags_0), .A2(mask_0), .B1(flags_1), .B2(mask_1), .X(irq_next));

 // interrupt register and its reset AND
 wire scan_low;
 wire irq_q;
 wire irq_and;
 sky130_fd_sc_hd__conb_1 scan_tie (.LO(scan_low));
 sky130_fd_sc_hd__sdfxtp_2 \u_regs.irq_q$_DFF_P_  (.CLK(clock_pclk_feed_1_net), .D(irq_next), .SCD(scan_low), .SCE(scan_low), .Q(irq_q));
 sky130_fd_sc_hd__and2_4 irq_reset_and (.A(irq_q), .B(reset_tree), .X(irq_and));

 // irq port
 wire irq_inverted;
 wire irq_restored;
 sky130_fd_sc_hd__inv_1 irq_inverter_1 (.A(irq_and), .Y(irq_inverted));
 sky130_fd_sc_hd__inv_1 irq_inverter_2 (.A(irq_inverted), .Y(irq_restored));
 sky130_fd_sc_hd__buf_1 output_irq (.A(irq_restored), .X(irq));
endmodule

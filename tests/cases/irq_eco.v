// Registered interrupt on spare cells

module dph_top (clk_core, rst_core_n, smp_i, smp_q, smp_valid, smp_trigger, scan_en, test_mode, scan_core_in,
    scan_core_out, pclk, presetn, apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, apb_prdata, apb_pready,
    apb_pslverr, irq, clk_fab, rst_fab_n, axis_tdata, axis_tvalid, axis_tready, axis_tlast, axis_tuser, scan_pclk_in,
    scan_pclk_out, scan_fab_in, scan_fab_out);
 input clk_core;
 input rst_core_n;
 input [11:0] smp_i;
 input [11:0] smp_q;
 input smp_valid;
 input smp_trigger;
 input scan_en;
 input test_mode;
 input [3:0] scan_core_in;
 output [3:0] scan_core_out;
 input pclk;
 input presetn;
 input [11:0] apb_paddr;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [31:0] apb_pwdata;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 output irq;
 input clk_fab;
 input rst_fab_n;
 output [63:0] axis_tdata;
 output axis_tvalid;
 input axis_tready;
 output axis_tlast;
 output axis_tuser;
 input scan_pclk_in;
 output scan_pclk_out;
 input scan_fab_in;
 output scan_fab_out;

 // clk_core chains
 sky130_fd_sc_hd__sdfxtp_1 core_0_flop (.CLK(clk_core), .D(smp_valid), .SCD(scan_core_in[0]), .SCE(scan_en), .Q(scan_core_out[0]));
 sky130_fd_sc_hd__sdfxtp_1 core_1_flop (.CLK(clk_core), .D(smp_valid), .SCD(scan_core_in[1]), .SCE(scan_en), .Q(scan_core_out[1]));
 sky130_fd_sc_hd__sdfxtp_1 core_2_flop (.CLK(clk_core), .D(smp_valid), .SCD(scan_core_in[2]), .SCE(scan_en), .Q(scan_core_out[2]));
 sky130_fd_sc_hd__sdfxtp_1 core_3_flop (.CLK(clk_core), .D(smp_valid), .SCD(scan_core_in[3]), .SCE(scan_en), .Q(scan_core_out[3]));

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
 sky130_fd_sc_hd__sdfrtp_1 \u_reset_sync_pclk.release_first_q$_DFF_PN0_  (.CLK(clock_pclk_feed_1_net), .D(release_high), .RESET_B(presetn), .SCD(scan_pclk_in), .SCE(scan_en), .Q(release_first));
 sky130_fd_sc_hd__sdfrtp_1 \u_reset_sync_pclk.release_second_q$_DFF_PN0_  (.CLK(clock_pclk_feed_1_net), .D(release_first), .RESET_B(presetn), .SCD(release_first), .SCE(scan_en), .Q(release_second));
 sky130_fd_sc_hd__mux2_2 reset_mux (.A0(release_second), .A1(presetn), .S(test_mode), .X(reset_select));
 sky130_fd_sc_hd__buf_4 reset_tree_buffer (.A(reset_select), .X(reset_tree));

 // flags and mask registers and their OR
 wire flags_0;
 wire flags_1;
 wire mask_0;
 wire mask_1;
 wire irq_next;
 sky130_fd_sc_hd__sdfrtp_1 \u_regs.flags_q[0]$_DFF_PP0_  (.CLK(flags_clock), .D(apb_pwdata[0]), .RESET_B(reset_tree), .SCD(release_second), .SCE(scan_en), .Q(flags_0));
 sky130_fd_sc_hd__sdfrtp_1 \u_regs.flags_q[1]$_DFF_PP0_  (.CLK(flags_clock), .D(apb_pwdata[1]), .RESET_B(reset_tree), .SCD(flags_0), .SCE(scan_en), .Q(flags_1));
 sky130_fd_sc_hd__sdfrtp_1 \u_regs.irq_mask_q[0]$_DFF_PP0_  (.CLK(flags_clock), .D(apb_pwdata[2]), .RESET_B(reset_tree), .SCD(flags_1), .SCE(scan_en), .Q(mask_0));
 sky130_fd_sc_hd__sdfrtp_1 \u_regs.irq_mask_q[1]$_DFF_PP0_  (.CLK(flags_clock), .D(apb_pwdata[3]), .RESET_B(reset_tree), .SCD(mask_0), .SCE(scan_en), .Q(mask_1));
 sky130_fd_sc_hd__a22o_1 irq_or (.A1(flags_0), .A2(mask_0), .B1(flags_1), .B2(mask_1), .X(irq_next));

 // plain pclk register ahead of the spare register on the chain
 sky130_fd_sc_hd__sdfrtp_1 \u_regs.ready_q$_DFF_PP0_  (.CLK(clock_pclk_feed_1_net), .D(apb_psel), .RESET_B(reset_tree), .SCD(mask_1), .SCE(scan_en), .Q(apb_pready));

 // east-end spare cluster: register and reset AND used, the rest tied
 wire spare_east_end_1_low;
 wire spare_east_end_1_high;
 wire irq_q;
 wire irq_and;
 sky130_fd_sc_hd__conb_1 spare_east_end_1_tie (.HI(spare_east_end_1_high), .LO(spare_east_end_1_low));
 sky130_fd_sc_hd__sdfxtp_1 spare_east_end_1_reg (.CLK(clock_pclk_feed_1_net), .D(irq_next), .SCD(apb_pready), .SCE(scan_en), .Q(irq_q));
 sky130_fd_sc_hd__mux2_2 spare_east_end_1_mux2 (.A0(spare_east_end_1_low), .A1(irq_q), .S(reset_tree), .X(irq_and));
 sky130_fd_sc_hd__nand2_2 spare_east_end_1_nand2 (.A(spare_east_end_1_low), .B(spare_east_end_1_low));
 sky130_fd_sc_hd__nor2_2 spare_east_end_1_nor2 (.A(spare_east_end_1_high), .B(spare_east_end_1_high));
 sky130_fd_sc_hd__buf_1 output_scan_pclk (.A(irq_q), .X(scan_pclk_out));

 // irq port through a buffer, an inverter pair and the output buffer
 wire irq_buffered;
 wire irq_inverted;
 wire irq_restored;
 sky130_fd_sc_hd__buf_1 irq_buffer (.A(irq_and), .X(irq_buffered));
 sky130_fd_sc_hd__inv_1 irq_inverter_1 (.A(irq_buffered), .Y(irq_inverted));
 sky130_fd_sc_hd__inv_1 irq_inverter_2 (.A(irq_inverted), .Y(irq_restored));
 sky130_fd_sc_hd__buf_1 output_irq (.A(irq_restored), .X(irq));

 // clk_fab chain behind its gate, with a free spare register
 wire fab_clock;
 wire fab_q0;
 wire fab_spare_q;
 wire spare_east_end_2_low;
 sky130_fd_sc_hd__sdlclkp_4 \u_gate_fab.u_cell  (.CLK(clk_fab), .GATE(axis_tready), .SCE(test_mode), .GCLK(fab_clock));
 sky130_fd_sc_hd__conb_1 spare_east_end_2_tie (.LO(spare_east_end_2_low));
 sky130_fd_sc_hd__sdfxtp_1 fab_flop0 (.CLK(fab_clock), .D(axis_tready), .SCD(scan_fab_in), .SCE(scan_en), .Q(fab_q0));
 sky130_fd_sc_hd__sdfxtp_1 spare_east_end_2_reg (.CLK(fab_clock), .D(spare_east_end_2_low), .SCD(fab_q0), .SCE(scan_en), .Q(fab_spare_q));
 sky130_fd_sc_hd__sdfxtp_1 fab_flop1 (.CLK(fab_clock), .D(axis_tready), .SCD(fab_spare_q), .SCE(scan_en), .Q(scan_fab_out));
endmodule

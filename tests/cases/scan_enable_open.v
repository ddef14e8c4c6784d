// Scan netlist with an open scan enable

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

 wire scan_enable_low;
 sky130_fd_sc_hd__conb_1 tie_low (.LO(scan_enable_low));
 wire core_0_q0;
 sky130_fd_sc_hd__sdfxtp_1 core_0_flop0 (.CLK(clk_core), .D(smp_valid), .SCD(scan_core_in[0]), .SCE(scan_en), .Q(core_0_q0));
 wire core_0_q1;
 sky130_fd_sc_hd__sdfxtp_1 core_0_flop1 (.CLK(clk_core), .D(smp_valid), .SCD(core_0_q0), .SCE(scan_en), .Q(core_0_q1));
 sky130_fd_sc_hd__sdfxtp_1 core_0_flop2 (.CLK(clk_core), .D(smp_valid), .SCD(core_0_q1), .SCE(scan_en), .Q(scan_core_out[0]));
 wire core_1_q0;
 sky130_fd_sc_hd__sdfxtp_1 core_1_flop0 (.CLK(clk_core), .D(smp_valid), .SCD(scan_core_in[1]), .SCE(scan_en), .Q(core_1_q0));
 wire core_1_q1;
 sky130_fd_sc_hd__sdfxtp_1 core_1_flop1 (.CLK(clk_core), .D(smp_valid), .SCD(core_1_q0), .SCE(scan_en), .Q(core_1_q1));
 sky130_fd_sc_hd__sdfxtp_1 core_1_flop2 (.CLK(clk_core), .D(smp_valid), .SCD(core_1_q1), .SCE(scan_en), .Q(scan_core_out[1]));
 wire core_2_q0;
 sky130_fd_sc_hd__sdfxtp_1 core_2_flop0 (.CLK(clk_core), .D(smp_valid), .SCD(scan_core_in[2]), .SCE(scan_en), .Q(core_2_q0));
 wire core_2_q1;
 sky130_fd_sc_hd__sdfxtp_1 core_2_flop1 (.CLK(clk_core), .D(smp_valid), .SCD(core_2_q0), .SCE(scan_en), .Q(core_2_q1));
 sky130_fd_sc_hd__sdfxtp_1 core_2_flop2 (.CLK(clk_core), .D(smp_valid), .SCD(core_2_q1), .SCE(scan_en), .Q(scan_core_out[2]));
 wire core_3_q0;
 sky130_fd_sc_hd__sdfxtp_1 core_3_flop0 (.CLK(clk_core), .D(smp_valid), .SCD(scan_core_in[3]), .SCE(scan_en), .Q(core_3_q0));
 wire core_3_q1;
 sky130_fd_sc_hd__sdfxtp_1 core_3_flop1 (.CLK(clk_core), .D(smp_valid), .SCD(core_3_q0), .SCE(scan_en), .Q(core_3_q1));
 sky130_fd_sc_hd__sdfxtp_1 core_3_flop2 (.CLK(clk_core), .D(smp_valid), .SCD(core_3_q1), .SCE(scan_en), .Q(scan_core_out[3]));
 wire pclk_q0;
 sky130_fd_sc_hd__sdfxtp_1 pclk_flop0 (.CLK(pclk), .D(smp_valid), .SCD(scan_pclk_in), .SCE(scan_en), .Q(pclk_q0));
 wire pclk_q1;
 sky130_fd_sc_hd__sdfxtp_1 pclk_flop1 (.CLK(pclk), .D(smp_valid), .SCD(pclk_q0), .SCE(scan_en), .Q(pclk_q1));
 sky130_fd_sc_hd__sdfxtp_1 pclk_flop2 (.CLK(pclk), .D(smp_valid), .SCD(pclk_q1), .SCE(scan_en), .Q(scan_pclk_out));
 wire fab_q0;
 sky130_fd_sc_hd__sdfxtp_1 fab_flop0 (.CLK(clk_fab), .D(smp_valid), .SCD(scan_fab_in), .SCE(scan_en), .Q(fab_q0));
 wire fab_q1;
 sky130_fd_sc_hd__sdfxtp_1 fab_flop1 (.CLK(clk_fab), .D(smp_valid), .SCD(fab_q0), .SCE(scan_enable_low), .Q(fab_q1));
 sky130_fd_sc_hd__sdfxtp_1 fab_flop2 (.CLK(clk_fab), .D(smp_valid), .SCD(fab_q1), .SCE(scan_en), .Q(scan_fab_out));
endmodule

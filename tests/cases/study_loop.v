// Timing study case: a two-flop loop, a flop that the loop feeds and a clock gate that the loop enables
module dph_top (clk, a, y);
  input clk;
  input a;
  output y;
  wire q1, q2, q3, n1, n2, gclk;
  sky130_fd_sc_hd__dfxtp_1 \u_peak.total[0]$_DFF_P_  (.CLK(clk), .D(n1), .Q(q1));
  sky130_fd_sc_hd__dfxtp_1 \u_peak.total[1]$_DFF_P_  (.CLK(clk), .D(q1), .Q(q2));
  sky130_fd_sc_hd__xor2_1 _1_ (.A(q2), .B(a), .X(n1));
  sky130_fd_sc_hd__inv_1 _2_ (.A(q2), .Y(n2));
  sky130_fd_sc_hd__sedfxtp_1 \u_peak.rest[0]$_DFFE_PP_  (.CLK(gclk), .D(n2), .DE(q1), .SCD(q2), .SCE(a), .Q(q3));
  sky130_fd_sc_hd__sdlclkp_1 \u_gate_peak.u_cell  (.CLK(clk), .GATE(q1), .SCE(a), .GCLK(gclk));
  sky130_fd_sc_hd__buf_1 _3_ (.A(q3), .X(y));
endmodule

// Clock gate with a same-cycle enable

module dph_clock_gate_direct (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // The cell's latch holds the enable while the clock is high, so an enable that settles within the cycle passes the
  // next edge, as a register's own enable would.
  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_mode),
    .GCLK (gated_clk)
  );

endmodule

// Regional clock gate with a root stage

module dph_clock_gate_rooted (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic test_mode,
  output logic gated_clk
);

  logic enable_q;
  logic root_clk;

  // Register the request beside the gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= request;
    end
  end

  // The root stage takes the same enable as the gate behind it, so both pass the same edges. The layout clones the
  // gate among its registers and puts the root stage ahead of the clones' buffers, which then stop while the gate is
  // off.
  sky130_fd_sc_hd__sdlclkp_4 u_cell_root (
    .CLK  (clk),
    .GATE (enable_q),
    .SCE  (test_mode),
    .GCLK (root_clk)
  );

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (root_clk),
    .GATE (enable_q),
    .SCE  (test_mode),
    .GCLK (gated_clk)
  );

endmodule

// Regional clock gate

module dph_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic test_mode,
  output logic gated_clk
);

  logic enable_q;

  // Register the request beside the gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= request;
    end
  end

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable_q),
    .SCE  (test_mode),
    .GCLK (gated_clk)
  );

endmodule

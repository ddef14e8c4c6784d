// Reset synchroniser

module dph_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic release_first_q;
  logic release_second_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_first_q <= 1'b0;
      release_second_q <= 1'b0;
    end else begin
      release_first_q <= 1'b1;
      release_second_q <= release_first_q;
    end
  end

  // Bypass in test mode so that scan controls the reset from its port
  assign rst_out_n = test_mode ? rst_in_n : release_second_q;

endmodule

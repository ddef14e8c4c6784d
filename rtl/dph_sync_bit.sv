// Two-stage synchroniser

module dph_sync_bit #(
  parameter int   WIDTH = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_first_q;
  logic [WIDTH-1:0] sync_second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first_q <= {WIDTH{RESET_VALUE}};
      sync_second_q <= {WIDTH{RESET_VALUE}};
    end else begin
      sync_first_q <= d;
      sync_second_q <= sync_first_q;
    end
  end

  assign q = sync_second_q;

endmodule

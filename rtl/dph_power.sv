// Doppler power

module dph_power (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [20:0] in_i,
  input  logic signed [20:0] in_q,

  output logic               out_lead,
  output logic               out_valid,
  output logic               out_first,
  output logic [40:0]        out_power,

  output logic               busy
);

  logic signed [9:0]  i_high;
  logic signed [11:0] i_low;
  logic signed [9:0]  q_high;
  logic signed [11:0] q_low;

  logic [18:0]        i_high_product;
  logic [21:0]        i_low_product;
  logic [18:0]        q_high_product;
  logic [21:0]        q_low_product;

  logic               part_valid;
  logic               part_first;
  logic [17:0]        i_high_square;
  logic signed [20:0] i_cross;
  logic [20:0]        i_low_square;
  logic [17:0]        q_high_square;
  logic signed [20:0] q_cross;
  logic [20:0]        q_low_square;

  logic [40:0]        i_sum;
  logic [40:0]        q_sum;

  logic               square_valid;
  logic               square_first;
  logic [39:0]        i_square;
  logic [39:0]        q_square;

  // split each part at bit 11
  assign i_high = in_i[20:11];
  assign i_low = {1'b0, in_i[10:0]};
  assign q_high = in_q[20:11];
  assign q_low = {1'b0, in_q[10:0]};

  // multiply the halves, leaving out bit 1 of each square, which is always zero
  assign i_high_product = i_high * i_high;
  assign i_low_product = i_low * i_low;
  assign q_high_product = q_high * q_high;
  assign q_low_product = q_low * q_low;

  always_ff @(posedge clk) begin
    i_high_square <= {i_high_product[18:2], i_high_product[0]};
    i_cross <= i_high * i_low;
    i_low_square <= {i_low_product[21:2], i_low_product[0]};
    q_high_square <= {q_high_product[18:2], q_high_product[0]};
    q_cross <= q_high * q_low;
    q_low_square <= {q_low_product[21:2], q_low_product[0]};
  end

  // add the partial products
  assign i_sum = {i_high_square[17:1], 1'b0, i_high_square[0], 22'd0} + {{8{i_cross[20]}}, i_cross, 12'd0} + {19'd0, i_low_square[20:1], 1'b0, i_low_square[0]};
  assign q_sum = {q_high_square[17:1], 1'b0, q_high_square[0], 22'd0} + {{8{q_cross[20]}}, q_cross, 12'd0} + {19'd0, q_low_square[20:1], 1'b0, q_low_square[0]};

  always_ff @(posedge clk) begin
    i_square <= {i_sum[40:2], i_sum[0]};
    q_square <= {q_sum[40:2], q_sum[0]};
  end

  // add the squares
  always_ff @(posedge clk) begin
    out_power <= {i_square[39:1], 1'b0, i_square[0]} + {q_square[39:1], 1'b0, q_square[0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_first <= 1'b0;
      square_valid <= 1'b0;
      square_first <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      part_valid <= in_valid;
      part_first <= in_valid & in_first;
      square_valid <= part_valid;
      square_first <= part_first;
      out_valid <= square_valid;
      out_first <= square_first;
    end
  end

  assign out_lead = square_valid;
  assign busy = part_valid | square_valid | out_valid;

endmodule

// Doppler window

module dph_window (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               coeff_load,
  input  logic [255:0]       coeff_values,
  input  logic               dc_exclude_value,
  output logic               dc_exclude,

  input  logic               in_lead,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [31:0]        in_data,

  output logic               out_lead,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,

  output logic               request
);

  logic [15:0]        coefficient [16];
  logic               dc_exclude_q;

  logic               sample_valid;
  logic               sample_first;
  logic [3:0]         sample_column;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  logic [15:0]        weight;
  logic signed [8:0]  weight_high;
  logic signed [8:0]  weight_low;

  logic               part_valid;
  logic               part_first;
  logic signed [23:0] i_high;
  logic signed [15:0] i_low;
  logic signed [23:0] q_high;
  logic signed [15:0] q_low;

  logic signed [23:0] i_low_product;
  logic signed [23:0] q_low_product;

  logic signed [23:0] product_i;
  logic signed [23:0] product_q;

  // Load the coefficient copies and the peak picker's DC exclusion, which sits here beside its loads rather than with
  // the sequencer's copies at the west end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 16; n++) begin
        coefficient[n] <= 16'hffff;
      end
      dc_exclude_q <= 1'b0;
    end else if (coeff_load) begin
      for (int n = 0; n < 16; n++) begin
        coefficient[n] <= coeff_values[16*n +: 16];
      end
      dc_exclude_q <= dc_exclude_value;
    end
  end

  assign dc_exclude = dc_exclude_q;

  // capture the end of the read chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_column <= 4'd0;
    end else begin
      sample_valid <= in_valid;
      sample_first <= in_valid & in_first;
      if (in_valid) begin
        sample_column <= in_first ? 4'd0 : sample_column + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= in_data[15:0];
    sample_q <= in_data[31:16];
  end

  // select the column's coefficient
  assign weight = coefficient[sample_column];
  assign weight_high = {1'b0, weight[15:8]};
  assign weight_low = {1'b0, weight[7:0]};

  // Keep the low product from bit 8 up. Its low byte meets only zeros of the high product, so it never carries.
  assign i_low_product = sample_i * weight_low;
  assign q_low_product = sample_q * weight_low;

  always_ff @(posedge clk) begin
    i_high <= sample_i * weight_high;
    q_high <= sample_q * weight_high;
    i_low <= i_low_product[23:8];
    q_low <= q_low_product[23:8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_first <= 1'b0;
    end else begin
      part_valid <= sample_valid;
      part_first <= sample_first;
    end
  end

  // add the partial products
  assign product_i = i_high + {{8{i_low[15]}}, i_low};
  assign product_q = q_high + {{8{q_low[15]}}, q_low};

  always_ff @(posedge clk) begin
    out_i <= product_i[23:8];
    out_q <= product_q[23:8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= part_valid;
      out_first <= part_first;
    end
  end

  assign out_lead = part_valid;
  assign request = in_lead | in_valid | sample_valid | part_valid | out_valid;

endmodule

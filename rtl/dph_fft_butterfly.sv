// FFT butterfly stage

module dph_fft_butterfly #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 16,
  parameter bit TURN_INPUT = 1'b0,
  parameter bit TURN_DIFFERENCE = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic [3:0]              in_index,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,

  output logic                    lead,
  output logic                    out_valid,
  output logic [3:0]              out_index,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im,
  output logic                    busy
);

  localparam int SPAN = $clog2(DEPTH);

  logic                  delay_valid [DEPTH];
  logic [3:0]            delay_index [DEPTH];
  logic signed [WIDTH:0] delay_re [DEPTH];
  logic signed [WIDTH:0] delay_im [DEPTH];

  logic                  head_valid;
  logic [3:0]            head_index;
  logic signed [WIDTH:0] head_re;
  logic signed [WIDTH:0] head_im;

  logic                  butterfly;
  logic                  turn_input;
  logic                  turn_difference;
  logic signed [WIDTH:0] input_re;
  logic signed [WIDTH:0] input_im;
  logic signed [WIDTH:0] partner_re;
  logic signed [WIDTH:0] partner_im;
  logic signed [WIDTH:0] sum_re;
  logic signed [WIDTH:0] sum_im;
  logic signed [WIDTH:0] minuend_re;
  logic signed [WIDTH:0] minuend_im;
  logic signed [WIDTH:0] subtrahend_re;
  logic signed [WIDTH:0] subtrahend_im;
  logic signed [WIDTH:0] difference_re;
  logic signed [WIDTH:0] difference_im;
  logic                  valid_any;

  assign head_valid = delay_valid[DEPTH-1];
  assign head_index = delay_index[DEPTH-1];
  assign head_re = delay_re[DEPTH-1];
  assign head_im = delay_im[DEPTH-1];

  // Choose the mode from the index that comes with the sample, so that a gap between bins changes nothing.
  assign butterfly = in_valid & in_index[SPAN];

  assign input_re = {in_re[WIDTH-1], in_re};
  assign input_im = {in_im[WIDTH-1], in_im};

  // turn the late input by -j
  if (TURN_INPUT) begin : g_turn_input
    assign turn_input = in_index[SPAN+1];
  end else begin : g_plain_input
    assign turn_input = 1'b0;
  end

  assign partner_re = turn_input ? input_im : input_re;
  assign partner_im = turn_input ? input_re : input_im;

  // add the pair
  assign sum_re = head_re + partner_re;
  assign sum_im = head_im + (partner_im ^ {(WIDTH+1){turn_input}}) + (WIDTH+1)'(turn_input);

  // turn the difference by -j
  if (TURN_DIFFERENCE) begin : g_turn_difference
    assign turn_difference = in_index[0];
  end else begin : g_plain_difference
    assign turn_difference = 1'b0;
  end

  assign minuend_re = turn_difference ? head_im : head_re;
  assign subtrahend_re = turn_difference ? partner_im : partner_re;
  assign minuend_im = turn_difference ? partner_re : head_im;
  assign subtrahend_im = turn_difference ? head_re : partner_im;

  // subtract the pair
  assign difference_re = minuend_re - subtrahend_re;
  assign difference_im = minuend_im + (subtrahend_im ^ {(WIDTH+1){!turn_input}}) + (WIDTH+1)'(!turn_input);

  // shift the valid bits, checking that every late sample meets its partner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        delay_valid[k] <= 1'b0;
      end
    end else begin
      assert (!butterfly || (head_valid && (head_index == (in_index ^ 4'(DEPTH)))));
      delay_valid[0] <= in_valid;
      for (int k = 1; k < DEPTH; k++) begin
        delay_valid[k] <= delay_valid[k-1];
      end
    end
  end

  // shift the data, differences in place of the second half
  always_ff @(posedge clk) begin
    delay_index[0] <= in_index;
    delay_re[0] <= butterfly ? difference_re : input_re;
    delay_im[0] <= butterfly ? difference_im : input_im;
    for (int k = 1; k < DEPTH; k++) begin
      delay_index[k] <= delay_index[k-1];
      delay_re[k] <= delay_re[k-1];
      delay_im[k] <= delay_im[k-1];
    end
  end

  // register the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_index <= head_index;
    out_re <= butterfly ? sum_re : head_re;
    out_im <= butterfly ? sum_im : head_im;
  end

  // collect the request terms
  always_comb begin
    valid_any = out_valid;
    for (int k = 0; k < DEPTH; k++) begin
      valid_any = valid_any | delay_valid[k];
    end
  end

  assign lead = head_valid;
  assign busy = valid_any;

endmodule

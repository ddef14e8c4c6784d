// Doppler FFT

module dph_fft #(
  parameter int DOPPLER_CMULT = 2
) (
  input  logic               clk_a,
  input  logic               clk_b,
  input  logic               rst_n,

  input  logic               in_lead,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,

  output logic               out_lead,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [20:0] out_i,
  output logic signed [20:0] out_q,

  output logic               request_a,
  output logic               request_b
);

  logic [3:0] sample_count;
  logic [3:0] in_index;

  logic               stage1_valid;
  logic [3:0]         stage1_index;
  logic signed [16:0] stage1_re;
  logic signed [16:0] stage1_im;
  logic               stage1_busy;

  logic               stage2_lead;
  logic               stage2_valid;
  logic [3:0]         stage2_index;
  logic signed [18:0] stage2_re;
  logic signed [18:0] stage2_im;
  logic               stage2_busy;

  logic               stage3_valid;
  logic [3:0]         stage3_index;
  logic signed [19:0] stage3_re;
  logic signed [19:0] stage3_im;
  logic               stage3_busy;

  logic [3:0]         out_index;
  logic               stage4_busy;

  // count the sample index
  assign in_index = in_first ? 4'd0 : sample_count;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 4'd0;
    end else if (in_valid) begin
      sample_count <= in_index + 4'd1;
    end
  end

  // add x[n] and x[n+8]
  dph_fft_butterfly #(
    .DEPTH(8),
    .WIDTH(16)
  ) u_stage1 (
    .clk(clk_a),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_index(in_index),
    .in_re(in_i),
    .in_im(in_q),
    .lead(),
    .out_valid(stage1_valid),
    .out_index(stage1_index),
    .out_re(stage1_re),
    .out_im(stage1_im),
    .busy(stage1_busy)
  );

  if (DOPPLER_CMULT == 2) begin : g_radix2
    logic               rotate1_valid;
    logic [3:0]         rotate1_index;
    logic signed [17:0] rotate1_re;
    logic signed [17:0] rotate1_im;
    logic               rotate1_busy;

    logic               butterfly2_valid;
    logic [3:0]         butterfly2_index;
    logic signed [18:0] butterfly2_re;
    logic signed [18:0] butterfly2_im;
    logic               butterfly2_busy;

    logic               rotate2_busy;

    // rotate stage 1 by W^n
    dph_fft_multiplier #(
      .WIDTH(17),
      .OUT_WIDTH(18),
      .SCHEDULE(0)
    ) u_rotate1 (
      .clk(clk_a),
      .rst_n(rst_n),
      .in_valid(stage1_valid),
      .in_index(stage1_index),
      .in_re(stage1_re),
      .in_im(stage1_im),
      .lead(),
      .out_valid(rotate1_valid),
      .out_index(rotate1_index),
      .out_re(rotate1_re),
      .out_im(rotate1_im),
      .busy(rotate1_busy)
    );

    // add A[n] and A[n+4]
    dph_fft_butterfly #(
      .DEPTH(4),
      .WIDTH(18)
    ) u_stage2 (
      .clk(clk_a),
      .rst_n(rst_n),
      .in_valid(rotate1_valid),
      .in_index(rotate1_index),
      .in_re(rotate1_re),
      .in_im(rotate1_im),
      .lead(),
      .out_valid(butterfly2_valid),
      .out_index(butterfly2_index),
      .out_re(butterfly2_re),
      .out_im(butterfly2_im),
      .busy(butterfly2_busy)
    );

    // rotate stage 2 by W^2n
    dph_fft_multiplier #(
      .WIDTH(19),
      .OUT_WIDTH(19),
      .SCHEDULE(1)
    ) u_rotate2 (
      .clk(clk_a),
      .rst_n(rst_n),
      .in_valid(butterfly2_valid),
      .in_index(butterfly2_index),
      .in_re(butterfly2_re),
      .in_im(butterfly2_im),
      .lead(stage2_lead),
      .out_valid(stage2_valid),
      .out_index(stage2_index),
      .out_re(stage2_re),
      .out_im(stage2_im),
      .busy(rotate2_busy)
    );

    assign stage2_busy = rotate1_busy | butterfly2_busy | rotate2_busy;

    // add B[n] and B[n+2], turning odd differences by -j
    dph_fft_butterfly #(
      .DEPTH(2),
      .WIDTH(19),
      .TURN_DIFFERENCE(1'b1)
    ) u_stage3 (
      .clk(clk_b),
      .rst_n(rst_n),
      .in_valid(stage2_valid),
      .in_index(stage2_index),
      .in_re(stage2_re),
      .in_im(stage2_im),
      .lead(),
      .out_valid(stage3_valid),
      .out_index(stage3_index),
      .out_re(stage3_re),
      .out_im(stage3_im),
      .busy(stage3_busy)
    );

    // add C[p] and C[p+1]
    dph_fft_butterfly #(
      .DEPTH(1),
      .WIDTH(20)
    ) u_stage4 (
      .clk(clk_b),
      .rst_n(rst_n),
      .in_valid(stage3_valid),
      .in_index(stage3_index),
      .in_re(stage3_re),
      .in_im(stage3_im),
      .lead(out_lead),
      .out_valid(out_valid),
      .out_index(out_index),
      .out_re(out_i),
      .out_im(out_q),
      .busy(stage4_busy)
    );
  end else begin : g_radix22
    logic               butterfly2_valid;
    logic [3:0]         butterfly2_index;
    logic signed [17:0] butterfly2_re;
    logic signed [17:0] butterfly2_im;
    logic               butterfly2_busy;

    logic               rotate2_busy;

    // add A[n] and A[n+4], turning the upper half by -j
    dph_fft_butterfly #(
      .DEPTH(4),
      .WIDTH(17),
      .TURN_INPUT(1'b1)
    ) u_stage2 (
      .clk(clk_a),
      .rst_n(rst_n),
      .in_valid(stage1_valid),
      .in_index(stage1_index),
      .in_re(stage1_re),
      .in_im(stage1_im),
      .lead(),
      .out_valid(butterfly2_valid),
      .out_index(butterfly2_index),
      .out_re(butterfly2_re),
      .out_im(butterfly2_im),
      .busy(butterfly2_busy)
    );

    // rotate stage 2 by W^(n3 (k1 + 2 k2))
    dph_fft_multiplier #(
      .WIDTH(18),
      .OUT_WIDTH(19),
      .SCHEDULE(2)
    ) u_rotate2 (
      .clk(clk_a),
      .rst_n(rst_n),
      .in_valid(butterfly2_valid),
      .in_index(butterfly2_index),
      .in_re(butterfly2_re),
      .in_im(butterfly2_im),
      .lead(stage2_lead),
      .out_valid(stage2_valid),
      .out_index(stage2_index),
      .out_re(stage2_re),
      .out_im(stage2_im),
      .busy(rotate2_busy)
    );

    assign stage2_busy = butterfly2_busy | rotate2_busy;

    // add B[n] and B[n+2]
    dph_fft_butterfly #(
      .DEPTH(2),
      .WIDTH(19)
    ) u_stage3 (
      .clk(clk_b),
      .rst_n(rst_n),
      .in_valid(stage2_valid),
      .in_index(stage2_index),
      .in_re(stage2_re),
      .in_im(stage2_im),
      .lead(),
      .out_valid(stage3_valid),
      .out_index(stage3_index),
      .out_re(stage3_re),
      .out_im(stage3_im),
      .busy(stage3_busy)
    );

    // add C[p] and C[p+1], turning odd pairs by -j
    dph_fft_butterfly #(
      .DEPTH(1),
      .WIDTH(20),
      .TURN_INPUT(1'b1)
    ) u_stage4 (
      .clk(clk_b),
      .rst_n(rst_n),
      .in_valid(stage3_valid),
      .in_index(stage3_index),
      .in_re(stage3_re),
      .in_im(stage3_im),
      .lead(out_lead),
      .out_valid(out_valid),
      .out_index(out_index),
      .out_re(out_i),
      .out_im(out_q),
      .busy(stage4_busy)
    );
  end

  assign out_first = out_valid & (out_index == 4'd0);

  // request the fft_a and fft_b gates
  assign request_a = in_lead | in_valid | stage1_busy | stage2_busy;
  assign request_b = stage2_lead | stage2_valid | stage3_busy | stage4_busy;

endmodule

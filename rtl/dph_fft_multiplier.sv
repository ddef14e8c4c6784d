// FFT twiddle multiplier

module dph_fft_multiplier #(
  parameter int WIDTH = 17,
  parameter int OUT_WIDTH = 18,
  parameter int SCHEDULE = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        in_valid,
  input  logic [3:0]                  in_index,
  input  logic signed [WIDTH-1:0]     in_re,
  input  logic signed [WIDTH-1:0]     in_im,

  output logic                        lead,
  output logic                        out_valid,
  output logic [3:0]                  out_index,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im,
  output logic                        busy
);

  // map the output index to the twiddle power
  function automatic int power_of(input int index);
    case (SCHEDULE)
      0: return (index >= 8) ? index - 8 : 0;
      1: return ((index % 8) >= 4) ? 2 * (index % 4) : 0;
      default: return (index % 4) * (index / 8 + 2 * ((index / 4) % 2));
    endcase
  endfunction

  // tabulate W^m = cosine - j sine
  function automatic int cosine_of(input int m);
    case (m)
      0: return 16384;
      1: return 15137;
      2: return 11585;
      3: return 6270;
      4: return 0;
      5: return -6270;
      6: return -11585;
      7: return -15137;
      8: return -16384;
      9: return -15137;
      10: return -11585;
      11: return -6270;
      12: return 0;
      13: return 6270;
      14: return 11585;
      default: return 15137;
    endcase
  endfunction

  function automatic int sine_of(input int m);
    return cosine_of((m + 12) % 16);
  endfunction

  // Size each partial product from the coefficients that the schedule uses, so that no register holds a copy of its sign.
  function automatic int product_bits(input bit use_sine, input bit high);
    int least;
    int most;
    int coefficient;
    int bits;
    least = 0;
    most = 0;
    for (int index = 0; index < 16; index++) begin
      coefficient = use_sine ? sine_of(power_of(index)) : cosine_of(power_of(index));
      coefficient = high ? (coefficient >>> 8) : (coefficient & 255);
      least = (coefficient * (-(1 << (WIDTH - 1))) < least) ? coefficient * (-(1 << (WIDTH - 1))) : least;
      least = (coefficient * ((1 << (WIDTH - 1)) - 1) < least) ? coefficient * ((1 << (WIDTH - 1)) - 1) : least;
      most = (coefficient * (-(1 << (WIDTH - 1))) > most) ? coefficient * (-(1 << (WIDTH - 1))) : most;
      most = (coefficient * ((1 << (WIDTH - 1)) - 1) > most) ? coefficient * ((1 << (WIDTH - 1)) - 1) : most;
    end
    bits = 1;
    while ((least < -(1 << (bits - 1))) || (most > (1 << (bits - 1)) - 1)) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int SUM_WIDTH = OUT_WIDTH + 14;
  localparam int COSINE_HIGH = (product_bits(1'b0, 1'b1) < SUM_WIDTH - 8) ? product_bits(1'b0, 1'b1) : SUM_WIDTH - 8;
  localparam int SINE_HIGH = (product_bits(1'b1, 1'b1) < SUM_WIDTH - 8) ? product_bits(1'b1, 1'b1) : SUM_WIDTH - 8;
  localparam int COSINE_LOW = product_bits(1'b0, 1'b0);
  localparam int SINE_LOW = product_bits(1'b1, 1'b0);
  localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(8192);

  logic signed [15:0]       cosine;
  logic signed [15:0]       sine;
  logic signed [7:0]        cosine_high;
  logic signed [8:0]        cosine_low;
  logic signed [7:0]        sine_high;
  logic signed [8:0]        sine_low;

  logic                     part_valid;
  logic [3:0]               part_index;
  logic signed [COSINE_HIGH-1:0] re_cosine_high;
  logic signed [COSINE_LOW-1:0]  re_cosine_low;
  logic signed [SINE_HIGH-1:0]   re_sine_high;
  logic signed [SINE_LOW-1:0]    re_sine_low;
  logic signed [COSINE_HIGH-1:0] im_cosine_high;
  logic signed [COSINE_LOW-1:0]  im_cosine_low;
  logic signed [SINE_HIGH-1:0]   im_sine_high;
  logic signed [SINE_LOW-1:0]    im_sine_low;

  logic signed [SUM_WIDTH-1:0] re_cosine;
  logic signed [SUM_WIDTH-1:0] re_sine;
  logic signed [SUM_WIDTH-1:0] im_cosine;
  logic signed [SUM_WIDTH-1:0] im_sine;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  // look up the twiddle
  always_comb begin
    cosine = 16'sd0;
    sine = 16'sd0;
    for (int index = 0; index < 16; index++) begin
      if (in_index == 4'(index)) begin
        cosine = 16'(cosine_of(power_of(index)));
        sine = 16'(sine_of(power_of(index)));
      end
    end
  end

  // split the coefficients into bytes
  assign cosine_high = cosine[15:8];
  assign cosine_low = {1'b0, cosine[7:0]};
  assign sine_high = sine[15:8];
  assign sine_low = {1'b0, sine[7:0]};

  // multiply by each byte
  always_ff @(posedge clk) begin
    part_index <= in_index;
    re_cosine_high <= in_re * cosine_high;
    re_cosine_low <= in_re * cosine_low;
    re_sine_high <= in_re * sine_high;
    re_sine_low <= in_re * sine_low;
    im_cosine_high <= in_im * cosine_high;
    im_cosine_low <= in_im * cosine_low;
    im_sine_high <= in_im * sine_high;
    im_sine_low <= in_im * sine_low;
  end

  // join the partial products
  assign re_cosine = {{(SUM_WIDTH-8-COSINE_HIGH){re_cosine_high[COSINE_HIGH-1]}}, re_cosine_high, 8'd0} + {{(SUM_WIDTH-COSINE_LOW){re_cosine_low[COSINE_LOW-1]}}, re_cosine_low};
  assign re_sine = {{(SUM_WIDTH-8-SINE_HIGH){re_sine_high[SINE_HIGH-1]}}, re_sine_high, 8'd0} + {{(SUM_WIDTH-SINE_LOW){re_sine_low[SINE_LOW-1]}}, re_sine_low};
  assign im_cosine = {{(SUM_WIDTH-8-COSINE_HIGH){im_cosine_high[COSINE_HIGH-1]}}, im_cosine_high, 8'd0} + {{(SUM_WIDTH-COSINE_LOW){im_cosine_low[COSINE_LOW-1]}}, im_cosine_low};
  assign im_sine = {{(SUM_WIDTH-8-SINE_HIGH){im_sine_high[SINE_HIGH-1]}}, im_sine_high, 8'd0} + {{(SUM_WIDTH-SINE_LOW){im_sine_low[SINE_LOW-1]}}, im_sine_low};

  // add, round and cut at bit 14
  assign sum_re = re_cosine + im_sine + HALF;
  assign sum_im = im_cosine - re_sine + HALF;

  always_ff @(posedge clk) begin
    out_index <= part_index;
    out_re <= sum_re[SUM_WIDTH-1:14];
    out_im <= sum_im[SUM_WIDTH-1:14];
  end

  // pipeline the valid bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      part_valid <= in_valid;
      out_valid <= part_valid;
    end
  end

  assign lead = part_valid;
  assign busy = part_valid | out_valid;

endmodule

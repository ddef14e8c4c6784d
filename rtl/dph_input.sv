// Sample input registers

module dph_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_valid,
  input  logic        smp_trigger,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic        sample_valid,
  output logic        trigger_rise
);

  logic [11:0] input_i_q;
  logic [11:0] input_q_q;
  logic        input_valid_q;
  logic        trigger_q;
  logic [11:0] delay_i_q;
  logic [11:0] delay_q_q;
  logic        delay_valid_q;
  logic        trigger_previous_q;

  // Register the samples at the pins
  always_ff @(posedge clk) begin
    input_i_q <= smp_i;
    input_q_q <= smp_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      trigger_q <= 1'b0;
    end else begin
      input_valid_q <= smp_valid;
      trigger_q <= smp_trigger;
    end
  end

  // Delay the samples by one edge
  // The presum clock passes its first edge two edges after the trigger,
  // so bin 0 must wait here for it.
  always_ff @(posedge clk) begin
    delay_i_q <= input_i_q;
    delay_q_q <= input_q_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid_q <= 1'b0;
      trigger_previous_q <= 1'b0;
    end else begin
      delay_valid_q <= input_valid_q;
      trigger_previous_q <= trigger_q;
    end
  end

  assign sample_i = delay_i_q;
  assign sample_q = delay_q_q;
  assign sample_valid = delay_valid_q;
  assign trigger_rise = trigger_q & ~trigger_previous_q;

endmodule

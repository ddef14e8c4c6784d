// Doppler peak picker

module dph_peak (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dc_exclude,

  input  logic        fft_lead,
  input  logic        fft_valid,
  input  logic        power_busy,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [40:0] in_power,

  output logic        result_lead,
  output logic        result_valid,
  output logic [55:0] result_data,

  output logic        request
);

  // reverse the index bits
  function automatic logic [3:0] reverse(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // convert to the 13-bit float
  function automatic logic [12:0] to_float(input logic [40:0] value);
    logic [4:0] exponent;
    logic [7:0] mantissa;
    exponent = 5'd0;
    for (int b = 8; b < 39; b++) begin
      if (value[b]) begin
        exponent = 5'(b - 7);
      end
    end
    mantissa = 8'(value >> exponent);
    if (value[40:39] != 2'b00) begin
      return 13'h1fff;
    end
    return {exponent, mantissa};
  endfunction

  logic        sample_valid;
  logic [3:0]  sample_index;
  logic [40:0] sample_power;
  logic [44:0] sample_key;

  logic        held_valid;
  logic [3:0]  held_index;
  logic [40:0] held_power;
  logic [44:0] held_key;
  logic        above_best;
  logic        above_held;
  logic [3:0]  held_doppler;
  logic        take;

  logic        best_from_held;
  logic [40:0] best_power;
  logic [3:0]  best_doppler;
  logic [44:0] best_key;

  logic [40:0] store [16];
  logic [44:0] total;
  logic        finish;

  logic [3:0]  step;
  logic        active;
  logic [3:0]  lower_arrival;
  logic [3:0]  upper_arrival;
  logic        upper_first;
  logic [3:0]  first_arrival;
  logic [3:0]  second_arrival;
  logic [3:0]  second_position;
  logic        first_upper;
  logic [3:0]  read_address;
  logic [40:0] read_power;
  logic [40:0] neighbour_first;
  logic [40:0] neighbour_second;
  logic [44:0] rest;

  logic [47:0] dividend;
  logic [3:0]  remainder;
  logic [7:0]  digit_value;
  logic [3:0]  quotient_digit;
  logic [3:0]  remainder_next;
  logic [44:0] noise_sum;

  logic [40:0] float_input;
  logic [12:0] float_output;

  // register the input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_index <= 4'd0;
    end else begin
      sample_valid <= in_valid;
      if (in_valid) begin
        sample_index <= in_first ? 4'd0 : sample_index + 4'd1;
      end
    end
  end

  // zero the excluded DC power
  always_ff @(posedge clk) begin
    sample_power <= (dc_exclude & in_first) ? 41'd0 : in_power;
  end

  // rank by power, then by the lower Doppler index
  assign sample_key = {sample_power, ~reverse(sample_index)};
  assign held_key = {held_power, ~reverse(held_index)};
  assign best_key = {best_power, ~best_doppler};

  // Compare each sample with the maximum of two samples before and with the sample before, since the
  // maximum of one sample before is still being chosen.
  always_ff @(posedge clk) begin
    held_index <= sample_index;
    held_power <= sample_power;
    above_best <= sample_key > best_key;
    above_held <= sample_key > held_key;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= sample_valid;
    end
  end

  // Take the new maximum. With the DC bin excluded, index 1 (k = 8) is taken whatever its power, so that the
  // zeroed DC bin can never win a tie.
  assign take = (held_index == 4'd0) | (dc_exclude & (held_index == 4'd1)) | (best_from_held ? above_held : above_best);
  assign held_doppler = reverse(held_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_from_held <= 1'b0;
      finish <= 1'b0;
    end else begin
      if (held_valid) begin
        best_from_held <= take;
      end
      finish <= held_valid & (held_index == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid & take) begin
      best_power <= held_power;
      best_doppler <= held_doppler;
    end
  end

  // Shift the powers at every edge. Arrival i then sits at place 15 - i in the finish cycle, and no write enable
  // is needed.
  always_ff @(posedge clk) begin
    store[0] <= held_power;
    for (int k = 1; k < 16; k++) begin
      store[k] <= store[k-1];
    end
  end

  // add up the bin
  always_ff @(posedge clk) begin
    if (held_valid) begin
      total <= (held_index == 4'd0) ? 45'(held_power) : total + 45'(held_power);
    end
  end

  // count the result steps, checking that no bin finishes during the steps of the bin before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
    end else if (finish) begin
      assert (!active);
      step <= 4'd1;
    end else if (active) begin
      step <= step + 4'd1;
    end
  end

  assign active = (step != 4'd0);

  // Read the neighbour that arrived first in the finish cycle, because it leaves the line at the next edge.
  assign lower_arrival = reverse(best_doppler - 4'd1);
  assign upper_arrival = reverse(best_doppler + 4'd1);
  assign upper_first = (best_doppler == 4'd15);
  assign first_arrival = upper_first ? upper_arrival : lower_arrival;
  assign second_arrival = upper_first ? lower_arrival : upper_arrival;

  // read the neighbours
  assign read_address = finish ? ~first_arrival : second_position;
  assign read_power = store[read_address];

  always_ff @(posedge clk) begin
    if (finish) begin
      neighbour_first <= read_power;
      second_position <= 4'd0 - second_arrival;
      first_upper <= upper_first;
      rest <= total - 45'(best_power);
    end
    if (step == 4'd1) begin
      neighbour_second <= read_power;
    end
  end

  // divide the noise sum by 13, one hexadecimal digit a step
  assign noise_sum = rest - 45'(neighbour_first) - 45'(neighbour_second);
  assign digit_value = {remainder, dividend[47:44]};
  assign quotient_digit = 4'(digit_value / 8'd13);
  assign remainder_next = 4'(digit_value % 8'd13);

  always_ff @(posedge clk) begin
    if (step == 4'd2) begin
      dividend <= {3'd0, noise_sum};
      remainder <= 4'd0;
    end else if ((step > 4'd2) & (step < 4'd15)) begin
      dividend <= {dividend[43:0], quotient_digit};
      remainder <= remainder_next;
    end
  end

  // share one float converter
  always_comb begin
    if (finish) begin
      float_input = best_power;
    end else if (step == 4'd2) begin
      float_input = neighbour_first;
    end else if (step == 4'd3) begin
      float_input = neighbour_second;
    end else begin
      float_input = dividend[40:0];
    end
  end

  assign float_output = to_float(float_input);

  // assemble the result
  always_ff @(posedge clk) begin
    if (finish) begin
      result_data[55:52] <= best_doppler;
      result_data[51:39] <= float_output;
    end
    if ((step == 4'd2) & !first_upper) begin
      result_data[38:26] <= float_output;
    end
    if ((step == 4'd2) & first_upper) begin
      result_data[25:13] <= float_output;
    end
    if ((step == 4'd3) & !first_upper) begin
      result_data[25:13] <= float_output;
    end
    if ((step == 4'd3) & first_upper) begin
      result_data[38:26] <= float_output;
    end
    if (step == 4'd15) begin
      result_data[12:0] <= float_output;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_lead <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_lead <= (step == 4'd14);
      result_valid <= (step == 4'd15);
    end
  end

  // request the peak gate
  assign request = fft_lead | fft_valid | power_busy | in_valid | sample_valid | held_valid | finish | active | result_lead | result_valid;

endmodule

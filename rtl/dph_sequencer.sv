// Trigger, window and shot sequencer

module dph_sequencer (
  input  logic       clk,
  input  logic       clk_presum,
  input  logic       rst_n,
  input  logic       trigger_rise,
  input  logic       sample_valid,
  input  logic       run_enable,
  input  logic       config_load,
  input  logic       sequence_clear,
  input  logic [8:0] window_length_value,
  input  logic       presum_16_value,
  input  logic       event_collect,
  output logic       request,
  output logic       busy,
  output logic       partial,
  output logic       bin_valid,
  output logic [7:0] bin,
  output logic       shot_first,
  output logic       shot_last,
  output logic [3:0] column,
  output logic [8:0] window_length,
  output logic       events_pending,
  output logic [1:0] invalid_count,
  output logic [1:0] ignored_count
);

  logic       busy_q;
  logic       start_q;
  logic [8:0] length_q;
  logic       presum_16_q;
  logic [3:0] shot_q;
  logic [3:0] column_q;
  logic       bin_valid_q;
  logic       bin_valid_delay_q;
  logic [7:0] bin_q;
  logic       window_first_q;
  logic       window_last_q;
  logic [3:0] window_column_q;
  logic [1:0] invalid_count_q;
  logic [1:0] ignored_count_q;

  logic       window_open;
  logic       accept;
  logic       ignored;
  logic       bin_last;
  logic       shot_final;
  logic       taking;
  logic       invalid;
  logic [1:0] invalid_base;
  logic [1:0] ignored_base;

  // Judge the trigger against the open window
  // The window closes for triggers at the edge of bin L - 1, so a trigger
  // one edge later is accepted while bin L - 1 is still in stage 1.
  assign window_open = start_q | (bin_valid_q & (({1'b0, bin_q} + 9'd2) < length_q));
  assign accept = trigger_rise & run_enable & ~window_open;
  assign ignored = trigger_rise & run_enable & window_open;

  // Hold busy until the last write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      busy_q <= accept | start_q | bin_valid_q | bin_valid_delay_q;
      start_q <= accept;
    end
  end

  // Request the presum clock
  assign request = accept | busy_q | events_pending;

  // Load the configuration copies
  always_ff @(posedge clk_presum or negedge rst_n) begin
    if (!rst_n) begin
      length_q <= 9'd256;
      presum_16_q <= 1'b1;
    end else if (config_load) begin
      length_q <= window_length_value;
      presum_16_q <= presum_16_value;
    end
  end

  // Count shots and columns
  assign shot_final = presum_16_q ? (shot_q == 4'd15) : (shot_q == 4'd7);

  always_ff @(posedge clk_presum or negedge rst_n) begin
    if (!rst_n) begin
      shot_q <= 4'd0;
      column_q <= 4'd0;
    end else if (sequence_clear) begin
      shot_q <= 4'd0;
      column_q <= 4'd0;
    end else if (start_q) begin
      if (shot_final) begin
        shot_q <= 4'd0;
        column_q <= column_q + 4'd1;
      end else begin
        shot_q <= shot_q + 4'd1;
      end
    end
  end

  // Latch the shot context of each window
  always_ff @(posedge clk_presum) begin
    if (start_q) begin
      window_first_q <= (shot_q == 4'd0);
      window_last_q <= shot_final;
      window_column_q <= column_q;
    end
  end

  // Count bins
  assign bin_last = ({1'b0, bin_q} + 9'd1) == length_q;

  always_ff @(posedge clk_presum or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid_q <= 1'b0;
      bin_valid_delay_q <= 1'b0;
      bin_q <= 8'd0;
    end else begin
      bin_valid_delay_q <= bin_valid_q;
      if (start_q) begin
        bin_valid_q <= 1'b1;
        bin_q <= 8'd0;
      end else if (bin_valid_q && !bin_last) begin
        bin_q <= bin_q + 8'd1;
      end else begin
        bin_valid_q <= 1'b0;
      end
    end
  end

  // Count invalid samples and ignored triggers until collected
  assign taking = start_q | (bin_valid_q & ~bin_last);
  assign invalid = taking & ~sample_valid;
  assign invalid_base = event_collect ? 2'd0 : invalid_count_q;
  assign ignored_base = event_collect ? 2'd0 : ignored_count_q;

  always_ff @(posedge clk_presum or negedge rst_n) begin
    if (!rst_n) begin
      invalid_count_q <= 2'd0;
      ignored_count_q <= 2'd0;
    end else begin
      if (invalid && invalid_base != 2'd3) begin
        invalid_count_q <= invalid_base + 2'd1;
      end else begin
        invalid_count_q <= invalid_base;
      end
      if (ignored && ignored_base != 2'd3) begin
        ignored_count_q <= ignored_base + 2'd1;
      end else begin
        ignored_count_q <= ignored_base;
      end
    end
  end

  assign busy = busy_q;
  assign partial = (shot_q != 4'd0) | (column_q != 4'd0);
  assign bin_valid = bin_valid_q;
  assign bin = bin_q;
  assign shot_first = window_first_q;
  assign shot_last = window_last_q;
  assign column = window_column_q;
  assign window_length = length_q;
  assign events_pending = (invalid_count_q != 2'd0) | (ignored_count_q != 2'd0);
  assign invalid_count = invalid_count_q;
  assign ignored_count = ignored_count_q;

endmodule

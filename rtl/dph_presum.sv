// Presum read-modify-write and column bus

module dph_presum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bin_valid,
  input  logic [7:0]  bin,
  input  logic        shot_first,
  input  logic        shot_last,
  input  logic [3:0]  column,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic        sample_valid,
  output logic        column_valid,
  output logic [3:0]  column_number,
  output logic [7:0]  column_bin,
  output logic [31:0] column_data,
  output logic [7:0]  bank_write_request,
  output logic        column_pending
);

  logic [15:0] take_i_q;
  logic [15:0] take_q_q;
  logic        stage2_valid_q;
  logic [7:0]  stage2_bin_q;
  logic        stage2_first_q;
  logic        stage2_last_q;
  logic [3:0]  stage2_column_q;
  logic [15:0] stage2_i_q;
  logic [15:0] stage2_q_q;
  logic        stage3_valid_q;
  logic [7:0]  stage3_bin_q;
  logic        stage3_first_q;
  logic        stage3_last_q;
  logic [3:0]  stage3_column_q;
  logic [15:0] stage3_i_q;
  logic [15:0] stage3_q_q;
  logic [31:0] stored_q;
  logic        write_valid_q;
  logic [7:0]  write_bin_q;
  logic        write_last_q;
  logic [3:0]  write_column_q;
  logic [31:0] sum_q;

  logic [31:0] read_data;
  logic [15:0] base_i;
  logic [15:0] base_q;

  // Take the sample, zero when invalid
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      take_i_q <= {{4{sample_i[11]}}, sample_i};
      take_q_q <= {{4{sample_q[11]}}, sample_q};
    end else begin
      take_i_q <= 16'd0;
      take_q_q <= 16'd0;
    end
  end

  // Read the stored sum of the bin
  dph_sram_256x32 u_sram (
    .clk           (clk),
    .write_enable  (write_valid_q),
    .write_address (write_bin_q),
    .write_data    (sum_q),
    .read_enable   (bin_valid),
    .read_address  (bin),
    .read_data     (read_data)
  );

  // Carry the bin while the macro reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= bin_valid;
      stage3_valid_q <= stage2_valid_q;
      write_valid_q <= stage3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage2_bin_q <= bin;
    stage2_first_q <= shot_first;
    stage2_last_q <= shot_last;
    stage2_column_q <= column;
    stage2_i_q <= take_i_q;
    stage2_q_q <= take_q_q;
    stage3_bin_q <= stage2_bin_q;
    stage3_first_q <= stage2_first_q;
    stage3_last_q <= stage2_last_q;
    stage3_column_q <= stage2_column_q;
    stage3_i_q <= stage2_i_q;
    stage3_q_q <= stage2_q_q;
  end

  // Capture the read data beside the macro
  always_ff @(posedge clk) begin
    stored_q <= read_data;
  end

  // Add the sample, or start the sum on shot 0
  assign base_i = stage3_first_q ? 16'd0 : stored_q[15:0];
  assign base_q = stage3_first_q ? 16'd0 : stored_q[31:16];

  always_ff @(posedge clk) begin
    sum_q <= {base_q + stage3_q_q, base_i + stage3_i_q};
    write_bin_q <= stage3_bin_q;
    write_last_q <= stage3_last_q;
    write_column_q <= stage3_column_q;
  end

  // Drive the column bus from the write registers
  assign column_valid = write_valid_q & write_last_q;
  assign column_number = write_column_q;
  assign column_bin = write_bin_q;
  assign column_data = sum_q;

  // Request each bank gate ahead of its write
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bank_write_request[k] = (stage3_valid_q & stage3_last_q & (stage3_column_q[3:1] == 3'(k)))
                            | (write_valid_q & write_last_q & (write_column_q[3:1] == 3'(k)));
    end
  end

  // Hold the trunk from the macro read of a last-shot bin to its bus write
  assign column_pending = (stage2_valid_q & stage2_last_q)
                        | (stage3_valid_q & stage3_last_q)
                        | (write_valid_q & write_last_q);

  // Check that a write and a read of the same bin never meet
  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid_q && bin_valid && (write_bin_q == bin)));

endmodule

// Corner-turn bank

module dph_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        column_valid,
  input  logic [3:0]  column_number,
  input  logic [7:0]  column_bin,
  input  logic [31:0] column_data,
  input  logic        read_valid,
  input  logic [2:0]  read_bank,
  input  logic [8:0]  read_address,
  input  logic [31:0] chain_in,
  output logic [31:0] chain_out,
  input  logic        overrun
);

  logic        write_valid_q;
  logic [8:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        read_enable_q;
  logic [8:0]  read_address_q;
  logic        macro_read_q;
  logic        select_q;
  logic [31:0] capture_q;

  logic [31:0] read_data;

  // Decode the column bus into the local write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= column_valid & (column_number[3:1] == 3'(BANK));
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= {column_number[0], column_bin};
    write_data_q <= column_data;
  end

  // Decode the read command into the local address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_valid & (read_bank == 3'(BANK));
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
  end

  dph_sram_512x32 u_sram (
    .clk           (clk),
    .write_enable  (write_valid_q),
    .write_address (write_address_q),
    .write_data    (write_data_q),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (read_data)
  );

  // Capture the read data beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read_q <= 1'b0;
      select_q <= 1'b0;
    end else begin
      macro_read_q <= read_enable_q;
      select_q <= macro_read_q;
    end
  end

  always_ff @(posedge clk) begin
    capture_q <= read_data;
  end

  // Pass the chain or this bank's capture
  assign chain_out = select_q ? capture_q : chain_in;

  // Check that a collision at the ports is judged an overrun
  assert property (@(posedge clk) disable iff (!rst_n)
    (write_valid_q && read_enable_q && (write_address_q == read_address_q)) |-> overrun);

  // Check that reads come as the pair of columns of one bin
  // Each check looks back from the current tick, because the gated clock
  // does not tick during a reset and some simulators would otherwise carry
  // an attempt across the reset.
  assert property (@(posedge clk) disable iff (!rst_n)
    (read_enable_q && read_address_q[8]) |-> ($past(read_enable_q) && ($past(read_address_q) == {1'b0, read_address_q[7:0]})));

  assert property (@(posedge clk) disable iff (!rst_n)
    (read_enable_q && !read_address_q[8]) |-> !($past(read_enable_q) && !$past(read_address_q[8])));

  // Check that a column is written one bin per cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    (write_valid_q && (write_address_q[7:0] != 8'd0)) |-> ($past(write_valid_q) && ($past(write_address_q) + 9'd1 == write_address_q)));

endmodule

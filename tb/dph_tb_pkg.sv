// Wimborne-DPH testbench package

package dph_tb_pkg;

  // register map
  localparam logic [11:0] REG_CONTROL         = 12'h000;
  localparam logic [11:0] REG_WINDOW_LENGTH   = 12'h004;
  localparam logic [11:0] REG_PRESUM_COUNT    = 12'h008;
  localparam logic [11:0] REG_STATUS          = 12'h00C;
  localparam logic [11:0] REG_FLAGS           = 12'h010;
  localparam logic [11:0] REG_IRQ_MASK        = 12'h014;
  localparam logic [11:0] REG_OVERRUN_COUNT   = 12'h018;
  localparam logic [11:0] REG_INVALID_COUNT   = 12'h01C;
  localparam logic [11:0] REG_IGNORED_COUNT   = 12'h020;
  localparam logic [11:0] REG_DROPPED_COUNT   = 12'h024;
  localparam logic [11:0] REG_ABANDONED_COUNT = 12'h028;
  localparam logic [11:0] REG_FRAME_COUNT     = 12'h02C;
  localparam logic [11:0] REG_COEFF_BASE      = 12'h040;

  localparam logic [31:0] STATUS_CORE_ACTIVE = 32'h1;
  localparam logic [31:0] STATUS_CONFIG_OPEN = 32'h2;

  localparam logic [31:0] FLAG_OVERRUN   = 32'h01;
  localparam logic [31:0] FLAG_INVALID   = 32'h02;
  localparam logic [31:0] FLAG_IGNORED   = 32'h04;
  localparam logic [31:0] FLAG_DROPPED   = 32'h08;
  localparam logic [31:0] FLAG_ABANDONED = 32'h10;
  localparam logic [31:0] FLAG_DONE      = 32'h20;

  localparam int T_WB = 6;
  localparam int T_COL = 7;

  // case file markers
  localparam logic [15:0] STIM_MARK = 16'h5354;
  localparam logic [15:0] BEAT_MARK = 16'h4254;

  // stimulus hash, the same as the reference model's
  function automatic logic [31:0] hash32(input logic [31:0] seed, input logic [31:0] index);
    logic [31:0] x;
    x = seed * 32'h9E3779B1 + index * 32'h85EBCA6B + 32'h6A09E667;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  // sample of one shot and bin as {q, i}
  function automatic logic [23:0] sample_value(input logic [31:0] seed, input int pattern, input int shot,
                                              input int range_bin, input int column);
    logic [31:0] x;
    x = hash32(seed, shot * 256 + range_bin);
    case (pattern)
      0: return x[23:0];
      1: return {x[1] ? 12'h800 : 12'h7FF, x[0] ? 12'h800 : 12'h7FF};
      2: return (column == 0) ? x[23:0] : 24'h0;
      default: return {12'h800, 12'h800};
    endcase
  endfunction

endpackage

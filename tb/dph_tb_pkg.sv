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
  localparam logic [11:0] REG_PEAK_CONTROL    = 12'h030;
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

  localparam int PATTERN_ZERO_DOPPLER = 4;

  // slow-time tone of the zero-Doppler pattern, the same as the reference model's
  localparam int TONE_COS [16] = '{256, 237, 181, 98, 0, -98, -181, -237, -256, -237, -181, -98, 0, 98, 181, 237};
  localparam int TONE_SIN [16] = '{0, 98, 181, 237, 256, 237, 181, 98, 0, -98, -181, -237, -256, -237, -181, -98};

  // case file markers
  localparam logic [15:0] STIM_MARK = 16'h5354;
  localparam logic [15:0] BEAT_MARK = 16'h4254;
  localparam logic [15:0] IRQ_MARK = 16'h4951;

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

  // Doppler index of the zero-Doppler pattern's tone
  function automatic int tone_index(input int range_bin);
    return 1 + range_bin % 15;
  endfunction

  // sample of one shot and bin as {q, i}
  function automatic logic [23:0] sample_value(input logic [31:0] seed, input int pattern, input int shot,
                                              input int range_bin, input int column);
    logic [31:0] x;
    int m;
    int i;
    int q;
    x = hash32(seed, shot * 256 + range_bin);
    case (pattern)
      0: return x[23:0];
      1: return {x[1] ? 12'h800 : 12'h7FF, x[0] ? 12'h800 : 12'h7FF};
      2: return (column == 0) ? x[23:0] : 24'h0;
      PATTERN_ZERO_DOPPLER: begin
        m = tone_index(range_bin) * column % 16;
        i = 1024 + TONE_COS[m] + int'($signed(x[4:0]));
        q = 1024 + TONE_SIN[m] + int'($signed(x[9:5]));
        return {q[11:0], i[11:0]};
      end
      default: return {12'h800, 12'h800};
    endcase
  endfunction

endpackage

// Top with an interrupt register that no reset reaches

module dph_top #(
  parameter int DOPPLER_CMULT = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_valid,
  input  logic        smp_trigger,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_core_in,
  output logic [3:0]  scan_core_out,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  output logic [63:0] axis_tdata,
  output logic        axis_tvalid,
  input  logic        axis_tready,
  output logic        axis_tlast,
  output logic        axis_tuser,
  input  logic        scan_pclk_in,
  output logic        scan_pclk_out,
  input  logic        scan_fab_in,
  output logic        scan_fab_out
);

  logic irq_q;

  assign scan_core_out = 4'h0;
  assign scan_pclk_out = 1'b0;
  assign scan_fab_out = 1'b0;
  assign axis_tdata = 64'h0;
  assign apb_pslverr = 1'b0;
  assign irq = irq_q;

  // stream registers
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      axis_tvalid <= 1'b0;
      axis_tlast <= 1'b0;
      axis_tuser <= 1'b0;
    end
  end

  // APB registers
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_prdata <= 32'h0;
    end else begin
      apb_pready <= 1'b1;
      apb_prdata <= apb_psel & !apb_pwrite ? 32'h2 : 32'h0;
    end
  end

  // The interrupt holds its start value, which is unknown.
  always_ff @(posedge pclk) begin
    irq_q <= irq_q;
  end

endmodule

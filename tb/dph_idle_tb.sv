// Idle power bench

`timescale 1ns/1ps

module dph_idle_tb;

  real core_period;
  localparam real FAB_PERIOD = 20.0;
  localparam real PCLK_PERIOD = 40.0;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic presetn = 1'b1;

  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic smp_valid = 1'b0;

  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;

  logic [63:0] axis_tdata;
  logic axis_tvalid;
  logic axis_tlast;
  logic axis_tuser;
  logic [3:0] scan_core_out;
  logic scan_pclk_out;
  logic scan_fab_out;

  dph_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_valid     (smp_valid),
    .smp_trigger   (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_core_in  (4'h0),
    .scan_core_out (scan_core_out),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .axis_tdata    (axis_tdata),
    .axis_tvalid   (axis_tvalid),
    .axis_tready   (1'b1),
    .axis_tlast    (axis_tlast),
    .axis_tuser    (axis_tuser),
    .scan_pclk_in  (1'b0),
    .scan_pclk_out (scan_pclk_out),
    .scan_fab_in   (1'b0),
    .scan_fab_out  (scan_fab_out)
  );

  // Take the clk_core period from +period_ns. It has no default, to avoid running at the wrong grade unnoticed.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $display("IDLE FAIL no clk_core period, give +period_ns");
      $finish;
    end
    $display("clk_core period %0.3f ns", core_period);
    #1.7;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;
  end

  initial begin
    #5.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Drive a random valid sample 1 ns after every clk_core edge once the resets are released, as the front end
  // does between shots. With +idle_input=zero the sample inputs stay low.
  initial begin
    string input_mode;
    if (!$value$plusargs("idle_input=%s", input_mode)) input_mode = "live";
    if (input_mode != "live" && input_mode != "zero") begin
      $display("IDLE FAIL unknown +idle_input=%s, not live or zero", input_mode);
      $finish;
    end
    $display("idle inputs: %s", input_mode);
    if (input_mode == "live") begin
      wait (rst_core_n === 1'b0);
      wait (rst_core_n === 1'b1);
      forever begin
        @(posedge clk_core);
        #1.0;
        smp_valid = 1'b1;
        smp_i = 12'($urandom);
        smp_q = 12'($urandom);
      end
    end
  end

  // One APB write
  task automatic write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1.0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = {3'b101, address, data};
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    #1.0;
    {apb_psel, apb_penable, apb_pwrite} = 3'b000;
  endtask

  // One APB read
  task automatic read(input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    #1.0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr} = {3'b100, address};
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    data = apb_prdata;
    #1.0;
    {apb_psel, apb_penable} = 2'b00;
  endtask

  // Reset, enable, then run with no trigger until the end time
  initial begin
    real settle_ns;
    real end_ns;
    logic [31:0] status;
    if (!$value$plusargs("settle_ns=%f", settle_ns)) settle_ns = 5000.0;
    if (!$value$plusargs("end_ns=%f", end_ns)) end_ns = 105000.0;
    $timeformat(-9, 1, " ns", 12);
    #2.0;
    {rst_core_n, rst_fab_n, presetn} = 3'b000;
    #200.0;
    {rst_core_n, rst_fab_n, presetn} = 3'b111;
    repeat (4) @(posedge pclk);
    write(12'h000, 32'h1);
    $display("%t: ENABLE set", $realtime);
    repeat (40) @(posedge pclk);
    read(12'h00C, status);
    if (status !== 32'h1) begin
      $display("IDLE FAIL STATUS reads %h with ENABLE set, not CORE_ACTIVE alone", status);
      $finish;
    end
    if ($realtime > settle_ns) begin
      $display("IDLE FAIL the core was not enabled by %0.1f ns", settle_ns);
      $finish;
    end
    $display("%t: core active, idle from %0.1f ns to %0.1f ns", $realtime, settle_ns, end_ns);
    #(end_ns - $realtime);
    if (axis_tvalid !== 1'b0 || irq !== 1'b0) begin
      $display("IDLE FAIL output moved while idle");
      $finish;
    end
    $display("%t: IDLE DONE", $realtime);
    $finish;
  end

endmodule

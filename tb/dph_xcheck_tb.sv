// Unknown-output bench

`timescale 1ns/1ps

module dph_xcheck_tb;

  localparam real CORE_PERIOD = 13.333;
  localparam real FAB_PERIOD = 20.0;
  localparam real PCLK_PERIOD = 40.0;
  localparam int CORE_CYCLES = 3000;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic presetn = 1'b1;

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
    .smp_i         (12'h0),
    .smp_q         (12'h0),
    .smp_valid     (1'b0),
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

  // Run the three clocks at unrelated phases
  initial begin
    #1.7;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;
  end

  initial begin
    #5.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Pulse each reset for its minimum length
  logic fab_released = 1'b0;
  logic pclk_released = 1'b0;

  initial begin
    #2.0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    presetn = 1'b0;
    fork
      #80.0 rst_core_n = 1'b1;
      #80.0 {rst_fab_n, fab_released} = 2'b11;
      #160.0 {presetn, pclk_released} = 2'b11;
    join
  end

  // Sample every output in the middle of each cycle of its clock once its reset has ended
  string names [7] = '{"axis_tvalid", "axis_tlast", "axis_tuser", "apb_pready", "apb_pslverr", "irq", "apb_prdata"};
  int samples [7];
  int unknown [7];
  realtime first_unknown [7];
  int read_samples = 0;
  logic reading = 1'b0;

  task automatic sample(input int index, input logic [31:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  always @(negedge clk_fab) begin
    if (fab_released && rst_fab_n) begin
      sample(0, {31'b0, axis_tvalid});
      sample(1, {31'b0, axis_tlast});
      sample(2, {31'b0, axis_tuser});
    end
  end

  always @(negedge pclk) begin
    if (pclk_released && presetn) begin
      sample(3, {31'b0, apb_pready});
      sample(4, {31'b0, apb_pslverr});
      sample(5, {31'b0, irq});
      sample(6, apb_prdata);
      if (reading && apb_penable) read_samples++;
    end
  end

  // irq comes from a register with no reset, so it is also sampled while presetn is asserted, from the assertion on
  int irq_reset_samples = 0;
  int irq_reset_not_low = 0;

  task automatic sample_irq_in_reset();
    irq_reset_samples++;
    if (irq !== 1'b0) irq_reset_not_low++;
  endtask

  always @(negedge presetn) begin
    #0.1;
    sample_irq_in_reset();
  end

  always @(negedge pclk) if (presetn === 1'b0) sample_irq_in_reset();

  // One APB access, waiting for ready
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    reading = !write;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    reading = 1'b0;
  endtask

  int core_cycles = 0;
  always @(posedge clk_core) core_cycles <= core_cycles + 1;

  // Read every register while idle, enable the core, and read on
  initial begin
    automatic int failures = 0;
    logic [11:0] addresses [$];
    for (int offset = 'h000; offset <= 'h02C; offset += 4) addresses.push_back(12'(offset));
    for (int offset = 'h040; offset <= 'h07C; offset += 4) addresses.push_back(12'(offset));
    addresses.push_back(12'h3FC);
    $timeformat(-9, 1, " ns", 12);
    wait (pclk_released === 1'b1);
    $display("%t: resets released, reading %0d addresses", $realtime, addresses.size());
    foreach (addresses[index]) access(1'b0, addresses[index], 32'h0);
    access(1'b1, 12'h000, 32'h1);
    $display("%t: ENABLE set", $realtime);
    while (core_cycles < CORE_CYCLES) begin
      foreach (addresses[index]) begin
        access(1'b0, addresses[index], 32'h0);
        repeat (4) @(posedge pclk);
      end
      $display("%t: %0d clk_core cycles", $realtime, core_cycles);
    end

    // Report each output
    foreach (names[index]) begin
      if (samples[index] == 0) begin
        failures++;
        $display("output %s: FAIL, never sampled", names[index]);
      end else if (unknown[index] != 0) begin
        failures++;
        $display("output %s: FAIL, unknown in %0d of %0d samples, first at %0t", names[index], unknown[index],
                 samples[index], first_unknown[index]);
      end else begin
        $display("output %s: pass, known in %0d samples", names[index], samples[index]);
      end
    end
    if (irq_reset_samples == 0 || irq_reset_not_low != 0) begin
      failures++;
      $display("irq in reset: FAIL, %0d of %0d samples not low", irq_reset_not_low, irq_reset_samples);
    end else begin
      $display("irq in reset: pass, low in %0d samples", irq_reset_samples);
    end
    if (read_samples == 0) begin
      failures++;
      $display("read data: FAIL, no read access sampled");
    end else begin
      $display("read data: %0d access cycles sampled", read_samples);
    end
    $display("XCHECK %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(CORE_PERIOD * CORE_CYCLES * 4);
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule

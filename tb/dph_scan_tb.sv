// Scan shift bench

`timescale 1ns/1ps

module dph_scan_tb;

  localparam int CHAINS = 6;
  localparam int PATTERN_BITS = 256;
  localparam real PERIOD = 40.0;

  // one shift clock on every clock port
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [3:0] scan_core_out;
  logic scan_pclk_out;
  logic scan_fab_out;
  logic [CHAINS-1:0] scan_out;

  assign scan_out = {scan_fab_out, scan_pclk_out, scan_core_out};

  dph_top dut (
    .clk_core      (clock),
    .rst_core_n    (1'b1),
    .smp_i         (12'b0),
    .smp_q         (12'b0),
    .smp_valid     (1'b0),
    .smp_trigger   (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_core_in  (scan_in[3:0]),
    .scan_core_out (scan_core_out),
    .pclk          (clock),
    .presetn       (1'b1),
    .apb_paddr     (12'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'b0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .irq           (),
    .clk_fab       (clock),
    .rst_fab_n     (1'b1),
    .axis_tdata    (),
    .axis_tvalid   (),
    .axis_tready   (1'b0),
    .axis_tlast    (),
    .axis_tuser    (),
    .scan_pclk_in  (scan_in[4]),
    .scan_pclk_out (scan_pclk_out),
    .scan_fab_in   (scan_in[5]),
    .scan_fab_out  (scan_fab_out)
  );

  always #(PERIOD / 2.0) clock = ~clock;

  string names [CHAINS] = '{"core_0", "core_1", "core_2", "core_3", "pclk", "fab"};
  int length [CHAINS];
  int inverted [CHAINS];
  logic sent [CHAINS][];
  logic seen [CHAINS][];
  int failures = 0;

  // Find the delay at which the output repeats the input over a whole pattern
  function automatic int measured_delay(input int chain, input int cycles);
    for (int delay = 1; delay + PATTERN_BITS <= cycles; delay++) begin
      automatic bit same = 1'b1;
      for (int cycle = delay + 1; cycle <= delay + PATTERN_BITS && same; cycle++) begin
        same = (seen[chain][cycle] === (sent[chain][cycle - delay] ^ inverted[chain][0]));
      end
      if (same) return delay;
    end
    return -1;
  endfunction

  initial begin
    automatic int longest = 0;
    int cycles;
    logic [31:0] lfsr [CHAINS];

    // Read the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("%s=%%d", names[chain]), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL no length given for chain %s", names[chain]);
        $finish;
      end
      if (!$value$plusargs($sformatf("%s_inverted=%%d", names[chain]), inverted[chain])) inverted[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'hACE1_0001 + 32'h1F3D * chain;
    end
    cycles = longest + PATTERN_BITS + 8;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles + 1];
      seen[chain] = new[cycles + 1];
    end
    $display("shifting %0d cycles at %0.1f ns through %0d chains", cycles, PERIOD, CHAINS);

    // Sample each output and drive the next bit between rising edges
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      if (cycle % 500 == 0) $display("cycle %0d of %0d", cycle, cycles);
    end

    // Compare each chain's output with its input delayed by the chain length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      automatic int unknown = 0;
      int delay;
      for (int cycle = length[chain] + 1; cycle <= length[chain] + PATTERN_BITS; cycle++) begin
        if ($isunknown(seen[chain][cycle])) unknown++;
        else if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ inverted[chain][0])) mismatches++;
      end
      delay = measured_delay(chain, cycles);
      if (mismatches == 0 && unknown == 0) begin
        $display("chain %s: pass, %0d bits out after %0d cycles", names[chain], PATTERN_BITS, length[chain]);
      end else begin
        failures++;
        $display("chain %s: FAIL, %0d of %0d bits wrong and %0d unknown after %0d cycles, %s", names[chain],
                 mismatches, PATTERN_BITS, unknown, length[chain],
                 delay < 0 ? "pattern seen at no delay" : $sformatf("pattern seen after %0d", delay));
      end
    end
    $display("SCAN %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * 20000);
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule

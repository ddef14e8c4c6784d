--- a/tb/dph_regs_gates_tb.sv
+++ b/tb/dph_regs_gates_tb.sv
@@ -78,6 +78,7 @@
   logic        abandon_armed_q;
   logic        abandon_acknowledge_q;
   logic        abandon_add_q;
+  logic        irq_q;
 
   function automatic logic [15:0] saturated_sum(input logic [15:0] base, input logic [8:0] added);
     logic [16:0] sum;
@@ -247,10 +248,15 @@
     end
   end
 
+  // Register the interrupt on the free-running clock, held low by the reset
+  always_ff @(posedge pclk) begin
+    irq_q <= |(flags_q & irq_mask_q);
+  end
+
   assign apb_prdata = read_data_q;
   assign apb_pready = ready_q;
   assign apb_pslverr = pslverr_q;
-  assign irq = |(flags_q & irq_mask_q);
+  assign irq = irq_q & rst_n;
   assign enable = enable_q;
   assign window_length = window_length_q;
   assign presum_16 = presum_16_q;
@@ -475,8 +481,15 @@
   int abandon_takes = 0;
   int saturations = 0;
   int test_mode_edges = 0;
+  int irq_changes = 0;
+  int irq_resets = 0;
+  logic irq_before = 1'b0;
+
+  always @(negedge presetn) if (irq_before === 1'b1) irq_resets++;
 
   always @(negedge pclk) begin
+    if (expected_irq !== irq_before && rst_n === 1'b1) irq_changes++;
+    irq_before = expected_irq;
     if (reference.write_flags && (reference.flags_set & apb_pwdata[5:0]) != 6'd0) begin
       flag_clears_with_event++;
     end
@@ -886,6 +899,8 @@
     report("ABANDONED_COUNT writes in an abandon cycle", abandoned_writes_with_event, missing);
     report("all counters saturated", saturations, missing);
     report("edges in test mode", test_mode_edges, missing);
+    report("irq changes out of reset", irq_changes, missing);
+    report("presetn with irq high", irq_resets, missing);
     if (missing != 0) $display("REGS FAIL %0d cases not reached", missing);
     else $display("REGS PASS");
     $finish;
--- a/tb/dph_tb.sv
+++ b/tb/dph_tb.sv
@@ -335,6 +335,14 @@
     #1;
   endtask
 
+  // Wait until just after pclk edge number edge_number, as pclk_cycle counts them
+  task automatic wait_pclk_edge(input longint edge_number);
+    while (pclk_cycle < edge_number) begin
+      @(posedge pclk);
+      #1;
+    end
+  endtask
+
   // Wait until a number of clk_core edges have passed since a count of core_cycle
   task automatic wait_core_since(input longint start, input int cycles);
     #0;
@@ -834,6 +842,201 @@
     if (judging && presetn === 1'b1 && $isunknown(irq)) fail("irq unknown");
   end
 
+  // Keep irq after each of the last pclk edges, taken mid-cycle
+  localparam int IRQ_HISTORY = 64;
+  logic irq_after [IRQ_HISTORY];
+  longint irq_after_edge [IRQ_HISTORY];
+
+  always @(negedge pclk) begin
+    irq_after[int'(pclk_cycle % IRQ_HISTORY)] = irq;
+    irq_after_edge[int'(pclk_cycle % IRQ_HISTORY)] = pclk_cycle;
+  end
+
+  // irq is low from the moment presetn falls until the pclk domain has left reset. In test mode the gated
+  // registers load bus values, so only the assertion is judged there.
+  always @(negedge presetn) begin
+    #0.001;
+    if (judging && irq !== 1'b0) fail($sformatf("irq is %b just after presetn fell", irq));
+  end
+
+  always @(negedge pclk) begin
+    if (judging && apb_reset_seen && (presetn !== 1'b1 || (!test_mode && pclk_edges_out_of_reset < PREADY_EDGES))
+        && irq !== 1'b0)
+      fail($sformatf("irq is %b %0d pclk edges after presetn, low expected", irq, pclk_edges_out_of_reset));
+  end
+
+  // Interrupt timing cases of the model. Each is a window of pclk edges around its edge 0, with one word for each
+  // edge after a header of two words.
+  localparam int IRQ_MASK_RISE = 0;
+  localparam int IRQ_EVENT_IGNORED_HELD = 1;
+  localparam int IRQ_CLEAR_WITH_EVENT = 2;
+  localparam int IRQ_EVENT = 3;
+  localparam int IRQ_MASK_WITH_EVENT = 4;
+  localparam int IRQ_CLEAR_READ_BACK = 5;
+  localparam int IRQ_RESET = 6;
+  localparam int IRQ_CASES = 7;
+  localparam int IRQ_WORDS = 256;
+  localparam int IRQ_FIND_LIMIT = 40;
+
+  logic [63:0] irq_mem [0:IRQ_WORDS - 1];
+  int irq_case_at [IRQ_CASES];
+
+  task automatic load_irq_cases();
+    string path;
+    int index;
+    int count;
+    for (int i = 0; i < IRQ_WORDS; i++) irq_mem[i] = '0;
+    path = {case_dir, "/irq_timing.hex"};
+    $readmemh(path, irq_mem);
+    index = 0;
+    count = 0;
+    while (count < IRQ_CASES && index < IRQ_WORDS && irq_mem[index][63:48] == IRQ_MARK) begin
+      if (int'(irq_mem[index][47:40]) != count) break;
+      irq_case_at[count] = index;
+      index += 2 + int'(irq_mem[index][39:32]);
+      count++;
+    end
+    if (count < IRQ_CASES) fail($sformatf("%s: %0d of %0d interrupt cases read", path, count, IRQ_CASES));
+    else note($sformatf("interrupt cases from %s: %0d", path, count));
+  endtask
+
+  function automatic string irq_case_name(input int number);
+    case (number)
+      IRQ_MASK_RISE: return "mask_rise";
+      IRQ_EVENT_IGNORED_HELD: return "event_ignored_held";
+      IRQ_CLEAR_WITH_EVENT: return "clear_with_event";
+      IRQ_EVENT: return "event";
+      IRQ_MASK_WITH_EVENT: return "mask_with_event";
+      IRQ_CLEAR_READ_BACK: return "clear_read_back";
+      default: return "reset";
+    endcase
+  endfunction
+
+  function automatic int irq_edges(input int number);
+    return int'(irq_mem[irq_case_at[number]][39:32]);
+  endfunction
+
+  // Edge word: [63:56] offset from edge 0, [53:48] events, [47] FLAGS write ends here with [45:40], [39] IRQ_MASK
+  // write ends here with [37:32], [31] FLAGS read ends here, [24] presetn, [17] presetn falls before this edge with
+  // irq [16] just after, [0] irq after the edge
+  function automatic logic [63:0] irq_edge(input int number, input int index);
+    return irq_mem[irq_case_at[number] + 2 + index];
+  endfunction
+
+  function automatic longint irq_offset(input logic [63:0] word);
+    return longint'($signed(word[63:56]));
+  endfunction
+
+  // Edges from edge 0 to the first at which the model's irq is high
+  function automatic int irq_rise(input int number);
+    for (int i = 0; i < irq_edges(number); i++)
+      if (irq_offset(irq_edge(number, i)) >= 0 && irq_edge(number, i)[0]) return int'(irq_offset(irq_edge(number, i)));
+    return -1;
+  endfunction
+
+  // Set FLAGS and IRQ_MASK as the case starts from. A flag that the case needs set must have been set by an event.
+  task automatic irq_prepare(input int number);
+    logic [63:0] header;
+    header = irq_mem[irq_case_at[number] + 1];
+    write_ok(REG_FLAGS, {26'h0, ~header[61:56]});
+    write_ok(REG_IRQ_MASK, {26'h0, header[53:48]});
+    expect_reg(REG_FLAGS, {26'h0, header[61:56]});
+    expect_reg(REG_IRQ_MASK, {26'h0, header[53:48]});
+  endtask
+
+  // Compare irq after every edge of the case with edge 0 at pclk edge zero, then FLAGS and IRQ_MASK after it
+  task automatic irq_compare(input int number, input longint zero);
+    logic [63:0] word;
+    logic [63:0] header;
+    longint at;
+    int slot;
+    int mismatches;
+    wait_pclk_edge(zero + irq_offset(irq_edge(number, irq_edges(number) - 1)));
+    @(negedge pclk);
+    #1;
+    mismatches = 0;
+    for (int i = 0; i < irq_edges(number); i++) begin
+      word = irq_edge(number, i);
+      at = zero + irq_offset(word);
+      slot = int'(at % IRQ_HISTORY);
+      if (irq_after_edge[slot] != at) begin
+        fail($sformatf("interrupt case %s: edge %0d has left the history", irq_case_name(number), irq_offset(word)));
+        mismatches++;
+      end else if (irq_after[slot] !== word[0]) begin
+        fail($sformatf("interrupt case %s: irq is %b after edge %0d, the model has %b", irq_case_name(number),
+                       irq_after[slot], irq_offset(word), word[0]));
+        mismatches++;
+      end
+    end
+    header = irq_mem[irq_case_at[number] + 1];
+    expect_reg(REG_FLAGS, {26'h0, header[45:40]});
+    expect_reg(REG_IRQ_MASK, {26'h0, header[37:32]});
+    if (mismatches == 0)
+      note($sformatf("interrupt case %s: irq follows the model over %0d pclk edges around edge %0d",
+                     irq_case_name(number), irq_edges(number), zero));
+  endtask
+
+  // Run a case with edge 0 at pclk edge zero. Each access ends at its edge. presetn falls and rises 30 ns after the
+  // edges around the ones that it holds, once irq has been taken mid-cycle.
+  task automatic irq_run(input int number, input longint zero);
+    logic [63:0] word;
+    logic [31:0] data;
+    longint at;
+    for (int i = 0; i < irq_edges(number); i++) begin
+      word = irq_edge(number, i);
+      at = zero + irq_offset(word);
+      if (word[47] || word[39] || word[31]) begin
+        if (pclk_cycle > at - 3) begin
+          fail($sformatf("interrupt case %s: the access of edge %0d was due to start at edge %0d, now %0d",
+                         irq_case_name(number), irq_offset(word), at - 3, pclk_cycle));
+          continue;
+        end
+        wait_pclk_edge(at - 3);
+        if (word[47]) write_ok(REG_FLAGS, {26'h0, word[45:40]});
+        else if (word[39]) write_ok(REG_IRQ_MASK, {26'h0, word[37:32]});
+        else read_reg(REG_FLAGS, data);
+        if (pclk_cycle != at)
+          fail($sformatf("interrupt case %s: the access of edge %0d ended at edge %0d", irq_case_name(number),
+                         irq_offset(word), pclk_cycle - zero));
+      end
+      if (word[17]) begin
+        wait_pclk_edge(at - 1);
+        #29;
+        presetn = 1'b0;
+        #1;
+        if (irq !== word[16])
+          fail($sformatf("interrupt case %s: irq is %b just after presetn fell, the model has %b",
+                         irq_case_name(number), irq, word[16]));
+      end
+      if (!word[24] && i + 1 < irq_edges(number) && irq_edge(number, i + 1)[24]) begin
+        wait_pclk_edge(at);
+        #29;
+        presetn = 1'b1;
+      end
+    end
+    irq_compare(number, zero);
+  endtask
+
+  // Run a case whose event cannot be placed: edge 0 is where irq shows the event, found from the edge reference on.
+  // Give the edge 0 found, or -1.
+  task automatic irq_find(input int number, input longint reference, output longint zero);
+    zero = -1;
+    wait_pclk_edge(reference);
+    for (int i = 0; i < IRQ_FIND_LIMIT; i++) begin
+      @(negedge pclk);
+      if (irq === 1'b1) begin
+        zero = pclk_cycle - irq_rise(number);
+        break;
+      end
+    end
+    if (zero < 0) begin
+      fail($sformatf("interrupt case %s: irq did not rise within %0d pclk edges of edge %0d", irq_case_name(number),
+                     IRQ_FIND_LIMIT, reference));
+      return;
+    end
+    irq_compare(number, zero);
+  endtask
+
   // Hold the inputs with no trigger once every frame has left. The first QUIET_SETTLE cycles let the last event
   // reach pclk and the FIFO's read pointer cross back, and no beat may come in the quiet phase after them.
   localparam int QUIET_SETTLE = 100;
--- a/tb/dph_tb_pkg.sv
+++ b/tb/dph_tb_pkg.sv
@@ -40,6 +40,7 @@
   // case file markers
   localparam logic [15:0] STIM_MARK = 16'h5354;
   localparam logic [15:0] BEAT_MARK = 16'h4254;
+  localparam logic [15:0] IRQ_MARK = 16'h4951;
 
   // stimulus hash, the same as the reference model's
   function automatic logic [31:0] hash32(input logic [31:0] seed, input logic [31:0] index);
--- a/tb/dph_tb_probes.sv
+++ b/tb/dph_tb_probes.sv
@@ -323,6 +323,31 @@
     end
   end
 
+  // Hold irq one pclk edge behind FLAGS & IRQ_MASK, and low while the pclk domain is in reset. Mid-cycle the
+  // term holds what the next edge registers, and a reset that falls before that edge also holds irq low after it.
+  bit irq_term = 1'b0;
+  int irq_checks = 0;
+  int irq_highs = 0;
+
+  always @(negedge dph_tb.pclk) begin
+    bit expected;
+    if (dph_tb.judging) begin
+      expected = irq_term && dph_tb.dut.presetn_sync_n === 1'b1;
+      irq_checks++;
+      if (expected) irq_highs++;
+      if (dph_tb.irq !== expected)
+        miss("irq", $sformatf("irq is %b at %0t, one pclk edge after FLAGS & IRQ_MASK was %b", dph_tb.irq, $realtime,
+                              irq_term));
+    end
+    irq_term = |(dph_tb.dut.u_regs.flags_q & dph_tb.dut.u_regs.irq_mask_q);
+  end
+
+  always @(negedge dph_tb.dut.presetn_sync_n) begin
+    #0.001;
+    if (dph_tb.judging && dph_tb.irq !== 1'b0)
+      miss("irq", $sformatf("irq is %b just after presetn fell at %0t", dph_tb.irq, $realtime));
+  end
+
   // Report the counts before the verdict
   always @(posedge dph_tb.closing) begin
     string counts;
@@ -336,6 +361,8 @@
     dph_tb.note({"gate: cycles with work,", counts});
     dph_tb.note($sformatf("idle: %0d quiet phases, reset: %0d register values checked (%s)", quiet_phases,
                           reset_checks, RESET_LIST));
+    dph_tb.note($sformatf("irq: %0d pclk edges checked, %0d of them high", irq_checks, irq_highs));
+    if (irq_checks == 0) dph_tb.fail("irq: no pclk edge was checked");
     foreach (misses[key]) dph_tb.note($sformatf("%s: %0d misses", key, misses[key]));
   end
 
--- a/tb/dph_tb_runs.svh
+++ b/tb/dph_tb_runs.svh
@@ -416,17 +416,79 @@
     expect_reg(REG_PEAK_CONTROL, {31'h0, ph_dc[6]});
   endtask
 
+  // Place a write on the pclk edge at which a shot's invalid sample reaches FLAGS. That edge is found from irq in
+  // the shots before and after the trial. The shots keep their phase to pclk within 0.1 ns from one to the next, so
+  // the trial is on the edge when the two agree.
+  localparam int IRQ_FIRST_SHOT = 121;
+  localparam int EVENT_SETTLE = 10;
+
+  // Prepare a case in the gap before shot s, once the event of the shot before has arrived, and give the pclk edge
+  // at which shot s reaches bin 6
+  task automatic irq_shot(input int s, input int number, output longint reference);
+    while (drv_shot < s) @(posedge clk_core);
+    wait_pclk(EVENT_SETTLE);
+    irq_prepare(number);
+    while (drv_shot == s && drv_bin < 6) @(posedge clk_core);
+    if (drv_shot != s) fail($sformatf("interrupt case %s was not ready before shot %0d", irq_case_name(number), s));
+    reference = pclk_cycle;
+  endtask
+
+  function automatic void irq_placed(input int s, input int earlier, input int later);
+    if (earlier != later)
+      fail($sformatf("the event came %0d pclk edges after bin 6 in the shot before shot %0d and %0d in the shot after",
+                     earlier, s, later));
+    else
+      note($sformatf("shot %0d: write placed on the edge of the event, %0d pclk edges after bin 6", s, earlier));
+  endfunction
+
+  task automatic irq_event_trials();
+    longint reference;
+    longint zero;
+    int earlier;
+    int later;
+
+    // IGNORED is still set from shot 119
+    irq_shot(IRQ_FIRST_SHOT, IRQ_EVENT_IGNORED_HELD, reference);
+    irq_find(IRQ_EVENT_IGNORED_HELD, reference, zero);
+    earlier = int'(zero - reference);
+
+    irq_shot(IRQ_FIRST_SHOT + 1, IRQ_CLEAR_WITH_EVENT, reference);
+    irq_run(IRQ_CLEAR_WITH_EVENT, reference + earlier);
+
+    irq_shot(IRQ_FIRST_SHOT + 2, IRQ_EVENT, reference);
+    irq_find(IRQ_EVENT, reference, zero);
+    later = int'(zero - reference);
+    irq_placed(IRQ_FIRST_SHOT + 1, earlier, later);
+
+    irq_shot(IRQ_FIRST_SHOT + 3, IRQ_MASK_WITH_EVENT, reference);
+    irq_run(IRQ_MASK_WITH_EVENT, reference + later);
+    earlier = later;
+
+    irq_shot(IRQ_FIRST_SHOT + 4, IRQ_EVENT, reference);
+    irq_find(IRQ_EVENT, reference, zero);
+    later = int'(zero - reference);
+    irq_placed(IRQ_FIRST_SHOT + 3, earlier, later);
+
+    // Clear the last event's flag and read back, as an interrupt routine does before it returns
+    irq_prepare(IRQ_CLEAR_READ_BACK);
+    irq_run(IRQ_CLEAR_READ_BACK, pclk_cycle + 3);
+  endtask
+
   // Flags, counters and the interrupt against single events
   task automatic run_flags();
     logic [31:0] value;
     logic [31:0] before_invalid;
     logic [31:0] before_ignored;
-    realtime mask_time;
     int irq_delay;
+    load_irq_cases();
     power_on_reset();
     configure(0);
     write_ok(REG_IRQ_MASK, 32'hFFFF_FFFF);
     expect_reg(REG_IRQ_MASK, 32'h3F);
+
+    // every enable set and no flag: irq must stay low, whichever enable bit it is
+    expect_reg(REG_FLAGS, 32'h0);
+    if (irq !== 1'b0) fail("irq high with every IRQ_MASK bit set and no flag");
     write_ok(REG_IRQ_MASK, 32'h0);
     ready_mode = READY_ALWAYS;
 
@@ -453,16 +515,13 @@
         flag_trial = (s % 2) == 0;
         while (drv_shot < s) @(posedge clk_core);
         if (s == 0) begin
-          // measure the edges from a flag to irq, to place each event exactly
+          // Take the edges from a flag to irq from the model, to find each event's edge, and check them
           while (drv_shot == 0) @(posedge clk_core);
           wait_pclk(30);
-          irq_high_time = -1;
-          write_ok(REG_IRQ_MASK, FLAG_INVALID);
-          mask_time = apb_done_time;
-          wait_pclk(4);
-          irq_delay = $rtoi((irq_high_time - mask_time) / 40.0 + 0.5) - 1;
-          note($sformatf("irq follows FLAGS after %0d pclk edges", irq_delay + 1));
-          if (irq_high_time < 0 || irq_delay < 0 || irq_delay > 1) fail("irq does not follow FLAGS & IRQ_MASK");
+          irq_prepare(IRQ_MASK_RISE);
+          irq_run(IRQ_MASK_RISE, pclk_cycle + 3);
+          irq_delay = irq_rise(IRQ_MASK_RISE);
+          note($sformatf("irq follows FLAGS after %0d pclk edges", irq_delay));
           continue;
         end
         if ((s % 8) == 7) begin
@@ -505,6 +564,7 @@
           expect_reg(REG_INVALID_COUNT, (flag_time < clear_time - 1.0) ? 32'h0 : 32'h1);
         end
       end
+      irq_event_trials();
     join
     wait_delivered();
     disable_run();
@@ -572,6 +632,10 @@
     expect_reg(REG_INVALID_COUNT, 32'h0);
     disable_run();
     wait_config_open();
+
+    note("presetn with irq high");
+    irq_prepare(IRQ_RESET);
+    irq_run(IRQ_RESET, pclk_cycle + 2);
   endtask
 
   // One reset at every FIFO fill level with the stream stalled, then once in mid-traffic
--- a/tb/dph_xcheck_tb.sv
+++ b/tb/dph_xcheck_tb.sv
@@ -135,6 +135,22 @@
     end
   end
 
+  // irq comes from a register with no reset, so it is also sampled while presetn is asserted, from the assertion on
+  int irq_reset_samples = 0;
+  int irq_reset_not_low = 0;
+
+  task automatic sample_irq_in_reset();
+    irq_reset_samples++;
+    if (irq !== 1'b0) irq_reset_not_low++;
+  endtask
+
+  always @(negedge presetn) begin
+    #0.1;
+    sample_irq_in_reset();
+  end
+
+  always @(negedge pclk) if (presetn === 1'b0) sample_irq_in_reset();
+
   // One APB access, waiting for ready
   task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
     @(posedge pclk);
@@ -193,6 +209,12 @@
         $display("output %s: pass, known in %0d samples", names[index], samples[index]);
       end
     end
+    if (irq_reset_samples == 0 || irq_reset_not_low != 0) begin
+      failures++;
+      $display("irq in reset: FAIL, %0d of %0d samples not low", irq_reset_not_low, irq_reset_samples);
+    end else begin
+      $display("irq in reset: pass, low in %0d samples", irq_reset_samples);
+    end
     if (read_samples == 0) begin
       failures++;
       $display("read data: FAIL, no read access sampled");

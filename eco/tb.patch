--- a/tb/dph_tb_pkg.sv
+++ b/tb/dph_tb_pkg.sv
@@ -15,6 +15,7 @@
   localparam logic [11:0] REG_DROPPED_COUNT   = 12'h024;
   localparam logic [11:0] REG_ABANDONED_COUNT = 12'h028;
   localparam logic [11:0] REG_FRAME_COUNT     = 12'h02C;
+  localparam logic [11:0] REG_PEAK_CONTROL    = 12'h030;
   localparam logic [11:0] REG_COEFF_BASE      = 12'h040;
 
   localparam logic [31:0] STATUS_CORE_ACTIVE = 32'h1;
@@ -30,6 +31,12 @@
   localparam int T_WB = 6;
   localparam int T_COL = 7;
 
+  localparam int PATTERN_ZERO_DOPPLER = 4;
+
+  // slow-time tone of the zero-Doppler pattern, the same as the reference model's
+  localparam int TONE_COS [16] = '{256, 237, 181, 98, 0, -98, -181, -237, -256, -237, -181, -98, 0, 98, 181, 237};
+  localparam int TONE_SIN [16] = '{0, 98, 181, 237, 256, 237, 181, 98, 0, -98, -181, -237, -256, -237, -181, -98};
+
   // case file markers
   localparam logic [15:0] STIM_MARK = 16'h5354;
   localparam logic [15:0] BEAT_MARK = 16'h4254;
@@ -46,15 +53,29 @@
     return x;
   endfunction
 
+  // Doppler index of the zero-Doppler pattern's tone
+  function automatic int tone_index(input int range_bin);
+    return 1 + range_bin % 15;
+  endfunction
+
   // sample of one shot and bin as {q, i}
   function automatic logic [23:0] sample_value(input logic [31:0] seed, input int pattern, input int shot,
                                               input int range_bin, input int column);
     logic [31:0] x;
+    int m;
+    int i;
+    int q;
     x = hash32(seed, shot * 256 + range_bin);
     case (pattern)
       0: return x[23:0];
       1: return {x[1] ? 12'h800 : 12'h7FF, x[0] ? 12'h800 : 12'h7FF};
       2: return (column == 0) ? x[23:0] : 24'h0;
+      PATTERN_ZERO_DOPPLER: begin
+        m = tone_index(range_bin) * column % 16;
+        i = 1024 + TONE_COS[m] + int'($signed(x[4:0]));
+        q = 1024 + TONE_SIN[m] + int'($signed(x[9:5]));
+        return {q[11:0], i[11:0]};
+      end
       default: return {12'h800, 12'h800};
     endcase
   endfunction
--- a/tb/dph_tb.sv
+++ b/tb/dph_tb.sv
@@ -81,6 +81,8 @@
 
   // run selection
   string test_name = "workload";
+  string then_name = "";
+  string parts [$];
   int seed = 1;
   real core_period = 13.333;
   int errors = 0;
@@ -152,6 +154,8 @@
   int ph_shots [0:63];
   int ph_frames [0:63];
   logic [31:0] ph_seed [0:63];
+  bit ph_dc [0:63];
+  string case_dir = "tests/cases";
 
   task automatic load_case(input string name);
     int stim_index;
@@ -161,9 +165,9 @@
       stim_mem[i] = '0;
       beat_mem[i] = '0;
     end
-    path = {"tests/cases/", name, ".stim.hex"};
+    path = {case_dir, "/", name, ".stim.hex"};
     $readmemh(path, stim_mem);
-    path = {"tests/cases/", name, ".beats.hex"};
+    path = {case_dir, "/", name, ".beats.hex"};
     $readmemh(path, beat_mem);
     stim_index = 0;
     beat_index = 0;
@@ -180,13 +184,14 @@
       ph_pattern[phase_count] = int'(stim_mem[stim_index][19:16]);
       ph_shots[phase_count] = int'(stim_mem[stim_index][15:0]);
       ph_seed[phase_count] = stim_mem[stim_index + 1][63:32];
+      ph_dc[phase_count] = stim_mem[stim_index + 1][16];
       ph_frames[phase_count] = int'(beat_mem[beat_index][15:0]);
       stim_index += 6 + ph_shots[phase_count];
       beat_index += 3 + ph_frames[phase_count] * (1 + 2 * ph_length[phase_count]);
       phase_count++;
     end
     if (phase_count == 0) fail($sformatf("case %s: no phase read", name));
-    note($sformatf("case %s: %0d phases", name, phase_count));
+    note($sformatf("case %s from %s: %0d phases", name, case_dir, phase_count));
   endtask
 
   function automatic logic [15:0] phase_coefficient(input int phase, input int n);
@@ -302,13 +307,16 @@
       note($sformatf("%s is %0d (%0d to %0d)", what, data, low, high));
   endtask
 
-  task automatic configure(input int phase);
+  // Leave PEAK_CONTROL unwritten with peak_control clear, to run on the value that it holds
+  task automatic configure(input int phase, input bit peak_control = 1'b1);
     write_ok(REG_WINDOW_LENGTH, ph_length[phase]);
     write_ok(REG_PRESUM_COUNT, ph_presum[phase]);
     for (int n = 0; n < 16; n++) write_ok(REG_COEFF_BASE + 12'(4 * n), {16'h0, phase_coefficient(phase, n)});
+    if (peak_control) write_ok(REG_PEAK_CONTROL, {31'h0, ph_dc[phase]});
     expect_reg(REG_WINDOW_LENGTH, ph_length[phase]);
     expect_reg(REG_PRESUM_COUNT, ph_presum[phase]);
     for (int n = 0; n < 16; n++) expect_reg(REG_COEFF_BASE + 12'(4 * n), {16'h0, phase_coefficient(phase, n)});
+    expect_reg(REG_PEAK_CONTROL, {31'h0, ph_dc[phase]});
   endtask
 
   // Waits end just after an edge, where the bench changes its inputs
@@ -516,6 +524,13 @@
   longint tlast_seen_cycle = -1;
   bit tlast_seen = 1'b0;
 
+  // counts of the parts already ended
+  int ended_beats_total = 0;
+  int ended_beats_compared = 0;
+  int ended_frames_delivered = 0;
+  int ended_frames_skipped = 0;
+  int ended_frames_cut = 0;
+
   // Damage classes: 0 intact, 1 damaged, 2 either, 3 not judged
   task automatic expect_frame(input int phase, input int frame, input bit optional = 1'b0);
     candidate_t entry;
@@ -922,6 +937,7 @@
     expect_reg(REG_FLAGS, 32'h0);
     expect_reg(REG_IRQ_MASK, 32'h0);
     for (int a = 0; a < 6; a++) expect_reg(REG_OVERRUN_COUNT + 12'(4 * a), 32'h0);
+    expect_reg(REG_PEAK_CONTROL, 32'h0);
     for (int n = 0; n < 16; n++) expect_reg(REG_COEFF_BASE + 12'(4 * n), 32'hFFFF);
     if (irq !== 1'b0) fail("irq high after reset");
     if (axis_tvalid !== 1'b0) fail("axis_tvalid high after reset");
@@ -937,12 +953,118 @@
   // Runs
   `include "dph_tb_runs.svh"
 
-  // Watchdog
+  // Names of the runs
+  function automatic bit known_run(input string name);
+    case (name)
+      "workload", "short", "stall", "overrun", "drop", "config", "flags", "reset_core", "reset_fab", "reset_apb",
+      "reset_min", "dc_exclude", "short_dc", "stall_dc", "drop_dc", "config_dc", "flags_dc", "reset_core_dc",
+      "reset_fab_dc", "reset_apb_dc": return 1'b1;
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  task automatic run_part(input string name);
+    case (name)
+      "workload": run_workload();
+      "short", "short_dc": run_short();
+      "stall", "stall_dc": run_stall();
+      "overrun": run_overrun();
+      "drop", "drop_dc": run_drop();
+      "config", "config_dc": run_config();
+      "flags", "flags_dc": run_flags();
+      "reset_core", "reset_core_dc": run_reset_core();
+      "reset_fab", "reset_fab_dc": run_reset_fab();
+      "reset_apb", "reset_apb_dc": run_reset_apb();
+      "reset_min": run_reset_min();
+      "dc_exclude": run_dc_exclude();
+      default: fail($sformatf("unknown run %s", name));
+    endcase
+  endtask
+
+  // Report a part, then add its counts to those of the parts before it
+  function automatic void end_part(input string name);
+    note($sformatf("part %s: %0d beats taken, %0d compared, %0d frames delivered, %0d skipped, %0d cut", name,
+                   beats_total, beats_compared, frames_delivered, frames_skipped, frames_cut));
+    ended_beats_total += beats_total;
+    ended_beats_compared += beats_compared;
+    ended_frames_delivered += frames_delivered;
+    ended_frames_skipped += frames_skipped;
+    ended_frames_cut += frames_cut;
+    beats_total = 0;
+    beats_compared = 0;
+    frames_delivered = 0;
+    frames_skipped = 0;
+    frames_cut = 0;
+  endfunction
+
+  // Return the bench to the state of a fresh run. The error count, the held-beat checks, the APB wait states and
+  // the FFT structure that the beats follow carry on over the parts.
+  function automatic void restart_bench();
+    judging = 1'b0;
+    test_mode = 1'b0;
+    smp_i = '0;
+    smp_q = '0;
+    smp_valid = 1'b0;
+    smp_trigger = 1'b0;
+
+    // APB and sample drivers
+    apb_busy = 1'b0;
+    apb_last_error = 1'b0;
+    apb_done_time = 0;
+    apb_done_core_cycle = 0;
+    drv_phase = -1;
+    drv_shot = -1;
+    drv_bin = -1;
+    drv_busy = 1'b0;
+    last_sample_cycle.delete();
+    invalid_sample_cycle = -1;
+
+    // stream sink and scoreboard
+    ready_mode = READY_ALWAYS;
+    ready_percent = 70;
+    candidates.delete();
+    sb_next = 0;
+    sb_current = -1;
+    sb_bin = 0;
+    sb_user = 1'b0;
+    allow_skip = 1'b0;
+    allow_cut = 1'b0;
+    allow_damage = 1'b0;
+    frame_beats = 0;
+    drain_figure = -1;
+    tlast_seen_cycle = -1;
+    tlast_seen = 1'b0;
+
+    // stream checks, interrupt and quiet phase
+    held = 1'b0;
+    held_beat = '0;
+    fab_reset_since = 1'b0;
+    core_reset_active = 1'b0;
+    fab_edges_in_core_reset = 0;
+    presented = 1'b0;
+    presented_last = 1'b0;
+    irq_high_time = -1;
+    quiet = 1'b0;
+
+    // peak rule of the dc_exclude run
+    peak_phase = -1;
+    peak_beats = 0;
+    peak_zero_clear = 0;
+    peak_one_set = 0;
+    peak_fifteen_set = 0;
+
+    void'($urandom(seed));
+  endfunction
+
+  // Watchdog, with the limit given to each part
   initial begin
     real limit_ms;
+    string second;
     if (!$value$plusargs("limit_ms=%f", limit_ms)) limit_ms = 40.0;
+    if ($value$plusargs("then=%s", second)) limit_ms = 2.0 * limit_ms;
     #(limit_ms * 1.0e6);
-    fail($sformatf("watchdog: run %s still going after %0.1f ms", test_name, limit_ms));
+    fail($sformatf("watchdog: run %s%s still going after %0.1f ms", test_name,
+                   then_name == "" ? "" : {" then ", then_name}, limit_ms));
     $display("BENCH FAIL");
     $finish;
   end
@@ -951,30 +1073,35 @@
     $timeformat(-9, 1, " ns", 12);
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", case_dir));
+    void'($value$plusargs("then=%s", then_name));
     void'($urandom(seed));
     note($sformatf("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period));
-    load_case(test_name);
-    assert_resets_from_start();
-    case (test_name)
-      "workload": run_workload();
-      "short": run_short();
-      "stall": run_stall();
-      "overrun": run_overrun();
-      "drop": run_drop();
-      "config": run_config();
-      "flags": run_flags();
-      "reset_core": run_reset_core();
-      "reset_fab": run_reset_fab();
-      "reset_apb": run_reset_apb();
-      "reset_min": run_reset_min();
-      default: fail($sformatf("unknown run %s", test_name));
-    endcase
+    if (then_name != "" && !known_run(then_name)) begin
+      fail($sformatf("unknown run %s to follow %s", then_name, test_name));
+    end else begin
+      parts.push_back(test_name);
+      if (then_name != "") parts.push_back(then_name);
+    end
+
+    // Run each part from a fresh bench and a reset design
+    foreach (parts[p]) begin
+      if (p > 0) begin
+        restart_bench();
+        note($sformatf("run %s after %s", parts[p], parts[p - 1]));
+      end
+      load_case(parts[p]);
+      assert_resets_from_start();
+      run_part(parts[p]);
+      end_part(parts[p]);
+    end
 
     // Give a bound checker one step to report before the verdict
     closing = 1'b1;
     #1;
     note($sformatf("%0d beats taken, %0d compared, %0d frames delivered, %0d skipped, %0d cut, %0d held-beat checks",
-                   beats_total, beats_compared, frames_delivered, frames_skipped, frames_cut, stream_checks));
+                   ended_beats_total, ended_beats_compared, ended_frames_delivered, ended_frames_skipped,
+                   ended_frames_cut, stream_checks));
     note($sformatf("%0d APB wait states", apb_wait_states));
     if (match_radix2) note("results follow DOPPLER_CMULT = 2");
     if (match_radix22) note("results follow DOPPLER_CMULT = 1");
--- a/tb/dph_tb_runs.svh
+++ b/tb/dph_tb_runs.svh
@@ -241,7 +241,7 @@
   // Send every register's address with one more address bit set, where that lands on no register, a read and a
   // write that the register would take. Each must be refused, read zero and leave the register as it was.
   function automatic bit is_register(input logic [11:0] address);
-    return address[1:0] == 2'b00 && (address <= REG_FRAME_COUNT
+    return address[1:0] == 2'b00 && (address <= REG_PEAK_CONTROL
                                       || (address >= REG_COEFF_BASE && address < REG_COEFF_BASE + 12'h40));
   endfunction
 
@@ -250,7 +250,7 @@
     logic [31:0] reset_value;
     logic [31:0] write_value;
     int aliases;
-    for (int a = 0; a <= int'(REG_FRAME_COUNT); a += 4) registers.push_back(12'(a));
+    for (int a = 0; a <= int'(REG_PEAK_CONTROL); a += 4) registers.push_back(12'(a));
     for (int n = 0; n < 16; n++) registers.push_back(REG_COEFF_BASE + 12'(4 * n));
     aliases = 0;
     foreach (registers[r]) begin
@@ -263,6 +263,7 @@
         REG_STATUS: begin reset_value = 32'h2; write_value = 32'h0; end
         REG_IRQ_MASK: begin reset_value = 32'h0; write_value = 32'h3F; end
         REG_FLAGS: begin reset_value = 32'h0; write_value = 32'h3F; end
+        REG_PEAK_CONTROL: begin reset_value = 32'h0; write_value = 32'h1; end
         default: begin
           reset_value = (target >= REG_COEFF_BASE) ? 32'hFFFF : 32'h0;
           write_value = (target >= REG_COEFF_BASE) ? 32'h1234 + 32'(target) : 32'h0;
@@ -294,7 +295,7 @@
     int frames;
     int invalid;
     int ignored;
-    empty_addresses = '{12'h030, 12'h034, 12'h03C, 12'h080, 12'h100, 12'hFFC};
+    empty_addresses = '{12'h038, 12'h034, 12'h03C, 12'h080, 12'h100, 12'hFFC};
     power_on_reset();
     check_reset_values();
 
@@ -332,6 +333,10 @@
     expect_reg(REG_COEFF_BASE + 12'h4, 32'h0000_1234);
     write_ok(REG_IRQ_MASK, 32'hFFFF_FFC0);
     expect_reg(REG_IRQ_MASK, 32'h0);
+    write_ok(REG_PEAK_CONTROL, 32'hFFFF_FFFE);
+    expect_reg(REG_PEAK_CONTROL, 32'h0);
+    write_ok(REG_PEAK_CONTROL, 32'hFFFF_FFFF);
+    expect_reg(REG_PEAK_CONTROL, 32'h1);
     write_ok(REG_WINDOW_LENGTH, 32'd16);
     write_ok(REG_PRESUM_COUNT, 32'd8);
     expect_reg(REG_WINDOW_LENGTH, 32'd16);
@@ -397,6 +402,7 @@
     write_refused(REG_WINDOW_LENGTH, 32'd16);
     write_ok(REG_CONTROL, 32'h1);
     write_refused(REG_COEFF_BASE, 32'h1234);
+    write_refused(REG_PEAK_CONTROL, {31'h0, !ph_dc[5]});
     wait_core(800);
     expect_phase(6);
     drive_phase(6);
@@ -407,6 +413,7 @@
     wait_config_open();
     expect_reg(REG_WINDOW_LENGTH, 32'd20);
     expect_reg(REG_COEFF_BASE, {16'h0, phase_coefficient(6, 0)});
+    expect_reg(REG_PEAK_CONTROL, {31'h0, ph_dc[6]});
   endtask
 
   // Flags, counters and the interrupt against single events
@@ -716,6 +723,7 @@
         expect_reg(REG_PRESUM_COUNT, 32'h10);
         expect_reg(REG_IRQ_MASK, 32'h0);
         expect_reg(REG_COEFF_BASE, 32'hFFFF);
+        expect_reg(REG_PEAK_CONTROL, 32'h0);
       end
     join
     wait_delivered();
@@ -954,3 +962,133 @@
     disable_run();
     wait_config_open();
   endtask
+
+  // Judge the peak fields of every beat of the directed DC_EXCLUDE run, whether or not the scoreboard has placed it
+  int peak_phase = -1;
+  int peak_beats = 0;
+  int peak_zero_clear = 0;
+  int peak_one_set = 0;
+  int peak_fifteen_set = 0;
+
+  function automatic void check_peak_rule(input int phase, input int range_bin, input logic [63:0] data);
+    int peak;
+    peak = int'(data[55:52]);
+    peak_beats++;
+    if (!ph_dc[phase]) begin
+      if (ph_pattern[phase] == PATTERN_ZERO_DOPPLER) begin
+        if (peak != 0) fail($sformatf("phase %0d bin %0d: peak %0d with DC_EXCLUDE clear, 0 expected", phase,
+                                      range_bin, peak));
+        else peak_zero_clear++;
+      end
+      return;
+    end
+    if (peak == 0) fail($sformatf("phase %0d bin %0d: peak 0 with DC_EXCLUDE set", phase, range_bin));
+    if (ph_pattern[phase] == PATTERN_ZERO_DOPPLER && peak != tone_index(range_bin))
+      fail($sformatf("phase %0d bin %0d: peak %0d with DC_EXCLUDE set, the tone at %0d expected", phase, range_bin,
+                     peak, tone_index(range_bin)));
+    if (peak == 1) begin
+      peak_one_set++;
+      if (data[38:26] != 13'h0) fail($sformatf("phase %0d bin %0d: P[0] as the lower neighbour reads %04h, not zero",
+                                              phase, range_bin, data[38:26]));
+    end
+    if (peak == 15) begin
+      peak_fifteen_set++;
+      if (data[25:13] != 13'h0) fail($sformatf("phase %0d bin %0d: P[0] as the upper neighbour reads %04h, not zero",
+                                              phase, range_bin, data[25:13]));
+    end
+  endfunction
+
+  always @(posedge clk_fab) begin
+    if (peak_phase >= 0 && judging && rst_fab_n === 1'b1 && axis_tvalid === 1'b1 && axis_tready === 1'b1)
+      check_peak_rule(peak_phase, int'(axis_tdata[63:56]), axis_tdata);
+  end
+
+  // Run one configured phase, with a refused PEAK_CONTROL write while it runs
+  task automatic dc_phase(input int phase);
+    peak_phase = phase;
+    enable_run();
+    expect_phase(phase);
+    fork
+      drive_phase(phase);
+      begin
+        expect_running();
+        write_refused(REG_PEAK_CONTROL, {31'h0, !ph_dc[phase]});
+        expect_reg(REG_PEAK_CONTROL, {31'h0, ph_dc[phase]});
+      end
+    join
+    wait_delivered();
+  endtask
+
+  // DC_EXCLUDE clear and set against a dominant zero-Doppler bin, and around presetn and rst_core_n
+  task automatic run_dc_exclude();
+    longint release_cycle;
+    power_on_reset();
+    check_reset_values();
+
+    // read-back, with bits 31:1 ignored
+    write_ok(REG_PEAK_CONTROL, 32'h1);
+    expect_reg(REG_PEAK_CONTROL, 32'h1);
+    write_ok(REG_PEAK_CONTROL, 32'hFFFF_FFFE);
+    expect_reg(REG_PEAK_CONTROL, 32'h0);
+    write_ok(REG_PEAK_CONTROL, 32'hFFFF_FFFF);
+    expect_reg(REG_PEAK_CONTROL, 32'h1);
+    write_ok(REG_PEAK_CONTROL, 32'h0);
+    expect_reg(REG_PEAK_CONTROL, 32'h0);
+    ready_mode = READY_ALWAYS;
+
+    // zero-Doppler tone clear and set, impulse, minimum and random samples set
+    for (int p = 0; p < 5; p++) begin
+      note($sformatf("phase %0d: pattern %0d, DC_EXCLUDE %0d", p, ph_pattern[p], ph_dc[p]));
+      configure(p);
+      dc_phase(p);
+      disable_run();
+      wait_config_open();
+    end
+
+    // The stalled stream holds half of a 32-bin frame in the drain, so that its second half is computed after
+    // presetn has cleared PEAK_CONTROL. The clk_core copy keeps the bit until the next load.
+    note("refused while the core is active, then presetn with half a frame in the drain");
+    configure(5);
+    peak_phase = 5;
+    ready_mode = READY_STALL;
+    enable_run();
+    expect_frame(5, 0);
+    drive_phase(5);
+    wait_core(400);
+    disable_run();
+    wait_pclk(6);
+    expect_reg(REG_STATUS, STATUS_CORE_ACTIVE);
+    write_refused(REG_PEAK_CONTROL, 32'h0);
+    expect_reg(REG_PEAK_CONTROL, 32'h1);
+    pulse_reset(1'b0, 1'b0, 1'b1);
+    expect_reg(REG_PEAK_CONTROL, 32'h0);
+    expect_reg(REG_STATUS, STATUS_CONFIG_OPEN | STATUS_CORE_ACTIVE);
+    ready_mode = READY_ALWAYS;
+    wait_delivered();
+    wait_config_open();
+
+    note("run on the reset value of PEAK_CONTROL");
+    configure(6, 1'b0);
+    dc_phase(6);
+
+    note("rst_core_n between two frames, the bit loaded again");
+    disable_run();
+    wait_config_open();
+    configure(7);
+    dc_phase(7);
+    pulse_reset(1'b1, 1'b0, 1'b0);
+    release_cycle = core_cycle;
+    peak_phase = 8;
+    expect_phase(8);
+    wait_core_since(release_cycle, RUN_ENABLE_EDGES - 1 - FIRST_GAP);
+    drive_phase(8);
+    wait_delivered();
+    disable_run();
+    wait_config_open();
+    expect_reg(REG_PEAK_CONTROL, 32'h1);
+
+    note($sformatf("%0d beats judged on the peak rule: %0d with peak 0 clear, %0d with peak 1 and %0d with peak 15 set",
+                   peak_beats, peak_zero_clear, peak_one_set, peak_fifteen_set));
+    if (peak_zero_clear == 0 || peak_one_set == 0 || peak_fifteen_set == 0)
+      fail("the peak rule missed a case: peak 0 clear, peak 1 or peak 15 set");
+  endtask

// Wimborne-DPH internal checks

`timescale 1ns/1ps

module dph_tb_probes;

  import dph_tb_pkg::*;

  // Report the first misses of each check, or of each subject of a check, in full and count the rest
  localparam int REPORT_LIMIT = 5;
  int misses [string];

  function automatic void miss(input string check, input string message, input string subject = "");
    string key;
    key = subject == "" ? check : {check, " ", subject};
    if (!misses.exists(key)) misses[key] = 0;
    misses[key]++;
    if (misses[key] <= REPORT_LIMIT) dph_tb.fail({check, ": ", message});
    else dph_tb.errors++;
  endfunction

  function automatic bit core_running();
    return dph_tb.dut.rst_core_sync_n === 1'b1;
  endfunction

  // Edges are numbered as dph_tb.core_cycle counts them, which at a rising edge still holds the count before it.
  // Mid-cycle, at the falling edge, every register holds what the next rising edge will sample, and coming_edge
  // names that edge.
  longint coming_edge = 0;

  // Trigger edges at the port, as the input register sees them
  longint trigger_edges [$];
  bit trigger_before = 1'b0;
  int triggers_seen = 0;

  always @(posedge dph_tb.clk_core) begin
    longint this_edge;
    this_edge = dph_tb.core_cycle + 1;
    if (dph_tb.smp_trigger === 1'b1 && !trigger_before && core_running()) begin
      trigger_edges.push_back(this_edge);
      if (trigger_edges.size() > 64) void'(trigger_edges.pop_front());
      if (dph_tb.judging) triggers_seen++;
    end
    trigger_before = core_running() && dph_tb.smp_trigger === 1'b1;
  end

  function automatic bit is_trigger_edge(input longint edge_number);
    foreach (trigger_edges[i]) if (trigger_edges[i] == edge_number) return 1'b1;
    return 1'b0;
  endfunction

  // Regional gates and the work that each region has in a cycle
  localparam int REGIONS = 14;
  localparam int WINDOW = 8;
  localparam int FFT_A = 9;
  localparam int FFT_B = 10;
  localparam int PEAK = 11;
  localparam int FIFO = 12;
  localparam int PRESUM = 13;

  string region_names [REGIONS] = '{"bank_0", "bank_1", "bank_2", "bank_3", "bank_4", "bank_5", "bank_6", "bank_7",
                                    "window", "fft_a", "fft_b", "peak", "fifo", "presum"};
  bit work [REGIONS];
  bit gate_open [REGIONS];
  int work_cycles [REGIONS];

  function automatic bit bank_work(input int k, input bit write_valid, input bit read_enable, input bit macro_read,
                                   input bit select);
    bit column;
    bit command;
    column = dph_tb.dut.column_valid === 1'b1 && dph_tb.dut.column_number[3:1] == 3'(k);
    command = dph_tb.dut.read_valid === 1'b1 && dph_tb.dut.read_bank == 3'(k);
    return column || command || write_valid || read_enable || macro_read || select;
  endfunction

  // Take each region's inputs and valid registers as the next edge will see them
  task automatic sample_work();
    bit trunk;
    bit test_mode;
    work[0] = bank_work(0, dph_tb.dut.u_bank_0.write_valid_q, dph_tb.dut.u_bank_0.read_enable_q,
                        dph_tb.dut.u_bank_0.macro_read_q, dph_tb.dut.u_bank_0.select_q);
    work[1] = bank_work(1, dph_tb.dut.u_bank_1.write_valid_q, dph_tb.dut.u_bank_1.read_enable_q,
                        dph_tb.dut.u_bank_1.macro_read_q, dph_tb.dut.u_bank_1.select_q);
    work[2] = bank_work(2, dph_tb.dut.u_bank_2.write_valid_q, dph_tb.dut.u_bank_2.read_enable_q,
                        dph_tb.dut.u_bank_2.macro_read_q, dph_tb.dut.u_bank_2.select_q);
    work[3] = bank_work(3, dph_tb.dut.u_bank_3.write_valid_q, dph_tb.dut.u_bank_3.read_enable_q,
                        dph_tb.dut.u_bank_3.macro_read_q, dph_tb.dut.u_bank_3.select_q);
    work[4] = bank_work(4, dph_tb.dut.u_bank_4.write_valid_q, dph_tb.dut.u_bank_4.read_enable_q,
                        dph_tb.dut.u_bank_4.macro_read_q, dph_tb.dut.u_bank_4.select_q);
    work[5] = bank_work(5, dph_tb.dut.u_bank_5.write_valid_q, dph_tb.dut.u_bank_5.read_enable_q,
                        dph_tb.dut.u_bank_5.macro_read_q, dph_tb.dut.u_bank_5.select_q);
    work[6] = bank_work(6, dph_tb.dut.u_bank_6.write_valid_q, dph_tb.dut.u_bank_6.read_enable_q,
                        dph_tb.dut.u_bank_6.macro_read_q, dph_tb.dut.u_bank_6.select_q);
    work[7] = bank_work(7, dph_tb.dut.u_bank_7.write_valid_q, dph_tb.dut.u_bank_7.read_enable_q,
                        dph_tb.dut.u_bank_7.macro_read_q, dph_tb.dut.u_bank_7.select_q);

    // The coefficient copies are written at the edge that ends the load's last step
    work[WINDOW] = dph_tb.dut.u_window.in_valid || dph_tb.dut.u_window.sample_valid
                   || dph_tb.dut.u_window.part_valid || dph_tb.dut.u_window.out_valid
                   || (dph_tb.dut.config_load && dph_tb.dut.u_core_control.step_q
                       == dph_tb.dut.u_core_control.STEP_COEFF);
    work[FFT_A] = dph_tb.dut.u_fft.in_valid || dph_tb.dut.u_fft.stage1_busy || dph_tb.dut.u_fft.stage2_busy;
    work[FFT_B] = dph_tb.dut.u_fft.stage2_valid || dph_tb.dut.u_fft.stage3_busy || dph_tb.dut.u_fft.stage4_busy;
    work[PEAK] = dph_tb.dut.u_power.in_valid || dph_tb.dut.u_power.part_valid || dph_tb.dut.u_power.square_valid
                 || dph_tb.dut.u_power.out_valid || dph_tb.dut.u_peak.sample_valid || dph_tb.dut.u_peak.held_valid
                 || dph_tb.dut.u_peak.finish || dph_tb.dut.u_peak.active || dph_tb.dut.u_peak.result_lead
                 || dph_tb.dut.u_peak.result_valid;
    work[FIFO] = dph_tb.dut.u_result_fifo.write_enable;

    // An ignored trigger and the collection of the event counts are counted at a presum edge
    work[PRESUM] = dph_tb.dut.u_sequencer.start_q || dph_tb.dut.u_sequencer.bin_valid_q
                   || dph_tb.dut.u_sequencer.bin_valid_delay_q || dph_tb.dut.u_sequencer.ignored
                   || dph_tb.dut.event_collect || dph_tb.dut.config_load || dph_tb.dut.sequence_clear
                   || dph_tb.dut.u_presum.stage2_valid_q || dph_tb.dut.u_presum.stage3_valid_q
                   || dph_tb.dut.u_presum.write_valid_q;

    // The cell passes the next edge if its enable register is high now, and a trunk region needs the trunk too
    test_mode = dph_tb.test_mode === 1'b1;
    trunk = dph_tb.dut.u_gate_trunk.enable_q === 1'b1 || test_mode;
    gate_open[0] = dph_tb.dut.u_gate_bank_0.enable_q === 1'b1;
    gate_open[1] = dph_tb.dut.u_gate_bank_1.enable_q === 1'b1;
    gate_open[2] = dph_tb.dut.u_gate_bank_2.enable_q === 1'b1;
    gate_open[3] = dph_tb.dut.u_gate_bank_3.enable_q === 1'b1;
    gate_open[4] = dph_tb.dut.u_gate_bank_4.enable_q === 1'b1;
    gate_open[5] = dph_tb.dut.u_gate_bank_5.enable_q === 1'b1;
    gate_open[6] = dph_tb.dut.u_gate_bank_6.enable_q === 1'b1;
    gate_open[7] = dph_tb.dut.u_gate_bank_7.enable_q === 1'b1;
    gate_open[WINDOW] = dph_tb.dut.u_gate_window.enable_q === 1'b1;
    gate_open[FFT_A] = dph_tb.dut.u_gate_fft_a.enable_q === 1'b1;
    gate_open[FFT_B] = dph_tb.dut.u_gate_fft_b.enable_q === 1'b1;
    gate_open[PEAK] = dph_tb.dut.u_gate_peak.enable_q === 1'b1;
    gate_open[FIFO] = dph_tb.dut.u_gate_fifo.enable_q === 1'b1;
    gate_open[PRESUM] = dph_tb.dut.u_gate_presum.enable_q === 1'b1;
    for (int r = 0; r < REGIONS; r++) begin
      gate_open[r] = gate_open[r] || test_mode;
      if (r != PRESUM) gate_open[r] = gate_open[r] && trunk;
    end
  endtask

  // Mid-cycle checks
  longint expected_writes [$];
  bit bin0_write_coming = 1'b0;
  bit busy_before = 1'b0;
  longint busy_rise_edge = -1;
  longint presum_edge = -1;
  longint presum_edge_before = -1;
  int busy_rises = 0;
  int presum_openings = 0;
  int shots_checked = 0;

  always @(negedge dph_tb.clk_core) begin
    longint this_edge;
    this_edge = dph_tb.core_cycle;
    coming_edge = this_edge + 1;

    // A bin 0 write waiting at the presum macro's port 0
    bin0_write_coming = dph_tb.dut.u_presum.u_sram.write_enable === 1'b1
                        && dph_tb.dut.u_presum.u_sram.write_address === 8'd0;

    // Expect bin 0 of every started window T_WB edges after its trigger
    if (dph_tb.dut.u_sequencer.start_q === 1'b1) begin
      if (!is_trigger_edge(this_edge - 1))
        miss("T_WB", $sformatf("a window started at edge %0d with no trigger at edge %0d", this_edge, this_edge - 1));
      expected_writes.push_back(this_edge - 1 + T_WB);
    end
    while (expected_writes.size() > 0 && expected_writes[0] <= this_edge) begin
      miss("T_WB", $sformatf("bin 0 of the shot triggered at edge %0d was not written at edge %0d",
                             expected_writes[0] - T_WB, expected_writes[0]));
      void'(expected_writes.pop_front());
    end

    // Judge the presum clock one edge after the busy register rose
    if (busy_rise_edge >= 0 && this_edge == busy_rise_edge + 1) begin
      if (presum_edge != this_edge)
        miss("presum gate", $sformatf("busy rose at edge %0d and the presum clock missed edge %0d", busy_rise_edge,
                                      this_edge));
      else if (presum_edge_before != busy_rise_edge)
        presum_openings++;
      busy_rise_edge = -1;
    end
    if (core_running() && dph_tb.dut.u_sequencer.busy_q === 1'b1 && !busy_before) begin
      busy_rise_edge = this_edge;
      presum_edge_before = presum_edge;
      busy_rises++;
    end
    busy_before = dph_tb.dut.u_sequencer.busy_q === 1'b1;

    // Hold each regional gate open while its region has work
    if (core_running()) begin
      sample_work();
      for (int r = 0; r < REGIONS; r++) begin
        if (work[r]) work_cycles[r]++;
        if (work[r] && !gate_open[r])
          miss("gate", $sformatf("region %s has work at edge %0d and its clock is stopped", region_names[r],
                                 coming_edge), region_names[r]);
      end
    end
  end

  // Take the writes at the presum macro's clock pin
  always @(posedge dph_tb.dut.u_presum.u_sram.clk) begin
    presum_edge = coming_edge;
    if (bin0_write_coming) begin
      if (expected_writes.size() > 0 && expected_writes[0] == coming_edge) begin
        void'(expected_writes.pop_front());
        shots_checked++;
      end else begin
        miss("T_WB", $sformatf("bin 0 written at edge %0d, which is no started window's trigger edge plus %0d",
                               coming_edge, T_WB));
      end
    end
  end

  // Forget the shots and the busy rise that a core reset abandons
  always @(negedge dph_tb.dut.rst_core_sync_n) begin
    expected_writes.delete();
    busy_rise_edge = -1;
  end

  // Allow no edge of a gated clock in the quiet phase
  localparam int GATED = 34;
  string gated_names [GATED];
  int quiet_phases = 0;

  // Name the gated clocks
  initial begin
    gated_names[0] = "clk_trunk";
    gated_names[1] = "clk_presum";
    for (int k = 0; k < 8; k++) gated_names[2 + k] = $sformatf("clk_bank_%0d", k);
    gated_names[10] = "clk_window";
    gated_names[11] = "clk_fft_a";
    gated_names[12] = "clk_fft_b";
    gated_names[13] = "clk_peak";
    gated_names[14] = "clk_fifo";
    gated_names[15] = "clk_fab_gated";
    gated_names[16] = "u_regs.clk_window_length";
    gated_names[17] = "u_regs.clk_irq_mask";
    for (int n = 0; n < 16; n++) gated_names[18 + n] = $sformatf("u_regs.gen_coeff[%0d].clk_coeff", n);
  end

  function automatic void quiet_edge(input int index);
    if (dph_tb.quiet)
      miss("idle", $sformatf("%s has an edge in the quiet phase at %0t", gated_names[index], $realtime),
           gated_names[index]);
  endfunction

  always @(posedge dph_tb.quiet) quiet_phases++;

  always @(posedge dph_tb.dut.clk_trunk) quiet_edge(0);
  always @(posedge dph_tb.dut.clk_presum) quiet_edge(1);
  always @(posedge dph_tb.dut.clk_bank_0) quiet_edge(2);
  always @(posedge dph_tb.dut.clk_bank_1) quiet_edge(3);
  always @(posedge dph_tb.dut.clk_bank_2) quiet_edge(4);
  always @(posedge dph_tb.dut.clk_bank_3) quiet_edge(5);
  always @(posedge dph_tb.dut.clk_bank_4) quiet_edge(6);
  always @(posedge dph_tb.dut.clk_bank_5) quiet_edge(7);
  always @(posedge dph_tb.dut.clk_bank_6) quiet_edge(8);
  always @(posedge dph_tb.dut.clk_bank_7) quiet_edge(9);
  always @(posedge dph_tb.dut.clk_window) quiet_edge(10);
  always @(posedge dph_tb.dut.clk_fft_a) quiet_edge(11);
  always @(posedge dph_tb.dut.clk_fft_b) quiet_edge(12);
  always @(posedge dph_tb.dut.clk_peak) quiet_edge(13);
  always @(posedge dph_tb.dut.clk_fifo) quiet_edge(14);
  always @(posedge dph_tb.dut.clk_fab_gated) quiet_edge(15);
  always @(posedge dph_tb.dut.u_regs.clk_window_length) quiet_edge(16);
  always @(posedge dph_tb.dut.u_regs.clk_irq_mask) quiet_edge(17);

  for (genvar n = 0; n < 16; n++) begin : gen_coeff_edges
    always @(posedge dph_tb.dut.u_regs.gen_coeff[n].clk_coeff) quiet_edge(18 + n);
  end

  // Check every reset value once a reset has acted and again once it is released. A register whose reset pin has
  // never fallen still holds its start value in simulation, so the release is judged only after a fall.
  int reset_checks = 0;

  function automatic void check_reset(input string moment, input string name, input bit holds);
    reset_checks++;
    if (!holds) miss("reset", $sformatf("%s does not hold its reset value %s", name, moment));
  endfunction

  `include "dph_tb_resets.svh"

  bit core_reset_fell = 1'b0;
  bit fab_reset_fell = 1'b0;
  bit apb_reset_fell = 1'b0;

  always @(negedge dph_tb.dut.rst_core_sync_n) begin
    core_reset_fell = 1'b1;
    #0.001;
    check_core_resets($sformatf("after rst_core_n fell at %0t", $realtime), 1'b0);
  end

  always @(posedge dph_tb.dut.rst_core_sync_n) begin
    if (core_reset_fell) begin
      #0.001;
      check_core_resets($sformatf("when rst_core_n is released at %0t", $realtime), 1'b1);
    end
  end

  always @(negedge dph_tb.dut.rst_fab_sync_n) begin
    fab_reset_fell = 1'b1;
    #0.001;
    check_fab_resets($sformatf("after rst_fab_n fell at %0t", $realtime), 1'b0);
  end

  always @(posedge dph_tb.dut.rst_fab_sync_n) begin
    if (fab_reset_fell) begin
      #0.001;
      check_fab_resets($sformatf("when rst_fab_n is released at %0t", $realtime), 1'b1);
    end
  end

  always @(negedge dph_tb.dut.presetn_sync_n) begin
    apb_reset_fell = 1'b1;
    #0.001;
    check_apb_resets($sformatf("after presetn fell at %0t", $realtime), 1'b0);
  end

  always @(posedge dph_tb.dut.presetn_sync_n) begin
    if (apb_reset_fell) begin
      #0.001;
      check_apb_resets($sformatf("when presetn is released at %0t", $realtime), 1'b1);
    end
  end

  // Hold irq one pclk edge behind FLAGS & IRQ_MASK, and low while the pclk domain is in reset. Mid-cycle the
  // term holds what the next edge registers, and a reset that falls before that edge also holds irq low after it.
  bit irq_term = 1'b0;
  int irq_checks = 0;
  int irq_highs = 0;

  always @(negedge dph_tb.pclk) begin
    bit expected;
    if (dph_tb.judging) begin
      expected = irq_term && dph_tb.dut.presetn_sync_n === 1'b1;
      irq_checks++;
      if (expected) irq_highs++;
      if (dph_tb.irq !== expected)
        miss("irq", $sformatf("irq is %b at %0t, one pclk edge after FLAGS & IRQ_MASK was %b", dph_tb.irq, $realtime,
                              irq_term));
    end
    irq_term = |(dph_tb.dut.u_regs.flags_q & dph_tb.dut.u_regs.irq_mask_q);
  end

  always @(negedge dph_tb.dut.presetn_sync_n) begin
    #0.001;
    if (dph_tb.judging && dph_tb.irq !== 1'b0)
      miss("irq", $sformatf("irq is %b just after presetn fell at %0t", dph_tb.irq, $realtime));
  end

  // Compare the clk_core copies with the registers that ENABLE last started from, whenever the run enable rises. The
  // registers are taken just after the pclk edge at which ENABLE rises, since a configuration write is refused while
  // ENABLE is set and only presetn changes them then.
  bit enable_seen = 1'b0;
  bit config_taken = 1'b0;
  logic [8:0] taken_length = '0;
  logic taken_presum_16 = 1'b0;
  logic taken_dc_exclude = 1'b0;
  logic [255:0] taken_coefficients = '0;
  bit run_enable_before = 1'b0;
  int copy_checks = 0;

  always @(posedge dph_tb.pclk) begin
    #0.001;
    if (dph_tb.dut.enable === 1'b1 && !enable_seen) begin
      taken_length = dph_tb.dut.window_length;
      taken_presum_16 = dph_tb.dut.presum_16;
      taken_dc_exclude = dph_tb.dut.dc_exclude;
      taken_coefficients = dph_tb.dut.coeff_values;
      config_taken = 1'b1;
    end
    enable_seen = dph_tb.dut.enable === 1'b1;
  end

  function automatic string copy_differences();
    string text;
    text = "";
    if (dph_tb.dut.u_sequencer.length_q !== taken_length)
      text = {text, $sformatf(" window length %0d for %0d,", dph_tb.dut.u_sequencer.length_q, taken_length)};
    if (dph_tb.dut.u_sequencer.presum_16_q !== taken_presum_16)
      text = {text, $sformatf(" presum count %0d for %0d,", dph_tb.dut.u_sequencer.presum_16_q ? 16 : 8,
                              taken_presum_16 ? 16 : 8)};
    if (dph_tb.dut.u_window.dc_exclude_q !== taken_dc_exclude)
      text = {text, $sformatf(" DC_EXCLUDE %b for %b,", dph_tb.dut.u_window.dc_exclude_q, taken_dc_exclude)};
    for (int n = 0; n < 16; n++)
      if (dph_tb.dut.u_window.coefficient[n] !== taken_coefficients[16 * n +: 16])
        text = {text, $sformatf(" coefficient %0d %04h for %04h,", n, dph_tb.dut.u_window.coefficient[n],
                                taken_coefficients[16 * n +: 16])};
    return text;
  endfunction

  always @(negedge dph_tb.clk_core) begin
    bit rising;
    string differences;
    rising = dph_tb.dut.run_enable === 1'b1 && !run_enable_before;
    run_enable_before = dph_tb.dut.run_enable === 1'b1;
    if (rising && dph_tb.judging && core_running()) begin
      copy_checks++;
      differences = config_taken ? copy_differences() : " no ENABLE seen,";
      if (differences != "")
        miss("config copies", $sformatf("the run enable rose at edge %0d with%s, against the registers at ENABLE",
                                        dph_tb.core_cycle, differences.substr(0, differences.len() - 2)));
    end
  end

  // Record the result FIFO's fill at each reset assertion, as the clk_core side counts it
  // The count is taken just after each rising edge of clk_core, so that a reset asserted at a rising edge, as
  // presetn is in the reset_apb run, sees the fill of the edges before it and never a write that races its clear.
  localparam int FIFO_DEPTH = 16;
  localparam int RESETS = 3;
  localparam int CORE_RESET = 0;
  localparam int FAB_RESET = 1;
  localparam int APB_RESET = 2;
  string reset_names [RESETS] = '{"rst_core_n", "rst_fab_n", "presetn"};
  int fifo_fill = -1;
  bit [FIFO_DEPTH:0] fill_reached [RESETS];
  int reset_assertions [RESETS];
  int unknown_fills [RESETS];
  int required_top [RESETS] = '{-1, -1, -1};
  string run_name = "workload";

  // The write side holds no entry while the core is in reset or while it is closed after a stream reset
  always @(posedge dph_tb.clk_core) begin
    logic [4:0] used;
    #0.01;
    used = dph_tb.dut.u_result_fifo.write_binary_q - dph_tb.dut.u_result_fifo.read_binary_seen;
    if (dph_tb.dut.rst_core_sync_n === 1'b0 || dph_tb.dut.u_result_fifo.write_open_q === 1'b0) fifo_fill = 0;
    else if (dph_tb.dut.rst_core_sync_n !== 1'b1 || dph_tb.dut.u_result_fifo.write_open_q !== 1'b1
             || $isunknown(used) || used > FIFO_DEPTH) fifo_fill = -1;
    else fifo_fill = int'(used);
  end

  // Count an assertion only after a release made while the bench judges. The bench's own assertions at the start
  // of a part follow releases made before it judges, and the last of them can fall in the step that starts judging.
  bit [RESETS-1:0] released_judging = '0;

  always @(negedge dph_tb.judging) released_judging = '0;
  always @(posedge dph_tb.rst_core_n) if (dph_tb.judging) released_judging[CORE_RESET] = 1'b1;
  always @(posedge dph_tb.rst_fab_n) if (dph_tb.judging) released_judging[FAB_RESET] = 1'b1;
  always @(posedge dph_tb.presetn) if (dph_tb.judging) released_judging[APB_RESET] = 1'b1;

  function automatic void note_fill(input int index);
    if (!released_judging[index]) return;
    reset_assertions[index]++;
    if (fifo_fill < 0) unknown_fills[index]++;
    else fill_reached[index][fifo_fill] = 1'b1;
  endfunction

  always @(negedge dph_tb.rst_core_n) note_fill(CORE_RESET);
  always @(negedge dph_tb.rst_fab_n) note_fill(FAB_RESET);
  always @(negedge dph_tb.presetn) note_fill(APB_RESET);

  // Set the fills that each run's reset sweep must reach, every fill at which the drain can still write. The sweep
  // also reaches a full FIFO, with the drain waiting for room.
  localparam int SWEEP_TOP = FIFO_DEPTH - 1;

  initial begin
    void'($value$plusargs("test=%s", run_name));
    if (run_name == "reset_core" || run_name == "reset_core_dc") required_top[CORE_RESET] = SWEEP_TOP;
    if (run_name == "reset_fab" || run_name == "reset_fab_dc") required_top[FAB_RESET] = SWEEP_TOP;
  end

  // Write a set of fills as ranges, such as 0-13, 15
  function automatic string fill_ranges(input bit [FIFO_DEPTH:0] fills);
    string text;
    int first;
    text = "";
    first = -1;
    for (int f = 0; f <= FIFO_DEPTH + 1; f++) begin
      bit in_set;
      in_set = f <= FIFO_DEPTH && fills[f];
      if (in_set && first < 0) first = f;
      if (!in_set && first >= 0) begin
        if (text != "") text = {text, ", "};
        text = {text, first == f - 1 ? $sformatf("%0d", first) : $sformatf("%0d-%0d", first, f - 1)};
        first = -1;
      end
    end
    return text;
  endfunction

  function automatic void report_fills();
    for (int r = 0; r < RESETS; r++) begin
      bit [FIFO_DEPTH:0] missing;
      string unknown;
      string required;
      unknown = unknown_fills[r] > 0 ? $sformatf(", %0d of them with no count", unknown_fills[r]) : "";
      required = required_top[r] < 0 ? "" : $sformatf(", 0-%0d required", required_top[r]);
      if (reset_assertions[r] == 0)
        dph_tb.note($sformatf("reset sweep: no %s assertion after the start of a part%s", reset_names[r], required));
      else
        dph_tb.note($sformatf("reset sweep: result FIFO fills %s at %0d %s assertions%s%s",
                              fill_reached[r] == '0 ? "none" : fill_ranges(fill_reached[r]), reset_assertions[r],
                              reset_names[r], unknown, required));
      if (required_top[r] < 0) continue;
      missing = '0;
      for (int f = 0; f <= required_top[r]; f++) missing[f] = !fill_reached[r][f];
      if (missing != '0)
        miss("reset sweep", $sformatf("no %s assertion at result FIFO fills %s, of the 0-%0d that the sweep must reach",
                                      reset_names[r], fill_ranges(missing), required_top[r]));
    end
  endfunction

  // Report the counts before the verdict
  always @(posedge dph_tb.closing) begin
    string counts;
    dph_tb.note($sformatf("T_WB: %0d shots written %0d edges after their trigger, of %0d triggers", shots_checked,
                          T_WB, triggers_seen));
    if (triggers_seen > 0 && shots_checked == 0) dph_tb.fail("T_WB: no shot was checked");
    dph_tb.note($sformatf("presum gate: %0d rises of busy, %0d of them opening the gate one edge later", busy_rises,
                          presum_openings));
    counts = "";
    for (int r = 0; r < REGIONS; r++) counts = {counts, $sformatf(" %s %0d", region_names[r], work_cycles[r])};
    dph_tb.note({"gate: cycles with work,", counts});
    dph_tb.note($sformatf("idle: %0d quiet phases, reset: %0d register values checked (%s)", quiet_phases,
                          reset_checks, RESET_LIST));
    dph_tb.note($sformatf("irq: %0d pclk edges checked, %0d of them high", irq_checks, irq_highs));
    dph_tb.note($sformatf("config copies: %0d rises of the run enable checked", copy_checks));
    if (irq_checks == 0) dph_tb.fail("irq: no pclk edge was checked");
    report_fills();
    foreach (misses[key]) dph_tb.note($sformatf("%s: %0d misses", key, misses[key]));
  end

endmodule

bind dph_tb dph_tb_probes u_probes ();

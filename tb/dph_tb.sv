// Wimborne-DPH top-level testbench

`timescale 1ns/1ps

module dph_tb;

  import dph_tb_pkg::*;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic presetn = 1'b1;

  // sample interface
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic smp_valid = 1'b0;
  logic smp_trigger = 1'b0;

  // APB
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;

  // stream
  logic [63:0] axis_tdata;
  logic axis_tvalid;
  logic axis_tready = 1'b0;
  logic axis_tlast;
  logic axis_tuser;

  // scan held off, test mode raised by one run
  logic test_mode = 1'b0;
  logic [3:0] scan_core_out;
  logic scan_pclk_out;
  logic scan_fab_out;

  dph_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_valid     (smp_valid),
    .smp_trigger   (smp_trigger),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_core_in  (4'b0),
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
    .axis_tready   (axis_tready),
    .axis_tlast    (axis_tlast),
    .axis_tuser    (axis_tuser),
    .scan_pclk_in  (1'b0),
    .scan_pclk_out (scan_pclk_out),
    .scan_fab_in   (1'b0),
    .scan_fab_out  (scan_fab_out)
  );

  // run selection
  string test_name = "workload";
  string then_name = "";
  string parts [$];
  int seed = 1;
  real core_period = 13.333;
  int errors = 0;
  bit closing = 1'b0;

  // Outputs are judged once the first reset has reached every register
  bit judging = 1'b0;
  longint core_cycle = 0;
  longint fab_cycle = 0;
  longint pclk_cycle = 0;

  // Generate the three clocks at unrelated phases
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 13.333;
    // Round the high phase down to the picosecond, so that an odd period such as 13.333 ns is kept exactly
    half = $floor(core_period * 500.0 + 1.0e-6) / 1000.0;
    #1.3;
    forever begin
      clk_core = 1'b1;
      #(half);
      clk_core = 1'b0;
      #(core_period - half);
    end
  end

  // The first rising edges of clk_fab and pclk; +fab_phase_ns and +pclk_phase_ns move them to sweep the phases
  function automatic real phase_setting(input string name, input real default_ns);
    real value;
    if (!$value$plusargs({name, "=%f"}, value)) value = default_ns;
    return value;
  endfunction

  real fab_phase = phase_setting("fab_phase_ns", 4.1);
  real pclk_phase = phase_setting("pclk_phase_ns", 7.9);

  initial begin
    #(fab_phase);
    forever begin
      clk_fab = 1'b1;
      #10.0;
      clk_fab = 1'b0;
      #10.0;
    end
  end

  initial begin
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #20.0;
      pclk = 1'b0;
      #20.0;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_fab) fab_cycle <= fab_cycle + 1;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  // Time of the last clk_core edge and its distance from the one before
  realtime core_edge_time = 0;
  realtime core_edge_period = 0;

  always @(posedge clk_core) begin
    core_edge_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  // Report a failure
  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("%0t: %s", $realtime, message);
  endfunction

  // Case files
  logic [63:0] stim_mem [0:32767];
  logic [63:0] beat_mem [0:32767];
  int phase_count = 0;
  int ph_stim [0:63];
  int ph_beat [0:63];
  int ph_length [0:63];
  int ph_presum [0:63];
  int ph_pattern [0:63];
  int ph_shots [0:63];
  int ph_frames [0:63];
  logic [31:0] ph_seed [0:63];
  bit ph_dc [0:63];
  string case_dir = "tests/cases";

  task automatic load_case(input string name);
    int stim_index;
    int beat_index;
    string path;
    for (int i = 0; i < 32768; i++) begin
      stim_mem[i] = '0;
      beat_mem[i] = '0;
    end
    path = {case_dir, "/", name, ".stim.hex"};
    $readmemh(path, stim_mem);
    path = {case_dir, "/", name, ".beats.hex"};
    $readmemh(path, beat_mem);
    stim_index = 0;
    beat_index = 0;
    phase_count = 0;
    while (stim_mem[stim_index][63:48] == STIM_MARK) begin
      if (beat_mem[beat_index][63:48] != BEAT_MARK) begin
        fail($sformatf("case %s: beat file out of step at phase %0d", name, phase_count));
        break;
      end
      ph_stim[phase_count] = stim_index;
      ph_beat[phase_count] = beat_index;
      ph_length[phase_count] = int'(stim_mem[stim_index][39:28]);
      ph_presum[phase_count] = int'(stim_mem[stim_index][27:20]);
      ph_pattern[phase_count] = int'(stim_mem[stim_index][19:16]);
      ph_shots[phase_count] = int'(stim_mem[stim_index][15:0]);
      ph_seed[phase_count] = stim_mem[stim_index + 1][63:32];
      ph_dc[phase_count] = stim_mem[stim_index + 1][16];
      ph_frames[phase_count] = int'(beat_mem[beat_index][15:0]);
      stim_index += 6 + ph_shots[phase_count];
      beat_index += 3 + ph_frames[phase_count] * (1 + 2 * ph_length[phase_count]);
      phase_count++;
    end
    if (phase_count == 0) fail($sformatf("case %s: no phase read", name));
    note($sformatf("case %s from %s: %0d phases", name, case_dir, phase_count));
  endtask

  function automatic logic [15:0] phase_coefficient(input int phase, input int n);
    logic [63:0] word;
    word = stim_mem[ph_stim[phase] + 2 + n / 4];
    return word[16 * (n % 4) +: 16];
  endfunction

  function automatic int phase_invalid(input int phase);
    return int'(beat_mem[ph_beat[phase] + 1][47:32]);
  endfunction

  function automatic int phase_ignored(input int phase);
    return int'(beat_mem[ph_beat[phase] + 1][31:16]);
  endfunction

  function automatic int frame_meta(input int phase, input int frame);
    return ph_beat[phase] + 3 + frame * (1 + 2 * ph_length[phase]);
  endfunction

  // APB driver
  localparam int APB_WAIT_LIMIT = 64;
  bit apb_busy = 1'b0;
  bit apb_last_error = 1'b0;
  realtime apb_done_time = 0;
  longint apb_done_core_cycle = 0;
  int apb_wait_states = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;

    // Hold the access cycle until apb_pready is high
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) fail($sformatf("APB pready unknown in the access cycle at %03h", address));
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access at %03h still waiting after %0d cycles", address, waits));
        break;
      end
    end
    apb_wait_states += waits;
    if (apb_pslverr === 1'bx) fail($sformatf("APB pslverr unknown at %03h", address));
    rdata = apb_prdata;
    error = (apb_pslverr === 1'b1);
    @(posedge pclk);
    apb_done_time = $realtime;
    apb_done_core_cycle = core_cycle;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_last_error = error;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_access(1'b0, address, 32'h0, data, error);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error) fail($sformatf("write of %08h to %03h refused", data, address));
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (!error) fail($sformatf("write of %08h to %03h accepted, PSLVERR expected", data, address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("read of %03h refused", address));
    if ($isunknown(data)) fail($sformatf("read of %03h gives %08h", address, data));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, value, mask));
  endtask

  task automatic check_range(input logic [11:0] address, input int low, input int high, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (int'(data) < low || int'(data) > high)
      fail($sformatf("%s is %0d, expected %0d to %0d", what, data, low, high));
    else
      note($sformatf("%s is %0d (%0d to %0d)", what, data, low, high));
  endtask

  // Leave PEAK_CONTROL unwritten with peak_control clear, to run on the value that it holds
  task automatic configure(input int phase, input bit peak_control = 1'b1);
    write_ok(REG_WINDOW_LENGTH, ph_length[phase]);
    write_ok(REG_PRESUM_COUNT, ph_presum[phase]);
    for (int n = 0; n < 16; n++) write_ok(REG_COEFF_BASE + 12'(4 * n), {16'h0, phase_coefficient(phase, n)});
    if (peak_control) write_ok(REG_PEAK_CONTROL, {31'h0, ph_dc[phase]});
    expect_reg(REG_WINDOW_LENGTH, ph_length[phase]);
    expect_reg(REG_PRESUM_COUNT, ph_presum[phase]);
    for (int n = 0; n < 16; n++) expect_reg(REG_COEFF_BASE + 12'(4 * n), {16'h0, phase_coefficient(phase, n)});
    expect_reg(REG_PEAK_CONTROL, {31'h0, ph_dc[phase]});
  endtask

  // Waits end just after an edge, where the bench changes its inputs
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #1;
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(posedge clk_fab);
    #1;
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
    #1;
  endtask

  // Wait until just after pclk edge number edge_number, as pclk_cycle counts them
  task automatic wait_pclk_edge(input longint edge_number);
    while (pclk_cycle < edge_number) begin
      @(posedge pclk);
      #1;
    end
  endtask

  // Wait until a number of clk_core edges have passed since a count of core_cycle
  task automatic wait_core_since(input longint start, input int cycles);
    #0;
    while (core_cycle < start + cycles) begin
      @(posedge clk_core);
      #1;
    end
  endtask

  // Start a run. A phase's first shot has a gap of 4, so its trigger is sampled at the 17th clk_core edge after
  // the edge that ends the CONTROL write, the first at which the run enable must be high.
  localparam int RUN_ENABLE_EDGES = 16;
  localparam int FIRST_GAP = 4;

  task automatic enable_run();
    write_ok(REG_CONTROL, 32'h1);
    wait_core_since(apb_done_core_cycle, RUN_ENABLE_EDGES - 1 - FIRST_GAP);
  endtask

  // Check STATUS once the run enable and the core-active flag's synchroniser have had their time
  task automatic expect_running();
    wait_pclk(4);
    expect_reg(REG_STATUS, STATUS_CORE_ACTIVE);
  endtask

  task automatic disable_run();
    write_ok(REG_CONTROL, 32'h0);
  endtask

  task automatic wait_config_open(input int limit = 20000);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_reg(REG_STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < limit);
    if (status[1] !== 1'b1) fail("CONFIG_OPEN never rose after the disable");
    else if (status[0] !== 1'b0) fail("CONFIG_OPEN high while CORE_ACTIVE is high");
  endtask

  // Sample and trigger driver
  int drv_phase = -1;
  int drv_shot = -1;
  int drv_bin = -1;
  bit drv_busy = 1'b0;
  longint last_sample_cycle [int];
  longint invalid_sample_cycle = -1;

  // Edge after which each shot's first invalid sample is driven, by phase * 65536 + shot
  realtime invalid_edge_time [int];

  // clk_core edge that takes bin 0 of each shot, by phase * 65536 + shot
  longint shot_edge [int];

  task automatic drive_junk(input bit valid);
    logic [31:0] junk;
    junk = hash32(32'hA5A5_0000 ^ 32'(seed), 32'(core_cycle));
    smp_trigger = 1'b0;
    smp_valid = valid;
    smp_i = junk[11:0];
    smp_q = junk[23:12];
  endtask

  task automatic drive_idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
      #1;
      drive_junk(1'b1);
    end
  endtask

  // Drive one shot of a phase; with plain set the record's gap, extra trigger and invalid bins are left out
  task automatic drive_shot(input int phase, input int shot, input bit immediate = 1'b0, input bit plain = 1'b0);
    logic [63:0] record;
    int gap;
    int hold;
    int ignored_at;
    int invalid_a;
    int invalid_b;
    bit gap_invalid;
    bit window_invalid;
    int length;
    int column;
    logic [23:0] value;
    record = stim_mem[ph_stim[phase] + 6 + shot];
    gap = plain ? 0 : int'(record[15:0]);
    hold = int'(record[27:16]);
    ignored_at = plain ? 0 : int'(record[39:28]);
    invalid_a = plain ? 0 : int'(record[48:40]);
    invalid_b = plain ? 0 : int'(record[57:49]);
    gap_invalid = !plain && record[58] && shot > 0;
    window_invalid = !plain && record[59];
    length = ph_length[phase];
    column = (shot / ph_presum[phase]) % 16;
    drv_phase = phase;
    drv_shot = shot;
    drv_bin = -1;
    for (int t = 0; t < gap; t++) begin
      @(posedge clk_core);
      #1;
      drive_junk(!gap_invalid);
    end
    for (int b = 0; b < length; b++) begin
      if (!(immediate && b == 0)) begin
        @(posedge clk_core);
        #1;
      end
      drv_bin = b;
      if (b == 0) shot_edge[phase * 65536 + shot] = core_cycle + 1;
      value = sample_value(ph_seed[phase], ph_pattern[phase], shot, b, column);
      smp_trigger = (b < hold) || (ignored_at != 0 && b == hold + ignored_at);
      smp_valid = !(window_invalid || (invalid_a != 0 && b == invalid_a - 1)
                    || (invalid_b != 0 && b == invalid_b - 1));
      if ((invalid_a != 0 && b == invalid_a - 1) || (invalid_b != 0 && b == invalid_b - 1)) begin
        invalid_sample_cycle = core_cycle;
        if (!invalid_edge_time.exists(phase * 65536 + shot))
          invalid_edge_time[phase * 65536 + shot] = core_edge_time;
      end
      smp_i = value[11:0];
      smp_q = value[23:12];
      if (b == length - 1 && (shot + 1) % (16 * ph_presum[phase]) == 0)
        last_sample_cycle[phase * 256 + shot / (16 * ph_presum[phase])] = core_cycle;
    end
  endtask

  task automatic drive_shots(input int phase, input int first, input int count);
    drv_busy = 1'b1;
    for (int s = first; s < first + count; s++) drive_shot(phase, s);
    @(posedge clk_core);
      #1;
    drive_junk(1'b1);
    drv_busy = 1'b0;
  endtask

  task automatic drive_phase(input int phase);
    drive_shots(phase, 0, ph_shots[phase]);
  endtask

  // One trigger pulse outside any scheduled shot
  task automatic drive_lone_trigger();
    @(posedge clk_core);
      #1;
    smp_trigger = 1'b1;
    @(posedge clk_core);
      #1;
    drive_junk(1'b1);
  endtask

  // Stream sink
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 70;

  always @(posedge clk_fab) begin
    #1;
    case (ready_mode)
      READY_ALWAYS: axis_tready = 1'b1;
      READY_RANDOM: axis_tready = ($urandom % 100) < ready_percent;
      default: axis_tready = 1'b0;
    endcase
  end

  // Scoreboard
  typedef struct {
    int phase;
    int frame;
    int meta;
    int length;
    bit optional;
    int damage;
    bit delivered;
    bit skipped;
    bit cut;
    bit last_user;
  } candidate_t;

  candidate_t candidates [$];
  int sb_next = 0;
  int sb_current = -1;
  int sb_bin = 0;
  bit sb_user = 1'b0;
  bit allow_skip = 1'b0;
  bit allow_cut = 1'b0;
  bit allow_damage = 1'b0;
  bit match_radix2 = 1'b1;
  bit match_radix22 = 1'b1;
  int beats_total = 0;
  int beats_compared = 0;
  int frames_delivered = 0;
  int frames_skipped = 0;
  int frames_cut = 0;
  int frame_beats = 0;
  int drain_figure = -1;
  longint tlast_seen_cycle = -1;
  bit tlast_seen = 1'b0;

  // core_cycle at which each beat was taken, by candidate * 256 + bin
  longint beat_taken_cycle [int];

  // counts of the parts already ended
  int ended_beats_total = 0;
  int ended_beats_compared = 0;
  int ended_frames_delivered = 0;
  int ended_frames_skipped = 0;
  int ended_frames_cut = 0;

  // Damage classes: 0 intact, 1 damaged, 2 either, 3 not judged
  task automatic expect_frame(input int phase, input int frame, input bit optional = 1'b0);
    candidate_t entry;
    logic [63:0] meta;
    entry.phase = phase;
    entry.frame = frame;
    entry.meta = frame_meta(phase, frame);
    meta = beat_mem[entry.meta];
    entry.length = ph_length[phase];
    entry.optional = optional;
    entry.damage = (meta[31:16] != 0) ? 1 : (meta[15:0] != 0) ? 2 : 0;
    entry.delivered = 1'b0;
    entry.skipped = 1'b0;
    entry.cut = 1'b0;
    entry.last_user = 1'b0;
    candidates.push_back(entry);
  endtask

  task automatic expect_phase(input int phase, input bit optional = 1'b0);
    for (int f = 0; f < ph_frames[phase]; f++) expect_frame(phase, f, optional);
  endtask

  function automatic int find_candidate(input int phase, input int frame);
    foreach (candidates[i]) if (candidates[i].phase == phase && candidates[i].frame == frame) return i;
    return -1;
  endfunction

  function automatic logic [63:0] expected_beat(input int index, input int range_bin, input bit radix22);
    return beat_mem[candidates[index].meta + 1 + range_bin + (radix22 ? candidates[index].length : 0)];
  endfunction

  function automatic bit beat_matches(input int index, input int range_bin, input logic [63:0] data);
    return data === expected_beat(index, range_bin, 1'b0) || data === expected_beat(index, range_bin, 1'b1);
  endfunction

  function automatic void start_frame(input logic [63:0] data, input bit user);
    int found;
    found = -1;
    if (!user) begin
      for (int j = sb_next; j < candidates.size(); j++) begin
        if (beat_matches(j, 0, data)) begin
          found = j;
          break;
        end
      end
    end else if (sb_next < candidates.size()) begin
      found = sb_next;
    end
    if (found < 0) begin
      fail($sformatf("bin 0 beat %016h user %b matches no expected frame (next is %0d of %0d)", data, user, sb_next,
                     candidates.size()));
      return;
    end
    for (int j = sb_next; j < found; j++) begin
      if (!candidates[j].optional && !allow_skip)
        fail($sformatf("frame %0d of phase %0d never delivered, the stream went on with frame %0d of phase %0d",
                       candidates[j].frame, candidates[j].phase, candidates[found].frame, candidates[found].phase));
      candidates[j].skipped = 1'b1;
      if (!candidates[j].optional) frames_skipped++;
    end
    sb_current = found;
    sb_next = found + 1;
    sb_bin = 0;
    sb_user = 1'b0;
    frame_beats = 0;
  endfunction

  function automatic void score_beat(input logic [63:0] data, input bit last, input bit user);
    int range_bin;
    int length;
    logic [63:0] radix2;
    logic [63:0] radix22;
    range_bin = int'(data[63:56]);
    beats_total++;
    if (sb_current >= 0 && range_bin == sb_bin) begin
      // next beat of the frame
    end else if (range_bin == 0) begin
      if (sb_current >= 0) begin
        if (!allow_cut)
          fail($sformatf("frame %0d of phase %0d cut at bin %0d by a new bin 0", candidates[sb_current].frame,
                         candidates[sb_current].phase, sb_bin));
        candidates[sb_current].cut = 1'b1;
        frames_cut++;
        note($sformatf("frame %0d of phase %0d cut after %0d beats", candidates[sb_current].frame,
                       candidates[sb_current].phase, sb_bin));
      end
      start_frame(data, user);
      if (sb_current < 0) return;
    end else begin
      fail($sformatf("beat of bin %0d where bin %0d was due (%016h)", range_bin, sb_current >= 0 ? sb_bin : 0,
                     data));
      sb_current = -1;
      return;
    end

    length = candidates[sb_current].length;
    frame_beats++;
    beat_taken_cycle[sb_current * 256 + range_bin] = core_cycle;
    if (last !== (range_bin == length - 1))
      fail($sformatf("tlast %b on bin %0d of a %0d-bin frame", last, range_bin, length));
    if (sb_user && !user) fail($sformatf("tuser fell inside a frame at bin %0d", range_bin));
    sb_user = sb_user | user;

    if (!user) begin
      radix2 = expected_beat(sb_current, range_bin, 1'b0);
      radix22 = expected_beat(sb_current, range_bin, 1'b1);
      beats_compared++;
      if (data !== radix2 && data !== radix22) begin
        fail($sformatf("phase %0d frame %0d bin %0d: beat %016h, expected %016h (radix-2) or %016h (radix-2^2)",
                       candidates[sb_current].phase, candidates[sb_current].frame, range_bin, data, radix2, radix22));
      end else begin
        match_radix2 = match_radix2 & (data === radix2);
        match_radix22 = match_radix22 & (data === radix22);
        if (!match_radix2 && !match_radix22) begin
          fail("beats follow neither FFT structure throughout");
          match_radix2 = 1'b1;
          match_radix22 = 1'b1;
        end
      end
    end else if (candidates[sb_current].damage == 0 && !allow_damage) begin
      fail($sformatf("tuser high on bin %0d of frame %0d of phase %0d, which no overrun can reach", range_bin,
                     candidates[sb_current].frame, candidates[sb_current].phase));
    end

    if (last) begin
      candidates[sb_current].delivered = 1'b1;
      candidates[sb_current].last_user = user;
      frames_delivered++;
      if (candidates[sb_current].damage == 1 && !user)
        fail($sformatf("frame %0d of phase %0d was overrun but its last beat has tuser low",
                       candidates[sb_current].frame, candidates[sb_current].phase));
      if (last_sample_cycle.exists(candidates[sb_current].phase * 256 + candidates[sb_current].frame) && tlast_seen)
        begin
        int cycles;
        cycles = int'(tlast_seen_cycle - last_sample_cycle[candidates[sb_current].phase * 256
                                                           + candidates[sb_current].frame] - T_COL);
        note($sformatf("frame %0d of phase %0d delivered, last beat valid %0d cycles after its last column write",
                       candidates[sb_current].frame, candidates[sb_current].phase, cycles));
        if (cycles > drain_figure && length == 256) drain_figure = cycles;
      end else begin
        note($sformatf("frame %0d of phase %0d delivered", candidates[sb_current].frame,
                       candidates[sb_current].phase));
      end
      sb_current = -1;
    end else begin
      sb_bin++;
    end
  endfunction

  // Give up the frame on the stream after a reset cut it
  function automatic void abandon_current();
    if (sb_current >= 0) begin
      candidates[sb_current].cut = 1'b1;
      frames_cut++;
      note($sformatf("frame %0d of phase %0d cut after %0d beats", candidates[sb_current].frame,
                     candidates[sb_current].phase, sb_bin));
    end
    sb_current = -1;
    sb_next = candidates.size();
    frame_beats = 0;
  endfunction

  // Mark optional frames that never came once the stream is between frames
  function automatic void pass_optional();
    while (sb_current < 0 && sb_next < candidates.size() && candidates[sb_next].optional) begin
      candidates[sb_next].skipped = 1'b1;
      sb_next++;
    end
  endfunction

  function automatic bit all_delivered();
    if (sb_current >= 0) return 1'b0;
    for (int j = sb_next; j < candidates.size(); j++) if (!candidates[j].optional) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_delivered(input int limit_cycles = 400000);
    int waited;
    waited = 0;
    while (!all_delivered() && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (!all_delivered())
      fail($sformatf("stream stopped with %0d of %0d frames taken (bin %0d of the current one)", sb_next,
                     candidates.size(), sb_bin));
  endtask

  // Wait until the frame now on the stream has ended or been cut
  task automatic wait_frames_taken(input int count, input int limit_cycles = 400000);
    int waited;
    waited = 0;
    while (frames_delivered < count && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (frames_delivered < count) fail($sformatf("only %0d of %0d frames arrived", frames_delivered, count));
  endtask

  always @(posedge clk_fab) begin
    if (judging && rst_fab_n === 1'b1 && axis_tvalid === 1'b1 && axis_tready === 1'b1) begin
      score_beat(axis_tdata, axis_tlast, axis_tuser);
      if (axis_tlast) tlast_seen = 1'b0;
    end
  end

  // Last beat of a frame first seen valid, in clk_core cycles
  always @(posedge clk_core) begin
    if (axis_tvalid === 1'b1 && axis_tlast === 1'b1 && !tlast_seen) begin
      tlast_seen = 1'b1;
      tlast_seen_cycle = core_cycle;
    end
  end

  // Stream protocol checks
  bit held = 1'b0;
  logic [65:0] held_beat = '0;
  bit fab_reset_since = 1'b0;
  bit core_reset_active = 1'b0;
  int fab_edges_in_core_reset = 0;
  bit presented = 1'b0;
  bit presented_last = 1'b0;
  int stream_checks = 0;

  always @(negedge rst_fab_n) fab_reset_since = 1'b1;

  always @(negedge rst_core_n) begin
    core_reset_active = 1'b1;
    fab_edges_in_core_reset = 0;
  end

  always @(posedge rst_core_n) core_reset_active = 1'b0;

  always @(posedge clk_fab) begin
    bit new_beat;
    if (core_reset_active) fab_edges_in_core_reset++;
    if (!judging) begin
      held = 1'b0;
    end else if (rst_fab_n !== 1'b1) begin
      held = 1'b0;
    end else begin
      if ($isunknown(axis_tvalid)) fail("axis_tvalid unknown out of reset");
      if (held && !fab_reset_since) begin
        stream_checks++;
        if (axis_tvalid !== 1'b1) fail("axis_tvalid fell before the beat was taken");
        else if ({axis_tlast, axis_tuser, axis_tdata} !== held_beat)
          fail($sformatf("held beat changed from %017h to %017h", held_beat, {axis_tlast, axis_tuser, axis_tdata}));
      end
      new_beat = axis_tvalid === 1'b1 && !(held && !fab_reset_since);
      if (new_beat && core_reset_active && fab_edges_in_core_reset > 4)
        fail("a new beat was presented while rst_core_n is asserted");
      if (axis_tvalid === 1'b1 && $isunknown({axis_tlast, axis_tuser, axis_tdata}))
        fail("valid beat carries unknown bits");
      if (axis_tvalid === 1'b1) begin
        presented = 1'b1;
        presented_last = axis_tlast;
      end
      held = axis_tvalid === 1'b1 && axis_tready !== 1'b1;
      held_beat = {axis_tlast, axis_tuser, axis_tdata};
    end
    fab_reset_since = 1'b0;
  end

  // Judge axis_tvalid under rst_fab_n 1 ps after each clk_fab edge. A reset asserted on the edge itself reaches the
  // output register only after the edge's own events, in an order that the simulator chooses.
  always @(posedge clk_fab) begin
    #0.001;
    if (judging && rst_fab_n !== 1'b1 && axis_tvalid !== 1'b0) fail("axis_tvalid high while rst_fab_n is asserted");
  end

  // APB protocol checks, mid-cycle. In test mode the reset synchronisers are bypassed, so apb_pready may rise at
  // the first pclk edge after presetn.
  localparam int PREADY_EDGES = 3;
  localparam int PREADY_EDGES_TEST = 1;
  bit apb_reset_seen = 1'b0;
  int pclk_edges_out_of_reset = 0;

  always @(posedge pclk or negedge presetn) begin
    if (presetn !== 1'b1) begin
      apb_reset_seen <= 1'b1;
      pclk_edges_out_of_reset <= 0;
    end else if (pclk_edges_out_of_reset < 1000) begin
      pclk_edges_out_of_reset <= pclk_edges_out_of_reset + 1;
    end
  end

  // apb_pready is judged at all times: low in reset and up to the third pclk edge after presetn rises, then high
  always @(negedge pclk) begin
    int edges;
    edges = test_mode ? PREADY_EDGES_TEST : PREADY_EDGES;
    if (judging && apb_reset_seen) begin
      if (pclk_edges_out_of_reset < edges && apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b %0d pclk edges after presetn, low expected", apb_pready,
                       pclk_edges_out_of_reset));
      if (pclk_edges_out_of_reset >= edges && apb_pready !== 1'b1)
        fail($sformatf("apb_pready is %b out of reset", apb_pready));
    end
    if (judging && presetn === 1'b1 && !apb_psel && apb_prdata !== 32'h0)
      fail($sformatf("apb_prdata is %08h outside a read access", apb_prdata));
    if (judging && presetn === 1'b1 && apb_psel && apb_pwrite && apb_prdata !== 32'h0)
      fail($sformatf("apb_prdata is %08h in a write access", apb_prdata));
  end

  // Interrupt history
  realtime irq_high_time = -1;
  always @(posedge pclk) begin
    if (irq === 1'b1 && irq_high_time < 0) irq_high_time = $realtime;
    if (judging && presetn === 1'b1 && $isunknown(irq)) fail("irq unknown");
  end

  // Keep irq after each of the last pclk edges, taken mid-cycle
  localparam int IRQ_HISTORY = 64;
  logic irq_after [IRQ_HISTORY];
  longint irq_after_edge [IRQ_HISTORY];

  always @(negedge pclk) begin
    irq_after[int'(pclk_cycle % IRQ_HISTORY)] = irq;
    irq_after_edge[int'(pclk_cycle % IRQ_HISTORY)] = pclk_cycle;
  end

  // irq is low from the moment presetn falls until the pclk domain has left reset. In test mode the gated
  // registers load bus values, so only the assertion is judged there.
  always @(negedge presetn) begin
    #0.001;
    if (judging && irq !== 1'b0) fail($sformatf("irq is %b just after presetn fell", irq));
  end

  always @(negedge pclk) begin
    if (judging && apb_reset_seen && (presetn !== 1'b1 || (!test_mode && pclk_edges_out_of_reset < PREADY_EDGES))
        && irq !== 1'b0)
      fail($sformatf("irq is %b %0d pclk edges after presetn, low expected", irq, pclk_edges_out_of_reset));
  end

  // Interrupt timing cases of the model. Each is a window of pclk edges around its edge 0, with one word for each
  // edge after a header of two words.
  localparam int IRQ_MASK_RISE = 0;
  localparam int IRQ_EVENT_IGNORED_HELD = 1;
  localparam int IRQ_CLEAR_WITH_EVENT = 2;
  localparam int IRQ_EVENT = 3;
  localparam int IRQ_MASK_WITH_EVENT = 4;
  localparam int IRQ_CLEAR_READ_BACK = 5;
  localparam int IRQ_RESET = 6;
  localparam int IRQ_CASES = 7;
  localparam int IRQ_WORDS = 256;
  localparam int IRQ_FIND_LIMIT = 40;

  logic [63:0] irq_mem [0:IRQ_WORDS - 1];
  int irq_case_at [IRQ_CASES];

  task automatic load_irq_cases();
    string path;
    int index;
    int count;
    for (int i = 0; i < IRQ_WORDS; i++) irq_mem[i] = '0;
    path = {case_dir, "/irq_timing.hex"};
    $readmemh(path, irq_mem);
    index = 0;
    count = 0;
    while (count < IRQ_CASES && index < IRQ_WORDS && irq_mem[index][63:48] == IRQ_MARK) begin
      if (int'(irq_mem[index][47:40]) != count) break;
      irq_case_at[count] = index;
      index += 2 + int'(irq_mem[index][39:32]);
      count++;
    end
    if (count < IRQ_CASES) fail($sformatf("%s: %0d of %0d interrupt cases read", path, count, IRQ_CASES));
    else note($sformatf("interrupt cases from %s: %0d", path, count));
  endtask

  function automatic string irq_case_name(input int number);
    case (number)
      IRQ_MASK_RISE: return "mask_rise";
      IRQ_EVENT_IGNORED_HELD: return "event_ignored_held";
      IRQ_CLEAR_WITH_EVENT: return "clear_with_event";
      IRQ_EVENT: return "event";
      IRQ_MASK_WITH_EVENT: return "mask_with_event";
      IRQ_CLEAR_READ_BACK: return "clear_read_back";
      default: return "reset";
    endcase
  endfunction

  function automatic int irq_edges(input int number);
    return int'(irq_mem[irq_case_at[number]][39:32]);
  endfunction

  // Edge word: [63:56] offset from edge 0, [53:48] events, [47] FLAGS write ends here with [45:40], [39] IRQ_MASK
  // write ends here with [37:32], [31] FLAGS read ends here, [24] presetn, [17] presetn falls before this edge with
  // irq [16] just after, [0] irq after the edge
  function automatic logic [63:0] irq_edge(input int number, input int index);
    return irq_mem[irq_case_at[number] + 2 + index];
  endfunction

  function automatic longint irq_offset(input logic [63:0] word);
    return longint'($signed(word[63:56]));
  endfunction

  // Edges from edge 0 to the first at which the model's irq is high
  function automatic int irq_rise(input int number);
    for (int i = 0; i < irq_edges(number); i++)
      if (irq_offset(irq_edge(number, i)) >= 0 && irq_edge(number, i)[0]) return int'(irq_offset(irq_edge(number, i)));
    return -1;
  endfunction

  // Set FLAGS and IRQ_MASK as the case starts from. A flag that the case needs set must have been set by an event.
  task automatic irq_prepare(input int number);
    logic [63:0] header;
    header = irq_mem[irq_case_at[number] + 1];
    write_ok(REG_FLAGS, {26'h0, ~header[61:56]});
    write_ok(REG_IRQ_MASK, {26'h0, header[53:48]});
    expect_reg(REG_FLAGS, {26'h0, header[61:56]});
    expect_reg(REG_IRQ_MASK, {26'h0, header[53:48]});
  endtask

  // Compare irq after every edge of the case with edge 0 at pclk edge zero, then FLAGS and IRQ_MASK after it
  task automatic irq_compare(input int number, input longint zero);
    logic [63:0] word;
    logic [63:0] header;
    longint at;
    int slot;
    int mismatches;
    wait_pclk_edge(zero + irq_offset(irq_edge(number, irq_edges(number) - 1)));
    @(negedge pclk);
    #1;
    mismatches = 0;
    for (int i = 0; i < irq_edges(number); i++) begin
      word = irq_edge(number, i);
      at = zero + irq_offset(word);
      slot = int'(at % IRQ_HISTORY);
      if (irq_after_edge[slot] != at) begin
        fail($sformatf("interrupt case %s: edge %0d has left the history", irq_case_name(number), irq_offset(word)));
        mismatches++;
      end else if (irq_after[slot] !== word[0]) begin
        fail($sformatf("interrupt case %s: irq is %b after edge %0d, the model has %b", irq_case_name(number),
                       irq_after[slot], irq_offset(word), word[0]));
        mismatches++;
      end
    end
    header = irq_mem[irq_case_at[number] + 1];
    expect_reg(REG_FLAGS, {26'h0, header[45:40]});
    expect_reg(REG_IRQ_MASK, {26'h0, header[37:32]});
    if (mismatches == 0)
      note($sformatf("interrupt case %s: irq follows the model over %0d pclk edges around edge %0d",
                     irq_case_name(number), irq_edges(number), zero));
  endtask

  // Run a case with edge 0 at pclk edge zero. Each access ends at its edge. presetn falls and rises 30 ns after the
  // edges around the ones that it holds, once irq has been taken mid-cycle.
  task automatic irq_run(input int number, input longint zero);
    logic [63:0] word;
    logic [31:0] data;
    longint at;
    for (int i = 0; i < irq_edges(number); i++) begin
      word = irq_edge(number, i);
      at = zero + irq_offset(word);
      if (word[47] || word[39] || word[31]) begin
        if (pclk_cycle > at - 3) begin
          fail($sformatf("interrupt case %s: the access of edge %0d was due to start at edge %0d, now %0d",
                         irq_case_name(number), irq_offset(word), at - 3, pclk_cycle));
          continue;
        end
        wait_pclk_edge(at - 3);
        if (word[47]) write_ok(REG_FLAGS, {26'h0, word[45:40]});
        else if (word[39]) write_ok(REG_IRQ_MASK, {26'h0, word[37:32]});
        else read_reg(REG_FLAGS, data);
        if (pclk_cycle != at)
          fail($sformatf("interrupt case %s: the access of edge %0d ended at edge %0d", irq_case_name(number),
                         irq_offset(word), pclk_cycle - zero));
      end
      if (word[17]) begin
        wait_pclk_edge(at - 1);
        #29;
        presetn = 1'b0;
        #1;
        if (irq !== word[16])
          fail($sformatf("interrupt case %s: irq is %b just after presetn fell, the model has %b",
                         irq_case_name(number), irq, word[16]));
      end
      if (!word[24] && i + 1 < irq_edges(number) && irq_edge(number, i + 1)[24]) begin
        wait_pclk_edge(at);
        #29;
        presetn = 1'b1;
      end
    end
    irq_compare(number, zero);
  endtask

  // Run a case whose event cannot be placed: edge 0 is where irq shows the event, found from the edge reference on.
  // Give the edge 0 found, or -1.
  task automatic irq_find(input int number, input longint reference, output longint zero);
    zero = -1;
    wait_pclk_edge(reference);
    for (int i = 0; i < IRQ_FIND_LIMIT; i++) begin
      @(negedge pclk);
      if (irq === 1'b1) begin
        zero = pclk_cycle - irq_rise(number);
        break;
      end
    end
    if (zero < 0) begin
      fail($sformatf("interrupt case %s: irq did not rise within %0d pclk edges of edge %0d", irq_case_name(number),
                     IRQ_FIND_LIMIT, reference));
      return;
    end
    irq_compare(number, zero);
  endtask

  // Hold the inputs with no trigger once every frame has left. The first QUIET_SETTLE cycles let the last event
  // reach pclk and the FIFO's read pointer cross back, and no beat may come in the quiet phase after them.
  localparam int QUIET_SETTLE = 100;
  bit quiet = 1'b0;

  task automatic quiet_phase(input int cycles);
    drive_idle(QUIET_SETTLE);
    note($sformatf("quiet for %0d clk_core cycles", cycles));
    quiet = 1'b1;
    drive_idle(cycles);
    quiet = 1'b0;
  endtask

  always @(posedge clk_fab) begin
    if (quiet && axis_tvalid !== 1'b0) fail("axis_tvalid high in the quiet phase");
  end

  // Resets
  task automatic pulse_reset(input bit core, input bit fab, input bit apb, input real core_ns = 80.0,
                             input real fab_ns = 80.0, input real apb_ns = 160.0);
    fork
      if (core) begin
        rst_core_n = 1'b0;
        #(core_ns);
        rst_core_n = 1'b1;
      end
      if (fab) begin
        rst_fab_n = 1'b0;
        #(fab_ns);
        rst_fab_n = 1'b1;
      end
      if (apb) begin
        presetn = 1'b0;
        #(apb_ns);
        presetn = 1'b1;
      end
    join
  endtask

  // Assert every reset before the first clock edge, release it for two edges of its clock and assert it again.
  // A two-state or random start can leave a reset synchroniser's output low with no falling edge, and registers
  // behind a closed clock gate then keep their start state. The short release gives every synchroniser its fall,
  // as the level-sensitive clear of a real register would, and the outputs are judged from the second assertion on.
  localparam real RESET_FIRST_NS = 160.0;

  task automatic assert_resets_from_start();
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    presetn = 1'b1;
    #0.5;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    presetn = 1'b0;
    #(RESET_FIRST_NS);
    fork
      begin
        rst_core_n = 1'b1;
        repeat (2) @(posedge clk_core);
        #1;
        rst_core_n = 1'b0;
      end
      begin
        rst_fab_n = 1'b1;
        repeat (2) @(posedge clk_fab);
        #1;
        rst_fab_n = 1'b0;
      end
      begin
        presetn = 1'b1;
        repeat (2) @(posedge pclk);
        #1;
        presetn = 1'b0;
      end
    join
    judging = 1'b1;
  endtask

  task automatic power_on_reset(input real core_ns = 200.0, input real fab_ns = 230.0, input real apb_ns = 310.0);
    fork
      begin
        #(core_ns);
        rst_core_n = 1'b1;
      end
      begin
        #(fab_ns);
        rst_fab_n = 1'b1;
      end
      begin
        #(apb_ns);
        presetn = 1'b1;
      end
    join
    drive_idle(4);
  endtask

  task automatic check_reset_values();
    expect_reg(REG_CONTROL, 32'h0);
    expect_reg(REG_WINDOW_LENGTH, 32'h100);
    expect_reg(REG_PRESUM_COUNT, 32'h10);
    expect_reg(REG_STATUS, 32'h2);
    expect_reg(REG_FLAGS, 32'h0);
    expect_reg(REG_IRQ_MASK, 32'h0);
    for (int a = 0; a < 6; a++) expect_reg(REG_OVERRUN_COUNT + 12'(4 * a), 32'h0);
    expect_reg(REG_PEAK_CONTROL, 32'h0);
    for (int n = 0; n < 16; n++) expect_reg(REG_COEFF_BASE + 12'(4 * n), 32'hFFFF);
    if (irq !== 1'b0) fail("irq high after reset");
    if (axis_tvalid !== 1'b0) fail("axis_tvalid high after reset");
  endtask

  // pclk cycles for an event to cross once a transfer already under way has ended: two four-phase handshakes with
  // their synchronisers on both sides, rounded up
  localparam int EVENT_SETTLE_PCLK = 20;

  task automatic check_counts(input int invalid, input int ignored, input int frames, input int overrun = 0);
    expect_reg(REG_INVALID_COUNT, invalid);
    expect_reg(REG_IGNORED_COUNT, ignored);
    expect_reg(REG_FRAME_COUNT, frames);
    expect_reg(REG_OVERRUN_COUNT, overrun);
  endtask

  // Runs
  `include "dph_tb_runs.svh"

  // Names of the runs
  function automatic bit known_run(input string name);
    case (name)
      "workload", "short", "stall", "overrun", "drop", "config", "flags", "reset_core", "reset_fab", "reset_apb",
      "reset_min", "dc_exclude", "short_dc", "stall_dc", "drop_dc", "config_dc", "flags_dc", "reset_core_dc",
      "reset_fab_dc", "reset_apb_dc", "reset_fab_held", "reset_apb_load": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic run_part(input string name);
    case (name)
      "workload": run_workload();
      "short", "short_dc": run_short();
      "stall", "stall_dc": run_stall();
      "overrun": run_overrun();
      "drop", "drop_dc": run_drop();
      "config", "config_dc": run_config();
      "flags", "flags_dc": run_flags();
      "reset_core", "reset_core_dc": run_reset_core();
      "reset_fab", "reset_fab_dc": run_reset_fab();
      "reset_apb", "reset_apb_dc": run_reset_apb();
      "reset_fab_held": run_reset_fab_held();
      "reset_apb_load": run_reset_apb_load();
      "reset_min": run_reset_min();
      "dc_exclude": run_dc_exclude();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // Report a part, then add its counts to those of the parts before it
  function automatic void end_part(input string name);
    note($sformatf("part %s: %0d beats taken, %0d compared, %0d frames delivered, %0d skipped, %0d cut", name,
                   beats_total, beats_compared, frames_delivered, frames_skipped, frames_cut));
    ended_beats_total += beats_total;
    ended_beats_compared += beats_compared;
    ended_frames_delivered += frames_delivered;
    ended_frames_skipped += frames_skipped;
    ended_frames_cut += frames_cut;
    beats_total = 0;
    beats_compared = 0;
    frames_delivered = 0;
    frames_skipped = 0;
    frames_cut = 0;
  endfunction

  // Return the bench to the state of a fresh run. The error count, the held-beat checks, the APB wait states and
  // the FFT structure that the beats follow carry on over the parts.
  function automatic void restart_bench();
    judging = 1'b0;
    test_mode = 1'b0;
    smp_i = '0;
    smp_q = '0;
    smp_valid = 1'b0;
    smp_trigger = 1'b0;

    // APB and sample drivers
    apb_busy = 1'b0;
    apb_last_error = 1'b0;
    apb_done_time = 0;
    apb_done_core_cycle = 0;
    drv_phase = -1;
    drv_shot = -1;
    drv_bin = -1;
    drv_busy = 1'b0;
    last_sample_cycle.delete();
    invalid_sample_cycle = -1;
    invalid_edge_time.delete();
    shot_edge.delete();

    // stream sink and scoreboard
    ready_mode = READY_ALWAYS;
    ready_percent = 70;
    candidates.delete();
    sb_next = 0;
    sb_current = -1;
    sb_bin = 0;
    sb_user = 1'b0;
    allow_skip = 1'b0;
    allow_cut = 1'b0;
    allow_damage = 1'b0;
    frame_beats = 0;
    drain_figure = -1;
    tlast_seen_cycle = -1;
    tlast_seen = 1'b0;
    beat_taken_cycle.delete();

    // stream checks, interrupt and quiet phase
    held = 1'b0;
    held_beat = '0;
    fab_reset_since = 1'b0;
    core_reset_active = 1'b0;
    fab_edges_in_core_reset = 0;
    presented = 1'b0;
    presented_last = 1'b0;
    irq_high_time = -1;
    quiet = 1'b0;

    // peak rule of the dc_exclude run
    peak_phase = -1;
    peak_beats = 0;
    peak_zero_clear = 0;
    peak_one_set = 0;
    peak_fifteen_set = 0;

    void'($urandom(seed));
  endfunction

  // Split the list of +then at its commas
  function automatic void split_runs(input string list, inout string names [$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Watchdog, with the limit given to each part
  initial begin
    real limit_ms;
    string second;
    string later [$];
    if (!$value$plusargs("limit_ms=%f", limit_ms)) limit_ms = 40.0;
    if ($value$plusargs("then=%s", second)) split_runs(second, later);
    limit_ms = (1 + later.size()) * limit_ms;
    #(limit_ms * 1.0e6);
    fail($sformatf("watchdog: run %s%s still going after %0.1f ms", test_name,
                   then_name == "" ? "" : {" then ", then_name}, limit_ms));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string later [$];
    bit unknown;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("then=%s", then_name));
    void'($urandom(seed));
    note($sformatf("run %s, seed %0d, clk_core period %0.3f ns, first clk_fab edge %0.3f ns, first pclk edge %0.3f ns",
                   test_name, seed, core_period, fab_phase, pclk_phase));
    // Take the parts that follow in the order given
    split_runs(then_name, later);
    unknown = 1'b0;
    foreach (later[i]) begin
      if (!known_run(later[i])) begin
        fail($sformatf("unknown run %s to follow %s", later[i], test_name));
        unknown = 1'b1;
      end
    end
    if (!unknown) begin
      parts.push_back(test_name);
      foreach (later[i]) parts.push_back(later[i]);
    end

    // Run each part from a fresh bench and a reset design
    foreach (parts[p]) begin
      if (p > 0) begin
        restart_bench();
        note($sformatf("run %s after %s", parts[p], parts[p - 1]));
      end
      load_case(parts[p]);
      assert_resets_from_start();
      run_part(parts[p]);
      end_part(parts[p]);
    end

    // Give a bound checker one step to report before the verdict
    closing = 1'b1;
    #1;
    note($sformatf("%0d beats taken, %0d compared, %0d frames delivered, %0d skipped, %0d cut, %0d held-beat checks",
                   ended_beats_total, ended_beats_compared, ended_frames_delivered, ended_frames_skipped,
                   ended_frames_cut, stream_checks));
    note($sformatf("%0d APB wait states", apb_wait_states));
    if (match_radix2) note("results follow DOPPLER_CMULT = 2");
    if (match_radix22) note("results follow DOPPLER_CMULT = 1");
    $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

endmodule

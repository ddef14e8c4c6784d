// Wimborne-DPH testbench runs

  // Sustained workload at the reset settings
  task automatic run_workload();
    logic [31:0] status;
    power_on_reset();
    check_reset_values();
    configure(0);
    ready_mode = READY_ALWAYS;
    expect_phase(0);
    enable_run();
    fork
      drive_phase(0);
      begin
        expect_running();
        write_refused(REG_WINDOW_LENGTH, 32'd64);
      end
    join
    wait_delivered();
    expect_reg(REG_OVERRUN_COUNT, 32'h0);
    expect_reg(REG_FLAGS, FLAG_DONE);
    disable_run();
    wait_config_open();
    check_counts(0, 0, 2);
    expect_reg(REG_DROPPED_COUNT, 32'h0);
    expect_reg(REG_ABANDONED_COUNT, 32'h0);
    expect_reg(REG_WINDOW_LENGTH, 32'h100);
    if (drain_figure < 0) begin
      fail("no frame drain was measured");
    end else begin
      // From the last column write of a frame to its last beat at the port, so the figure includes the FIFO
      // crossing and is an upper bound of T_DRAIN.
      $display("FIGURE frame_drain_cycles %0d", drain_figure);
      if (drain_figure > 4200 + 12) fail($sformatf("frame drain of %0d cycles is over 4,200 plus the crossing",
                                                   drain_figure));
    end
    $display("FIGURE cycles %0d", core_cycle);
    quiet_phase(2000);
  endtask

  // Short windows, coefficients, ignored triggers, invalid samples and a random sink
  task automatic run_short();
    int invalid;
    int ignored;
    power_on_reset();
    configure(0);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    enable_run();
    invalid = 0;
    ignored = 0;
    for (int p = 0; p < 4; p++) begin
      expect_phase(p);
      drive_phase(p);
      invalid += phase_invalid(p);
      ignored += phase_ignored(p);
    end
    wait_delivered();
    check_counts(invalid, ignored, 8);
    expect_reg(REG_FLAGS, FLAG_INVALID | FLAG_IGNORED | FLAG_DONE);
    disable_run();
    wait_config_open();

    note("new settings: 37 bins, presum 16");
    configure(4);
    write_ok(REG_FLAGS, 32'h3F);
    expect_reg(REG_FLAGS, 32'h0);
    ready_percent = 30;
    enable_run();
    expect_phase(4);
    drive_phase(4);
    wait_delivered();
    invalid += phase_invalid(4);
    ignored += phase_ignored(4);
    check_counts(invalid, ignored, 9);
    disable_run();
    wait_config_open();
  endtask

  // Stream stall in mid-frame, sized in clk_core edges so that it means the same at either period.
  // +stall_core_edges changes it and +stall_fab_cycles sets it in clk_fab cycles instead, as release 2.1 did.
  localparam int STALL_BEAT = 20;
  localparam int STALL_CORE_EDGES = 7500;

  // Result FIFO entries and the stream's output register (specification, Data flow)
  localparam int STREAM_HELD_BEATS = 17;

  // Edges beyond 16 reads a bin that the drain may take (specification, Latencies)
  localparam int DRAIN_BUDGET = 62;

  // Bound the overrunning writes of frame 1's columns into frame 0 (specification, Frame queue and overrun). Bin
  // unread and the later ones cannot be read before the stall ends, and are then read one a cycle in column order
  // (Corner turn), so a write no later than that is an overrun. A write after its bin's beat was taken finds the
  // slot read, so it is no overrun.
  function automatic void stall_overrun_bounds(input longint stall_end, input int unread, output int lowest,
                                               output int highest);
    int presum;
    longint write;
    presum = ph_presum[0];
    lowest = 0;
    highest = 0;
    for (int c = 0; c < 16; c++) begin
      int shot;
      shot = 16 * presum + c * presum + presum - 1;
      if (!shot_edge.exists(shot)) continue;
      for (int b = 0; b < ph_length[0]; b++) begin
        write = shot_edge[shot] + b + T_COL;
        if (b >= unread && write <= stall_end + 16 * (b - unread) + c) lowest++;
        if (!beat_taken_cycle.exists(b) || write <= beat_taken_cycle[b]) highest++;
      end
    end
  endfunction

  task automatic run_stall();
    int stall_edges;
    int stall_cycles;
    int length;
    int column_shot;
    longint complete;
    longint stall_end;
    longint column_start;
    longint reads_end;
    int taken;
    int unread;
    bit overrun_due;
    bit overrun_barred;
    int lowest;
    int highest;
    if (!$value$plusargs("stall_core_edges=%d", stall_edges)) stall_edges = STALL_CORE_EDGES;
    if (!$value$plusargs("stall_fab_cycles=%d", stall_cycles)) stall_cycles = 0;
    length = ph_length[0];

    // last shot of frame 1's first group, which writes its column 0
    column_shot = 16 * ph_presum[0] + ph_presum[0] - 1;
    power_on_reset();
    configure(0);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    enable_run();
    expect_phase(0);
    fork
      drive_phase(0);
      begin
        while (beats_total < STALL_BEAT) @(posedge clk_fab);
        ready_mode = READY_STALL;
        complete = last_sample_cycle[0] + 1 + T_COL;
        if (stall_cycles > 0) begin
          note($sformatf("stream stalled for %0d clk_fab cycles, %0d clk_core edges after frame 0 was complete",
                         stall_cycles, core_cycle - complete));
          wait_fab(stall_cycles);
        end else begin
          note($sformatf("stream stalled for %0d clk_core edges, %0d edges after frame 0 was complete",
                         stall_edges, core_cycle - complete));
          wait_core(stall_edges);
        end
        stall_end = core_cycle;
        taken = beats_total;
        ready_mode = READY_RANDOM;

        // Mark frame 0 damaged if column 0 of frame 1 has already written a bin that the drain cannot have read.
        // The drain starts a bin only with room for it in the FIFO (Corner turn), so it is held to the beats taken
        // and those that the FIFO and the output register hold.
        unread = taken + STREAM_HELD_BEATS;
        overrun_due = unread < length && shot_edge.exists(column_shot)
                      && shot_edge[column_shot] + T_COL + unread <= stall_end;
        candidates[0].damage = overrun_due ? 1 : 2;
        note($sformatf("stall ended %0d edges after frame 0 was complete, %0d beats taken, bins from %0d unread",
                       stall_end - complete, taken, unread));
      end
    join

    // Judge the schedule once column 0 of frame 1 has been written. With no overrun due, the stall must end in time
    // for the reads of every bin not yet taken to end before that column's first write.
    column_start = shot_edge[column_shot] + T_COL;
    reads_end = stall_end + 16 * (length - taken) + DRAIN_BUDGET;
    overrun_barred = !overrun_due && reads_end < column_start;
    if (overrun_due)
      note($sformatf("overrun required: column 0 of frame 1 wrote bin %0d at edge %0d, before the stall ended",
                     unread, column_start + unread - complete));
    else if (overrun_barred)
      note($sformatf("no overrun allowed: the reads of frame 0 end by edge %0d, column 0 of frame 1 starts at %0d",
                     reads_end - complete, column_start - complete));
    else
      fail({$sformatf("stall schedule: the stall ended at edge %0d, too late for the reads of frame 0 to end ",
                      stall_end - complete),
            $sformatf("before edge %0d and too early to overrun bin %0d of column 0 (edge %0d)",
                      column_start - complete, unread, column_start + unread - complete)});
    wait_delivered();
    expect_reg(REG_INVALID_COUNT, 32'h0);
    expect_reg(REG_IGNORED_COUNT, 32'h0);
    expect_reg(REG_FRAME_COUNT, 32'h2);
    if (overrun_due) begin
      stall_overrun_bounds(stall_end, unread, lowest, highest);
      check_range(REG_OVERRUN_COUNT, lowest, highest, "overrunning writes into frame 0");
      expect_reg(REG_FLAGS, FLAG_OVERRUN | FLAG_DONE);
      if (candidates[0].delivered && candidates[0].last_user) note("frame 0 marked damaged on its last beat");
    end else if (overrun_barred) begin
      expect_reg(REG_OVERRUN_COUNT, 32'h0);
      expect_reg(REG_FLAGS, FLAG_DONE);
      if (candidates[0].last_user) fail("frame 0 marked damaged, though its reads were due to end before frame 1");
    end
    disable_run();
    wait_config_open();

    // clear the flags and counters while the core is idle
    write_ok(REG_FLAGS, FLAG_OVERRUN | FLAG_DONE);
    expect_reg(REG_FLAGS, 32'h0);
    write_ok(REG_FRAME_COUNT, 32'h0);
    expect_reg(REG_FRAME_COUNT, 32'h0);
    write_ok(REG_OVERRUN_COUNT, 32'h0);
    expect_reg(REG_OVERRUN_COUNT, 32'h0);

    note("disable with the stream stalled and a frame queued");
    enable_run();
    expect_frame(0, 0);
    ready_mode = READY_STALL;
    drive_shots(0, 0, 128);
    wait_core(100);
    disable_run();
    wait_pclk(6);
    expect_reg(REG_STATUS, STATUS_CORE_ACTIVE);
    write_refused(REG_WINDOW_LENGTH, 32'd32);
    wait_fab(2000);
    expect_reg(REG_STATUS, STATUS_CORE_ACTIVE);
    ready_mode = READY_RANDOM;
    wait_delivered();
    wait_config_open();
    expect_reg(REG_STATUS, STATUS_CONFIG_OPEN);
    expect_reg(REG_FRAME_COUNT, 32'h1);
    expect_reg(REG_WINDOW_LENGTH, 32'd64);
  endtask

  // Overrun rule: slow shots, a sweep of overtaking column 0 and presum 8 at 256 bins
  task automatic run_overrun();
    logic [31:0] count;
    logic [31:0] previous;
    power_on_reset();
    configure(0);
    write_ok(REG_IRQ_MASK, FLAG_OVERRUN);
    ready_mode = READY_ALWAYS;

    note("slow shots at 16 bins and presum 8");
    enable_run();
    expect_phase(0);
    drive_phase(0);
    wait_delivered();
    wait_core(200);
    expect_reg(REG_OVERRUN_COUNT, 32'h0);
    expect_reg(REG_FLAGS, FLAG_DONE);
    if (irq !== 1'b0) fail("irq high with no overrun");
    disable_run();
    wait_config_open();

    note("column 0 overtakes the drain at 16 bins, start swept over 15 edges");
    enable_run();
    expect_phase(1);
    previous = 0;
    fork
      drive_phase(1);
      for (int f = 1; f <= 16; f++) begin
        logic [63:0] meta;
        int target;
        target = f * 128 + (f < 16 ? 24 : 7);
        while (drv_shot < target || drv_phase != 1) @(posedge clk_core);
        wait_core(f < 16 ? 0 : 300);
        read_reg(REG_OVERRUN_COUNT, count);
        meta = beat_mem[frame_meta(1, f - 1)];
        if (int'(count - previous) < int'(meta[31:16]) || int'(count - previous) > int'(meta[15:0]))
          fail($sformatf("frame %0d: %0d overrunning writes, expected %0d to %0d", f - 1, count - previous,
                         meta[31:16], meta[15:0]));
        else
          note($sformatf("frame %0d: %0d overrunning writes (%0d to %0d)", f - 1, count - previous, meta[31:16],
                         meta[15:0]));
        previous = count;
      end
    join
    wait_delivered();
    if (irq !== 1'b1) fail("irq low after overruns with the overrun bit enabled");
    expect_reg(REG_FLAGS, FLAG_OVERRUN | FLAG_DONE);
    write_ok(REG_FLAGS, FLAG_OVERRUN);
    wait_pclk(2);
    if (irq !== 1'b0) fail("irq high after the overrun flag was cleared");
    disable_run();
    wait_config_open();
    write_ok(REG_OVERRUN_COUNT, 32'h0);
    expect_reg(REG_OVERRUN_COUNT, 32'h0);

    note("presum 8 back-to-back at 256 bins");
    configure(2);
    enable_run();
    expect_phase(2);
    drive_phase(2);
    wait_delivered();
    wait_core(200);
    check_range(REG_OVERRUN_COUNT, int'(beat_mem[ph_beat[2] + 2][63:32]), int'(beat_mem[ph_beat[2] + 2][31:0]),
                "overrunning writes at presum 8");
    expect_reg(REG_FLAGS, FLAG_OVERRUN, FLAG_OVERRUN);
    if (irq !== 1'b1) fail("irq low after overruns");
    disable_run();
    wait_config_open();
  endtask

  // A stalled stream fills the queue, damages and drops frames
  task automatic run_drop();
    logic [31:0] dropped;
    power_on_reset();
    configure(0);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    allow_skip = 1'b1;
    enable_run();
    expect_phase(0);
    candidates[0].damage = 1;
    for (int f = 1; f < 4; f++) candidates[f].damage = 3;
    fork
      drive_phase(0);
      begin
        while (beats_total < 5) @(posedge clk_fab);
        note("stream stalled until every frame is written");
        ready_mode = READY_STALL;
        while (drv_busy || drv_shot < 0) @(posedge clk_core);
        wait_core(300);
        ready_mode = READY_RANDOM;
      end
    join
    wait_delivered();
    for (int f = 0; f < 5; f++) begin
      bit expected;
      expected = (f == 0 || f == 4);
      if (candidates[f].delivered !== expected)
        fail($sformatf("frame %0d %s", f, expected ? "was not delivered" : "was delivered, not dropped"));
    end
    read_reg(REG_DROPPED_COUNT, dropped);
    if (dropped != 3 || frames_skipped != 3)
      fail($sformatf("DROPPED_COUNT %0d and %0d frames missing from the stream, 3 expected", dropped,
                     frames_skipped));
    expect_reg(REG_FLAGS, FLAG_OVERRUN | FLAG_DROPPED | FLAG_DONE);
    expect_reg(REG_FRAME_COUNT, 32'd2);
    check_range(REG_OVERRUN_COUNT, 1, 5 * 16 * 32, "overrunning writes in the stall");
    disable_run();
    wait_config_open();
  endtask

  // Send every register's address with one more address bit set, where that lands on no register, a read and a
  // write that the register would take. Each must be refused, read zero and leave the register as it was.
  function automatic bit is_register(input logic [11:0] address);
    return address[1:0] == 2'b00 && (address <= REG_PEAK_CONTROL
                                      || (address >= REG_COEFF_BASE && address < REG_COEFF_BASE + 12'h40));
  endfunction

  task automatic alias_sweep();
    logic [11:0] registers [$];
    logic [31:0] reset_value;
    logic [31:0] write_value;
    int aliases;
    for (int a = 0; a <= int'(REG_PEAK_CONTROL); a += 4) registers.push_back(12'(a));
    for (int n = 0; n < 16; n++) registers.push_back(REG_COEFF_BASE + 12'(4 * n));
    aliases = 0;
    foreach (registers[r]) begin
      logic [11:0] target;
      target = registers[r];
      case (target)
        REG_CONTROL: begin reset_value = 32'h0; write_value = 32'h1; end
        REG_WINDOW_LENGTH: begin reset_value = 32'h100; write_value = 32'd32; end
        REG_PRESUM_COUNT: begin reset_value = 32'h10; write_value = 32'd8; end
        REG_STATUS: begin reset_value = 32'h2; write_value = 32'h0; end
        REG_IRQ_MASK: begin reset_value = 32'h0; write_value = 32'h3F; end
        REG_FLAGS: begin reset_value = 32'h0; write_value = 32'h3F; end
        REG_PEAK_CONTROL: begin reset_value = 32'h0; write_value = 32'h1; end
        default: begin
          reset_value = (target >= REG_COEFF_BASE) ? 32'hFFFF : 32'h0;
          write_value = (target >= REG_COEFF_BASE) ? 32'h1234 + 32'(target) : 32'h0;
        end
      endcase
      for (int b = 2; b < 12; b++) begin
        logic [11:0] address;
        logic [31:0] data;
        bit error;
        address = target ^ (12'h1 << b);
        if (is_register(address)) continue;
        aliases++;
        apb_read(address, data, error);
        if (!error || data !== 32'h0)
          fail($sformatf("read of %03h, an alias of %03h, gave %08h, error %b", address, target, data, error));
        apb_write(address, write_value, error);
        if (!error) fail($sformatf("write of %03h, an alias of %03h, accepted", address, target));
      end
      expect_reg(target, reset_value);
    end
    check_reset_values();
    note($sformatf("%0d aliases of %0d registers refused", aliases, registers.size()));
  endtask

  // Configuration locking, disable with late triggers, re-enable with new settings
  task automatic run_config();
    logic [11:0] empty_addresses [6];
    bit accepted [1:5];
    int frames;
    int invalid;
    int ignored;
    empty_addresses = '{12'h038, 12'h034, 12'h03C, 12'h080, 12'h100, 12'hFFC};
    power_on_reset();
    check_reset_values();

    // refused accesses
    write_refused(REG_WINDOW_LENGTH, 32'd15);
    write_refused(REG_WINDOW_LENGTH, 32'd257);
    write_refused(REG_WINDOW_LENGTH, 32'd0);
    write_refused(REG_PRESUM_COUNT, 32'd9);
    write_refused(REG_PRESUM_COUNT, 32'd0);
    write_refused(REG_PRESUM_COUNT, 32'd24);
    write_refused(REG_WINDOW_LENGTH, 32'h0001_0100);
    write_refused(REG_WINDOW_LENGTH, 32'h8000_0040);
    write_refused(REG_WINDOW_LENGTH, 32'h0000_0210);
    write_refused(REG_PRESUM_COUNT, 32'h0000_0108);
    write_refused(REG_PRESUM_COUNT, 32'h0001_0010);
    write_refused(REG_PRESUM_COUNT, 32'h0000_0030);
    write_refused(REG_STATUS, 32'h0);
    expect_reg(REG_WINDOW_LENGTH, 32'h100);
    expect_reg(REG_PRESUM_COUNT, 32'h10);
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      bit error;
      address = empty_addresses[i];
      apb_read(address, data, error);
      if (!error || data !== 32'h0) fail($sformatf("read of empty address %03h gave %08h, error %b", address, data,
                                                   error));
      apb_write(address, 32'hFFFF_FFFF, error);
      if (!error) fail($sformatf("write of empty address %03h accepted", address));
    end
    alias_sweep();
    write_ok(REG_CONTROL, 32'hFFFF_FFFE);
    expect_reg(REG_CONTROL, 32'h0);
    write_ok(REG_COEFF_BASE + 12'h4, 32'hABCD_1234);
    expect_reg(REG_COEFF_BASE + 12'h4, 32'h0000_1234);
    write_ok(REG_IRQ_MASK, 32'hFFFF_FFC0);
    expect_reg(REG_IRQ_MASK, 32'h0);
    write_ok(REG_PEAK_CONTROL, 32'hFFFF_FFFE);
    expect_reg(REG_PEAK_CONTROL, 32'h0);
    write_ok(REG_PEAK_CONTROL, 32'hFFFF_FFFF);
    expect_reg(REG_PEAK_CONTROL, 32'h1);
    write_ok(REG_WINDOW_LENGTH, 32'd16);
    write_ok(REG_PRESUM_COUNT, 32'd8);
    expect_reg(REG_WINDOW_LENGTH, 32'd16);
    expect_reg(REG_PRESUM_COUNT, 32'd8);
    write_ok(REG_WINDOW_LENGTH, 32'd256);
    write_ok(REG_PRESUM_COUNT, 32'd16);
    expect_reg(REG_WINDOW_LENGTH, 32'd256);
    expect_reg(REG_PRESUM_COUNT, 32'd16);
    configure(0);

    ready_mode = READY_RANDOM;
    ready_percent = 70;
    frames = 0;
    invalid = 0;
    ignored = 0;
    for (int k = 1; k <= 5; k++) begin
      int earlier;
      note($sformatf("disable with a trigger in clk_core cycle %0d after it", k));
      enable_run();
      expect_running();
      write_refused(REG_PRESUM_COUNT, 32'd16);
      expect_phase(k - 1, 1'b1);
      earlier = frames_delivered;
      drive_shots(k - 1, 0, 127);
      drive_idle(3);
      disable_run();
      fork
        begin
          if (k > 1) wait_core(k - 1);
          drive_shot(k - 1, 127, 1'b1, 1'b1);
          @(posedge clk_core);
          #1;
          drive_junk(1'b1);
        end
        write_refused(REG_WINDOW_LENGTH, 32'd20);
      join
      wait_config_open();
      wait_core(100);
      pass_optional();
      accepted[k] = frames_delivered > earlier;
      frames += accepted[k];
      invalid += phase_invalid(k - 1);
      ignored += phase_ignored(k - 1);
      if (accepted[k]) note($sformatf("trigger in cycle %0d taken, frame delivered", k));
      else note($sformatf("trigger in cycle %0d refused", k));
      check_counts(invalid, ignored, frames);
    end
    for (int k = 2; k <= 5; k++)
      if (accepted[k] && !accepted[k - 1]) fail($sformatf("trigger in cycle %0d taken after cycle %0d refused", k,
                                                         k - 1));
    if (accepted[5]) fail("a trigger five clk_core cycles after the disable was taken");

    note("new settings: 20 bins, presum 16, new coefficients");
    configure(5);
    enable_run();
    expect_phase(5);
    drive_phase(5);
    wait_delivered();
    frames++;

    note("enable again while the core is still active");
    disable_run();
    write_refused(REG_WINDOW_LENGTH, 32'd16);
    write_ok(REG_CONTROL, 32'h1);
    write_refused(REG_COEFF_BASE, 32'h1234);
    write_refused(REG_PEAK_CONTROL, {31'h0, !ph_dc[5]});
    wait_core(800);
    expect_phase(6);
    drive_phase(6);
    wait_delivered();
    frames++;

    // Let the frame's done event cross before the count is read: it enters the handshake when the last result is
    // written into the FIFO, which may be only a few clk_fab cycles before the stream delivers it
    wait_pclk(EVENT_SETTLE_PCLK);
    expect_reg(REG_FRAME_COUNT, frames);
    disable_run();
    wait_config_open();
    expect_reg(REG_WINDOW_LENGTH, 32'd20);
    expect_reg(REG_COEFF_BASE, {16'h0, phase_coefficient(6, 0)});
    expect_reg(REG_PEAK_CONTROL, {31'h0, ph_dc[6]});
  endtask

  // Place a write on the pclk edge at which a shot's invalid sample reaches FLAGS. That edge is learnt from the
  // earlier shots: the event leaves the core at a clk_core edge a fixed number of edges after the sample, and reaches
  // FLAGS a fixed number of pclk edges after the last pclk edge up to that one. Every pair of delays that gives the
  // edges seen so far is kept, and a write is placed only where all of them give the same edge.
  localparam int IRQ_FIRST_SHOT = 121;
  localparam int EVENT_SETTLE = 10;
  localparam int IRQ_SEEN_LIMIT = 25;
  localparam int EVENT_CORE_EDGES = 32;
  localparam int EVENT_PCLK_EDGES = 8;
  localparam longint PCLK_PS = 40000;

  longint core_period_ps = 0;
  longint pclk_first_ps = 0;
  bit event_fits [EVENT_CORE_EDGES + 1][EVENT_PCLK_EDGES + 1];
  int events_seen = 0;

  function automatic longint to_ps(input realtime value);
    return longint'(value * 1000.0);
  endfunction

  // pclk edges up to and including a time
  function automatic longint pclk_edges_by(input longint time_ps);
    return (time_ps - pclk_first_ps) / PCLK_PS + 1;
  endfunction

  // Invalid samples of the shots of phase 0
  function automatic bit invalid_driven(input int s);
    return invalid_edge_time.exists(s);
  endfunction

  // Check before reading, since a read of a missing entry would add it
  function automatic longint invalid_ps(input int s);
    if (!invalid_edge_time.exists(s)) begin
      fail($sformatf("shot %0d: no invalid sample driven yet", s));
      return 0;
    end
    return to_ps(invalid_edge_time[s]);
  endfunction

  function automatic int invalid_bin(input int s);
    return int'(stim_mem[ph_stim[0] + 6 + s][48:40]) - 1;
  endfunction

  // Time at which shot s's invalid sample is due, from that of the shot before
  function automatic longint invalid_due_ps(input int s);
    int edges;
    edges = ph_length[0] - invalid_bin(s - 1) + int'(stim_mem[ph_stim[0] + 6 + s][15:0]) + invalid_bin(s);
    return invalid_ps(s - 1) + edges * core_period_ps;
  endfunction

  // Flag edge of an event under one pair of delays. Where a pclk edge meets the clk_core edge at which the event
  // leaves, either may be taken first, and tie is set.
  function automatic longint event_edge(input longint sample_ps, input int core_edges, input int pclk_edges,
                                        output bit tie);
    longint leave_ps;
    leave_ps = sample_ps + core_edges * core_period_ps;
    tie = ((leave_ps - pclk_first_ps) % PCLK_PS) == 0;
    return pclk_edges_by(leave_ps) + pclk_edges;
  endfunction

  // Take the clock grid and start with every pair of delays
  task automatic event_model_start();
    wait_pclk(1);
    pclk_first_ps = to_ps($realtime - 1.0) - PCLK_PS * (pclk_cycle - 1);
    core_period_ps = to_ps(core_edge_period);
    foreach (event_fits[m, j]) event_fits[m][j] = m > 0 && j > 0;
    events_seen = 0;
  endtask

  // Give the edge that every fitting pair gives for a sample, or -1 where they differ or none is left
  function automatic longint event_predict(input longint sample_ps, output int fits);
    longint candidate;
    longint found;
    bit tie;
    bit differ;
    found = -1;
    differ = 1'b0;
    fits = 0;
    foreach (event_fits[m, j]) begin
      if (!event_fits[m][j]) continue;
      fits++;
      candidate = event_edge(sample_ps, m, j, tie);
      if (tie || (found >= 0 && candidate != found)) differ = 1'b1;
      found = candidate;
    end
    return (fits == 0 || differ) ? -1 : found;
  endfunction

  // Check the edge at which shot s's event reached FLAGS against the earlier shots, then keep the pairs that give it
  function automatic void event_seen(input int s, input longint flag_edge);
    longint predicted;
    longint candidate;
    int fits;
    int left;
    bit tie;
    predicted = event_predict(invalid_ps(s), fits);
    if (predicted >= 0 && predicted != flag_edge)
      fail($sformatf("shot %0d: the event reached FLAGS at pclk edge %0d, the earlier shots give edge %0d", s,
                     flag_edge, predicted));
    left = 0;
    foreach (event_fits[m, j]) begin
      if (!event_fits[m][j]) continue;
      candidate = event_edge(invalid_ps(s), m, j, tie);
      if (candidate != flag_edge && !(tie && candidate - 1 == flag_edge)) event_fits[m][j] = 1'b0;
      else left++;
    end
    events_seen++;
    if (left == 0 && fits > 0 && predicted < 0)
      fail($sformatf("shot %0d: no delay of up to %0d clk_core and %0d pclk edges gives the %0d events seen", s,
                     EVENT_CORE_EDGES, EVENT_PCLK_EDGES, events_seen));
  endfunction

  // Fail where a step has not kept ahead of a shot's invalid sample
  function automatic void before_event(input int s, input string step);
    if (invalid_driven(s)) fail($sformatf("schedule: %s came after the invalid sample of shot %0d", step, s));
  endfunction

  // Prepare a case in the gap before shot s, once the event of the shot before has arrived, and give the pclk edge
  // at which shot s reaches bin 6
  task automatic irq_shot(input int s, input int number, output longint reference);
    while (drv_shot < s) @(posedge clk_core);
    wait_pclk(EVENT_SETTLE);
    irq_prepare(number);
    before_event(s, $sformatf("interrupt case %s", irq_case_name(number)));
    while (drv_shot == s && drv_bin < 6) @(posedge clk_core);
    if (drv_shot != s) fail($sformatf("interrupt case %s was not ready before shot %0d", irq_case_name(number), s));
    reference = pclk_cycle;
  endtask

  // Find the edge of shot s's event from irq and check it against the earlier shots
  task automatic irq_found(input int s, input int number, input longint reference);
    longint zero;
    if (irq !== 1'b0) fail($sformatf("schedule: irq was already high when the watch for shot %0d began", s));
    irq_find(number, reference, zero);
    if (zero >= 0) event_seen(s, zero);
  endtask

  // Run a case with its write on the edge that the earlier shots give for shot s's event
  task automatic irq_placed(input int s, input int number, input longint reference);
    longint zero;
    int fits;
    zero = event_predict(invalid_ps(s), fits);
    if (zero < 0) begin
      fail($sformatf("shot %0d: the %0d delays that fit the earlier events differ on its edge, case %s not placed",
                     s, fits, irq_case_name(number)));
      return;
    end
    note($sformatf("shot %0d: write placed on the edge of the event, %0d pclk edges after bin 6, %0d delays fit",
                   s, zero - reference, fits));
    irq_run(number, zero);
  endtask

  // Run the cases of events on the shots from IRQ_FIRST_SHOT, with one shot to spare. Where the earlier shots do
  // not determine the edge of a placed case's shot, that shot repeats the case before it, which leaves FLAGS and
  // IRQ_MASK as the placed case needs them, and the placed case moves to the next shot.
  localparam int IRQ_LAST_SHOT = IRQ_FIRST_SHOT + 5;
  localparam int IRQ_EVENT_CASES = 5;

  task automatic irq_event_trials();
    int cases [IRQ_EVENT_CASES] = '{IRQ_EVENT_IGNORED_HELD, IRQ_CLEAR_WITH_EVENT, IRQ_EVENT, IRQ_MASK_WITH_EVENT,
                                    IRQ_EVENT};
    longint reference;
    int next;
    int number;
    int fits;
    int last;
    bit placed;
    bit repeated;

    // IGNORED is still set from shot 119
    next = 0;
    last = IRQ_FIRST_SHOT;
    for (int s = IRQ_FIRST_SHOT; s <= IRQ_LAST_SHOT && next < IRQ_EVENT_CASES; s++) begin
      number = cases[next];
      placed = number == IRQ_CLEAR_WITH_EVENT || number == IRQ_MASK_WITH_EVENT;
      repeated = 1'b0;
      if (placed) begin
        if (event_predict(invalid_due_ps(s), fits) < 0) begin
          note($sformatf("shot %0d: %0d delays fit the earlier events and differ on its edge, so it repeats case %s",
                         s, fits, irq_case_name(cases[next - 1])));
          number = cases[next - 1];
          placed = 1'b0;
          repeated = 1'b1;
        end
      end
      if (!repeated) next++;
      irq_shot(s, number, reference);
      if (placed) irq_placed(s, number, reference);
      else irq_found(s, number, reference);
      last = s;
    end
    if (next < IRQ_EVENT_CASES)
      fail($sformatf("only %0d of the %0d interrupt cases of events were run by shot %0d", next, IRQ_EVENT_CASES,
                     last));

    // Clear the last event's flag and read back, as an interrupt routine does before it returns
    irq_prepare(IRQ_CLEAR_READ_BACK);
    irq_run(IRQ_CLEAR_READ_BACK, pclk_cycle + 3);
    before_event(last + 1, "the end of interrupt case clear_read_back");
  endtask

  // Flags, counters and the interrupt against single events
  task automatic run_flags();
    logic [31:0] value;
    logic [31:0] before_invalid;
    logic [31:0] before_ignored;
    int irq_delay;
    load_irq_cases();
    power_on_reset();
    configure(0);
    write_ok(REG_IRQ_MASK, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_MASK, 32'h3F);

    // every enable set and no flag: irq must stay low, whichever enable bit it is
    expect_reg(REG_FLAGS, 32'h0);
    if (irq !== 1'b0) fail("irq high with every IRQ_MASK bit set and no flag");
    write_ok(REG_IRQ_MASK, 32'h0);
    ready_mode = READY_ALWAYS;

    // triggers while disabled are not counted
    for (int t = 0; t < 4; t++) begin
      drive_lone_trigger();
      drive_idle(5);
    end
    wait_pclk(20);
    expect_reg(REG_IGNORED_COUNT, 32'h0);
    expect_reg(REG_FLAGS, 32'h0);

    // Each step below must end before the next shot's invalid sample, which comes 206 clk_core cycles after the
    // shot ends, only 2,060 ns at 10.0 ns
    event_model_start();
    enable_run();
    expect_phase(0);
    irq_delay = 0;
    fork
      drive_phase(0);
      for (int s = 0; s < 120; s++) begin
        realtime clear_time;
        realtime flag_time;
        int offset;
        bit flag_trial;
        offset = (s / 2) % 16;
        flag_trial = (s % 2) == 0;
        while (drv_shot < s) @(posedge clk_core);
        if (s == 0) begin
          // Take the edges from a flag to irq from the model, to find each event's edge, and check them
          while (drv_shot == 0) @(posedge clk_core);
          wait_pclk(EVENT_SETTLE);
          irq_prepare(IRQ_MASK_RISE);
          irq_run(IRQ_MASK_RISE, pclk_cycle + 3);
          irq_delay = irq_rise(IRQ_MASK_RISE);
          note($sformatf("irq follows FLAGS after %0d pclk edges", irq_delay));
          before_event(1, "the end of interrupt case mask_rise");
          continue;
        end
        if ((s % 8) == 7) begin
          read_reg(REG_INVALID_COUNT, before_invalid);
          read_reg(REG_IGNORED_COUNT, before_ignored);
          while (drv_shot == s) @(posedge clk_core);
          wait_pclk(30);
          expect_reg(REG_INVALID_COUNT, before_invalid + 2);
          expect_reg(REG_IGNORED_COUNT, before_ignored + 1);
          before_event(s + 1, $sformatf("the end of shot %0d's step", s));
          continue;
        end
        write_ok(REG_FLAGS, 32'h3F);
        wait_pclk(1);
        if (irq !== 1'b0) fail("irq high after every flag was cleared");
        read_reg(REG_INVALID_COUNT, before_invalid);
        irq_high_time = -1;
        before_event(s, "the irq watch");
        while (drv_shot == s && drv_bin < 6) @(posedge clk_core);
        wait_pclk(offset);
        if (flag_trial) write_ok(REG_FLAGS, FLAG_INVALID);
        else write_ok(REG_INVALID_COUNT, 32'h0);
        clear_time = apb_done_time;

        // Wait for irq, which has often risen before the write ended
        for (int w = 0; w < IRQ_SEEN_LIMIT && irq_high_time < 0; w++) wait_pclk(1);
        if (irq_high_time < 0) begin
          fail($sformatf("shot %0d: no irq for an invalid sample", s));
          continue;
        end

        // edge at which the flag was set
        flag_time = irq_high_time - 40.0 * (1 + irq_delay);
        event_seen(s, pclk_edges_by(to_ps(flag_time)));
        if (flag_trial) begin
          read_reg(REG_FLAGS, value);
          if (flag_time < clear_time - 1.0) begin
            if (value[1] !== 1'b0) fail($sformatf("shot %0d: a flag set %0.0f ns ahead of its clear survived it", s,
                                                  clear_time - flag_time));
          end else if (value[1] !== 1'b1) begin
            fail($sformatf("shot %0d: an event %0.0f ns after the flag clear was lost", s, flag_time - clear_time));
          end
          expect_reg(REG_INVALID_COUNT, before_invalid + 1);
        end else begin
          note($sformatf("shot %0d: counter cleared %0.0f ns after the event", s, clear_time - flag_time));
          expect_reg(REG_INVALID_COUNT, (flag_time < clear_time - 1.0) ? 32'h0 : 32'h1);
        end
        before_event(s + 1, $sformatf("the end of shot %0d's step", s));
      end
      irq_event_trials();
    join
    wait_delivered();
    disable_run();
    wait_config_open();
    expect_reg(REG_FRAME_COUNT, 32'd1);
    expect_reg(REG_FLAGS, FLAG_INVALID | FLAG_IGNORED | FLAG_DONE);
    write_ok(REG_IRQ_MASK, FLAG_DONE);
    wait_pclk(2);
    if (irq !== 1'b1) fail("irq low with FRAME_DONE set and enabled");
    write_ok(REG_FLAGS, FLAG_DONE | FLAG_IGNORED);
    wait_pclk(2);
    if (irq !== 1'b0) fail("irq high after FRAME_DONE was cleared");
    expect_reg(REG_FLAGS, FLAG_INVALID);
    for (int a = 0; a < 6; a++) write_ok(REG_OVERRUN_COUNT + 12'(4 * a), 32'hFFFF);
    for (int a = 0; a < 6; a++) expect_reg(REG_OVERRUN_COUNT + 12'(4 * a), 32'h0);

    // a shot while disabled, with invalid samples and an extra trigger, counts nothing
    drive_shot(0, 7, 1'b0, 1'b0);
    drive_idle(40);
    wait_pclk(20);
    expect_reg(REG_INVALID_COUNT, 32'h0);
    expect_reg(REG_IGNORED_COUNT, 32'h0);

    // Open a 64-bin window, disable in it, then trigger in it (bin 24) and drop smp_valid at bins 40 and 70.
    // Only bin 40 counts: the window finishes, and a trigger while the run enable is low is not counted.
    note("disable inside a window, a trigger and an invalid sample after it");
    write_ok(REG_FLAGS, 32'h3F);
    write_ok(REG_WINDOW_LENGTH, 32'd64);
    enable_run();
    drive_idle(FIRST_GAP);
    fork
      for (int b = 0; b < 90; b++) begin
        @(posedge clk_core);
        #1;
        drive_junk(1'b1);
        smp_trigger = (b == 0 || b == 24);
        smp_valid = !(b == 40 || b == 70);
      end
      begin
        wait_core(2);
        disable_run();
      end
    join
    wait_config_open();
    wait_pclk(20);
    expect_reg(REG_INVALID_COUNT, 32'h1);
    expect_reg(REG_IGNORED_COUNT, 32'h0);
    expect_reg(REG_FLAGS, FLAG_INVALID);

    // Run 256 shots of 256 invalid samples, which saturates INVALID_COUNT and gives a frame of zero powers
    note("65,536 invalid samples against a 16-bit counter");
    configure(1);
    write_ok(REG_FLAGS, 32'h3F);
    write_ok(REG_INVALID_COUNT, 32'h0);
    write_ok(REG_FRAME_COUNT, 32'h0);
    enable_run();
    expect_phase(1);
    drive_phase(1);
    wait_delivered();
    wait_pclk(40);
    expect_reg(REG_INVALID_COUNT, 32'hFFFF);
    expect_reg(REG_FRAME_COUNT, 32'h1);
    expect_reg(REG_FLAGS, FLAG_INVALID | FLAG_DONE);
    write_ok(REG_INVALID_COUNT, 32'h0);
    expect_reg(REG_INVALID_COUNT, 32'h0);
    disable_run();
    wait_config_open();

    note("presetn with irq high");
    irq_prepare(IRQ_RESET);
    irq_run(IRQ_RESET, pclk_cycle + 2);
  endtask

  // One reset at every FIFO fill level with the stream stalled, then once in mid-traffic
  // After rst_core_n the clk_fab side counts one abandoned frame if the last beat moved to the output had tlast
  // low, or if the FIFO held beats. The FIFO is not visible, so a beat of an unfinished frame seen at the output
  // before the release requires exactly one, and otherwise zero or one is allowed.
  task automatic check_core_abandon(input bit cut, inout logic [31:0] previous);
    logic [31:0] count;
    read_reg(REG_ABANDONED_COUNT, count);
    if (count < previous || count > previous + 1 || (cut && count != previous + 1))
      fail($sformatf("ABANDONED_COUNT went from %0d to %0d over one reset, %s expected", previous, count,
                     cut ? "one more" : "zero or one more"));
    else if (cut)
      note($sformatf("ABANDONED_COUNT went from %0d to %0d, a frame visibly cut", previous, count));
    else
      note($sformatf("ABANDONED_COUNT went from %0d to %0d, no frame visibly cut", previous, count));
    previous = count;
  endtask

  task automatic reset_sweep(input bit core);
    logic [31:0] status;
    logic [31:0] abandoned;
    bit cut;
    int level_phases;
    power_on_reset();
    configure(0);
    allow_cut = 1'b1;
    allow_skip = 1'b1;
    enable_run();
    abandoned = 0;
    level_phases = phase_count - 1;
    for (int k = 0; k < level_phases; k++) begin
      int wait_cycles;
      bit error;
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      presented = 1'b0;
      expect_phase(k);
      drive_phase(k);
      ready_mode = READY_STALL;
      wait_cycles = 40 + 16 * k;
      wait_core(wait_cycles);
      note($sformatf("%s asserted %0d cycles after the last column, stream stalled", core ? "rst_core_n" :
                     "rst_fab_n", wait_cycles + T_COL));
      if (core) begin
        rst_core_n = 1'b0;
        #(80.0 + 7.0 * (k % 4));
        cut = presented && !presented_last;
        rst_core_n = 1'b1;
        fork
          begin
            apb_read(REG_STATUS, status, error);
            if (error) fail("STATUS read in the first cycle after rst_core_n refused");
            if (status[1] !== 1'b0) fail("CONFIG_OPEN high while enabled");
          end
          begin
            smp_trigger = 1'b1;
            @(posedge clk_core);
            #1;
            drive_junk(1'b1);
          end
        join
      end else begin
        rst_fab_n = 1'b0;
        #(80.0 + 7.0 * (k % 4));
        rst_fab_n = 1'b1;
        @(posedge clk_fab);
        ready_mode = READY_ALWAYS;
      end
      wait_fab(100 + 13 * k);
      ready_mode = READY_RANDOM;
      wait_core(600);
      if (core) check_core_abandon(cut, abandoned);
      else expect_reg(REG_ABANDONED_COUNT, k + 1);
      if (candidates[candidates.size() - 1].delivered)
        fail($sformatf("frame of phase %0d delivered whole across the reset", k));
      abandon_current();
    end
    if (!core) expect_reg(REG_ABANDONED_COUNT, level_phases);
    expect_reg(REG_DROPPED_COUNT, 32'h0);
    expect_reg(REG_INVALID_COUNT, 32'h0);
    expect_reg(REG_IGNORED_COUNT, 32'h0);

    // Stall from the start, so that the first frame cannot sit whole in the FIFO at the reset
    note("queued frame behind the one being delivered");
    ready_mode = READY_STALL;
    presented = 1'b0;
    expect_phase(level_phases);
    candidates[candidates.size() - 2].damage = 3;
    drive_phase(level_phases);
    if (core) begin
      // the whole queue is lost with rst_core_n, so only the held beat may follow
      rst_core_n = 1'b0;
      #(90.0);
      cut = presented && !presented_last;
      rst_core_n = 1'b1;
      wait_fab(50);
      ready_mode = READY_RANDOM;
      wait_core(2000);
      if (candidates[candidates.size() - 1].delivered) fail("a queued frame survived rst_core_n");
      check_core_abandon(cut, abandoned);
    end else begin
      pulse_reset(1'b0, 1'b1, 1'b0, 90.0);
      ready_mode = READY_RANDOM;
      wait_core(3000);
      if (!candidates[candidates.size() - 1].delivered) fail("the queued frame was not delivered after rst_fab_n");
      else if (candidates[candidates.size() - 2].delivered) fail("the abandoned frame was delivered whole");
      expect_reg(REG_ABANDONED_COUNT, level_phases + 1);
    end
    expect_reg(REG_CONTROL, 32'h1);
    disable_run();
    wait_config_open();
  endtask

  task automatic run_reset_core();
    reset_sweep(1'b1);
  endtask

  task automatic run_reset_fab();
    reset_sweep(1'b0);
  endtask

  task automatic expect_status(input logic [31:0] value, input string moment);
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    if (status !== value) fail($sformatf("STATUS reads %08h %s, %08h expected", status, moment, value));
  endtask

  task automatic expect_count(input logic [11:0] address, input int value, input string what, input string moment);
    logic [31:0] count;
    read_reg(address, count);
    if (count !== value) fail($sformatf("%s reads %0d %s, %0d expected", what, count, moment, value));
  endtask

  // Open one window with smp_valid low at every bin, its trigger at the next edge
  task automatic drive_invalid_window(input int length);
    smp_valid = 1'b0;
    smp_trigger = 1'b1;
    wait_core(1);
    smp_trigger = 1'b0;
    wait_core(length + 2);
    drive_junk(1'b1);
  endtask

  // Every column write of the second and third frames of phase 1 overruns while the drain reads nothing
  localparam int HELD_OVERRUNS = 2 * 16 * 16;

  // rst_fab_n held while the core is idle, then frames that complete behind it
  task automatic run_reset_fab_held();
    int length;
    int compared;
    power_on_reset();
    configure(0);
    length = ph_length[0];
    expect_status(STATUS_CONFIG_OPEN, "with the core idle and disabled");

    // Hold rst_fab_n with the core idle, which must leave it idle
    note("rst_fab_n held with the core idle and disabled");
    rst_fab_n = 1'b0;
    wait_pclk(20);
    expect_status(STATUS_CONFIG_OPEN, "20 pclk cycles into a held rst_fab_n with the core idle");

    // Enable, then give one window of invalid samples well after the run enable must have risen
    write_ok(REG_CONTROL, 32'h1);
    wait_core_since(apb_done_core_cycle, 100);
    drive_invalid_window(length);
    wait_core(8);
    wait_pclk(EVENT_SETTLE_PCLK);
    expect_count(REG_INVALID_COUNT, length, "INVALID_COUNT", "after one window of invalid samples under rst_fab_n");
    expect_count(REG_IGNORED_COUNT, 0, "IGNORED_COUNT", "after one window under rst_fab_n");
    expect_status(STATUS_CORE_ACTIVE, "while enabled under rst_fab_n");
    disable_run();
    wait_pclk(40);
    expect_status(STATUS_CONFIG_OPEN, "40 pclk cycles after a disable under rst_fab_n with nothing queued");

    // Queue a frame under the held reset. The lone shot's partial group was discarded, so the frame starts from
    // shot 0.
    note("a frame completes under the held rst_fab_n and waits in the queue");
    write_ok(REG_FLAGS, 32'h3F);
    expect_phase(0);
    enable_run();
    drive_phase(0);
    wait_core(T_COL + 200);
    expect_status(STATUS_CORE_ACTIVE, "with a frame queued under rst_fab_n");
    disable_run();
    wait_pclk(40);
    expect_status(STATUS_CORE_ACTIVE, "40 pclk cycles after a disable with a frame queued under rst_fab_n");

    // Release the stream side and take the queued frame whole from bin 0
    rst_fab_n = 1'b1;
    wait_delivered(16 * length + 1000);
    wait_config_open(40);
    wait_pclk(EVENT_SETTLE_PCLK);
    check_counts(length, 0, 1);
    expect_count(REG_DROPPED_COUNT, 0, "DROPPED_COUNT", "after the frame queued under rst_fab_n");
    expect_count(REG_ABANDONED_COUNT, 0, "ABANDONED_COUNT", "after a frame that started after rst_fab_n");
    expect_reg(REG_FLAGS, FLAG_DONE);

    // Complete three frames under the reset. With the drain stopped, every column write of the second and third
    // frames overruns, and the third frame replaces the second. The head is damaged before its first beat is
    // written, so every beat of it carries axis_tuser.
    note("three frames under a held rst_fab_n: the second damages the head and the third replaces the second");
    rst_fab_n = 1'b0;
    wait_pclk(4);
    write_ok(REG_FLAGS, 32'h3F);
    expect_frame(1, 0);
    candidates[candidates.size() - 1].damage = 1;
    expect_frame(1, 2);
    candidates[candidates.size() - 1].damage = 0;
    enable_run();
    drive_phase(1);
    wait_core(T_COL + 200);
    wait_pclk(EVENT_SETTLE_PCLK);
    expect_count(REG_OVERRUN_COUNT, HELD_OVERRUNS, "OVERRUN_COUNT", "after three frames under rst_fab_n");
    expect_count(REG_DROPPED_COUNT, 1, "DROPPED_COUNT", "after three frames under rst_fab_n");
    expect_count(REG_FRAME_COUNT, 1, "FRAME_COUNT", "before the release");
    expect_reg(REG_FLAGS, FLAG_OVERRUN | FLAG_DROPPED);
    expect_status(STATUS_CORE_ACTIVE, "with two frames queued under rst_fab_n");
    compared = beats_compared;
    rst_fab_n = 1'b1;
    wait_delivered(2 * 16 * length + 1000);
    if (beats_compared - compared != length)
      fail($sformatf("%0d beats compared after the release, %0d expected (the head marked on every beat)",
                     beats_compared - compared, length));
    disable_run();
    wait_config_open(40);
    wait_pclk(EVENT_SETTLE_PCLK);
    check_counts(length, 0, 3, HELD_OVERRUNS);
    expect_count(REG_DROPPED_COUNT, 1, "DROPPED_COUNT", "after the release");
    expect_count(REG_ABANDONED_COUNT, 0, "ABANDONED_COUNT", "after frames that started after rst_fab_n");
    expect_reg(REG_FLAGS, FLAG_OVERRUN | FLAG_DROPPED | FLAG_DONE);
    expect_status(STATUS_CONFIG_OPEN, "at the end of the run");
  endtask

  // presetn falls this many clk_core edges after frame 0 is complete, inside shot 129 of frame 1
  localparam int APB_RESET_EDGE = 160;

  // pclk edges of the core-active flag's synchroniser
  localparam int SYNC_EDGES = 2;

  // presetn alone in mid-window, then a run on new settings
  task automatic run_reset_apb();
    logic [31:0] value;
    bit error;
    longint complete;
    longint idle_edge;
    longint idle_pclk;
    bit idle_passed;
    longint release_pclk;
    longint read_pclk;
    int polls;
    power_on_reset();
    configure(0);
    write_ok(REG_IRQ_MASK, FLAG_DONE);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    enable_run();
    expect_phase(0);
    complete = -1;
    idle_passed = 1'b0;
    fork
      drive_phase(0);
      begin
        // Assert presetn at a clk_core edge counted from the write of bin L-1 of column 15 of frame 0
        while (!last_sample_cycle.exists(0)) @(posedge clk_core);
        complete = last_sample_cycle[0] + 1 + T_COL;
        wait_core_since(complete, APB_RESET_EDGE - 1);
        @(posedge clk_core);
        if (drv_shot < 16 * ph_presum[0] || drv_bin < 1 || drv_bin > ph_length[0] - 2)
          fail($sformatf("reset_apb schedule: presetn due at bin %0d of shot %0d, not inside a window of frame 1",
                         drv_bin, drv_shot));
        note($sformatf("presetn asserted %0d edges after frame 0 was complete, at bin %0d of shot %0d",
                       APB_RESET_EDGE, drv_bin, drv_shot));
        presetn = 1'b0;
        #(160.0);
        presetn = 1'b1;
        release_pclk = pclk_cycle;
        apb_read(REG_CONTROL, value, error);
        if (error || value !== 32'h0) fail($sformatf("CONTROL read in the first cycle after presetn gives %08h", value));
        apb_read(REG_STATUS, value, error);
        read_pclk = pclk_cycle;

        // presetn acts as a disable that lets frame 0 drain (Enable and disable), and the drain needs 16 reads a
        // bin once the frame is complete (Corner turn), so the core stays active up to idle_edge. The read's last
        // access cycle must start after the synchroniser has left reset and passed the flag, and before it can pass
        // the fall (interface, APB and Registers).
        note($sformatf("STATUS read ends at pclk edge %0d after presetn rose, %0d edges after frame 0 was complete",
                       read_pclk - release_pclk, core_cycle - complete));
        if (read_pclk - 1 - release_pclk < PREADY_EDGES + SYNC_EDGES)
          fail($sformatf("reset_apb schedule: STATUS read starts its access at pclk edge %0d after presetn, before %0d",
                         read_pclk - 1 - release_pclk, PREADY_EDGES + SYNC_EDGES));
        if (idle_passed && read_pclk > idle_pclk + SYNC_EDGES)
          fail($sformatf("reset_apb schedule: STATUS read ends %0d pclk edges after the core may be idle, over %0d",
                         read_pclk - idle_pclk, SYNC_EDGES));
        if (value !== (STATUS_CONFIG_OPEN | STATUS_CORE_ACTIVE))
          fail($sformatf("STATUS reads %08h after presetn with frame 0 draining, CONFIG_OPEN and CORE_ACTIVE expected",
                         value));
        expect_reg(REG_WINDOW_LENGTH, 32'h100);
        expect_reg(REG_PRESUM_COUNT, 32'h10);
        expect_reg(REG_IRQ_MASK, 32'h0);
        expect_reg(REG_COEFF_BASE, 32'hFFFF);
        expect_reg(REG_PEAK_CONTROL, 32'h0);
      end
      begin
        // Note pclk's edges at the first clk_core edge where the core may be idle
        while (complete < 0) @(posedge clk_core);
        idle_edge = complete + 16 * ph_length[0];
        wait_core_since(idle_edge - 1, 0);
        @(posedge clk_core);
        idle_pclk = pclk_cycle;
        idle_passed = 1'b1;
      end
    join
    wait_delivered();

    // Frame 0 has left and the partial frame is discarded, so CORE_ACTIVE must clear
    polls = 0;
    do begin
      read_reg(REG_STATUS, value);
      polls++;
    end while (value[0] !== 1'b0 && polls < 8);
    if (value !== STATUS_CONFIG_OPEN)
      fail($sformatf("STATUS reads %08h after frame 0 was delivered, CONFIG_OPEN alone expected", value));
    else
      note($sformatf("CORE_ACTIVE clear at STATUS read %0d after frame 0 was delivered", polls));
    wait_config_open();
    expect_reg(REG_INVALID_COUNT, 32'h0);
    expect_reg(REG_IGNORED_COUNT, 32'h0);
    check_range(REG_FRAME_COUNT, 0, 1, "frames counted across presetn");

    note("registers written after presetn set the next run");
    configure(1);
    enable_run();
    expect_phase(1);
    drive_phase(1);
    wait_delivered();
    disable_run();
    wait_config_open();

    // Assert presetn just after the trigger of a window of invalid samples, while the ignored trigger of the window
    // before waits for its transfer. The 256 invalid samples gather behind that request and cross as one transfer,
    // saturated at 255. The ignored trigger may be lost with presetn.
    note("presetn held through a window of 256 invalid samples");
    configure(2);
    enable_run();
    fork
      drive_phase(2);
      begin
        wait (drv_phase == 2 && drv_shot == 1 && drv_bin == 1);
        presetn = 1'b0;
        wait_core(300);
        presetn = 1'b1;
      end
    join
    wait_pclk(40);
    expect_reg(REG_INVALID_COUNT, 32'd255);
    check_range(REG_IGNORED_COUNT, 0, 1, "ignored triggers across presetn");
    expect_reg(REG_FLAGS, FLAG_INVALID, FLAG_INVALID);
    wait_config_open();

    // Cut a frame with rst_fab_n while presetn is held
    note("rst_fab_n with presetn held and a frame longer than the FIFO stalled");
    configure(1);
    write_ok(REG_FLAGS, 32'h3F);
    ready_mode = READY_STALL;
    enable_run();
    expect_frame(1, 0, 1'b1);
    drive_phase(1);
    wait_core(400);
    presetn = 1'b0;
    wait_core(20);
    pulse_reset(1'b0, 1'b1, 1'b0);
    wait_core(100);
    presetn = 1'b1;
    ready_mode = READY_RANDOM;
    wait_pclk(40);
    check_range(REG_ABANDONED_COUNT, 0, 1, "frames abandoned across presetn");
    expect_reg(REG_FRAME_COUNT, 32'h0);
    wait_config_open();
    pass_optional();

    // Raise test_mode with scan_en low, so that every reset skips its synchroniser. The clock gates are open in
    // test mode and load idle bus values into the gated registers, so a normal reset follows.
    note("resets in test mode");
    test_mode = 1'b1;
    pulse_reset(1'b1, 1'b1, 1'b1);
    wait_pclk(4);
    expect_reg(REG_STATUS, STATUS_CONFIG_OPEN);
    test_mode = 1'b0;
    pulse_reset(1'b1, 1'b1, 1'b1);
    check_reset_values();
    configure(1);
    enable_run();
    expect_phase(1);
    drive_phase(1);
    wait_delivered();
    disable_run();
    wait_config_open();
  endtask

  // presetn across the configuration load. A point asserts presetn in one clk_core cycle, counted from the pclk edge
  // P that ends the CONTROL write (cycle 0 runs from P to the first clk_core edge after it), and gives one trigger at
  // an edge counted the same way. The triggers take every edge at which the run enable may be high, up to the 17th
  // edge or 4 cycles after presetn falls, whichever comes first. One more trigger, 5 cycles after presetn, must be
  // ignored.
  localparam int LOAD_RESET_CYCLES = 20;
  localparam int LOAD_FIRST_TRIGGER = 2;
  localparam int LOAD_LENGTH = 16;

  // Stop the sweep after a few failing points, so that a faulty load ends the run quickly
  localparam int LOAD_FAILING_POINTS = 6;

  // Wait for the pclk edge that ends a write to an address, for as long as the APB driver waits
  task automatic wait_write_end(input logic [11:0] address, output bit found);
    found = 1'b0;
    for (int edges = 0; edges < APB_WAIT_LIMIT + 4 && !found; edges++) begin
      @(posedge pclk);
      found = apb_psel && apb_penable && apb_pwrite && apb_paddr == address && apb_pready === 1'b1;
    end
  endtask

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic load_point(input int cycle, input real fraction, input int trigger, output bit window);
    logic [31:0] invalid;
    logic [31:0] ignored;
    logic [31:0] flags;
    logic [31:0] status;
    logic [31:0] value;
    realtime write_end;
    realtime first_edge;
    realtime reset_time;
    realtime trigger_time;
    realtime settled_time;
    string point;
    bit found;
    int polls;
    point = $sformatf("presetn in cycle %0d at %0.1f, trigger at edge %0d", cycle, fraction, trigger);

    // Reset every domain and write the settings
    pulse_reset(1'b1, 1'b1, 1'b1);
    smp_valid = 1'b0;
    smp_trigger = 1'b0;
    write_ok(REG_WINDOW_LENGTH, LOAD_LENGTH);
    write_ok(REG_PRESUM_COUNT, 32'd8);
    write_ok(REG_COEFF_BASE + 12'd60, 32'h5A5A);
    write_ok(REG_PEAK_CONTROL, 32'h1);

    // Place presetn and the trigger from the clk_core edges after P
    fork
      write_ok(REG_CONTROL, 32'h1);
      begin
        wait_write_end(REG_CONTROL, found);
        if (!found) fail($sformatf("%s: no pclk edge ended the CONTROL write", point));
        write_end = $realtime;
        first_edge = core_edge_time + core_period;
        if (first_edge <= write_end) first_edge += core_period;
        reset_time = cycle == 0 ? write_end + fraction * (first_edge - write_end)
                                : first_edge + (cycle - 1 + fraction) * core_period;
        trigger_time = first_edge + (trigger - 2) * core_period + 1.0;
        fork
          begin
            wait_until(reset_time);
            presetn = 1'b0;
            #(160.0);
            presetn = 1'b1;
          end
          begin
            wait_until(trigger_time);
            smp_trigger = 1'b1;
            #(core_period);
            smp_trigger = 1'b0;
          end
        join
      end
    join

    // Let a window that the trigger opened end, and its events reach the counters
    settled_time = first_edge + (trigger + LOAD_LENGTH + 8) * core_period;
    wait_until(settled_time);
    wait_pclk(EVENT_SETTLE_PCLK);
    read_reg(REG_INVALID_COUNT, invalid);
    read_reg(REG_IGNORED_COUNT, ignored);
    read_reg(REG_FLAGS, flags);
    read_reg(REG_STATUS, status);
    window = invalid != 0;

    // Judge the counts. A window that opens has the 16 bins written, though presetn may lose some of its events.
    if (invalid > LOAD_LENGTH)
      fail($sformatf("%s: INVALID_COUNT reads %0d, at most the %0d bins written expected", point, invalid,
                     LOAD_LENGTH));
    if (trigger > cycle + 4 && invalid != 0)
      fail($sformatf("%s: a trigger 5 cycles after presetn opened a window (INVALID_COUNT %0d)", point, invalid));
    if (ignored != 0) fail($sformatf("%s: IGNORED_COUNT reads %0d, 0 expected", point, ignored));
    if (flags !== (window ? FLAG_INVALID : 32'h0))
      fail($sformatf("%s: FLAGS reads %08h with INVALID_COUNT %0d", point, flags, invalid));
    if (status !== STATUS_CONFIG_OPEN)
      fail($sformatf("%s: STATUS reads %08h once a window could have ended, CONFIG_OPEN alone expected", point,
                     status));

    // Check that the configuration opens again and that a fresh enable runs a window that ends
    write_ok(REG_WINDOW_LENGTH, LOAD_LENGTH);
    write_ok(REG_PRESUM_COUNT, 32'd8);
    write_ok(REG_CONTROL, 32'h1);
    wait_core_since(apb_done_core_cycle, RUN_ENABLE_EDGES);
    drive_invalid_window(LOAD_LENGTH);
    wait_core(8);
    disable_run();
    wait_pclk(EVENT_SETTLE_PCLK);
    read_reg(REG_INVALID_COUNT, value);
    if (value !== invalid + LOAD_LENGTH)
      fail($sformatf("%s: INVALID_COUNT reads %0d after the next enable's window, %0d expected", point, value,
                     invalid + LOAD_LENGTH));
    read_reg(REG_IGNORED_COUNT, value);
    if (value !== 0)
      fail($sformatf("%s: IGNORED_COUNT reads %0d after the next enable's window, 0 expected", point, value));
    polls = 0;
    do begin
      read_reg(REG_STATUS, status);
      polls++;
    end while (status !== STATUS_CONFIG_OPEN && polls < 8);
    if (status !== STATUS_CONFIG_OPEN)
      fail($sformatf("%s: STATUS reads %08h after the next enable's window and disable, CONFIG_OPEN alone expected",
                     point, status));
  endtask

  task automatic run_reset_apb_load();
    int points;
    int windows;
    int failing;
    int last;
    int trigger;
    int errors_before;
    bit window;
    real fraction;
    string opened;
    power_on_reset();
    points = 0;
    windows = 0;
    failing = 0;
    for (int cycle = 0; cycle < LOAD_RESET_CYCLES && failing < LOAD_FAILING_POINTS; cycle++) begin
      for (int place = 0; place < 2 && failing < LOAD_FAILING_POINTS; place++) begin
        fraction = place == 0 ? 0.3 : 0.7;
        last = cycle + 4 < RUN_ENABLE_EDGES + 1 ? cycle + 4 : RUN_ENABLE_EDGES + 1;
        opened = "";
        for (int step = LOAD_FIRST_TRIGGER; step <= last + 1 && failing < LOAD_FAILING_POINTS; step++) begin
          trigger = step <= last ? step : cycle + 5;
          errors_before = errors;
          load_point(cycle, fraction, trigger, window);
          points++;
          if (window) begin
            windows++;
            opened = {opened, $sformatf(" %0d", trigger)};
          end
          if (errors != errors_before) failing++;
        end
        note($sformatf("presetn in cycle %0d at %0.1f: windows at trigger edges%s of %0d to %0d and %0d", cycle,
                       fraction, opened == "" ? " none" : opened, LOAD_FIRST_TRIGGER, last, cycle + 5));
      end
    end
    if (failing >= LOAD_FAILING_POINTS)
      fail($sformatf("presetn sweep of the load stopped after %0d failing points", failing));
    note($sformatf("presetn sweep of the load: %0d points, %0d of them with a window", points, windows));

    // Compare a frame on settings written after the sweep, which the next load takes whole
    note("a frame on the settings written after the sweep");
    configure(0);
    expect_phase(0);
    enable_run();
    drive_phase(0);
    wait_delivered(16 * ph_length[0] + 1000);
    disable_run();
    wait_config_open(40);
  endtask

  // Minimum-length resets from a random start and across every crossing
  task automatic run_reset_min();
    logic [31:0] count;
    logic [31:0] flags;
    logic [31:0] value;
    logic [31:0] abandoned;
    longint release_cycle;
    bit error;
    bit cut;
    int junk;
    int trial;
    string names [4];
    names = '{"rst_core_n", "presetn", "rst_fab_n", "all three"};
    junk = phase_count - 1;

    // minimum lengths together from the random start
    fork
      begin
        #80.0;
        rst_core_n = 1'b1;
      end
      begin
        #80.0;
        rst_fab_n = 1'b1;
      end
      begin
        #160.0;
        presetn = 1'b1;
      end
    join
    apb_read(REG_STATUS, value, error);
    if (error || value !== 32'h2) fail($sformatf("STATUS read in the first cycle after presetn gives %08h", value));
    check_reset_values();
    configure(0);
    ready_mode = READY_RANDOM;
    enable_run();
    expect_phase(0);
    drive_phase(0);
    wait_delivered();

    // each reset across the event handshake
    allow_cut = 1'b1;
    allow_skip = 1'b1;
    trial = 0;
    for (int r = 0; r < 4; r++) begin
      for (int offset = 0; offset < 8; offset++) begin
        logic [31:0] earlier;
        read_reg(REG_INVALID_COUNT, earlier);
        write_ok(REG_FLAGS, 32'h3F);
        drive_shot(junk, trial % 100);
        trial++;
        wait_pclk(offset);
        pulse_reset(r == 0 || r == 3, r == 2 || r == 3, r == 1 || r == 3);
        wait_pclk(40);
        read_reg(REG_INVALID_COUNT, count);
        read_reg(REG_FLAGS, flags);
        if (r == 1 || r == 3) earlier = 0;
        if (r == 2 && count != earlier + 1)
          fail($sformatf("rst_fab_n changed the invalid count from %0d to %0d", earlier, count));
        if (count != earlier && count != earlier + 1)
          fail($sformatf("%s %0d cycles after an event: invalid count %0d after %0d", names[r], offset, count, earlier));
        if (flags[1] !== (count != earlier))
          fail($sformatf("%s %0d cycles after an event: flag %b with count %0d after %0d", names[r], offset, flags[1],
                         count, earlier));
        if (r == 1 || r == 3) begin
          wait_config_open();
          configure(0);
          enable_run();
        end
        wait_core(60);
      end
    end

    // Reset across a beat crossing the FIFO. rst_core_n alone always cuts a visible frame and counts one, rst_fab_n
    // alone counts one only if the drain had not yet written the last result, and all three together count none.
    read_reg(REG_ABANDONED_COUNT, abandoned);
    for (int k = 1; k <= 18; k++) begin
      int r;
      int offset;
      r = (k - 1) / 6;
      offset = (k - 1) % 6;
      if (r == 1) r = 2;
      else if (r == 2) r = 3;
      expect_phase(k);
      candidates[candidates.size() - 1].damage = 3;
      fork
        drive_phase(k);
        begin
          while (drv_busy) @(posedge clk_core);
          while (frame_beats < 3 || sb_current < 0) @(posedge clk_fab);
          wait_fab(offset);
          note($sformatf("%s %0d clk_fab cycles after a beat", names[r], offset));
          pulse_reset(r == 0 || r == 3, r == 2 || r == 3, r == 3);
          cut = r == 0 && presented && !presented_last;
          if (r == 0 && !cut) fail("rst_core_n came with no unfinished frame at the output");
        end
      join
      wait_core(500);
      if (r == 3) begin
        expect_reg(REG_ABANDONED_COUNT, 32'h0);
        abandoned = 0;
      end else begin
        check_core_abandon(cut, abandoned);
      end
      if (r == 3) begin
        wait_config_open();
        configure(0);
        enable_run();
      end
      abandon_current();
    end

    // Reset the core at a different cycle of a bin and a different bin of the drain each time. Any valid, select or
    // count that the reset misses would spoil the next frame, whose every beat is compared.
    note("rst_core_n at each cycle of a bin in the Doppler pipeline, each followed by a frame");
    read_reg(REG_ABANDONED_COUNT, abandoned);
    ready_mode = READY_ALWAYS;
    release_cycle = 0;
    for (int offset = 0; offset < 16; offset++) begin
      expect_frame(19, 0);
      wait_core_since(release_cycle, RUN_ENABLE_EDGES - 1 - FIRST_GAP);
      presented = 1'b0;
      drive_phase(19);
      wait_core(50 + 17 * offset);
      rst_core_n = 1'b0;
      #(80.0);
      cut = presented && !presented_last;
      rst_core_n = 1'b1;
      release_cycle = core_cycle;
      wait_core(300);
      check_core_abandon(cut, abandoned);
      abandon_current();
    end

    // rst_core_n across the configuration load
    release_cycle = 0;
    for (int offset = 0; offset < 6; offset++) begin
      disable_run();
      wait_config_open();
      write_ok(REG_CONTROL, 32'h1);
      wait_core(offset);
      pulse_reset(1'b1, 1'b0, 1'b0);
      release_cycle = core_cycle;
      if (offset < 5) wait_core(60);
    end

    note("a whole frame after every reset, its first trigger at the 17th clk_core edge after rst_core_n rises");
    allow_cut = 1'b0;
    allow_skip = 1'b0;
    expect_phase(19);
    wait_core_since(release_cycle, RUN_ENABLE_EDGES - 1 - FIRST_GAP);
    drive_phase(19);
    wait_delivered();
    quiet_phase(2000);
    expect_reg(REG_OVERRUN_COUNT, 32'h0);
    expect_reg(REG_DROPPED_COUNT, 32'h0);
    expect_reg(REG_IGNORED_COUNT, 32'h0);
    disable_run();
    wait_config_open();
  endtask

  // Judge the peak fields of every beat of the directed DC_EXCLUDE run, whether or not the scoreboard has placed it
  int peak_phase = -1;
  int peak_beats = 0;
  int peak_zero_clear = 0;
  int peak_one_set = 0;
  int peak_fifteen_set = 0;

  function automatic void check_peak_rule(input int phase, input int range_bin, input logic [63:0] data);
    int peak;
    peak = int'(data[55:52]);
    peak_beats++;
    if (!ph_dc[phase]) begin
      if (ph_pattern[phase] == PATTERN_ZERO_DOPPLER) begin
        if (peak != 0) fail($sformatf("phase %0d bin %0d: peak %0d with DC_EXCLUDE clear, 0 expected", phase,
                                      range_bin, peak));
        else peak_zero_clear++;
      end
      return;
    end
    if (peak == 0) fail($sformatf("phase %0d bin %0d: peak 0 with DC_EXCLUDE set", phase, range_bin));
    if (ph_pattern[phase] == PATTERN_ZERO_DOPPLER && peak != tone_index(range_bin))
      fail($sformatf("phase %0d bin %0d: peak %0d with DC_EXCLUDE set, the tone at %0d expected", phase, range_bin,
                     peak, tone_index(range_bin)));
    if (peak == 1) begin
      peak_one_set++;
      if (data[38:26] != 13'h0) fail($sformatf("phase %0d bin %0d: P[0] as the lower neighbour reads %04h, not zero",
                                              phase, range_bin, data[38:26]));
    end
    if (peak == 15) begin
      peak_fifteen_set++;
      if (data[25:13] != 13'h0) fail($sformatf("phase %0d bin %0d: P[0] as the upper neighbour reads %04h, not zero",
                                              phase, range_bin, data[25:13]));
    end
  endfunction

  always @(posedge clk_fab) begin
    if (peak_phase >= 0 && judging && rst_fab_n === 1'b1 && axis_tvalid === 1'b1 && axis_tready === 1'b1)
      check_peak_rule(peak_phase, int'(axis_tdata[63:56]), axis_tdata);
  end

  // Run one configured phase, with a refused PEAK_CONTROL write while it runs
  task automatic dc_phase(input int phase);
    peak_phase = phase;
    enable_run();
    expect_phase(phase);
    fork
      drive_phase(phase);
      begin
        expect_running();
        write_refused(REG_PEAK_CONTROL, {31'h0, !ph_dc[phase]});
        expect_reg(REG_PEAK_CONTROL, {31'h0, ph_dc[phase]});
      end
    join
    wait_delivered();
  endtask

  // DC_EXCLUDE clear and set against a dominant zero-Doppler bin, and around presetn and rst_core_n
  task automatic run_dc_exclude();
    longint release_cycle;
    power_on_reset();
    check_reset_values();

    // read-back, with bits 31:1 ignored
    write_ok(REG_PEAK_CONTROL, 32'h1);
    expect_reg(REG_PEAK_CONTROL, 32'h1);
    write_ok(REG_PEAK_CONTROL, 32'hFFFF_FFFE);
    expect_reg(REG_PEAK_CONTROL, 32'h0);
    write_ok(REG_PEAK_CONTROL, 32'hFFFF_FFFF);
    expect_reg(REG_PEAK_CONTROL, 32'h1);
    write_ok(REG_PEAK_CONTROL, 32'h0);
    expect_reg(REG_PEAK_CONTROL, 32'h0);
    ready_mode = READY_ALWAYS;

    // zero-Doppler tone clear and set, impulse, minimum and random samples set
    for (int p = 0; p < 5; p++) begin
      note($sformatf("phase %0d: pattern %0d, DC_EXCLUDE %0d", p, ph_pattern[p], ph_dc[p]));
      configure(p);
      dc_phase(p);
      disable_run();
      wait_config_open();
    end

    // The stalled stream holds half of a 32-bin frame in the drain, so that its second half is computed after
    // presetn has cleared PEAK_CONTROL. The clk_core copy keeps the bit until the next load.
    note("refused while the core is active, then presetn with half a frame in the drain");
    configure(5);
    peak_phase = 5;
    ready_mode = READY_STALL;
    enable_run();
    expect_frame(5, 0);
    drive_phase(5);
    wait_core(400);
    disable_run();
    wait_pclk(6);
    expect_reg(REG_STATUS, STATUS_CORE_ACTIVE);
    write_refused(REG_PEAK_CONTROL, 32'h0);
    expect_reg(REG_PEAK_CONTROL, 32'h1);
    pulse_reset(1'b0, 1'b0, 1'b1);
    expect_reg(REG_PEAK_CONTROL, 32'h0);
    expect_reg(REG_STATUS, STATUS_CONFIG_OPEN | STATUS_CORE_ACTIVE);
    ready_mode = READY_ALWAYS;
    wait_delivered();
    wait_config_open();

    note("run on the reset value of PEAK_CONTROL");
    configure(6, 1'b0);
    dc_phase(6);

    note("rst_core_n between two frames, the bit loaded again");
    disable_run();
    wait_config_open();
    configure(7);
    dc_phase(7);
    pulse_reset(1'b1, 1'b0, 1'b0);
    release_cycle = core_cycle;
    peak_phase = 8;
    expect_phase(8);
    wait_core_since(release_cycle, RUN_ENABLE_EDGES - 1 - FIRST_GAP);
    drive_phase(8);
    wait_delivered();
    disable_run();
    wait_config_open();
    expect_reg(REG_PEAK_CONTROL, 32'h1);

    note($sformatf("%0d beats judged on the peak rule: %0d with peak 0 clear, %0d with peak 1 and %0d with peak 15 set",
                   peak_beats, peak_zero_clear, peak_one_set, peak_fifteen_set));
    if (peak_zero_clear == 0 || peak_one_set == 0 || peak_fifteen_set == 0)
      fail("the peak rule missed a case: peak 0 clear, peak 1 or peak 15 set");
  endtask

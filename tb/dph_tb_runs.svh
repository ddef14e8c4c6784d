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

  // A 5,000-cycle stall in mid-frame
  task automatic run_stall();
    power_on_reset();
    configure(0);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    enable_run();
    expect_phase(0);
    fork
      drive_phase(0);
      begin
        while (beats_total < 20) @(posedge clk_fab);
        note("stream stalled for 5,000 cycles");
        ready_mode = READY_STALL;
        wait_fab(5000);
        ready_mode = READY_RANDOM;
      end
    join
    wait_delivered();
    check_counts(0, 0, 2);
    expect_reg(REG_FLAGS, FLAG_DONE);
    disable_run();
    wait_config_open();

    // clear a flag while the core is idle
    write_ok(REG_FLAGS, FLAG_DONE);
    expect_reg(REG_FLAGS, 32'h0);
    write_ok(REG_FRAME_COUNT, 32'h0);
    expect_reg(REG_FRAME_COUNT, 32'h0);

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
    return address[1:0] == 2'b00 && (address <= REG_FRAME_COUNT
                                      || (address >= REG_COEFF_BASE && address < REG_COEFF_BASE + 12'h40));
  endfunction

  task automatic alias_sweep();
    logic [11:0] registers [$];
    logic [31:0] reset_value;
    logic [31:0] write_value;
    int aliases;
    for (int a = 0; a <= int'(REG_FRAME_COUNT); a += 4) registers.push_back(12'(a));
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
    empty_addresses = '{12'h030, 12'h034, 12'h03C, 12'h080, 12'h100, 12'hFFC};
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
    wait_core(800);
    expect_phase(6);
    drive_phase(6);
    wait_delivered();
    frames++;
    expect_reg(REG_FRAME_COUNT, frames);
    disable_run();
    wait_config_open();
    expect_reg(REG_WINDOW_LENGTH, 32'd20);
    expect_reg(REG_COEFF_BASE, {16'h0, phase_coefficient(6, 0)});
  endtask

  // Flags, counters and the interrupt against single events
  task automatic run_flags();
    logic [31:0] value;
    logic [31:0] before_invalid;
    logic [31:0] before_ignored;
    realtime mask_time;
    int irq_delay;
    power_on_reset();
    configure(0);
    write_ok(REG_IRQ_MASK, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_MASK, 32'h3F);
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
          // measure the edges from a flag to irq, to place each event exactly
          while (drv_shot == 0) @(posedge clk_core);
          wait_pclk(30);
          irq_high_time = -1;
          write_ok(REG_IRQ_MASK, FLAG_INVALID);
          mask_time = apb_done_time;
          wait_pclk(4);
          irq_delay = $rtoi((irq_high_time - mask_time) / 40.0 + 0.5) - 1;
          note($sformatf("irq follows FLAGS after %0d pclk edges", irq_delay + 1));
          if (irq_high_time < 0 || irq_delay < 0 || irq_delay > 1) fail("irq does not follow FLAGS & IRQ_MASK");
          continue;
        end
        if ((s % 8) == 7) begin
          read_reg(REG_INVALID_COUNT, before_invalid);
          read_reg(REG_IGNORED_COUNT, before_ignored);
          while (drv_shot == s) @(posedge clk_core);
          wait_pclk(30);
          expect_reg(REG_INVALID_COUNT, before_invalid + 2);
          expect_reg(REG_IGNORED_COUNT, before_ignored + 1);
          continue;
        end
        write_ok(REG_FLAGS, 32'h3F);
        wait_pclk(1);
        if (irq !== 1'b0) fail("irq high after every flag was cleared");
        read_reg(REG_INVALID_COUNT, before_invalid);
        irq_high_time = -1;
        while (drv_shot == s && drv_bin < 6) @(posedge clk_core);
        wait_pclk(offset);
        if (flag_trial) write_ok(REG_FLAGS, FLAG_INVALID);
        else write_ok(REG_INVALID_COUNT, 32'h0);
        clear_time = apb_done_time;
        wait_pclk(25);
        if (irq_high_time < 0) begin
          fail($sformatf("shot %0d: no irq for an invalid sample", s));
          continue;
        end
        // edge at which the flag was set
        flag_time = irq_high_time - 40.0 * (1 + irq_delay);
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
      end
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

  // presetn alone in mid-window, then a run on new settings
  task automatic run_reset_apb();
    logic [31:0] value;
    bit error;
    power_on_reset();
    configure(0);
    write_ok(REG_IRQ_MASK, FLAG_DONE);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    enable_run();
    expect_phase(0);
    fork
      drive_phase(0);
      begin
        while (drv_shot < 131 || drv_bin < 8) @(posedge clk_core);
        note("presetn asserted in mid-window with frame 0 draining");
        presetn = 1'b0;
        #(160.0);
        presetn = 1'b1;
        apb_read(REG_CONTROL, value, error);
        if (error || value !== 32'h0) fail($sformatf("CONTROL read in the first cycle after presetn gives %08h", value));
        apb_read(REG_STATUS, value, error);
        if (value !== (STATUS_CONFIG_OPEN | STATUS_CORE_ACTIVE))
          fail($sformatf("STATUS reads %08h after presetn with frame 0 draining, CONFIG_OPEN and CORE_ACTIVE expected",
                         value));
        expect_reg(REG_WINDOW_LENGTH, 32'h100);
        expect_reg(REG_PRESUM_COUNT, 32'h10);
        expect_reg(REG_IRQ_MASK, 32'h0);
        expect_reg(REG_COEFF_BASE, 32'hFFFF);
      end
    join
    wait_delivered();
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

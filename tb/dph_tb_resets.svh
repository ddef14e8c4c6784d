// Reset values, generated from the RTL by python3 tests/make_reset_checks.py

  // clk_core side, cleared by rst_core_n
  function automatic void check_core_resets(input string moment, input bit released);
    if (!released) check_reset(moment, "u_reset_sync_core.release_first_q",
                                       dph_tb.dut.u_reset_sync_core.release_first_q === 1'h0);
    if (!released) check_reset(moment, "u_reset_sync_core.release_second_q",
                                       dph_tb.dut.u_reset_sync_core.release_second_q === 1'h0);
    check_reset(moment, "u_bank_0.macro_read_q", dph_tb.dut.u_bank_0.macro_read_q === 1'h0);
    check_reset(moment, "u_bank_0.read_enable_q", dph_tb.dut.u_bank_0.read_enable_q === 1'h0);
    check_reset(moment, "u_bank_0.select_q", dph_tb.dut.u_bank_0.select_q === 1'h0);
    check_reset(moment, "u_bank_0.write_valid_q", dph_tb.dut.u_bank_0.write_valid_q === 1'h0);
    check_reset(moment, "u_bank_1.macro_read_q", dph_tb.dut.u_bank_1.macro_read_q === 1'h0);
    check_reset(moment, "u_bank_1.read_enable_q", dph_tb.dut.u_bank_1.read_enable_q === 1'h0);
    check_reset(moment, "u_bank_1.select_q", dph_tb.dut.u_bank_1.select_q === 1'h0);
    check_reset(moment, "u_bank_1.write_valid_q", dph_tb.dut.u_bank_1.write_valid_q === 1'h0);
    check_reset(moment, "u_bank_2.macro_read_q", dph_tb.dut.u_bank_2.macro_read_q === 1'h0);
    check_reset(moment, "u_bank_2.read_enable_q", dph_tb.dut.u_bank_2.read_enable_q === 1'h0);
    check_reset(moment, "u_bank_2.select_q", dph_tb.dut.u_bank_2.select_q === 1'h0);
    check_reset(moment, "u_bank_2.write_valid_q", dph_tb.dut.u_bank_2.write_valid_q === 1'h0);
    check_reset(moment, "u_bank_3.macro_read_q", dph_tb.dut.u_bank_3.macro_read_q === 1'h0);
    check_reset(moment, "u_bank_3.read_enable_q", dph_tb.dut.u_bank_3.read_enable_q === 1'h0);
    check_reset(moment, "u_bank_3.select_q", dph_tb.dut.u_bank_3.select_q === 1'h0);
    check_reset(moment, "u_bank_3.write_valid_q", dph_tb.dut.u_bank_3.write_valid_q === 1'h0);
    check_reset(moment, "u_bank_4.macro_read_q", dph_tb.dut.u_bank_4.macro_read_q === 1'h0);
    check_reset(moment, "u_bank_4.read_enable_q", dph_tb.dut.u_bank_4.read_enable_q === 1'h0);
    check_reset(moment, "u_bank_4.select_q", dph_tb.dut.u_bank_4.select_q === 1'h0);
    check_reset(moment, "u_bank_4.write_valid_q", dph_tb.dut.u_bank_4.write_valid_q === 1'h0);
    check_reset(moment, "u_bank_5.macro_read_q", dph_tb.dut.u_bank_5.macro_read_q === 1'h0);
    check_reset(moment, "u_bank_5.read_enable_q", dph_tb.dut.u_bank_5.read_enable_q === 1'h0);
    check_reset(moment, "u_bank_5.select_q", dph_tb.dut.u_bank_5.select_q === 1'h0);
    check_reset(moment, "u_bank_5.write_valid_q", dph_tb.dut.u_bank_5.write_valid_q === 1'h0);
    check_reset(moment, "u_bank_6.macro_read_q", dph_tb.dut.u_bank_6.macro_read_q === 1'h0);
    check_reset(moment, "u_bank_6.read_enable_q", dph_tb.dut.u_bank_6.read_enable_q === 1'h0);
    check_reset(moment, "u_bank_6.select_q", dph_tb.dut.u_bank_6.select_q === 1'h0);
    check_reset(moment, "u_bank_6.write_valid_q", dph_tb.dut.u_bank_6.write_valid_q === 1'h0);
    check_reset(moment, "u_bank_7.macro_read_q", dph_tb.dut.u_bank_7.macro_read_q === 1'h0);
    check_reset(moment, "u_bank_7.read_enable_q", dph_tb.dut.u_bank_7.read_enable_q === 1'h0);
    check_reset(moment, "u_bank_7.select_q", dph_tb.dut.u_bank_7.select_q === 1'h0);
    check_reset(moment, "u_bank_7.write_valid_q", dph_tb.dut.u_bank_7.write_valid_q === 1'h0);
    check_reset(moment, "u_core_control.collect_q", dph_tb.dut.u_core_control.collect_q === 1'h0);
    check_reset(moment, "u_core_control.core_active_q", dph_tb.dut.u_core_control.core_active_q === 1'h0);
    check_reset(moment, "u_core_control.count_q[0]", dph_tb.dut.u_core_control.count_q[0] === 8'h0);
    check_reset(moment, "u_core_control.count_q[1]", dph_tb.dut.u_core_control.count_q[1] === 8'h0);
    check_reset(moment, "u_core_control.count_q[2]", dph_tb.dut.u_core_control.count_q[2] === 8'h0);
    check_reset(moment, "u_core_control.count_q[3]", dph_tb.dut.u_core_control.count_q[3] === 8'h0);
    check_reset(moment, "u_core_control.count_q[4]", dph_tb.dut.u_core_control.count_q[4] === 8'h0);
    check_reset(moment, "u_core_control.count_q[5]", dph_tb.dut.u_core_control.count_q[5] === 8'h0);
    check_reset(moment, "u_core_control.request_q", dph_tb.dut.u_core_control.request_q === 1'h0);
    check_reset(moment, "u_core_control.run_enable_q", dph_tb.dut.u_core_control.run_enable_q === 1'h0);
    check_reset(moment, "u_core_control.settle_q", dph_tb.dut.u_core_control.settle_q === 2'h0);
    check_reset(moment, "u_core_control.step_q", dph_tb.dut.u_core_control.step_q === 3'h0);
    check_reset(moment, "u_core_control.u_acknowledge_sync.sync_first_q",
                        dph_tb.dut.u_core_control.u_acknowledge_sync.sync_first_q === 1'h1);
    check_reset(moment, "u_core_control.u_acknowledge_sync.sync_second_q",
                        dph_tb.dut.u_core_control.u_acknowledge_sync.sync_second_q === 1'h1);
    check_reset(moment, "u_core_control.u_enable_sync.sync_first_q",
                        dph_tb.dut.u_core_control.u_enable_sync.sync_first_q === 1'h0);
    check_reset(moment, "u_core_control.u_enable_sync.sync_second_q",
                        dph_tb.dut.u_core_control.u_enable_sync.sync_second_q === 1'h0);
    check_reset(moment, "u_core_control.u_fab_reset_sync.sync_first_q",
                        dph_tb.dut.u_core_control.u_fab_reset_sync.sync_first_q === 1'h1);
    check_reset(moment, "u_core_control.u_fab_reset_sync.sync_second_q",
                        dph_tb.dut.u_core_control.u_fab_reset_sync.sync_second_q === 1'h1);
    check_reset(moment, "u_drain.abandon_q", dph_tb.dut.u_drain.abandon_q === 1'h0);
    check_reset(moment, "u_drain.bin_active_q", dph_tb.dut.u_drain.bin_active_q === 1'h0);
    check_reset(moment, "u_drain.capture_valid_q", dph_tb.dut.u_drain.capture_valid_q === 1'h0);
    check_reset(moment, "u_drain.chain_valid_q", dph_tb.dut.u_drain.chain_valid_q === 1'h0);
    check_reset(moment, "u_drain.command_valid_q", dph_tb.dut.u_drain.command_valid_q === 1'h0);
    check_reset(moment, "u_drain.damage_q", dph_tb.dut.u_drain.damage_q === 4'h0);
    check_reset(moment, "u_drain.head_id_q", dph_tb.dut.u_drain.head_id_q === 2'h0);
    check_reset(moment, "u_drain.mirror_valid_q", dph_tb.dut.u_drain.mirror_valid_q === 1'h0);
    check_reset(moment, "u_drain.next_bin_q", dph_tb.dut.u_drain.next_bin_q === 9'h0);
    check_reset(moment, "u_drain.next_id_q", dph_tb.dut.u_drain.next_id_q === 2'h0);
    check_reset(moment, "u_drain.port_valid_q", dph_tb.dut.u_drain.port_valid_q === 1'h0);
    check_reset(moment, "u_drain.queue_count_q", dph_tb.dut.u_drain.queue_count_q === 2'h0);
    check_reset(moment, "u_drain.read_done_q", dph_tb.dut.u_drain.read_done_q === 12'h0);
    check_reset(moment, "u_drain.slot_q", dph_tb.dut.u_drain.slot_q === 4'h0);
    check_reset(moment, "u_drain.tag_count_q", dph_tb.dut.u_drain.tag_count_q === 4'h0);
    check_reset(moment, "u_drain.tag_read_q", dph_tb.dut.u_drain.tag_read_q === 3'h0);
    check_reset(moment, "u_drain.tag_write_q", dph_tb.dut.u_drain.tag_write_q === 3'h0);
    check_reset(moment, "u_drain.wait_id_q", dph_tb.dut.u_drain.wait_id_q === 2'h0);
    check_reset(moment, "u_drain.write_valid_q", dph_tb.dut.u_drain.write_valid_q === 1'h0);
    check_reset(moment, "u_drain.written_q", dph_tb.dut.u_drain.written_q === 1'h0);
    check_reset(moment, "u_fft.g_radix2.u_rotate1.out_valid", dph_tb.dut.u_fft.g_radix2.u_rotate1.out_valid === 1'h0);
    check_reset(moment, "u_fft.g_radix2.u_rotate1.part_valid", dph_tb.dut.u_fft.g_radix2.u_rotate1.part_valid === 1'h0);
    check_reset(moment, "u_fft.g_radix2.u_rotate2.out_valid", dph_tb.dut.u_fft.g_radix2.u_rotate2.out_valid === 1'h0);
    check_reset(moment, "u_fft.g_radix2.u_rotate2.part_valid", dph_tb.dut.u_fft.g_radix2.u_rotate2.part_valid === 1'h0);
    check_reset(moment, "u_fft.g_radix2.u_stage2.delay_valid[0]",
                        dph_tb.dut.u_fft.g_radix2.u_stage2.delay_valid[0] === 1'h0);
    check_reset(moment, "u_fft.g_radix2.u_stage2.delay_valid[1]",
                        dph_tb.dut.u_fft.g_radix2.u_stage2.delay_valid[1] === 1'h0);
    check_reset(moment, "u_fft.g_radix2.u_stage2.delay_valid[2]",
                        dph_tb.dut.u_fft.g_radix2.u_stage2.delay_valid[2] === 1'h0);
    check_reset(moment, "u_fft.g_radix2.u_stage2.delay_valid[3]",
                        dph_tb.dut.u_fft.g_radix2.u_stage2.delay_valid[3] === 1'h0);
    check_reset(moment, "u_fft.g_radix2.u_stage2.out_valid", dph_tb.dut.u_fft.g_radix2.u_stage2.out_valid === 1'h0);
    check_reset(moment, "u_fft.g_radix2.u_stage3.delay_valid[0]",
                        dph_tb.dut.u_fft.g_radix2.u_stage3.delay_valid[0] === 1'h0);
    check_reset(moment, "u_fft.g_radix2.u_stage3.delay_valid[1]",
                        dph_tb.dut.u_fft.g_radix2.u_stage3.delay_valid[1] === 1'h0);
    check_reset(moment, "u_fft.g_radix2.u_stage3.out_valid", dph_tb.dut.u_fft.g_radix2.u_stage3.out_valid === 1'h0);
    check_reset(moment, "u_fft.g_radix2.u_stage4.delay_valid[0]",
                        dph_tb.dut.u_fft.g_radix2.u_stage4.delay_valid[0] === 1'h0);
    check_reset(moment, "u_fft.g_radix2.u_stage4.out_valid", dph_tb.dut.u_fft.g_radix2.u_stage4.out_valid === 1'h0);
    check_reset(moment, "u_fft.sample_count", dph_tb.dut.u_fft.sample_count === 4'h0);
    check_reset(moment, "u_fft.u_stage1.delay_valid[0]", dph_tb.dut.u_fft.u_stage1.delay_valid[0] === 1'h0);
    check_reset(moment, "u_fft.u_stage1.delay_valid[1]", dph_tb.dut.u_fft.u_stage1.delay_valid[1] === 1'h0);
    check_reset(moment, "u_fft.u_stage1.delay_valid[2]", dph_tb.dut.u_fft.u_stage1.delay_valid[2] === 1'h0);
    check_reset(moment, "u_fft.u_stage1.delay_valid[3]", dph_tb.dut.u_fft.u_stage1.delay_valid[3] === 1'h0);
    check_reset(moment, "u_fft.u_stage1.delay_valid[4]", dph_tb.dut.u_fft.u_stage1.delay_valid[4] === 1'h0);
    check_reset(moment, "u_fft.u_stage1.delay_valid[5]", dph_tb.dut.u_fft.u_stage1.delay_valid[5] === 1'h0);
    check_reset(moment, "u_fft.u_stage1.delay_valid[6]", dph_tb.dut.u_fft.u_stage1.delay_valid[6] === 1'h0);
    check_reset(moment, "u_fft.u_stage1.delay_valid[7]", dph_tb.dut.u_fft.u_stage1.delay_valid[7] === 1'h0);
    check_reset(moment, "u_fft.u_stage1.out_valid", dph_tb.dut.u_fft.u_stage1.out_valid === 1'h0);
    check_reset(moment, "u_gate_bank_0.enable_q", dph_tb.dut.u_gate_bank_0.enable_q === 1'h0);
    check_reset(moment, "u_gate_bank_1.enable_q", dph_tb.dut.u_gate_bank_1.enable_q === 1'h0);
    check_reset(moment, "u_gate_bank_2.enable_q", dph_tb.dut.u_gate_bank_2.enable_q === 1'h0);
    check_reset(moment, "u_gate_bank_3.enable_q", dph_tb.dut.u_gate_bank_3.enable_q === 1'h0);
    check_reset(moment, "u_gate_bank_4.enable_q", dph_tb.dut.u_gate_bank_4.enable_q === 1'h0);
    check_reset(moment, "u_gate_bank_5.enable_q", dph_tb.dut.u_gate_bank_5.enable_q === 1'h0);
    check_reset(moment, "u_gate_bank_6.enable_q", dph_tb.dut.u_gate_bank_6.enable_q === 1'h0);
    check_reset(moment, "u_gate_bank_7.enable_q", dph_tb.dut.u_gate_bank_7.enable_q === 1'h0);
    check_reset(moment, "u_gate_fft_a.enable_q", dph_tb.dut.u_gate_fft_a.enable_q === 1'h0);
    check_reset(moment, "u_gate_fft_b.enable_q", dph_tb.dut.u_gate_fft_b.enable_q === 1'h0);
    check_reset(moment, "u_gate_fifo.enable_q", dph_tb.dut.u_gate_fifo.enable_q === 1'h0);
    check_reset(moment, "u_gate_peak.enable_q", dph_tb.dut.u_gate_peak.enable_q === 1'h0);
    check_reset(moment, "u_gate_presum.enable_q", dph_tb.dut.u_gate_presum.enable_q === 1'h0);
    check_reset(moment, "u_gate_trunk.enable_q", dph_tb.dut.u_gate_trunk.enable_q === 1'h0);
    check_reset(moment, "u_gate_window.enable_q", dph_tb.dut.u_gate_window.enable_q === 1'h0);
    check_reset(moment, "u_input.delay_valid_q", dph_tb.dut.u_input.delay_valid_q === 1'h0);
    check_reset(moment, "u_input.input_valid_q", dph_tb.dut.u_input.input_valid_q === 1'h0);
    check_reset(moment, "u_input.trigger_previous_q", dph_tb.dut.u_input.trigger_previous_q === 1'h0);
    check_reset(moment, "u_input.trigger_q", dph_tb.dut.u_input.trigger_q === 1'h0);
    check_reset(moment, "u_peak.best_from_held", dph_tb.dut.u_peak.best_from_held === 1'h0);
    check_reset(moment, "u_peak.finish", dph_tb.dut.u_peak.finish === 1'h0);
    check_reset(moment, "u_peak.held_valid", dph_tb.dut.u_peak.held_valid === 1'h0);
    check_reset(moment, "u_peak.result_lead", dph_tb.dut.u_peak.result_lead === 1'h0);
    check_reset(moment, "u_peak.result_valid", dph_tb.dut.u_peak.result_valid === 1'h0);
    check_reset(moment, "u_peak.sample_index", dph_tb.dut.u_peak.sample_index === 4'h0);
    check_reset(moment, "u_peak.sample_valid", dph_tb.dut.u_peak.sample_valid === 1'h0);
    check_reset(moment, "u_peak.step", dph_tb.dut.u_peak.step === 4'h0);
    check_reset(moment, "u_power.out_first", dph_tb.dut.u_power.out_first === 1'h0);
    check_reset(moment, "u_power.out_valid", dph_tb.dut.u_power.out_valid === 1'h0);
    check_reset(moment, "u_power.part_first", dph_tb.dut.u_power.part_first === 1'h0);
    check_reset(moment, "u_power.part_valid", dph_tb.dut.u_power.part_valid === 1'h0);
    check_reset(moment, "u_power.square_first", dph_tb.dut.u_power.square_first === 1'h0);
    check_reset(moment, "u_power.square_valid", dph_tb.dut.u_power.square_valid === 1'h0);
    check_reset(moment, "u_presum.stage2_valid_q", dph_tb.dut.u_presum.stage2_valid_q === 1'h0);
    check_reset(moment, "u_presum.stage3_valid_q", dph_tb.dut.u_presum.stage3_valid_q === 1'h0);
    check_reset(moment, "u_presum.write_valid_q", dph_tb.dut.u_presum.write_valid_q === 1'h0);
    check_reset(moment, "u_result_fifo.core_alive_q", dph_tb.dut.u_result_fifo.core_alive_q === 1'h0);
    check_reset(moment, "u_result_fifo.fab_reset_caught_q", dph_tb.dut.u_result_fifo.fab_reset_caught_q === 1'h0);
    check_reset(moment, "u_result_fifo.read_gray_seen_q", dph_tb.dut.u_result_fifo.read_gray_seen_q === 5'h1f);
    check_reset(moment, "u_result_fifo.u_sync_fab_active.sync_first_q",
                        dph_tb.dut.u_result_fifo.u_sync_fab_active.sync_first_q === 1'h1);
    check_reset(moment, "u_result_fifo.u_sync_fab_active.sync_second_q",
                        dph_tb.dut.u_result_fifo.u_sync_fab_active.sync_second_q === 1'h1);
    check_reset(moment, "u_result_fifo.u_sync_read_pointer.sync_first_q",
                        dph_tb.dut.u_result_fifo.u_sync_read_pointer.sync_first_q === 5'h1f);
    check_reset(moment, "u_result_fifo.u_sync_read_pointer.sync_second_q",
                        dph_tb.dut.u_result_fifo.u_sync_read_pointer.sync_second_q === 5'h1f);
    check_reset(moment, "u_result_fifo.write_binary_q", dph_tb.dut.u_result_fifo.write_binary_q === 5'h0);
    check_reset(moment, "u_result_fifo.write_free_q", dph_tb.dut.u_result_fifo.write_free_q === 5'h0);
    check_reset(moment, "u_result_fifo.write_gray_q", dph_tb.dut.u_result_fifo.write_gray_q === 5'h0);
    check_reset(moment, "u_result_fifo.write_open_q", dph_tb.dut.u_result_fifo.write_open_q === 1'h0);
    check_reset(moment, "u_sequencer.bin_q", dph_tb.dut.u_sequencer.bin_q === 8'h0);
    check_reset(moment, "u_sequencer.bin_valid_delay_q", dph_tb.dut.u_sequencer.bin_valid_delay_q === 1'h0);
    check_reset(moment, "u_sequencer.bin_valid_q", dph_tb.dut.u_sequencer.bin_valid_q === 1'h0);
    check_reset(moment, "u_sequencer.busy_q", dph_tb.dut.u_sequencer.busy_q === 1'h0);
    check_reset(moment, "u_sequencer.column_q", dph_tb.dut.u_sequencer.column_q === 4'h0);
    check_reset(moment, "u_sequencer.ignored_count_q", dph_tb.dut.u_sequencer.ignored_count_q === 2'h0);
    check_reset(moment, "u_sequencer.invalid_count_q", dph_tb.dut.u_sequencer.invalid_count_q === 2'h0);
    check_reset(moment, "u_sequencer.length_q", dph_tb.dut.u_sequencer.length_q === 9'h100);
    check_reset(moment, "u_sequencer.presum_16_q", dph_tb.dut.u_sequencer.presum_16_q === 1'h1);
    check_reset(moment, "u_sequencer.shot_q", dph_tb.dut.u_sequencer.shot_q === 4'h0);
    check_reset(moment, "u_sequencer.start_q", dph_tb.dut.u_sequencer.start_q === 1'h0);
    check_reset(moment, "u_window.coefficient[0]", dph_tb.dut.u_window.coefficient[0] === 16'hffff);
    check_reset(moment, "u_window.coefficient[1]", dph_tb.dut.u_window.coefficient[1] === 16'hffff);
    check_reset(moment, "u_window.coefficient[2]", dph_tb.dut.u_window.coefficient[2] === 16'hffff);
    check_reset(moment, "u_window.coefficient[3]", dph_tb.dut.u_window.coefficient[3] === 16'hffff);
    check_reset(moment, "u_window.coefficient[4]", dph_tb.dut.u_window.coefficient[4] === 16'hffff);
    check_reset(moment, "u_window.coefficient[5]", dph_tb.dut.u_window.coefficient[5] === 16'hffff);
    check_reset(moment, "u_window.coefficient[6]", dph_tb.dut.u_window.coefficient[6] === 16'hffff);
    check_reset(moment, "u_window.coefficient[7]", dph_tb.dut.u_window.coefficient[7] === 16'hffff);
    check_reset(moment, "u_window.coefficient[8]", dph_tb.dut.u_window.coefficient[8] === 16'hffff);
    check_reset(moment, "u_window.coefficient[9]", dph_tb.dut.u_window.coefficient[9] === 16'hffff);
    check_reset(moment, "u_window.coefficient[10]", dph_tb.dut.u_window.coefficient[10] === 16'hffff);
    check_reset(moment, "u_window.coefficient[11]", dph_tb.dut.u_window.coefficient[11] === 16'hffff);
    check_reset(moment, "u_window.coefficient[12]", dph_tb.dut.u_window.coefficient[12] === 16'hffff);
    check_reset(moment, "u_window.coefficient[13]", dph_tb.dut.u_window.coefficient[13] === 16'hffff);
    check_reset(moment, "u_window.coefficient[14]", dph_tb.dut.u_window.coefficient[14] === 16'hffff);
    check_reset(moment, "u_window.coefficient[15]", dph_tb.dut.u_window.coefficient[15] === 16'hffff);
    check_reset(moment, "u_window.dc_exclude_q", dph_tb.dut.u_window.dc_exclude_q === 1'h0);
    check_reset(moment, "u_window.out_first", dph_tb.dut.u_window.out_first === 1'h0);
    check_reset(moment, "u_window.out_valid", dph_tb.dut.u_window.out_valid === 1'h0);
    check_reset(moment, "u_window.part_first", dph_tb.dut.u_window.part_first === 1'h0);
    check_reset(moment, "u_window.part_valid", dph_tb.dut.u_window.part_valid === 1'h0);
    check_reset(moment, "u_window.sample_column", dph_tb.dut.u_window.sample_column === 4'h0);
    check_reset(moment, "u_window.sample_first", dph_tb.dut.u_window.sample_first === 1'h0);
    check_reset(moment, "u_window.sample_valid", dph_tb.dut.u_window.sample_valid === 1'h0);
  endfunction

  // clk_fab side, cleared by rst_fab_n
  function automatic void check_fab_resets(input string moment, input bit released);
    if (!released) check_reset(moment, "u_reset_sync_fab.release_first_q",
                                       dph_tb.dut.u_reset_sync_fab.release_first_q === 1'h0);
    if (!released) check_reset(moment, "u_reset_sync_fab.release_second_q",
                                       dph_tb.dut.u_reset_sync_fab.release_second_q === 1'h0);
    check_reset(moment, "u_gate_fab.enable_q", dph_tb.dut.u_gate_fab.enable_q === 1'h0);
    check_reset(moment, "u_result_fifo.abandon_pending_q", dph_tb.dut.u_result_fifo.abandon_pending_q === 1'h0);
    check_reset(moment, "u_result_fifo.abandon_request_q", dph_tb.dut.u_result_fifo.abandon_request_q === 1'h0);
    check_reset(moment, "u_result_fifo.axis_tlast", dph_tb.dut.u_result_fifo.axis_tlast === 1'h0);
    check_reset(moment, "u_result_fifo.axis_tuser", dph_tb.dut.u_result_fifo.axis_tuser === 1'h0);
    check_reset(moment, "u_result_fifo.axis_tvalid", dph_tb.dut.u_result_fifo.axis_tvalid === 1'h0);
    check_reset(moment, "u_result_fifo.fab_active_q", dph_tb.dut.u_result_fifo.fab_active_q === 1'h0);
    check_reset(moment, "u_result_fifo.fill_q", dph_tb.dut.u_result_fifo.fill_q === 1'h0);
    check_reset(moment, "u_result_fifo.frame_open_q", dph_tb.dut.u_result_fifo.frame_open_q === 1'h0);
    check_reset(moment, "u_result_fifo.read_binary_q", dph_tb.dut.u_result_fifo.read_binary_q === 5'h0);
    check_reset(moment, "u_result_fifo.read_gray_q", dph_tb.dut.u_result_fifo.read_gray_q === 5'h0);
    check_reset(moment, "u_result_fifo.u_sync_abandon_acknowledge.sync_first_q",
                        dph_tb.dut.u_result_fifo.u_sync_abandon_acknowledge.sync_first_q === 1'h1);
    check_reset(moment, "u_result_fifo.u_sync_abandon_acknowledge.sync_second_q",
                        dph_tb.dut.u_result_fifo.u_sync_abandon_acknowledge.sync_second_q === 1'h1);
    check_reset(moment, "u_result_fifo.u_sync_core_alive.sync_first_q",
                        dph_tb.dut.u_result_fifo.u_sync_core_alive.sync_first_q === 1'h0);
    check_reset(moment, "u_result_fifo.u_sync_core_alive.sync_second_q",
                        dph_tb.dut.u_result_fifo.u_sync_core_alive.sync_second_q === 1'h0);
    check_reset(moment, "u_result_fifo.u_sync_write_pointer.sync_first_q",
                        dph_tb.dut.u_result_fifo.u_sync_write_pointer.sync_first_q === 5'h1f);
    check_reset(moment, "u_result_fifo.u_sync_write_pointer.sync_second_q",
                        dph_tb.dut.u_result_fifo.u_sync_write_pointer.sync_second_q === 5'h1f);
    check_reset(moment, "u_result_fifo.write_gray_seen_q", dph_tb.dut.u_result_fifo.write_gray_seen_q === 5'h1f);
  endfunction

  // pclk side, cleared by presetn
  function automatic void check_apb_resets(input string moment, input bit released);
    if (!released) check_reset(moment, "u_reset_sync_pclk.release_first_q",
                                       dph_tb.dut.u_reset_sync_pclk.release_first_q === 1'h0);
    if (!released) check_reset(moment, "u_reset_sync_pclk.release_second_q",
                                       dph_tb.dut.u_reset_sync_pclk.release_second_q === 1'h0);
    check_reset(moment, "u_regs.abandon_acknowledge_q", dph_tb.dut.u_regs.abandon_acknowledge_q === 1'h0);
    check_reset(moment, "u_regs.abandon_add_q", dph_tb.dut.u_regs.abandon_add_q === 1'h0);
    check_reset(moment, "u_regs.abandon_armed_q", dph_tb.dut.u_regs.abandon_armed_q === 1'h0);
    check_reset(moment, "u_regs.config_open_q", dph_tb.dut.u_regs.config_open_q === 1'h1);
    check_reset(moment, "u_regs.core_active_q", dph_tb.dut.u_regs.core_active_q === 1'h0);
    check_reset(moment, "u_regs.counter_q[0]", dph_tb.dut.u_regs.counter_q[0] === 16'h0);
    check_reset(moment, "u_regs.counter_q[1]", dph_tb.dut.u_regs.counter_q[1] === 16'h0);
    check_reset(moment, "u_regs.counter_q[2]", dph_tb.dut.u_regs.counter_q[2] === 16'h0);
    check_reset(moment, "u_regs.counter_q[3]", dph_tb.dut.u_regs.counter_q[3] === 16'h0);
    check_reset(moment, "u_regs.counter_q[4]", dph_tb.dut.u_regs.counter_q[4] === 16'h0);
    check_reset(moment, "u_regs.counter_q[5]", dph_tb.dut.u_regs.counter_q[5] === 16'h0);
    check_reset(moment, "u_regs.dc_exclude_q", dph_tb.dut.u_regs.dc_exclude_q === 1'h0);
    check_reset(moment, "u_regs.enable_q", dph_tb.dut.u_regs.enable_q === 1'h0);
    check_reset(moment, "u_regs.event_acknowledge_q", dph_tb.dut.u_regs.event_acknowledge_q === 1'h0);
    check_reset(moment, "u_regs.event_add_q", dph_tb.dut.u_regs.event_add_q === 1'h0);
    check_reset(moment, "u_regs.event_armed_q", dph_tb.dut.u_regs.event_armed_q === 1'h0);
    check_reset(moment, "u_regs.flags_q", dph_tb.dut.u_regs.flags_q === 6'h0);
    check_reset(moment, "u_regs.gen_coeff[0].coeff_q", dph_tb.dut.u_regs.gen_coeff[0].coeff_q === 16'hffff);
    check_reset(moment, "u_regs.gen_coeff[0].u_gate_coeff.enable_q",
                        dph_tb.dut.u_regs.gen_coeff[0].u_gate_coeff.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_coeff[1].coeff_q", dph_tb.dut.u_regs.gen_coeff[1].coeff_q === 16'hffff);
    check_reset(moment, "u_regs.gen_coeff[1].u_gate_coeff.enable_q",
                        dph_tb.dut.u_regs.gen_coeff[1].u_gate_coeff.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_coeff[2].coeff_q", dph_tb.dut.u_regs.gen_coeff[2].coeff_q === 16'hffff);
    check_reset(moment, "u_regs.gen_coeff[2].u_gate_coeff.enable_q",
                        dph_tb.dut.u_regs.gen_coeff[2].u_gate_coeff.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_coeff[3].coeff_q", dph_tb.dut.u_regs.gen_coeff[3].coeff_q === 16'hffff);
    check_reset(moment, "u_regs.gen_coeff[3].u_gate_coeff.enable_q",
                        dph_tb.dut.u_regs.gen_coeff[3].u_gate_coeff.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_coeff[4].coeff_q", dph_tb.dut.u_regs.gen_coeff[4].coeff_q === 16'hffff);
    check_reset(moment, "u_regs.gen_coeff[4].u_gate_coeff.enable_q",
                        dph_tb.dut.u_regs.gen_coeff[4].u_gate_coeff.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_coeff[5].coeff_q", dph_tb.dut.u_regs.gen_coeff[5].coeff_q === 16'hffff);
    check_reset(moment, "u_regs.gen_coeff[5].u_gate_coeff.enable_q",
                        dph_tb.dut.u_regs.gen_coeff[5].u_gate_coeff.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_coeff[6].coeff_q", dph_tb.dut.u_regs.gen_coeff[6].coeff_q === 16'hffff);
    check_reset(moment, "u_regs.gen_coeff[6].u_gate_coeff.enable_q",
                        dph_tb.dut.u_regs.gen_coeff[6].u_gate_coeff.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_coeff[7].coeff_q", dph_tb.dut.u_regs.gen_coeff[7].coeff_q === 16'hffff);
    check_reset(moment, "u_regs.gen_coeff[7].u_gate_coeff.enable_q",
                        dph_tb.dut.u_regs.gen_coeff[7].u_gate_coeff.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_coeff[8].coeff_q", dph_tb.dut.u_regs.gen_coeff[8].coeff_q === 16'hffff);
    check_reset(moment, "u_regs.gen_coeff[8].u_gate_coeff.enable_q",
                        dph_tb.dut.u_regs.gen_coeff[8].u_gate_coeff.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_coeff[9].coeff_q", dph_tb.dut.u_regs.gen_coeff[9].coeff_q === 16'hffff);
    check_reset(moment, "u_regs.gen_coeff[9].u_gate_coeff.enable_q",
                        dph_tb.dut.u_regs.gen_coeff[9].u_gate_coeff.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_coeff[10].coeff_q", dph_tb.dut.u_regs.gen_coeff[10].coeff_q === 16'hffff);
    check_reset(moment, "u_regs.gen_coeff[10].u_gate_coeff.enable_q",
                        dph_tb.dut.u_regs.gen_coeff[10].u_gate_coeff.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_coeff[11].coeff_q", dph_tb.dut.u_regs.gen_coeff[11].coeff_q === 16'hffff);
    check_reset(moment, "u_regs.gen_coeff[11].u_gate_coeff.enable_q",
                        dph_tb.dut.u_regs.gen_coeff[11].u_gate_coeff.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_coeff[12].coeff_q", dph_tb.dut.u_regs.gen_coeff[12].coeff_q === 16'hffff);
    check_reset(moment, "u_regs.gen_coeff[12].u_gate_coeff.enable_q",
                        dph_tb.dut.u_regs.gen_coeff[12].u_gate_coeff.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_coeff[13].coeff_q", dph_tb.dut.u_regs.gen_coeff[13].coeff_q === 16'hffff);
    check_reset(moment, "u_regs.gen_coeff[13].u_gate_coeff.enable_q",
                        dph_tb.dut.u_regs.gen_coeff[13].u_gate_coeff.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_coeff[14].coeff_q", dph_tb.dut.u_regs.gen_coeff[14].coeff_q === 16'hffff);
    check_reset(moment, "u_regs.gen_coeff[14].u_gate_coeff.enable_q",
                        dph_tb.dut.u_regs.gen_coeff[14].u_gate_coeff.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_coeff[15].coeff_q", dph_tb.dut.u_regs.gen_coeff[15].coeff_q === 16'hffff);
    check_reset(moment, "u_regs.gen_coeff[15].u_gate_coeff.enable_q",
                        dph_tb.dut.u_regs.gen_coeff[15].u_gate_coeff.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_counter[0].u_gate_counter.enable_q",
                        dph_tb.dut.u_regs.gen_counter[0].u_gate_counter.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_counter[1].u_gate_counter.enable_q",
                        dph_tb.dut.u_regs.gen_counter[1].u_gate_counter.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_counter[2].u_gate_counter.enable_q",
                        dph_tb.dut.u_regs.gen_counter[2].u_gate_counter.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_counter[3].u_gate_counter.enable_q",
                        dph_tb.dut.u_regs.gen_counter[3].u_gate_counter.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_counter[4].u_gate_counter.enable_q",
                        dph_tb.dut.u_regs.gen_counter[4].u_gate_counter.enable_q === 1'h0);
    check_reset(moment, "u_regs.gen_counter[5].u_gate_counter.enable_q",
                        dph_tb.dut.u_regs.gen_counter[5].u_gate_counter.enable_q === 1'h0);
    check_reset(moment, "u_regs.irq_mask_q", dph_tb.dut.u_regs.irq_mask_q === 6'h0);
    check_reset(moment, "u_regs.presum_16_q", dph_tb.dut.u_regs.presum_16_q === 1'h1);
    check_reset(moment, "u_regs.pslverr_q", dph_tb.dut.u_regs.pslverr_q === 1'h0);
    check_reset(moment, "u_regs.read_data_q", dph_tb.dut.u_regs.read_data_q === 32'h0);
    check_reset(moment, "u_regs.ready_q", dph_tb.dut.u_regs.ready_q === 1'h0);
    check_reset(moment, "u_regs.settle_q", dph_tb.dut.u_regs.settle_q === 2'h0);
    check_reset(moment, "u_regs.u_gate_flags.enable_q", dph_tb.dut.u_regs.u_gate_flags.enable_q === 1'h0);
    check_reset(moment, "u_regs.u_gate_irq_mask.enable_q", dph_tb.dut.u_regs.u_gate_irq_mask.enable_q === 1'h0);
    check_reset(moment, "u_regs.u_gate_window_length.enable_q",
                        dph_tb.dut.u_regs.u_gate_window_length.enable_q === 1'h0);
    check_reset(moment, "u_regs.u_sync_abandon_request.sync_first_q",
                        dph_tb.dut.u_regs.u_sync_abandon_request.sync_first_q === 1'h0);
    check_reset(moment, "u_regs.u_sync_abandon_request.sync_second_q",
                        dph_tb.dut.u_regs.u_sync_abandon_request.sync_second_q === 1'h0);
    check_reset(moment, "u_regs.u_sync_core_active.sync_first_q",
                        dph_tb.dut.u_regs.u_sync_core_active.sync_first_q === 1'h0);
    check_reset(moment, "u_regs.u_sync_core_active.sync_second_q",
                        dph_tb.dut.u_regs.u_sync_core_active.sync_second_q === 1'h0);
    check_reset(moment, "u_regs.u_sync_event_request.sync_first_q",
                        dph_tb.dut.u_regs.u_sync_event_request.sync_first_q === 1'h0);
    check_reset(moment, "u_regs.u_sync_event_request.sync_second_q",
                        dph_tb.dut.u_regs.u_sync_event_request.sync_second_q === 1'h0);
    check_reset(moment, "u_regs.window_length_q", dph_tb.dut.u_regs.window_length_q === 9'h100);
    check_reset(moment, "u_regs.write_allowed_q", dph_tb.dut.u_regs.write_allowed_q === 1'h0);
  endfunction

  localparam string RESET_LIST = "272 registers: 178 on the core side, 20 on the fab side, 74 on the apb side";

// Wimborne-DPH top level

module dph_top #(
  parameter int DOPPLER_CMULT = 2
) (
  // sample interface, west edge
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_valid,
  input  logic        smp_trigger,

  // scan, west edge
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_core_in,
  output logic [3:0]  scan_core_out,

  // APB, east edge
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // result stream, east edge
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  output logic [63:0] axis_tdata,
  output logic        axis_tvalid,
  input  logic        axis_tready,
  output logic        axis_tlast,
  output logic        axis_tuser,

  // scan, east edge
  input  logic        scan_pclk_in,
  output logic        scan_pclk_out,
  input  logic        scan_fab_in,
  output logic        scan_fab_out
);

  logic         rst_core_sync_n;
  logic         rst_fab_sync_n;
  logic         presetn_sync_n;

  logic         clk_trunk;
  logic         clk_presum;
  logic         clk_bank_0;
  logic         clk_bank_1;
  logic         clk_bank_2;
  logic         clk_bank_3;
  logic         clk_bank_4;
  logic         clk_bank_5;
  logic         clk_bank_6;
  logic         clk_bank_7;
  logic         clk_window;
  logic         clk_fft_a;
  logic         clk_fft_b;
  logic         clk_peak;
  logic         clk_fifo;
  logic         clk_fab_gated;

  logic [11:0]  sample_i;
  logic [11:0]  sample_q;
  logic         sample_valid;
  logic         trigger_rise;

  logic         sequencer_request;
  logic         sequencer_busy;
  logic         sequencer_partial;
  logic         bin_valid;
  logic [7:0]   bin;
  logic         shot_first;
  logic         shot_last;
  logic [3:0]   column;
  logic [8:0]   window_length_copy;
  logic         dc_exclude_copy;
  logic         events_pending;
  logic [1:0]   invalid_count;
  logic [1:0]   ignored_count;

  logic         column_valid;
  logic [3:0]   column_number;
  logic [7:0]   column_bin;
  logic [31:0]  column_data;
  logic [7:0]   bank_write_request;
  logic         column_pending;

  logic         read_valid;
  logic [2:0]   read_bank;
  logic [8:0]   read_address;
  logic [7:0]   bank_read_request;
  logic [31:0]  chain_0;
  logic [31:0]  chain_4;
  logic [31:0]  chain_1;
  logic [31:0]  chain_5;
  logic [31:0]  chain_2;
  logic [31:0]  chain_6;
  logic [31:0]  chain_3;
  logic [31:0]  chain_7;

  logic         window_lead;
  logic         window_valid;
  logic         window_first;
  logic         windowed_lead;
  logic         windowed_valid;
  logic         windowed_first;
  logic [15:0]  windowed_i;
  logic [15:0]  windowed_q;
  logic         window_busy;
  logic         fft_lead;
  logic         fft_valid;
  logic         fft_first;
  logic [20:0]  fft_i;
  logic [20:0]  fft_q;
  logic         fft_busy_a;
  logic         fft_busy_b;
  logic         power_valid;
  logic         power_first;
  logic [40:0]  power_value;
  logic         power_busy;
  logic         result_lead;
  logic         result_valid;
  logic [55:0]  result_data;
  logic         peak_busy;

  logic         fifo_write_valid;
  logic [65:0]  fifo_write_data;
  logic [4:0]   write_free;
  logic         write_ready;
  logic         fab_reset_seen;
  logic         fifo_not_empty;
  logic         fab_request;
  logic         abandon_request;
  logic         abandon_acknowledge;

  logic         overrun_event;
  logic         dropped_event;
  logic         abandoned_event;
  logic         done_event;
  logic         drain_busy;

  logic         enable;
  logic [8:0]   window_length;
  logic         presum_16;
  logic         dc_exclude;
  logic [255:0] coeff_values;
  logic         core_active;
  logic         event_request;
  logic [47:0]  event_counts;
  logic         event_acknowledge;
  logic         run_enable;
  logic         config_load;
  logic         sequence_clear;
  logic         control_presum_request;
  logic         control_window_request;
  logic         trunk_request;
  logic         event_collect;

  // Synchronise the resets
  dph_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  dph_reset_sync u_reset_sync_fab (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fab_sync_n)
  );

  dph_reset_sync u_reset_sync_pclk (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (presetn_sync_n)
  );

  // Gate the trunk and the presum at the root
  dph_clock_gate u_gate_trunk (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .request   (trunk_request),
    .test_mode (test_mode),
    .gated_clk (clk_trunk)
  );

  dph_clock_gate_rooted u_gate_presum (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .request   (sequencer_request | control_presum_request),
    .test_mode (test_mode),
    .gated_clk (clk_presum)
  );

  // Gate the regions on the trunk
  dph_clock_gate u_gate_bank_0 (
    .clk       (clk_trunk),
    .rst_n     (rst_core_sync_n),
    .request   (bank_write_request[0] | bank_read_request[0]),
    .test_mode (test_mode),
    .gated_clk (clk_bank_0)
  );

  dph_clock_gate u_gate_bank_1 (
    .clk       (clk_trunk),
    .rst_n     (rst_core_sync_n),
    .request   (bank_write_request[1] | bank_read_request[1]),
    .test_mode (test_mode),
    .gated_clk (clk_bank_1)
  );

  dph_clock_gate u_gate_bank_2 (
    .clk       (clk_trunk),
    .rst_n     (rst_core_sync_n),
    .request   (bank_write_request[2] | bank_read_request[2]),
    .test_mode (test_mode),
    .gated_clk (clk_bank_2)
  );

  dph_clock_gate u_gate_bank_3 (
    .clk       (clk_trunk),
    .rst_n     (rst_core_sync_n),
    .request   (bank_write_request[3] | bank_read_request[3]),
    .test_mode (test_mode),
    .gated_clk (clk_bank_3)
  );

  dph_clock_gate u_gate_bank_4 (
    .clk       (clk_trunk),
    .rst_n     (rst_core_sync_n),
    .request   (bank_write_request[4] | bank_read_request[4]),
    .test_mode (test_mode),
    .gated_clk (clk_bank_4)
  );

  dph_clock_gate u_gate_bank_5 (
    .clk       (clk_trunk),
    .rst_n     (rst_core_sync_n),
    .request   (bank_write_request[5] | bank_read_request[5]),
    .test_mode (test_mode),
    .gated_clk (clk_bank_5)
  );

  dph_clock_gate u_gate_bank_6 (
    .clk       (clk_trunk),
    .rst_n     (rst_core_sync_n),
    .request   (bank_write_request[6] | bank_read_request[6]),
    .test_mode (test_mode),
    .gated_clk (clk_bank_6)
  );

  dph_clock_gate u_gate_bank_7 (
    .clk       (clk_trunk),
    .rst_n     (rst_core_sync_n),
    .request   (bank_write_request[7] | bank_read_request[7]),
    .test_mode (test_mode),
    .gated_clk (clk_bank_7)
  );

  dph_clock_gate u_gate_window (
    .clk       (clk_trunk),
    .rst_n     (rst_core_sync_n),
    .request   (window_busy | control_window_request),
    .test_mode (test_mode),
    .gated_clk (clk_window)
  );

  dph_clock_gate u_gate_fft_a (
    .clk       (clk_trunk),
    .rst_n     (rst_core_sync_n),
    .request   (fft_busy_a),
    .test_mode (test_mode),
    .gated_clk (clk_fft_a)
  );

  dph_clock_gate u_gate_fft_b (
    .clk       (clk_trunk),
    .rst_n     (rst_core_sync_n),
    .request   (fft_busy_b),
    .test_mode (test_mode),
    .gated_clk (clk_fft_b)
  );

  dph_clock_gate u_gate_peak (
    .clk       (clk_trunk),
    .rst_n     (rst_core_sync_n),
    .request   (peak_busy),
    .test_mode (test_mode),
    .gated_clk (clk_peak)
  );

  // Open the FIFO storage from the result to its write
  dph_clock_gate u_gate_fifo (
    .clk       (clk_trunk),
    .rst_n     (rst_core_sync_n),
    .request   (result_valid | fifo_write_valid),
    .test_mode (test_mode),
    .gated_clk (clk_fifo)
  );

  dph_clock_gate u_gate_fab (
    .clk       (clk_fab),
    .rst_n     (rst_fab_sync_n),
    .request   (fab_request),
    .test_mode (test_mode),
    .gated_clk (clk_fab_gated)
  );

  // Register the samples and sequence the shots
  dph_input u_input (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_valid    (smp_valid),
    .smp_trigger  (smp_trigger),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .trigger_rise (trigger_rise)
  );

  dph_sequencer u_sequencer (
    .clk                 (clk_core),
    .clk_presum          (clk_presum),
    .rst_n               (rst_core_sync_n),
    .trigger_rise        (trigger_rise),
    .sample_valid        (sample_valid),
    .run_enable          (run_enable),
    .config_load         (config_load),
    .sequence_clear      (sequence_clear),
    .window_length_value (window_length),
    .presum_16_value     (presum_16),
    .event_collect       (event_collect),
    .request             (sequencer_request),
    .busy                (sequencer_busy),
    .partial             (sequencer_partial),
    .bin_valid           (bin_valid),
    .bin                 (bin),
    .shot_first          (shot_first),
    .shot_last           (shot_last),
    .column              (column),
    .window_length       (window_length_copy),
    .events_pending      (events_pending),
    .invalid_count       (invalid_count),
    .ignored_count       (ignored_count)
  );

  dph_presum u_presum (
    .clk                (clk_presum),
    .rst_n              (rst_core_sync_n),
    .bin_valid          (bin_valid),
    .bin                (bin),
    .shot_first         (shot_first),
    .shot_last          (shot_last),
    .column             (column),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .sample_valid       (sample_valid),
    .column_valid       (column_valid),
    .column_number      (column_number),
    .column_bin         (column_bin),
    .column_data        (column_data),
    .bank_write_request (bank_write_request),
    .column_pending     (column_pending)
  );

  // Chain the banks from west to east, north and south in turn
  dph_bank #(
    .BANK (0)
  ) u_bank_0 (
    .clk           (clk_bank_0),
    .rst_n         (rst_core_sync_n),
    .column_valid  (column_valid),
    .column_number (column_number),
    .column_bin    (column_bin),
    .column_data   (column_data),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .chain_in      (32'd0),
    .chain_out     (chain_0),
    .overrun       (overrun_event)
  );

  dph_bank #(
    .BANK (4)
  ) u_bank_4 (
    .clk           (clk_bank_4),
    .rst_n         (rst_core_sync_n),
    .column_valid  (column_valid),
    .column_number (column_number),
    .column_bin    (column_bin),
    .column_data   (column_data),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .chain_in      (chain_0),
    .chain_out     (chain_4),
    .overrun       (overrun_event)
  );

  dph_bank #(
    .BANK (1)
  ) u_bank_1 (
    .clk           (clk_bank_1),
    .rst_n         (rst_core_sync_n),
    .column_valid  (column_valid),
    .column_number (column_number),
    .column_bin    (column_bin),
    .column_data   (column_data),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .chain_in      (chain_4),
    .chain_out     (chain_1),
    .overrun       (overrun_event)
  );

  dph_bank #(
    .BANK (5)
  ) u_bank_5 (
    .clk           (clk_bank_5),
    .rst_n         (rst_core_sync_n),
    .column_valid  (column_valid),
    .column_number (column_number),
    .column_bin    (column_bin),
    .column_data   (column_data),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .chain_in      (chain_1),
    .chain_out     (chain_5),
    .overrun       (overrun_event)
  );

  dph_bank #(
    .BANK (2)
  ) u_bank_2 (
    .clk           (clk_bank_2),
    .rst_n         (rst_core_sync_n),
    .column_valid  (column_valid),
    .column_number (column_number),
    .column_bin    (column_bin),
    .column_data   (column_data),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .chain_in      (chain_5),
    .chain_out     (chain_2),
    .overrun       (overrun_event)
  );

  dph_bank #(
    .BANK (6)
  ) u_bank_6 (
    .clk           (clk_bank_6),
    .rst_n         (rst_core_sync_n),
    .column_valid  (column_valid),
    .column_number (column_number),
    .column_bin    (column_bin),
    .column_data   (column_data),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .chain_in      (chain_2),
    .chain_out     (chain_6),
    .overrun       (overrun_event)
  );

  dph_bank #(
    .BANK (3)
  ) u_bank_3 (
    .clk           (clk_bank_3),
    .rst_n         (rst_core_sync_n),
    .column_valid  (column_valid),
    .column_number (column_number),
    .column_bin    (column_bin),
    .column_data   (column_data),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .chain_in      (chain_6),
    .chain_out     (chain_3),
    .overrun       (overrun_event)
  );

  dph_bank #(
    .BANK (7)
  ) u_bank_7 (
    .clk           (clk_bank_7),
    .rst_n         (rst_core_sync_n),
    .column_valid  (column_valid),
    .column_number (column_number),
    .column_bin    (column_bin),
    .column_data   (column_data),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .chain_in      (chain_3),
    .chain_out     (chain_7),
    .overrun       (overrun_event)
  );

  // Drain the frames into the pipeline and the FIFO
  dph_drain u_drain (
    .clk               (clk_trunk),
    .rst_n             (rst_core_sync_n),
    .window_length     (window_length_copy),
    .column_valid      (column_valid),
    .column_number     (column_number),
    .column_bin        (column_bin),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .bank_read_request (bank_read_request),
    .window_lead       (window_lead),
    .window_valid      (window_valid),
    .window_first      (window_first),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .write_free        (write_free),
    .write_ready       (write_ready),
    .fab_reset_seen    (fab_reset_seen),
    .fifo_write_valid  (fifo_write_valid),
    .fifo_write_data   (fifo_write_data),
    .overrun_event     (overrun_event),
    .dropped_event     (dropped_event),
    .abandoned_event   (abandoned_event),
    .done_event        (done_event),
    .busy              (drain_busy)
  );

  // Window, transform and pick the peak
  dph_window u_window (
    .clk          (clk_window),
    .rst_n        (rst_core_sync_n),
    .coeff_load   (config_load),
    .coeff_values (coeff_values),
    .dc_exclude_value (dc_exclude),
    .dc_exclude   (dc_exclude_copy),
    .in_lead      (window_lead),
    .in_valid     (window_valid),
    .in_first     (window_first),
    .in_data      (chain_7),
    .out_lead     (windowed_lead),
    .out_valid    (windowed_valid),
    .out_first    (windowed_first),
    .out_i        (windowed_i),
    .out_q        (windowed_q),
    .request      (window_busy)
  );

  dph_fft #(
    .DOPPLER_CMULT (DOPPLER_CMULT)
  ) u_fft (
    .clk_a     (clk_fft_a),
    .clk_b     (clk_fft_b),
    .rst_n     (rst_core_sync_n),
    .in_lead   (windowed_lead),
    .in_valid  (windowed_valid),
    .in_first  (windowed_first),
    .in_i      (windowed_i),
    .in_q      (windowed_q),
    .out_lead  (fft_lead),
    .out_valid (fft_valid),
    .out_first (fft_first),
    .out_i     (fft_i),
    .out_q     (fft_q),
    .request_a (fft_busy_a),
    .request_b (fft_busy_b)
  );

  dph_power u_power (
    .clk       (clk_peak),
    .rst_n     (rst_core_sync_n),
    .in_valid  (fft_valid),
    .in_first  (fft_first),
    .in_i      (fft_i),
    .in_q      (fft_q),
    .out_lead  (),
    .out_valid (power_valid),
    .out_first (power_first),
    .out_power (power_value),
    .busy      (power_busy)
  );

  dph_peak u_peak (
    .clk          (clk_peak),
    .rst_n        (rst_core_sync_n),
    .dc_exclude   (dc_exclude_copy),
    .fft_lead     (fft_lead),
    .fft_valid    (fft_valid),
    .power_busy   (power_busy),
    .in_valid     (power_valid),
    .in_first     (power_first),
    .in_power     (power_value),
    .result_lead  (result_lead),
    .result_valid (result_valid),
    .result_data  (result_data),
    .request      (peak_busy)
  );

  // Cross the results to the stream clock
  dph_result_fifo u_result_fifo (
    .clk_core            (clk_trunk),
    .clk_store           (clk_fifo),
    .rst_core_n          (rst_core_sync_n),
    .write_valid         (fifo_write_valid),
    .write_data          (fifo_write_data),
    .write_free          (write_free),
    .write_ready         (write_ready),
    .fab_reset_seen      (fab_reset_seen),
    .not_empty           (fifo_not_empty),
    .clk_fab             (clk_fab),
    .clk_fab_gated       (clk_fab_gated),
    .rst_fab_n           (rst_fab_sync_n),
    .fab_request         (fab_request),
    .axis_tdata          (axis_tdata),
    .axis_tvalid         (axis_tvalid),
    .axis_tready         (axis_tready),
    .axis_tlast          (axis_tlast),
    .axis_tuser          (axis_tuser),
    .abandon_request     (abandon_request),
    .abandon_acknowledge (abandon_acknowledge)
  );

  // Hold the registers on pclk
  dph_regs u_regs (
    .pclk                (pclk),
    .rst_n               (presetn_sync_n),
    .test_mode           (test_mode),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .irq                 (irq),
    .enable              (enable),
    .window_length       (window_length),
    .presum_16           (presum_16),
    .dc_exclude          (dc_exclude),
    .coeff_values        (coeff_values),
    .core_active         (core_active),
    .event_request       (event_request),
    .event_counts        (event_counts),
    .event_acknowledge   (event_acknowledge),
    .abandon_request     (abandon_request),
    .abandon_acknowledge (abandon_acknowledge)
  );

  // Control the enable, the load and the events
  dph_core_control u_core_control (
    .clk               (clk_core),
    .clk_trunk         (clk_trunk),
    .rst_n             (rst_core_sync_n),
    .enable            (enable),
    .fab_reset_n       (rst_fab_sync_n),
    .sequencer_busy    (sequencer_busy),
    .sequencer_partial (sequencer_partial),
    .drain_busy        (drain_busy),
    .column_pending    (column_pending),
    .window_busy       (window_busy),
    .fft_busy_a        (fft_busy_a),
    .fft_busy_b        (fft_busy_b),
    .peak_busy         (peak_busy),
    .fifo_store_busy   (result_lead | result_valid),
    .fifo_not_empty    (fifo_not_empty),
    .fifo_write_ready  (write_ready),
    .fab_reset_seen    (fab_reset_seen),
    .run_enable        (run_enable),
    .config_load       (config_load),
    .sequence_clear    (sequence_clear),
    .presum_request    (control_presum_request),
    .window_request    (control_window_request),
    .trunk_request     (trunk_request),
    .core_active       (core_active),
    .events_pending    (events_pending),
    .invalid_count     (invalid_count),
    .ignored_count     (ignored_count),
    .event_collect     (event_collect),
    .overrun_event     (overrun_event),
    .dropped_event     (dropped_event),
    .abandoned_event   (abandoned_event),
    .done_event        (done_event),
    .event_request     (event_request),
    .event_counts      (event_counts),
    .event_acknowledge (event_acknowledge)
  );

  // Tie the scan outputs low until the chains are stitched
  assign scan_core_out = 4'd0;
  assign scan_pclk_out = 1'b0;
  assign scan_fab_out = 1'b0;

endmodule

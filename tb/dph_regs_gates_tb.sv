// Register file clock gate bench

`timescale 1ns/1ps

// Ungated register file, every register clocked at every pclk edge
module dph_regs_reference (
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,
  output logic         enable,
  output logic [8:0]   window_length,
  output logic         presum_16,
  output logic         dc_exclude,
  output logic [255:0] coeff_values,
  input  logic         core_active,
  input  logic         event_request,
  input  logic [47:0]  event_counts,
  output logic         event_acknowledge,
  input  logic         abandon_request,
  output logic         abandon_acknowledge
);

  logic [9:0]  word;
  logic        setup;
  logic        access;
  logic        config_word;
  logic        known_word;
  logic        value_bad;
  logic        refused;
  logic        write_setup;
  logic        write_access;
  logic        write_control;
  logic        write_flags;
  logic [5:0]  write_counter;
  logic        config_open_next;
  logic [31:0] read_value;
  logic        event_take;
  logic        abandon_take;
  logic [8:0]  increment [6];
  logic [5:0]  flags_set;
  logic [5:0]  flags_next;
  logic [15:0] counter_next [6];

  logic        ready_q;
  logic        pslverr_q;
  logic        write_allowed_q;
  logic [31:0] read_data_q;
  logic        enable_q;
  logic        presum_16_q;
  logic        dc_exclude_q;
  logic [8:0]  window_length_q;
  logic [5:0]  irq_mask_q;
  logic [15:0] coeff_q [16];
  logic        load_window_length_q;
  logic        load_irq_mask_q;
  logic [15:0] load_coeff_q;
  logic        config_open_q;
  logic [1:0]  core_active_sync_q;
  logic        core_active_seen_q;
  logic [5:0]  flags_q;
  logic [15:0] counter_q [6];
  logic [1:0]  settle_q;
  logic [1:0]  event_sync_q;
  logic        event_armed_q;
  logic        event_acknowledge_q;
  logic        event_add_q;
  logic [47:0] event_counts_q;
  logic [1:0]  abandon_sync_q;
  logic        abandon_armed_q;
  logic        abandon_acknowledge_q;
  logic        abandon_add_q;
  logic        irq_q;

  function automatic logic [15:0] saturated_sum(input logic [15:0] base, input logic [8:0] added);
    logic [16:0] sum;
    sum = {1'b0, base} + {8'd0, added};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // Decode and judge the transfer
  assign word = apb_paddr[11:2];
  assign setup = apb_psel && (!apb_penable || !ready_q);
  assign access = apb_psel && apb_penable && ready_q;
  assign config_word = word == 10'd1 || word == 10'd2 || word == 10'd12 || (word >= 10'd16 && word <= 10'd31);
  assign known_word = word <= 10'd12 || (word >= 10'd16 && word <= 10'd31);
  assign value_bad = (word == 10'd1 && (apb_pwdata < 32'd16 || apb_pwdata > 32'd256))
                   || (word == 10'd2 && apb_pwdata != 32'd8 && apb_pwdata != 32'd16);
  assign write_access = access && write_allowed_q;
  assign write_control = write_access && word == 10'd0;
  assign write_flags = write_access && word == 10'd4;
  assign config_open_next = !write_control && !enable_q && (config_open_q || !core_active_seen_q);
  assign refused = !known_word || (apb_pwrite && (word == 10'd3 || value_bad || (config_word && !config_open_next)));
  assign write_setup = setup && apb_pwrite && !refused;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      write_counter[k] = write_access && word == 10'(6 + k);
    end
  end

  // Take the events
  assign event_take = settle_q[1] && event_sync_q[1] && !event_acknowledge_q && event_armed_q;
  assign abandon_take = settle_q[1] && abandon_sync_q[1] && !abandon_acknowledge_q && abandon_armed_q;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      increment[k] = event_add_q ? {1'b0, event_counts_q[8*k +: 8]} : 9'd0;
    end
    increment[4] = increment[4] + {8'd0, abandon_add_q};
    for (int k = 0; k < 6; k++) begin
      flags_set[k] = increment[k] != 9'd0;
      counter_next[k] = saturated_sum(write_counter[k] ? 16'd0 : counter_q[k], increment[k]);
    end
  end

  assign flags_next = (flags_q & ~(write_flags ? apb_pwdata[5:0] : 6'd0)) | flags_set;

  // Choose the read value
  always_comb begin
    read_value = 32'd0;
    if (word == 10'd0) begin
      read_value[0] = enable_q;
    end else if (word == 10'd1) begin
      read_value[8:0] = window_length_q;
    end else if (word == 10'd2) begin
      read_value = presum_16_q ? 32'h10 : 32'h08;
    end else if (word == 10'd3) begin
      read_value[1:0] = {config_open_next, core_active_sync_q[1]};
    end else if (word == 10'd4) begin
      read_value[5:0] = flags_next;
    end else if (word == 10'd5) begin
      read_value[5:0] = irq_mask_q;
    end else if (word >= 10'd6 && word <= 10'd11) begin
      read_value[15:0] = counter_next[word - 10'd6];
    end else if (word == 10'd12) begin
      read_value[0] = dc_exclude_q;
    end else if (word >= 10'd16 && word <= 10'd31) begin
      read_value[15:0] = coeff_q[word - 10'd16];
    end
  end

  // Clock every register at every edge
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      pslverr_q <= 1'b0;
      write_allowed_q <= 1'b0;
      read_data_q <= 32'd0;
      enable_q <= 1'b0;
      presum_16_q <= 1'b1;
      dc_exclude_q <= 1'b0;
      window_length_q <= 9'd256;
      irq_mask_q <= 6'd0;
      load_window_length_q <= 1'b0;
      load_irq_mask_q <= 1'b0;
      load_coeff_q <= 16'd0;
      for (int n = 0; n < 16; n++) begin
        coeff_q[n] <= 16'hFFFF;
      end
      config_open_q <= 1'b1;
      core_active_sync_q <= 2'b00;
      core_active_seen_q <= 1'b0;
      flags_q <= 6'd0;
      for (int k = 0; k < 6; k++) begin
        counter_q[k] <= 16'd0;
      end
      settle_q <= 2'b00;
      event_sync_q <= 2'b00;
      event_armed_q <= 1'b0;
      event_acknowledge_q <= 1'b0;
      event_add_q <= 1'b0;
      abandon_sync_q <= 2'b00;
      abandon_armed_q <= 1'b0;
      abandon_acknowledge_q <= 1'b0;
      abandon_add_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      pslverr_q <= setup && refused;
      write_allowed_q <= write_setup;
      read_data_q <= (setup && !apb_pwrite) ? read_value : 32'd0;

      if (write_control) begin
        enable_q <= apb_pwdata[0];
      end
      if (write_access && word == 10'd2) begin
        presum_16_q <= apb_pwdata[4];
      end
      if (write_access && word == 10'd12) begin
        dc_exclude_q <= apb_pwdata[0];
      end

      // The window length, mask and coefficients had their gates before the others. They take the bus data one
      // edge after their write is judged, and at every edge in test mode, where their gates stay open.
      load_window_length_q <= write_setup && word == 10'd1;
      load_irq_mask_q <= write_setup && word == 10'd5;
      for (int n = 0; n < 16; n++) begin
        load_coeff_q[n] <= write_setup && word == 10'(16 + n);
      end
      if (load_window_length_q || test_mode) begin
        window_length_q <= apb_pwdata[8:0];
      end
      if (load_irq_mask_q || test_mode) begin
        irq_mask_q <= apb_pwdata[5:0];
      end
      for (int n = 0; n < 16; n++) begin
        if (load_coeff_q[n] || test_mode) begin
          coeff_q[n] <= apb_pwdata[15:0];
        end
      end

      config_open_q <= config_open_next;
      core_active_sync_q <= {core_active_sync_q[0], core_active};
      core_active_seen_q <= core_active_sync_q[1];

      flags_q <= flags_next;
      for (int k = 0; k < 6; k++) begin
        counter_q[k] <= counter_next[k];
      end

      settle_q <= {settle_q[0], 1'b1};
      event_sync_q <= {event_sync_q[0], event_request};
      if (settle_q[1] && !event_sync_q[1]) begin
        event_armed_q <= 1'b1;
      end
      event_acknowledge_q <= event_sync_q[1] && (settle_q[1] || event_acknowledge_q);
      event_add_q <= event_take;
      abandon_sync_q <= {abandon_sync_q[0], abandon_request};
      if (settle_q[1] && !abandon_sync_q[1]) begin
        abandon_armed_q <= 1'b1;
      end
      abandon_acknowledge_q <= abandon_sync_q[1] && (settle_q[1] || abandon_acknowledge_q);
      abandon_add_q <= abandon_take;
    end
  end

  always_ff @(posedge pclk) begin
    if (event_take) begin
      event_counts_q <= event_counts;
    end
  end

  // Register the interrupt on the free-running clock, held low by the reset
  always_ff @(posedge pclk) begin
    irq_q <= |(flags_q & irq_mask_q);
  end

  assign apb_prdata = read_data_q;
  assign apb_pready = ready_q;
  assign apb_pslverr = pslverr_q;
  assign irq = irq_q & rst_n;
  assign enable = enable_q;
  assign window_length = window_length_q;
  assign presum_16 = presum_16_q;
  assign dc_exclude = dc_exclude_q;
  assign event_acknowledge = event_acknowledge_q;
  assign abandon_acknowledge = abandon_acknowledge_q;

  for (genvar n = 0; n < 16; n++) begin : gen_coeff
    assign coeff_values[16*n +: 16] = coeff_q[n];
  end

endmodule

module dph_regs_gates_tb;

  localparam real PCLK_PERIOD = 40.0;
  // The event sides' clock edges fall on quarter nanoseconds and never meet a pclk edge or each other
  localparam real CORE_PERIOD = 13.5;
  localparam real FAB_PERIOD = 21.0;
  localparam int TAKE_WAIT_LIMIT = 2000;
  localparam int SATURATE_LIMIT = 20000;
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] WINDOW_LENGTH = 12'h004;
  localparam logic [11:0] PRESUM_COUNT = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] FLAGS = 12'h010;
  localparam logic [11:0] IRQ_MASK = 12'h014;
  localparam logic [11:0] COUNTER = 12'h018;
  localparam logic [11:0] ABANDONED_COUNT = 12'h028;
  localparam logic [11:0] PEAK_CONTROL = 12'h030;
  localparam logic [11:0] WINDOW_COEFF = 12'h040;

  logic pclk = 1'b0;
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic presetn = 1'b1;
  logic rst_n;
  logic test_mode = 1'b0;

  logic [11:0] apb_paddr = 12'h0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'h0;
  logic core_active = 1'b0;
  logic event_request = 1'b0;
  logic [47:0] event_counts = 48'h0;
  logic abandon_request = 1'b0;

  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic enable;
  logic [8:0] window_length;
  logic presum_16;
  logic dc_exclude;
  logic [255:0] coeff_values;
  logic event_acknowledge;
  logic abandon_acknowledge;

  logic [31:0] expected_prdata;
  logic expected_pready;
  logic expected_pslverr;
  logic expected_irq;
  logic expected_enable;
  logic [8:0] expected_window_length;
  logic expected_presum_16;
  logic expected_dc_exclude;
  logic [255:0] expected_coeff_values;
  logic expected_event_acknowledge;
  logic expected_abandon_acknowledge;

  dph_reset_sync u_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  dph_regs dut (
    .pclk                (pclk),
    .rst_n               (rst_n),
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

  dph_regs_reference reference (
    .pclk                (pclk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (expected_prdata),
    .apb_pready          (expected_pready),
    .apb_pslverr         (expected_pslverr),
    .irq                 (expected_irq),
    .enable              (expected_enable),
    .window_length       (expected_window_length),
    .presum_16           (expected_presum_16),
    .dc_exclude          (expected_dc_exclude),
    .coeff_values        (expected_coeff_values),
    .core_active         (core_active),
    .event_request       (event_request),
    .event_counts        (event_counts),
    .event_acknowledge   (expected_event_acknowledge),
    .abandon_request     (abandon_request),
    .abandon_acknowledge (expected_abandon_acknowledge)
  );

  // Run the clocks
  initial forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  initial begin
    #0.25;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.75;
    forever #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;
  end

  // Draw random numbers, one generator for each process so that the order in which processes wake changes nothing
  int unsigned main_random;
  int unsigned core_random;
  int unsigned fab_random;

  function automatic int unsigned draw(inout int unsigned state, input int unsigned range);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state % range;
  endfunction

  function automatic int unsigned first_state(input int unsigned seed, input int unsigned stream);
    int unsigned state;
    state = seed * 32'd2654435761 + stream * 32'd40503 + 32'd1;
    return state == 0 ? 32'd1 : state;
  endfunction

  // Compare every output and the gated registers after each pclk edge
  int edges = 0;
  int mismatches = 0;
  string first_mismatch = "";

  task automatic compare(input string name, input logic [255:0] actual, input logic [255:0] expected);
    if (actual !== expected) begin
      $display("%t: mismatch: %s is %0h, the reference has %0h", $realtime, name, actual, expected);
      if (mismatches == 0) begin
        first_mismatch = $sformatf("%s differs at %0t", name, $realtime);
      end
      mismatches++;
    end
  endtask

  // Start comparing at the first presetn, which the registers on gated clocks see only as a falling reset
  bit comparing = 1'b0;

  always @(negedge presetn) comparing = 1'b1;

  always @(posedge pclk) if (comparing) edges++;

  always @(negedge pclk) if (comparing) begin
    compare("apb_prdata", apb_prdata, expected_prdata);
    compare("apb_pready", apb_pready, expected_pready);
    compare("apb_pslverr", apb_pslverr, expected_pslverr);
    compare("irq", irq, expected_irq);
    compare("enable", enable, expected_enable);
    compare("window_length", window_length, expected_window_length);
    compare("presum_16", presum_16, expected_presum_16);
    compare("dc_exclude", dc_exclude, expected_dc_exclude);
    compare("coeff_values", coeff_values, expected_coeff_values);
    compare("event_acknowledge", event_acknowledge, expected_event_acknowledge);
    compare("abandon_acknowledge", abandon_acknowledge, expected_abandon_acknowledge);
    compare("FLAGS", dut.flags_q, reference.flags_q);
    compare("OVERRUN_COUNT", dut.counter_q[0], reference.counter_q[0]);
    compare("INVALID_COUNT", dut.counter_q[1], reference.counter_q[1]);
    compare("IGNORED_COUNT", dut.counter_q[2], reference.counter_q[2]);
    compare("DROPPED_COUNT", dut.counter_q[3], reference.counter_q[3]);
    compare("ABANDONED_COUNT", dut.counter_q[4], reference.counter_q[4]);
    compare("FRAME_COUNT", dut.counter_q[5], reference.counter_q[5]);
    if (mismatches != 0) begin
      $display("REGS FAIL %s after %0d edges", first_mismatch, edges);
      $finish;
    end
  end

  // Count the cases that the run must reach
  int reads = 0;
  int writes = 0;
  int refusals = 0;
  int aborted_reads = 0;
  int held_setups = 0;
  int reset_transfers = 0;
  int flag_clears_with_event = 0;
  int counter_writes_with_event = 0;
  int abandoned_writes_with_event = 0;
  int takes = 0;
  int abandon_takes = 0;
  int saturations = 0;
  int test_mode_edges = 0;
  int irq_changes = 0;
  int irq_resets = 0;
  logic irq_before = 1'b0;

  always @(negedge presetn) if (irq_before === 1'b1) irq_resets++;

  always @(negedge pclk) begin
    if (expected_irq !== irq_before && rst_n === 1'b1) irq_changes++;
    irq_before = expected_irq;
    if (reference.write_flags && (reference.flags_set & apb_pwdata[5:0]) != 6'd0) begin
      flag_clears_with_event++;
    end
    for (int k = 0; k < 6; k++) begin
      if (reference.write_counter[k] && reference.increment[k] != 9'd0) begin
        counter_writes_with_event++;
        if (k == 4 && reference.abandon_add_q) abandoned_writes_with_event++;
      end
    end
    if (reference.event_take) takes++;
    if (reference.abandon_take) abandon_takes++;
    if (expected_pslverr === 1'b1 && apb_psel && apb_penable) refusals++;
    if (test_mode) test_mode_edges++;
  end

  // Drive the core side of the event handshake as the core control does
  logic [7:0] core_count [6] = '{default: 8'd0};
  logic [7:0] core_added [6];
  logic [1:0] core_acknowledge_sync = 2'b11;
  logic core_start;
  int event_rate = 0;
  int active_rate = 0;
  bit event_flood = 1'b0;
  int flag_alone = -1;

  always @(posedge clk_core) begin
    for (int k = 0; k < 6; k++) begin
      if (event_flood) begin
        core_added[k] = 8'hFF;
      end else if (flag_alone >= 0) begin
        core_added[k] = 8'(k == flag_alone);
      end else if (draw(core_random, 1000) < event_rate) begin
        core_added[k] = 8'(1 + draw(core_random, 3));
      end else begin
        core_added[k] = 8'd0;
      end
    end

    // Count for a lone flag in one cycle only
    flag_alone = -1;
    core_start = !event_request && !core_acknowledge_sync[1];
    core_start = core_start && (core_count[0] | core_count[1] | core_count[2] | core_count[3] | core_count[4]
                                | core_count[5]) != 8'd0;
    if (core_start) begin
      event_counts <= {core_count[5], core_count[4], core_count[3], core_count[2], core_count[1], core_count[0]};
      event_request <= 1'b1;
    end else if (event_request && core_acknowledge_sync[1]) begin
      event_request <= 1'b0;
    end
    for (int k = 0; k < 6; k++) begin
      if (core_start) begin
        core_count[k] <= core_added[k];
      end else begin
        core_count[k] <= (9'(core_count[k]) + 9'(core_added[k]) > 9'd255) ? 8'hFF : core_count[k] + core_added[k];
      end
    end
    core_acknowledge_sync <= {core_acknowledge_sync[0], event_acknowledge};
    if (draw(core_random, 1000) < active_rate) begin
      core_active <= !core_active;
    end
  end

  // Drive the stream side of the abandoned-frame handshake as the result FIFO does
  logic [1:0] fab_acknowledge_sync = 2'b11;
  logic abandon_pending = 1'b0;
  logic abandon_raise;
  int abandon_rate = 0;

  always @(posedge clk_fab) begin
    abandon_raise = abandon_pending && !abandon_request && !fab_acknowledge_sync[1];
    if (draw(fab_random, 1000) < abandon_rate) begin
      abandon_pending <= 1'b1;
    end else if (abandon_raise) begin
      abandon_pending <= 1'b0;
    end
    if (abandon_raise) begin
      abandon_request <= 1'b1;
    end else if (fab_acknowledge_sync[1]) begin
      abandon_request <= 1'b0;
    end
    fab_acknowledge_sync <= {fab_acknowledge_sync[0], abandon_acknowledge};
  end

  logic [11:0] addresses [$];
  logic [11:0] write_targets [$];

  // Move the bus one cycle on, changing it just after the edge as a master's registers would
  task automatic step(input int cycles = 1);
    repeat (cycles) begin
      @(posedge pclk);
      #1;
    end
  endtask

  task automatic release_bus();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Run one transfer from the present cycle, with extra setup cycles if asked, waiting for PREADY
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data, input int held = 0);
    bit ready;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    step(held + 1);
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      ready = expected_pready;
      step();
    end while (!ready);
    release_bus();
    if (write) writes++;
    else reads++;
    if (held > 0) held_setups++;
  endtask

  task automatic read(input logic [11:0] address);
    transfer(1'b0, address, 32'h0);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    transfer(1'b1, address, data);
  endtask

  // Leave a read after its setup cycle, with PSEL low for the next cycle
  task automatic aborted_read(input logic [11:0] address);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    step();
    release_bus();
    step();
    aborted_reads++;
  endtask

  // Start a transfer in reset and release the reset while it waits, or assert the reset in its access cycle
  task automatic transfer_across_reset(input logic write, input logic [11:0] address, input logic [31:0] data,
                                       input int reset_cycles, input bit start_in_reset);
    if (start_in_reset) begin
      presetn = 1'b0;
      step();
    end
    fork
      transfer(write, address, data);
      begin
        if (!start_in_reset) begin
          step();
          presetn = 1'b0;
        end
        step(reset_cycles);
        presetn = 1'b1;
      end
    join
    reset_transfers++;
  endtask

  // Wait for the reference to take an event, so that a transfer started now writes in the cycle that adds it
  task automatic wait_take(input bit abandon);
    int waited = 0;
    while (!(abandon ? reference.abandon_take : reference.event_take)) begin
      step();
      waited++;
      if (waited > TAKE_WAIT_LIMIT) begin
        $display("REGS FAIL no %s taken within %0d cycles", abandon ? "abandoned frame" : "event", TAKE_WAIT_LIMIT);
        $finish;
      end
    end
  endtask

  // Fail the run at once on a wrong irq, before the comparison with the reference
  task automatic expect_irq(input logic value, input logic [5:0] mask, input string when);
    if (irq !== value) begin
      $display("%t: IRQ_MASK check: irq is %b %s with IRQ_MASK %02h and FLAGS %02h, expected %b", $realtime, irq, when,
               mask, dut.flags_q, value);
      $display("REGS FAIL IRQ_MASK check at %0t", $realtime);
      $finish;
    end
  endtask

  // Set one flag by an event that counts for it alone, checking irq at each edge until a few edges after the flag
  task automatic raise_flag(input int index, input logic [5:0] mask, input logic until_set, input logic once_set);
    int waited = 0;
    flag_alone = index;
    do begin
      step();
      waited++;
      if (waited > TAKE_WAIT_LIMIT) begin
        $display("REGS FAIL flag %0d not set within %0d cycles", index, TAKE_WAIT_LIMIT);
        $finish;
      end
      expect_irq(until_set, mask, $sformatf("until flag %0d is set and at its edge", index));
    end while (!dut.flags_q[index]);
    repeat (3) begin
      step();
      expect_irq(once_set, mask, $sformatf("after flag %0d is set", index));
    end
  endtask

  task automatic read_all();
    foreach (addresses[index]) read(addresses[index]);
  endtask

  // Fill the address lists: every register, the gaps, the top of the map and two unaligned ones
  initial begin
    for (int offset = 'h000; offset <= 'h07C; offset += 4) addresses.push_back(12'(offset));
    addresses.push_back(12'h080);
    addresses.push_back(12'h3FC);
    addresses.push_back(12'hFFC);
    addresses.push_back(12'h007);
    addresses.push_back(12'h012);
    foreach (addresses[index]) begin
      if (addresses[index][11:2] != WINDOW_LENGTH[11:2]) write_targets.push_back(addresses[index]);
    end
  end

  // Pick a value that the register mostly takes
  function automatic logic [31:0] value_for(input logic [11:0] address);
    logic [31:0] value;
    value = draw(main_random, 32'hFFFF_FFFF);
    if (address[11:2] == WINDOW_LENGTH[11:2] && draw(main_random, 4) != 0) value = 16 + draw(main_random, 241);
    if (address[11:2] == PRESUM_COUNT[11:2] && draw(main_random, 4) != 0) value = draw(main_random, 2) ? 32'd8 : 32'd16;
    if (address[11:2] == CONTROL[11:2] && draw(main_random, 2) != 0) value = value & 32'h1;
    return value;
  endfunction

  // Give each register a legal value of its own, leaving ENABLE low so that the configuration stays open
  function automatic logic [31:0] pattern_for(input logic [11:0] address);
    case (address[11:2])
      CONTROL[11:2]: return 32'hFFFF_FFFE;
      WINDOW_LENGTH[11:2]: return 32'd100;
      PRESUM_COUNT[11:2]: return 32'd8;
      default: return 32'hA5A5_0000 | {address, 4'h0} | 32'h15;
    endcase
  endfunction

  function automatic logic [11:0] any_address();
    return draw(main_random, 4) == 0 ? addresses[draw(main_random, addresses.size())]
                                     : 12'(4 * draw(main_random, 13));
  endfunction

  // Mix transfers, aborted reads, held setups, writes in event cycles and resets
  task automatic random_traffic(input int count, input bit with_resets);
    int choice;
    logic [11:0] address;
    logic [31:0] data;
    logic writing;
    int cycles;
    bit in_reset;
    for (int index = 0; index < count; index++) begin
      // Draw in statements of their own, since simulators evaluate a call's arguments in different orders
      choice = draw(main_random, 100);
      address = any_address();
      if ((choice >= 68 && choice < 76 && draw(main_random, 2)) || (choice >= 90 && choice < 92)) begin
        address = write_targets[draw(main_random, write_targets.size())];
      end
      data = value_for(address);
      writing = draw(main_random, 2);
      cycles = 1 + draw(main_random, 5);
      in_reset = draw(main_random, 2);
      if (choice < 60) begin
        transfer(writing, address, data);
      end else if (choice < 68) begin
        aborted_read(address);
      end else if (choice < 76) begin
        transfer(writing && address[11:2] != WINDOW_LENGTH[11:2], address, data, cycles);
      end else if (choice < 90) begin
        wait_take(cycles == 1);
        address = writing ? FLAGS : COUNTER + 12'(4 * (data[2:0] % 6));
        transfer(1'b1, address, in_reset ? 32'h3F : data);
      end else if (choice < 92 && with_resets) begin
        transfer_across_reset(writing, address, data, cycles, in_reset);
      end else begin
        step(cycles);
      end
      cycles = draw(main_random, 6);
      if (cycles < 3) step(cycles);
      if ((index + 1) % 5000 == 0) $display("%t: %0d random transfers", $realtime, index + 1);
    end
  endtask

  task automatic report(input string name, input int count, inout int missing);
    $display("  %s: %0d", name, count);
    if (count == 0) missing++;
  endtask

  initial begin
    int unsigned seed;
    int transfers;
    int missing;
    int waited;
    bit saturated;

    seed = 1;
    transfers = 20000;
    missing = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("transfers=%d", transfers));
    main_random = first_state(seed, 1);
    core_random = first_state(seed, 2);
    fab_random = first_state(seed, 3);
    $timeformat(-9, 0, " ns", 10);
    $display("register file gate bench, seed %0d, %0d random transfers", seed, transfers);

    // Write FLAGS and each counter in transfers that start in reset
    step(3);
    $display("%t: transfers across presetn", $realtime);
    transfer_across_reset(1'b1, FLAGS, 32'h3F, 3, 1'b1);
    for (int k = 0; k < 6; k++) begin
      transfer_across_reset(1'b1, COUNTER + 12'(4 * k), 32'h0, 1 + k % 3, 1'b1);
    end
    transfer_across_reset(1'b0, STATUS, 32'h0, 2, 1'b1);
    transfer_across_reset(1'b1, FLAGS, 32'h3F, 2, 1'b0);
    transfer_across_reset(1'b1, COUNTER, 32'h0, 2, 1'b0);
    step(4);

    // Read, write and read back every register, back to back
    $display("%t: every register", $realtime);
    read_all();
    foreach (addresses[index]) write(addresses[index], pattern_for(addresses[index]));
    read_all();
    write(WINDOW_LENGTH, 32'd15);
    write(WINDOW_LENGTH, 32'd257);
    write(WINDOW_LENGTH, 32'h0001_0100);
    write(WINDOW_LENGTH, 32'd256);
    write(PRESUM_COUNT, 32'd12);
    write(PRESUM_COUNT, 32'd16);
    write(STATUS, 32'h3);
    write(12'h034, 32'h1);
    read_all();

    // Lock the configuration and open it again
    $display("%t: configuration lock", $realtime);
    core_active = 1'b1;
    write(CONTROL, 32'h1);
    step(4);
    write(WINDOW_LENGTH, 32'd64);
    write(WINDOW_COEFF + 12'h8, 32'h1234);
    write(CONTROL, 32'h0);
    read(STATUS);
    write(PEAK_CONTROL, 32'h1);
    core_active = 1'b0;
    step(4);
    read(STATUS);
    write(WINDOW_LENGTH, 32'd64);
    write(PEAK_CONTROL, 32'h1);
    read_all();

    // Leave reads after their setup cycle, and hold PSEL without PENABLE
    $display("%t: aborted reads and held setup cycles", $realtime);
    write(IRQ_MASK, 32'h2A);
    foreach (addresses[index]) aborted_read(addresses[index]);
    transfer(1'b0, STATUS, 32'h0, 3);
    transfer(1'b0, WINDOW_COEFF + 12'h4, 32'h0, 5);
    transfer(1'b1, IRQ_MASK, 32'h15, 3);
    transfer(1'b1, CONTROL, 32'h0, 2);
    transfer(1'b1, STATUS, 32'h1, 2);
    transfer(1'b1, FLAGS, 32'h3F, 4);
    transfer(1'b1, COUNTER + 12'h8, 32'h0, 2);
    read_all();

    // Send events and clear FLAGS and the counters in the cycles that add them
    $display("%t: events", $realtime);
    event_rate = 30;
    abandon_rate = 20;
    write(IRQ_MASK, 32'h3F);
    for (int round = 0; round < 24; round++) begin
      step(10);
      read(FLAGS);
      read(COUNTER + 12'(4 * (round % 6)));
      write(FLAGS, round % 2 ? 32'h3F : 32'h15);
      wait_take(1'b0);
      write(FLAGS, 32'h3F);
      wait_take(1'b0);
      write(COUNTER + 12'(4 * (round % 6)), 32'h0);
      wait_take(1'b1);
      write(ABANDONED_COUNT, 32'h0);
      wait_take(1'b1);
      write(FLAGS, 32'h10);
      transfer(1'b1, FLAGS, 32'h3F, 2);
      aborted_read(FLAGS);
      aborted_read(COUNTER + 12'(4 * (round % 6)));
    end
    read_all();

    // Saturate the counters with full counts, then clear them
    $display("%t: saturation", $realtime);
    event_flood = 1'b1;
    waited = 0;
    do begin
      step(8);
      waited += 8;
      saturated = 1'b1;
      for (int k = 0; k < 6; k++) saturated &= reference.counter_q[k] == 16'hFFFF;
      if (waited % 64 == 0) read(COUNTER + 12'(4 * ((waited / 64) % 6)));
    end while (!saturated && waited < SATURATE_LIMIT);
    if (saturated) saturations++;
    $display("%t: counters saturated after %0d cycles", $realtime, waited);
    step(40);
    read_all();
    wait_take(1'b0);
    write(COUNTER + 12'h4, 32'h0);
    step(40);
    event_flood = 1'b0;
    step(100);
    for (int k = 0; k < 6; k++) write(COUNTER + 12'(4 * k), 32'h0);
    write(FLAGS, 32'h3F);
    read_all();

    // Isolate each IRQ_MASK bit, setting the flags one at a time
    $display("%t: IRQ_MASK bits", $realtime);
    event_rate = 0;
    abandon_rate = 0;

    // Let the events in flight finish, then clear their flags
    step(100);
    write(FLAGS, 32'h3F);

    for (int k = 0; k < 6; k++) begin
      logic [5:0] mask;

      // Enable flag k alone and set it after all the others
      mask = 6'(1 << k);
      write(IRQ_MASK, 32'(mask));
      for (int other = 0; other < 6; other++) begin
        if (other != k) raise_flag(other, mask, 1'b0, 1'b0);
      end
      raise_flag(k, mask, 1'b0, 1'b1);
      write(FLAGS, 32'h3F);
      expect_irq(1'b1, mask, "at the edge that ends the clearing write");
      step();
      expect_irq(1'b0, mask, "one edge after the clearing write");

      // Enable every flag but k, and set k before one that is enabled
      mask = ~mask;
      write(IRQ_MASK, 32'(mask));
      raise_flag(k, mask, 1'b0, 1'b0);
      raise_flag((k + 1) % 6, mask, 1'b0, 1'b1);
      write(FLAGS, 32'h3F);
      step();
      expect_irq(1'b0, mask, "one edge after the clearing write");
      $display("%t: IRQ_MASK bit %0d isolated", $realtime, k);
    end

    // Random traffic with resets and core activity
    $display("%t: random traffic", $realtime);
    event_rate = 20;
    abandon_rate = 10;
    active_rate = 5;
    random_traffic(transfers, 1'b1);

    // A short run with every gate held open
    $display("%t: test mode", $realtime);
    test_mode = 1'b1;
    random_traffic(transfers / 10, 1'b0);
    step(4);
    test_mode = 1'b0;
    step(4);
    read_all();

    $display("%t: %0d edges compared", $realtime, edges);
    report("reads", reads, missing);
    report("writes", writes, missing);
    report("refused transfers", refusals, missing);
    report("reads left after setup", aborted_reads, missing);
    report("held setup cycles", held_setups, missing);
    report("transfers across presetn", reset_transfers, missing);
    report("events taken", takes, missing);
    report("abandoned frames taken", abandon_takes, missing);
    report("FLAGS clears in an event cycle", flag_clears_with_event, missing);
    report("counter writes in an event cycle", counter_writes_with_event, missing);
    report("ABANDONED_COUNT writes in an abandon cycle", abandoned_writes_with_event, missing);
    report("all counters saturated", saturations, missing);
    report("edges in test mode", test_mode_edges, missing);
    report("irq changes out of reset", irq_changes, missing);
    report("presetn with irq high", irq_resets, missing);
    if (missing != 0) $display("REGS FAIL %0d cases not reached", missing);
    else $display("REGS PASS");
    $finish;
  end

  // Stop a run that hangs, allowing about twice the time that the phases take
  initial begin
    int transfers;
    transfers = 20000;
    void'($value$plusargs("transfers=%d", transfers));
    #(2ms + transfers * 500ns);
    $display("REGS FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule

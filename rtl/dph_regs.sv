// APB register file

module dph_regs (
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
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

  logic [9:0]  word_index;
  logic        setup;
  logic        access;
  logic        hit_control;
  logic        hit_window_length;
  logic        hit_presum_count;
  logic        hit_peak_control;
  logic        hit_status;
  logic        hit_flags;
  logic        hit_irq_mask;
  logic [5:0]  hit_counter;
  logic [15:0] hit_coeff;
  logic        hit_config;
  logic        hit_any;
  logic        window_length_legal;
  logic        presum_count_legal;
  logic        value_illegal;
  logic        refused;
  logic        write_setup;
  logic        config_request;
  logic        write_access;
  logic        write_control;
  logic        write_presum_count;
  logic        write_peak_control;
  logic        write_flags;
  logic [5:0]  write_counter;
  logic        request_window_length;
  logic        request_irq_mask;
  logic [15:0] request_coeff;
  logic        request_flags;
  logic        clk_flags;
  logic [5:0]  request_counter;
  logic        clk_window_length;
  logic        clk_irq_mask;

  logic        enable_q;
  logic        presum_16_q;
  logic        dc_exclude_q;
  logic [8:0]  window_length_q;
  logic [5:0]  irq_mask_q;
  logic        config_open_q;
  logic        config_open_next;
  logic        core_active_sync;
  logic        core_active_q;
  logic [5:0]  flags_q;
  logic [5:0]  flags_next;
  logic [5:0]  flags_set;
  logic        irq_q;
  logic [15:0] counter_q [6];
  logic [15:0] counter_next [6];
  logic [15:0] counter_base [6];
  logic [16:0] counter_sum [6];
  logic [8:0]  increment [6];
  logic [31:0] read_next;
  logic [31:0] read_data_q;
  logic        read_enable;
  logic        clk_read_data;
  logic        clk_event_counts;
  logic        pslverr_q;
  logic        ready_q;
  logic        write_allowed_q;

  logic [1:0]  settle_q;
  logic        settled;
  logic        event_request_sync;
  logic        event_armed_q;
  logic        event_acknowledge_q;
  logic        event_take;
  logic        event_add_q;
  logic [47:0] event_counts_q;
  logic        abandon_request_sync;
  logic        abandon_armed_q;
  logic        abandon_acknowledge_q;
  logic        abandon_take;
  logic        abandon_add_q;
  logic        in_reset;

  // Decode the access
  assign word_index = apb_paddr[11:2];
  // Treat an access cycle that waits on reset like a setup cycle, so
  // that it is judged one cycle before it completes.
  assign setup = apb_psel & (!apb_penable | !ready_q);
  assign access = apb_psel & apb_penable & ready_q;

  assign hit_control = word_index == 10'd0;
  assign hit_window_length = word_index == 10'd1;
  assign hit_presum_count = word_index == 10'd2;
  assign hit_peak_control = word_index == 10'd12;
  assign hit_status = word_index == 10'd3;
  assign hit_flags = word_index == 10'd4;
  assign hit_irq_mask = word_index == 10'd5;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      hit_counter[k] = word_index == 10'(6 + k);
    end
  end

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      hit_coeff[n] = word_index == 10'(16 + n);
    end
  end

  assign hit_config = hit_window_length | hit_presum_count | hit_peak_control | (|hit_coeff);
  assign hit_any = hit_control | hit_config | hit_status | hit_flags | hit_irq_mask | (|hit_counter);

  // Judge the access in its setup cycle
  // The write data and the lock it meets in the access cycle are both known here, so PSLVERR and the
  // read data leave from registers and the gate requests reach their enable registers in time.
  assign window_length_legal = (apb_pwdata >= 32'd16) && (apb_pwdata <= 32'd256);
  assign presum_count_legal = (apb_pwdata == 32'd8) || (apb_pwdata == 32'd16);
  assign value_illegal = (hit_window_length & !window_length_legal) | (hit_presum_count & !presum_count_legal);
  assign refused = !hit_any | (apb_pwrite & (hit_status | value_illegal | (hit_config & !config_open_next)));

  assign write_setup = setup & apb_pwrite & !refused;
  assign config_request = write_setup & hit_config;
  assign request_window_length = config_request & hit_window_length;
  assign request_irq_mask = write_setup & hit_irq_mask;
  assign request_coeff = {16{config_request}} & hit_coeff;

  // Write at the end of the access cycle
  assign write_access = access & write_allowed_q;
  assign write_control = write_access & hit_control;
  assign write_presum_count = write_access & hit_presum_count;
  assign write_peak_control = write_access & hit_peak_control;
  assign write_flags = write_access & hit_flags;
  assign write_counter = {6{write_access}} & hit_counter;

  // Register the response
  // PREADY stays low for one edge after the reset is released, which
  // gives a transfer that started in reset its setup-like cycle.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      pslverr_q <= 1'b0;
      write_allowed_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      pslverr_q <= setup & refused;
      write_allowed_q <= write_setup;
    end
  end

  // Clock the read data only while a transfer is selected or the data has still to return to zero
  assign read_enable = apb_psel | (|read_data_q);

  dph_clock_gate_direct u_gate_read_data (
    .clk       (pclk),
    .enable    (read_enable),
    .test_mode (test_mode),
    .gated_clk (clk_read_data)
  );

  always_ff @(posedge clk_read_data or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= 32'd0;
    end else begin
      read_data_q <= (setup & !apb_pwrite) ? read_next : 32'd0;
    end
  end

  assign apb_prdata = read_data_q;
  assign apb_pslverr = pslverr_q;
  assign apb_pready = ready_q;

  // Select the value held in the access cycle
  always_comb begin
    read_next = 32'd0;
    case (word_index)
      10'd0: read_next[0] = enable_q;
      10'd1: read_next[8:0] = window_length_q;
      10'd2: read_next[4:3] = {presum_16_q, !presum_16_q};
      10'd3: read_next[1:0] = {config_open_next, core_active_sync};
      10'd4: read_next[5:0] = flags_next;
      10'd5: read_next[5:0] = irq_mask_q;
      10'd6: read_next[15:0] = counter_next[0];
      10'd7: read_next[15:0] = counter_next[1];
      10'd8: read_next[15:0] = counter_next[2];
      10'd9: read_next[15:0] = counter_next[3];
      10'd10: read_next[15:0] = counter_next[4];
      10'd11: read_next[15:0] = counter_next[5];
      10'd12: read_next[0] = dc_exclude_q;
      default: read_next[15:0] = (|hit_coeff) ? coeff_values[16*word_index[3:0] +: 16] : 16'd0;
    endcase
  end

  // Hold the one-bit controls on the free-running clock
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      presum_16_q <= 1'b1;
      dc_exclude_q <= 1'b0;
    end else begin
      if (write_control) begin
        enable_q <= apb_pwdata[0];
      end
      if (write_presum_count) begin
        presum_16_q <= apb_pwdata[4];
      end
      if (write_peak_control) begin
        dc_exclude_q <= apb_pwdata[0];
      end
    end
  end

  // Open the configuration once the core is seen idle after a CONTROL write
  assign config_open_next = !write_control & !enable_q & (config_open_q | !core_active_q);

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      config_open_q <= 1'b1;
      core_active_q <= 1'b0;
    end else begin
      config_open_q <= config_open_next;
      core_active_q <= core_active_sync;
    end
  end

  dph_sync_bit #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_core_active (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_active),
    .q     (core_active_sync)
  );

  // Gate the window length
  dph_clock_gate u_gate_window_length (
    .clk       (pclk),
    .rst_n     (rst_n),
    .request   (request_window_length),
    .test_mode (test_mode),
    .gated_clk (clk_window_length)
  );

  always_ff @(posedge clk_window_length or negedge rst_n) begin
    if (!rst_n) begin
      window_length_q <= 9'd256;
    end else begin
      window_length_q <= apb_pwdata[8:0];
    end
  end

  // Gate the interrupt mask
  dph_clock_gate u_gate_irq_mask (
    .clk       (pclk),
    .rst_n     (rst_n),
    .request   (request_irq_mask),
    .test_mode (test_mode),
    .gated_clk (clk_irq_mask)
  );

  always_ff @(posedge clk_irq_mask or negedge rst_n) begin
    if (!rst_n) begin
      irq_mask_q <= 6'd0;
    end else begin
      irq_mask_q <= apb_pwdata[5:0];
    end
  end

  // Gate each coefficient
  for (genvar n = 0; n < 16; n++) begin : gen_coeff
    logic        clk_coeff;
    logic [15:0] coeff_q;

    dph_clock_gate u_gate_coeff (
      .clk       (pclk),
      .rst_n     (rst_n),
      .request   (request_coeff[n]),
      .test_mode (test_mode),
      .gated_clk (clk_coeff)
    );

    always_ff @(posedge clk_coeff or negedge rst_n) begin
      if (!rst_n) begin
        coeff_q <= 16'hFFFF;
      end else begin
        coeff_q <= apb_pwdata[15:0];
      end
    end

    assign coeff_values[16*n +: 16] = coeff_q;
  end

  assign enable = enable_q;
  assign window_length = window_length_q;
  assign presum_16 = presum_16_q;
  assign dc_exclude = dc_exclude_q;

  // Wait two edges after reset for the synchronisers to show their inputs
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign settled = settle_q[1];

  // Take the event counts on the synchronised request
  // A request already high when the synchronisers settle may have been counted before presetn, so it is
  // acknowledged without being counted.
  dph_sync_bit #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_event_request (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (event_request),
    .q     (event_request_sync)
  );

  assign event_take = settled & event_request_sync & !event_acknowledge_q & event_armed_q;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      event_armed_q <= 1'b0;
      event_acknowledge_q <= 1'b0;
      event_add_q <= 1'b0;
    end else begin
      if (settled & !event_request_sync) begin
        event_armed_q <= 1'b1;
      end
      if (settled & event_request_sync) begin
        event_acknowledge_q <= 1'b1;
      end else if (!event_request_sync) begin
        event_acknowledge_q <= 1'b0;
      end
      event_add_q <= event_take;
    end
  end

  // Clock the counts only at a take
  dph_clock_gate_direct u_gate_event_counts (
    .clk       (pclk),
    .enable    (event_take),
    .test_mode (test_mode),
    .gated_clk (clk_event_counts)
  );

  // Capture the counts before adding them
  // A reset of clk_core can clear the counts while they are sampled, and a captured bit then resolves to
  // its old value or zero, so a sum can only fall short. The register keeps its own enable, since test_mode
  // opens the gate at every edge.
  always_ff @(posedge clk_event_counts) begin
    if (event_take) begin
      event_counts_q <= event_counts;
    end
  end

  assign event_acknowledge = event_acknowledge_q;

  // Take the abandoned-frame event from the stream side
  dph_sync_bit #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_abandon_request (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (abandon_request),
    .q     (abandon_request_sync)
  );

  assign abandon_take = settled & abandon_request_sync & !abandon_acknowledge_q & abandon_armed_q;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      abandon_armed_q <= 1'b0;
      abandon_acknowledge_q <= 1'b0;
      abandon_add_q <= 1'b0;
    end else begin
      if (settled & !abandon_request_sync) begin
        abandon_armed_q <= 1'b1;
      end
      if (settled & abandon_request_sync) begin
        abandon_acknowledge_q <= 1'b1;
      end else if (!abandon_request_sync) begin
        abandon_acknowledge_q <= 1'b0;
      end
      abandon_add_q <= abandon_take;
    end
  end

  assign abandon_acknowledge = abandon_acknowledge_q;

  // Form the increments
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      increment[k] = event_add_q ? {1'b0, event_counts_q[8*k +: 8]} : 9'd0;
      if (k == 4) begin
        increment[k] = increment[k] + {8'd0, abandon_add_q};
      end
    end
  end

  // Update the flags, an event winning over a clear
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      flags_set[k] = increment[k] != 9'd0;
    end
  end

  assign flags_next = (flags_q & ~({6{write_flags}} & apb_pwdata[5:0])) | flags_set;

  // Update the counters, keeping the events of a clearing cycle
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      counter_base[k] = write_counter[k] ? 16'd0 : counter_q[k];
      counter_sum[k] = {1'b0, counter_base[k]} + {8'd0, increment[k]};
      counter_next[k] = counter_sum[k][16] ? 16'hFFFF : counter_sum[k][15:0];
    end
  end

  // Gate the flags and each counter, which change only on an event's sum or a write to them. The request comes one
  // edge ahead: the event is taken the edge before its sum is added, and a write is judged in its setup cycle.
  assign request_flags = event_take | abandon_take | (write_setup & hit_flags);

  dph_clock_gate u_gate_flags (
    .clk       (pclk),
    .rst_n     (rst_n),
    .request   (request_flags),
    .test_mode (test_mode),
    .gated_clk (clk_flags)
  );

  always_ff @(posedge clk_flags or negedge rst_n) begin
    if (!rst_n) begin
      flags_q <= 6'd0;
    end else begin
      flags_q <= flags_next;
    end
  end

  for (genvar k = 0; k < 6; k++) begin : gen_counter
    logic clk_counter;

    assign request_counter[k] = event_take | (k == 4 ? abandon_take : 1'b0) | (write_setup & hit_counter[k]);

    dph_clock_gate u_gate_counter (
      .clk       (pclk),
      .rst_n     (rst_n),
      .request   (request_counter[k]),
      .test_mode (test_mode),
      .gated_clk (clk_counter)
    );

    always_ff @(posedge clk_counter or negedge rst_n) begin
      if (!rst_n) begin
        counter_q[k] <= 16'd0;
      end else begin
        counter_q[k] <= counter_next[k];
      end
    end
  end

  // Raise the interrupt from a register on the free-running clock, since the flags and the mask change under
  // different gates and their combined term can glitch. The register has no reset of its own: the AND with the
  // domain's reset holds irq low in reset, while the register takes zeros.
  always_ff @(posedge pclk) begin
    irq_q <= |(flags_q & irq_mask_q);
  end

  assign irq = irq_q & rst_n;

  // Check the bus and the gate requests
  assign in_reset = !rst_n;

  assert property (@(posedge pclk) disable iff (in_reset) access |-> $past(setup))
    else $error("APB access without a setup cycle");

  // A request made while presetn is low reaches no enable register, so it is left out.
  assert property (@(posedge pclk) disable iff (in_reset)
                   $past(request_window_length) && !$past(in_reset) |-> write_access & hit_window_length)
    else $error("WINDOW_LENGTH gate opened without its write");

  assert property (@(posedge pclk) disable iff (in_reset) !u_gate_flags.enable_q && !test_mode |-> flags_next == flags_q)
    else $error("FLAGS would change with its gate closed");

  for (genvar k = 0; k < 6; k++) begin : gen_counter_check
    assert property (@(posedge pclk) disable iff (in_reset)
                     !gen_counter[k].u_gate_counter.enable_q && !test_mode |-> counter_next[k] == counter_q[k])
      else $error("a counter would change with its gate closed");
  end

endmodule

// Core enable, configuration load and event transfer

module dph_core_control (
  input  logic        clk,
  input  logic        clk_trunk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        fab_reset_n,
  input  logic        sequencer_busy,
  input  logic        sequencer_partial,
  input  logic        drain_busy,
  input  logic        column_pending,
  input  logic        window_busy,
  input  logic        fft_busy_a,
  input  logic        fft_busy_b,
  input  logic        peak_busy,
  input  logic        fifo_store_busy,
  input  logic        fifo_not_empty,
  input  logic        fifo_write_ready,
  input  logic        fab_reset_seen,
  output logic        run_enable,
  output logic        config_load,
  output logic        sequence_clear,
  output logic        presum_request,
  output logic        window_request,
  output logic        trunk_request,
  output logic        core_active,
  input  logic        events_pending,
  input  logic [1:0]  invalid_count,
  input  logic [1:0]  ignored_count,
  output logic        event_collect,
  input  logic        overrun_event,
  input  logic        dropped_event,
  input  logic        abandoned_event,
  input  logic        done_event,
  output logic        event_request,
  output logic [47:0] event_counts,
  input  logic        event_acknowledge
);

  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_OPEN = 3'd1;
  localparam logic [2:0] STEP_COPY = 3'd2;
  localparam logic [2:0] STEP_COEFF = 3'd3;
  localparam logic [2:0] STEP_CLEAR_OPEN = 3'd4;
  localparam logic [2:0] STEP_CLEAR = 3'd5;
  localparam logic [2:0] STEP_SETTLE = 3'd6;

  // Edges after the last load edge at which the synchronised enable must
  // stay high before the run enable rises
  localparam logic [1:0] SETTLE_LAST = 2'd3;

  logic        enable_sync;
  logic        fab_reset_sync_n;
  logic [2:0]  step_q;
  logic [1:0]  settle_q;
  logic        run_enable_q;
  logic        core_active_q;
  logic        collect_q;
  logic [7:0]  count_q [6];
  logic        request_q;
  logic [47:0] counts_q;

  logic        acknowledge_sync;
  logic        core_idle;
  logic        loading;
  logic        counts_pending;
  logic        transfer_start;
  logic [1:0]  increment [6];
  logic [8:0]  count_sum [6];

  // Synchronise the enable and the stream reset
  dph_sync_bit u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enable),
    .q     (enable_sync)
  );

  dph_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_fab_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fab_reset_n),
    .q     (fab_reset_sync_n)
  );

  // Judge the core idle
  assign core_idle = ~sequencer_busy & ~sequencer_partial & ~drain_busy & ~window_busy & ~fft_busy_a & ~fft_busy_b & ~peak_busy;

  // Step through the load and the clear
  // The load opens the trunk, then the presum and window gates, and
  // writes the copies at two edges. A presetn that reaches a copy during
  // its capture clears ENABLE with it, and the cleared ENABLE reaches the
  // synchronised enable by the third edge after the last load edge, so the
  // run enable rises at the fourth only if the synchronised enable stayed high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= STEP_IDLE;
      settle_q <= 2'd0;
      run_enable_q <= 1'b0;
    end else begin
      case (step_q)
        STEP_IDLE: begin
          if (!enable_sync) begin
            run_enable_q <= 1'b0;
          end
          if (!run_enable_q && !sequencer_busy && sequencer_partial) begin
            step_q <= STEP_CLEAR_OPEN;
          end else if (enable_sync && !run_enable_q && core_idle) begin
            step_q <= STEP_OPEN;
          end
        end
        STEP_OPEN: begin
          step_q <= STEP_COPY;
        end
        STEP_COPY: begin
          step_q <= STEP_COEFF;
        end
        STEP_COEFF: begin
          settle_q <= 2'd0;
          step_q <= STEP_SETTLE;
        end
        STEP_SETTLE: begin
          settle_q <= settle_q + 2'd1;
          if (!enable_sync) begin
            step_q <= STEP_IDLE;
          end else if (settle_q == SETTLE_LAST) begin
            run_enable_q <= 1'b1;
            step_q <= STEP_IDLE;
          end
        end
        STEP_CLEAR_OPEN: begin
          step_q <= STEP_CLEAR;
        end
        default: begin
          step_q <= STEP_IDLE;
        end
      endcase
    end
  end

  assign loading = (step_q == STEP_OPEN) | (step_q == STEP_COPY) | (step_q == STEP_COEFF);
  assign run_enable = run_enable_q;
  assign config_load = (step_q == STEP_COPY) | (step_q == STEP_COEFF);
  assign sequence_clear = step_q == STEP_CLEAR;
  assign presum_request = (step_q == STEP_OPEN) | (step_q == STEP_COPY) | (step_q == STEP_CLEAR_OPEN);
  assign window_request = (step_q == STEP_COPY) | (step_q == STEP_COEFF);

  // Flag the core active
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_active_q <= 1'b0;
    end else begin
      core_active_q <= run_enable_q | (step_q != STEP_IDLE) | ~core_idle;
    end
  end

  assign core_active = core_active_q;

  // Collect the presum counts at an edge that both gates pass
  // Both gates are requested while counts are pending, so the edge after
  // the one that sets collect_q reaches the presum and the trunk alike.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_q <= 1'b0;
    end else begin
      collect_q <= events_pending;
    end
  end

  assign event_collect = collect_q;

  // Accumulate the events on the trunk
  assign increment[0] = {1'b0, overrun_event};
  assign increment[1] = collect_q ? invalid_count : 2'd0;
  assign increment[2] = collect_q ? ignored_count : 2'd0;
  assign increment[3] = {1'b0, dropped_event};
  assign increment[4] = {1'b0, abandoned_event};
  assign increment[5] = {1'b0, done_event};

  // Start from acknowledge high, so that after rst_core_n alone no new
  // request leaves before the old acknowledge is seen low.
  dph_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk_trunk),
    .rst_n (rst_n),
    .d     (event_acknowledge),
    .q     (acknowledge_sync)
  );

  always_comb begin
    counts_pending = 1'b0;
    for (int e = 0; e < 6; e++) begin
      counts_pending = counts_pending | (count_q[e] != 8'd0);
    end
  end

  assign transfer_start = ~request_q & ~acknowledge_sync & counts_pending;

  always_comb begin
    for (int e = 0; e < 6; e++) begin
      if (transfer_start) begin
        count_sum[e] = {7'd0, increment[e]};
      end else begin
        count_sum[e] = {1'b0, count_q[e]} + {7'd0, increment[e]};
      end
    end
  end

  always_ff @(posedge clk_trunk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 6; e++) begin
        count_q[e] <= 8'd0;
      end
    end else begin
      for (int e = 0; e < 6; e++) begin
        if (count_sum[e][8]) begin
          count_q[e] <= 8'hFF;
        end else begin
          count_q[e] <= count_sum[e][7:0];
        end
      end
    end
  end

  // Hand the counts to the register file, four-phase
  always_ff @(posedge clk_trunk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (transfer_start) begin
      request_q <= 1'b1;
    end else if (request_q && acknowledge_sync) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_trunk) begin
    if (transfer_start) begin
      counts_q <= {count_q[5], count_q[4], count_q[3], count_q[2], count_q[1], count_q[0]};
    end
  end

  assign event_request = request_q;
  assign event_counts = counts_q;

  // Request the trunk for every pending task east of the presum
  assign trunk_request = column_pending | drain_busy | window_busy | fft_busy_a | fft_busy_b | peak_busy
                       | fifo_store_busy | fifo_not_empty | ~fifo_write_ready | fab_reset_seen | ~fab_reset_sync_n
                       | loading | events_pending | counts_pending | request_q | acknowledge_sync;

endmodule

// Result FIFO

module dph_result_fifo (
  input  logic        clk_core,
  input  logic        clk_store,
  input  logic        rst_core_n,
  input  logic        write_valid,
  input  logic [65:0] write_data,
  output logic [4:0]  write_free,
  output logic        write_ready,
  output logic        fab_reset_seen,
  output logic        not_empty,
  input  logic        clk_fab,
  input  logic        clk_fab_gated,
  input  logic        rst_fab_n,
  output logic        fab_request,
  output logic [63:0] axis_tdata,
  output logic        axis_tvalid,
  input  logic        axis_tready,
  output logic        axis_tlast,
  output logic        axis_tuser,
  output logic        abandon_request,
  input  logic        abandon_acknowledge
);

  function automatic logic [4:0] binary_to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [65:0] storage [16];

  logic        core_alive_q;
  logic        fab_active_sync;
  logic        fab_reset_caught_q;
  logic        write_open_q;
  logic        write_open_next;
  logic        write_enable;
  logic [4:0]  write_binary_q;
  logic [4:0]  write_binary_next;
  logic [4:0]  write_gray_q;
  logic [4:0]  read_gray_sync;
  logic [4:0]  read_gray_seen_q;
  logic [4:0]  read_binary_seen;
  logic [4:0]  write_used_next;
  logic [4:0]  write_free_q;

  logic        core_alive_sync;
  logic        fab_active_q;
  logic        fab_active_next;
  logic        read_open;
  logic [4:0]  write_gray_sync;
  logic [4:0]  write_gray_seen_q;
  logic [4:0]  read_binary_q;
  logic [4:0]  read_binary_after;
  logic [4:0]  read_gray_q;
  logic [4:0]  read_gray_after;
  logic        beat_waiting;
  logic        output_free;
  logic        load;
  logic [65:0] read_word;
  logic        frame_open_q;
  logic        fill_q;
  logic        frame_cut;
  logic        abandon_pending_q;
  logic        abandon_request_q;
  logic        abandon_acknowledge_sync;
  logic        abandon_raise;
  logic        core_in_reset;
  logic        fab_in_reset;

  // clk_core side

  // Mark the end of the core reset for the stream side
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_alive_q <= 1'b0;
    end else begin
      core_alive_q <= 1'b1;
    end
  end

  // Synchronise the stream side's state and read pointer
  // The pointer takes one more register than the state, so that a pointer cleared by a reset is never
  // seen before that reset.
  dph_sync_bit #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_fab_active (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (fab_active_q),
    .q     (fab_active_sync)
  );

  dph_sync_bit #(
    .WIDTH       (5),
    .RESET_VALUE (1'b1)
  ) u_sync_read_pointer (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (read_gray_q),
    .q     (read_gray_sync)
  );

  assign fab_reset_seen = !fab_active_sync;
  assign read_binary_seen = gray_to_binary(read_gray_seen_q);

  // Open the write side once the stream side has been seen in reset and out of it
  // The synchroniser resets to the active state, so only a real observation of the stream side in reset
  // counts after a core reset.
  assign write_open_next = fab_active_sync & (write_open_q | (fab_reset_caught_q & (read_gray_seen_q == 5'd0)));
  assign write_enable = write_valid & write_open_q & fab_active_sync;
  assign write_binary_next = write_open_next ? write_binary_q + {4'd0, write_enable} : 5'd0;
  assign write_used_next = write_binary_next - read_binary_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_gray_seen_q <= 5'b11111;
      fab_reset_caught_q <= 1'b0;
      write_open_q <= 1'b0;
      write_binary_q <= 5'd0;
      write_gray_q <= 5'd0;
      write_free_q <= 5'd0;
    end else begin
      read_gray_seen_q <= read_gray_sync;
      fab_reset_caught_q <= fab_reset_caught_q | !fab_active_sync;
      write_open_q <= write_open_next;
      write_binary_q <= write_binary_next;
      write_gray_q <= binary_to_gray(write_binary_next);
      write_free_q <= write_open_next ? 5'd16 - write_used_next : 5'd0;
    end
  end

  assign write_free = write_free_q;
  assign write_ready = write_open_q;
  assign not_empty = write_gray_q != read_gray_seen_q;

  // Store the result
  always_ff @(posedge clk_store) begin
    if (write_enable) begin
      storage[write_binary_q[3:0]] <= write_data;
    end
  end

  // clk_fab side

  // Synchronise the core side's state and write pointer
  dph_sync_bit #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_core_alive (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (core_alive_q),
    .q     (core_alive_sync)
  );

  dph_sync_bit #(
    .WIDTH       (5),
    .RESET_VALUE (1'b1)
  ) u_sync_write_pointer (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (write_gray_q),
    .q     (write_gray_sync)
  );

  // Leave the reset once the core is seen released with its write pointer at zero
  assign fab_active_next = core_alive_sync & (fab_active_q | ((write_gray_seen_q == 5'd0) & (read_binary_q == 5'd0) & !frame_open_q));

  // Decide the next beat
  assign read_open = fab_active_q & core_alive_sync;
  assign beat_waiting = write_gray_seen_q != read_gray_q;
  assign output_free = !axis_tvalid | axis_tready;
  assign load = read_open & beat_waiting & output_free;
  assign read_word = storage[read_binary_q[3:0]];
  assign read_binary_after = load ? read_binary_q + 5'd1 : read_binary_q;
  assign read_gray_after = binary_to_gray(read_binary_after);

  // Note a frame cut short by the core reset
  // A frame is cut if a beat without its last flag has gone to the output, or if beats were left in the
  // FIFO at the cycle before the reset was seen, when the synchronised write pointer was still whole.
  assign frame_cut = fab_active_q & !core_alive_sync & (frame_open_q | fill_q);

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      write_gray_seen_q <= 5'b11111;
      fab_active_q <= 1'b0;
      fill_q <= 1'b0;
    end else begin
      write_gray_seen_q <= write_gray_sync;
      fab_active_q <= fab_active_next;
      fill_q <= write_gray_seen_q != read_gray_after;
    end
  end

  // Request the read-side clock
  // The gate passes the edge after next, so the request looks one pointer stage ahead.
  assign fab_request = axis_tvalid | beat_waiting | (write_gray_sync != read_gray_q) | (!fab_active_q & ((read_binary_q != 5'd0) | frame_open_q));

  // Advance the read pointer, or clear it while the side is in reset
  always_ff @(posedge clk_fab_gated or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      read_binary_q <= 5'd0;
      read_gray_q <= 5'd0;
      frame_open_q <= 1'b0;
      axis_tvalid <= 1'b0;
      axis_tuser <= 1'b0;
      axis_tlast <= 1'b0;
    end else begin
      if (!fab_active_q) begin
        read_binary_q <= 5'd0;
        read_gray_q <= 5'd0;
        frame_open_q <= 1'b0;
      end else if (load) begin
        read_binary_q <= read_binary_after;
        read_gray_q <= read_gray_after;
        frame_open_q <= !read_word[64];
      end
      if (load) begin
        axis_tvalid <= 1'b1;
      end else if (axis_tready) begin
        axis_tvalid <= 1'b0;
      end
      if (load) begin
        axis_tuser <= read_word[65];
        axis_tlast <= read_word[64];
      end
    end
  end

  // Register the beat data
  always_ff @(posedge clk_fab_gated) begin
    if (load) begin
      axis_tdata <= read_word[63:0];
    end
  end

  // Send the abandoned-frame event
  dph_sync_bit #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_abandon_acknowledge (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (abandon_acknowledge),
    .q     (abandon_acknowledge_sync)
  );

  assign abandon_raise = abandon_pending_q & !abandon_request_q & !abandon_acknowledge_sync;

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      abandon_pending_q <= 1'b0;
      abandon_request_q <= 1'b0;
    end else begin
      if (frame_cut) begin
        abandon_pending_q <= 1'b1;
      end else if (abandon_raise) begin
        abandon_pending_q <= 1'b0;
      end
      if (abandon_raise) begin
        abandon_request_q <= 1'b1;
      end else if (abandon_acknowledge_sync) begin
        abandon_request_q <= 1'b0;
      end
    end
  end

  assign abandon_request = abandon_request_q;

  // Check the stream and the pointers
  assign core_in_reset = !rst_core_n;
  assign fab_in_reset = !rst_fab_n;

  assert property (@(posedge clk_fab) disable iff (fab_in_reset) axis_tvalid & !axis_tready |=> axis_tvalid)
    else $error("axis_tvalid dropped before axis_tready");

  assert property (@(posedge clk_fab) disable iff (fab_in_reset) axis_tvalid & !axis_tready |=> $stable({axis_tuser, axis_tlast, axis_tdata}))
    else $error("stream beat changed while held");

  assert property (@(posedge clk_fab) disable iff (fab_in_reset) axis_tvalid | load |-> $past(fab_request))
    else $error("read side needed a gated edge that was not requested");

  assert property (@(posedge clk_fab) disable iff (fab_in_reset) read_open |-> gray_to_binary(write_gray_seen_q) - read_binary_q <= 5'd16)
    else $error("read side sees more than 16 beats");

  assert property (@(posedge clk_core) disable iff (core_in_reset) write_open_q & fab_active_sync |-> write_binary_q - read_binary_seen <= 5'd16)
    else $error("write side sees more than 16 beats");

  assert property (@(posedge clk_core) disable iff (core_in_reset) write_enable |-> write_binary_q - read_binary_seen < 5'd16)
    else $error("write into a full FIFO");

  assert property (@(posedge clk_core) disable iff (core_in_reset) write_gray_q == binary_to_gray(write_binary_q))
    else $error("write pointer copies disagree");

endmodule

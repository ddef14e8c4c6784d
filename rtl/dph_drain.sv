// Frame queue, drain and result assembly

module dph_drain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  window_length,
  input  logic        column_valid,
  input  logic [3:0]  column_number,
  input  logic [7:0]  column_bin,
  output logic        read_valid,
  output logic [2:0]  read_bank,
  output logic [8:0]  read_address,
  output logic [7:0]  bank_read_request,
  output logic        window_lead,
  output logic        window_valid,
  output logic        window_first,
  input  logic        result_valid,
  input  logic [55:0] result_data,
  input  logic [4:0]  write_free,
  input  logic        write_ready,
  input  logic        fab_reset_seen,
  output logic        fifo_write_valid,
  output logic [65:0] fifo_write_data,
  output logic        overrun_event,
  output logic        dropped_event,
  output logic        abandoned_event,
  output logic        done_event,
  output logic        busy
);

  localparam int TAGS = 8;

  logic        mirror_valid_q;
  logic [3:0]  mirror_column_q;
  logic [7:0]  mirror_bin_q;
  logic [1:0]  queue_count_q;
  logic [1:0]  head_id_q;
  logic [1:0]  wait_id_q;
  logic [1:0]  next_id_q;
  logic [3:0]  damage_q;
  logic [11:0] read_done_q;
  logic [8:0]  next_bin_q;
  logic        bin_active_q;
  logic [7:0]  active_bin_q;
  logic [3:0]  slot_q;
  logic        command_valid_q;
  logic [2:0]  command_bank_q;
  logic [8:0]  command_address_q;
  logic        command_first_q;
  logic        command_last_q;
  logic        port_valid_q;
  logic [2:0]  port_bank_q;
  logic        port_first_q;
  logic        port_last_q;
  logic        capture_valid_q;
  logic [2:0]  capture_bank_q;
  logic        capture_first_q;
  logic        chain_valid_q;
  logic        chain_first_q;
  logic [7:0]  tag_bin_q [TAGS];
  logic        tag_last_q [TAGS];
  logic [1:0]  tag_id_q [TAGS];
  logic [2:0]  tag_write_q;
  logic [2:0]  tag_read_q;
  logic [3:0]  tag_count_q;
  logic        write_valid_q;
  logic        write_last_q;
  logic [1:0]  write_id_q;
  logic [7:0]  write_bin_q;
  logic [55:0] write_result_q;
  logic        written_q;
  logic        abandon_q;

  logic [11:0] mirror_index;
  logic        frame_complete;
  logic        holding;
  logic        waiting;
  logic        overrun;
  logic [1:0]  damage_id;
  logic        head_read;
  logic        head_started;
  logic        head_issued;
  logic        abandon_pop;
  logic        head_leave;
  logic [1:0]  count_next;
  logic [1:0]  head_next;
  logic [1:0]  wait_next;
  logic        dropped;
  logic [1:0]  complete_id;
  logic [4:0]  in_flight;
  logic        room;
  logic        start;
  logic        push;
  logic        pop;
  logic        delivering;
  logic        write_user;

  // Mirror the column bus in step with the bank write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_valid_q <= 1'b0;
    end else begin
      mirror_valid_q <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    mirror_column_q <= column_number;
    mirror_bin_q <= column_bin;
  end

  assign mirror_index = {mirror_bin_q, mirror_column_q};
  assign frame_complete = mirror_valid_q & (mirror_column_q == 4'hF) & (({1'b0, mirror_bin_q} + 9'd1) == window_length);

  // Judge the write reaching port 0 against the reads reaching port 1
  // A read in this cycle of the same slot counts as unread, so the test
  // includes equality.
  assign holding = queue_count_q != 2'd0;
  assign waiting = queue_count_q == 2'd2;
  assign overrun = mirror_valid_q & (waiting | (holding & (mirror_index >= read_done_q)));
  assign damage_id = waiting ? wait_id_q : head_id_q;

  // Release the head after its last read or on abandon
  assign head_started = next_bin_q != 9'd0;
  assign head_issued = next_bin_q == window_length;
  assign head_read = port_valid_q & port_last_q;
  assign abandon_pop = abandon_q & holding & head_started & ~bin_active_q & ~command_valid_q & ~port_valid_q;
  assign head_leave = head_read | abandon_pop;

  // Queue a completed frame, replacing the waiting one when full
  always_comb begin
    count_next = queue_count_q;
    head_next = head_id_q;
    wait_next = wait_id_q;
    dropped = 1'b0;
    if (head_leave) begin
      count_next = queue_count_q - 2'd1;
      head_next = wait_id_q;
    end
    if (frame_complete) begin
      if (count_next == 2'd0) begin
        head_next = next_id_q;
        count_next = 2'd1;
      end else if (count_next == 2'd1) begin
        wait_next = next_id_q;
        count_next = 2'd2;
      end else begin
        dropped = 1'b1;
      end
    end
  end

  // Give a replacing frame the dropped frame's identity
  // A fresh identity at every completion would wrap onto the head during a
  // long stall and clear its damage bit.
  assign complete_id = dropped ? wait_id_q : next_id_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= 2'd0;
      head_id_q <= 2'd0;
      wait_id_q <= 2'd0;
      next_id_q <= 2'd0;
      damage_q <= 4'd0;
    end else begin
      queue_count_q <= count_next;
      head_id_q <= head_next;
      wait_id_q <= wait_next;
      if (frame_complete && !dropped) begin
        next_id_q <= next_id_q + 2'd1;
      end
      for (int f = 0; f < 4; f++) begin
        if (frame_complete && (complete_id == 2'(f))) begin
          damage_q[f] <= 1'b0;
        end else if (overrun && (damage_id == 2'(f))) begin
          damage_q[f] <= 1'b1;
        end
      end
    end
  end

  // Count the head's reads that have reached port 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_q <= 12'd0;
    end else if (head_leave) begin
      read_done_q <= 12'd0;
    end else if (port_valid_q) begin
      read_done_q <= read_done_q + 12'd1;
    end
  end

  // Start a bin when the FIFO has room for it and every bin in flight
  // The last two FIFO writes still count as in flight, so that a free
  // count registered after the write can never be taken twice.
  assign in_flight = {1'b0, tag_count_q} + {4'd0, write_valid_q} + {4'd0, written_q};
  assign room = write_ready & (write_free > in_flight);
  assign start = ~abandon_q & ~fab_reset_seen & holding & ~head_issued & room
               & (tag_count_q != 4'(TAGS)) & (~bin_active_q | (slot_q == 4'hF));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bin_q <= 9'd0;
      bin_active_q <= 1'b0;
      slot_q <= 4'd0;
    end else begin
      if (head_leave) begin
        next_bin_q <= 9'd0;
      end else if (start) begin
        next_bin_q <= next_bin_q + 9'd1;
      end
      if (start) begin
        bin_active_q <= 1'b1;
        slot_q <= 4'd0;
      end else if (bin_active_q) begin
        slot_q <= slot_q + 4'd1;
        if (slot_q == 4'hF) begin
          bin_active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_bin_q <= next_bin_q[7:0];
    end
  end

  // Issue banks 0, 0, 1, 1 to 7, 7 for each bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
      port_valid_q <= 1'b0;
      capture_valid_q <= 1'b0;
      chain_valid_q <= 1'b0;
    end else begin
      command_valid_q <= bin_active_q;
      port_valid_q <= command_valid_q;
      capture_valid_q <= port_valid_q;
      chain_valid_q <= capture_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    command_bank_q <= slot_q[3:1];
    command_address_q <= {slot_q[0], active_bin_q};
    command_first_q <= slot_q == 4'd0;
    command_last_q <= (slot_q == 4'hF) & (({1'b0, active_bin_q} + 9'd1) == window_length);
    port_bank_q <= command_bank_q;
    port_first_q <= command_first_q;
    port_last_q <= command_last_q;
    capture_bank_q <= port_bank_q;
    capture_first_q <= port_first_q;
    chain_first_q <= capture_first_q;
  end

  assign read_valid = command_valid_q;
  assign read_bank = command_bank_q;
  assign read_address = command_address_q;

  // Request each bank from the slot decode to its chain select clearing
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bank_read_request[k] = (bin_active_q & (slot_q[3:1] == 3'(k)))
                           | (command_valid_q & (command_bank_q == 3'(k)))
                           | (port_valid_q & (port_bank_q == 3'(k)))
                           | (capture_valid_q & (capture_bank_q == 3'(k)));
    end
  end

  // Align the window controls with the read chain
  assign window_lead = capture_valid_q;
  assign window_valid = chain_valid_q;
  assign window_first = chain_first_q;

  // Keep a tag for each bin in flight
  assign push = start;
  assign pop = result_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write_q <= 3'd0;
      tag_read_q <= 3'd0;
      tag_count_q <= 4'd0;
    end else begin
      if (push) begin
        tag_write_q <= tag_write_q + 3'd1;
      end
      if (pop) begin
        tag_read_q <= tag_read_q + 3'd1;
      end
      if (push && !pop) begin
        tag_count_q <= tag_count_q + 4'd1;
      end else if (pop && !push) begin
        tag_count_q <= tag_count_q - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      tag_bin_q[tag_write_q] <= next_bin_q[7:0];
      tag_last_q[tag_write_q] <= (next_bin_q + 9'd1) == window_length;
      tag_id_q[tag_write_q] <= head_id_q;
    end
  end

  // Assemble the beat with its bin, last and damage bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      written_q <= 1'b0;
    end else begin
      write_valid_q <= result_valid & ~abandon_q & ~fab_reset_seen;
      written_q <= write_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      write_last_q <= tag_last_q[tag_read_q];
      write_id_q <= tag_id_q[tag_read_q];
      write_bin_q <= tag_bin_q[tag_read_q];
      write_result_q <= result_data;
    end
  end

  // Mark the beat with the damage as it stands at its write
  assign write_user = damage_q[write_id_q] | (overrun & (damage_id == write_id_q));
  assign fifo_write_valid = write_valid_q;
  assign fifo_write_data = {write_user, write_last_q, write_bin_q, write_result_q};

  // Abandon the frame in delivery when the stream side resets
  assign delivering = head_started | bin_active_q | (tag_count_q != 4'd0) | write_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandon_q <= 1'b0;
    end else if (fab_reset_seen) begin
      abandon_q <= 1'b1;
    end else if (write_ready && (tag_count_q == 4'd0) && !bin_active_q) begin
      abandon_q <= 1'b0;
    end
  end

  // Report the events
  assign overrun_event = overrun;
  assign dropped_event = dropped;
  assign abandoned_event = fab_reset_seen & ~abandon_q & delivering;
  assign done_event = write_valid_q & write_last_q & write_ready & ~fab_reset_seen;

  // A held stream reset alone leaves the drain idle: abandon_q starts no bin,
  // and bins in flight keep it busy while their results are discarded.
  assign busy = mirror_valid_q | holding | bin_active_q | command_valid_q | port_valid_q | capture_valid_q
              | chain_valid_q | (tag_count_q != 4'd0) | write_valid_q | written_q;

  // Check that the reads of a bin follow the bank schedule
  assert property (@(posedge clk) disable iff (!rst_n)
    command_valid_q |-> (command_bank_q == $past(slot_q[3:1])) && (command_address_q[8] == $past(slot_q[0])));

  // Check that no result arrives without its tag
  assert property (@(posedge clk) disable iff (!rst_n)
    result_valid |-> (tag_count_q != 4'd0));

endmodule

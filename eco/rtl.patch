--- a/rtl/dph_peak.sv
+++ b/rtl/dph_peak.sv
@@ -4,6 +4,8 @@
   input  logic        clk,
   input  logic        rst_n,
 
+  input  logic        dc_exclude,
+
   input  logic        fft_lead,
   input  logic        fft_valid,
   input  logic        power_busy,
@@ -102,8 +104,9 @@
     end
   end
 
+  // zero the excluded DC power
   always_ff @(posedge clk) begin
-    sample_power <= in_power;
+    sample_power <= (dc_exclude & in_first) ? 41'd0 : in_power;
   end
 
   // rank by power, then by the lower Doppler index
@@ -128,8 +131,9 @@
     end
   end
 
-  // take the new maximum
-  assign take = (held_index == 4'd0) | (best_from_held ? above_held : above_best);
+  // Take the new maximum. With the DC bin excluded, index 1 (k = 8) is taken whatever its power, so that the
+  // zeroed DC bin can never win a tie.
+  assign take = (held_index == 4'd0) | (dc_exclude & (held_index == 4'd1)) | (best_from_held ? above_held : above_best);
   assign held_doppler = reverse(held_index);
 
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/dph_regs.sv
+++ b/rtl/dph_regs.sv
@@ -18,6 +18,7 @@
   output logic         enable,
   output logic [8:0]   window_length,
   output logic         presum_16,
+  output logic         dc_exclude,
   output logic [255:0] coeff_values,
   input  logic         core_active,
   input  logic         event_request,
@@ -33,6 +34,7 @@
   logic        hit_control;
   logic        hit_window_length;
   logic        hit_presum_count;
+  logic        hit_peak_control;
   logic        hit_status;
   logic        hit_flags;
   logic        hit_irq_mask;
@@ -49,6 +51,7 @@
   logic        write_access;
   logic        write_control;
   logic        write_presum_count;
+  logic        write_peak_control;
   logic        write_flags;
   logic [5:0]  write_counter;
   logic        request_window_length;
@@ -59,6 +62,7 @@
 
   logic        enable_q;
   logic        presum_16_q;
+  logic        dc_exclude_q;
   logic [8:0]  window_length_q;
   logic [5:0]  irq_mask_q;
   logic        config_open_q;
@@ -104,6 +108,7 @@
   assign hit_control = word_index == 10'd0;
   assign hit_window_length = word_index == 10'd1;
   assign hit_presum_count = word_index == 10'd2;
+  assign hit_peak_control = word_index == 10'd12;
   assign hit_status = word_index == 10'd3;
   assign hit_flags = word_index == 10'd4;
   assign hit_irq_mask = word_index == 10'd5;
@@ -120,7 +125,7 @@
     end
   end
 
-  assign hit_config = hit_window_length | hit_presum_count | (|hit_coeff);
+  assign hit_config = hit_window_length | hit_presum_count | hit_peak_control | (|hit_coeff);
   assign hit_any = hit_control | hit_config | hit_status | hit_flags | hit_irq_mask | (|hit_counter);
 
   // Judge the access in its setup cycle
@@ -141,6 +146,7 @@
   assign write_access = access & write_allowed_q;
   assign write_control = write_access & hit_control;
   assign write_presum_count = write_access & hit_presum_count;
+  assign write_peak_control = write_access & hit_peak_control;
   assign write_flags = write_access & hit_flags;
   assign write_counter = {6{write_access}} & hit_counter;
 
@@ -181,6 +187,7 @@
       10'd9: read_next[15:0] = counter_next[3];
       10'd10: read_next[15:0] = counter_next[4];
       10'd11: read_next[15:0] = counter_next[5];
+      10'd12: read_next[0] = dc_exclude_q;
       default: read_next[15:0] = (|hit_coeff) ? coeff_values[16*word_index[3:0] +: 16] : 16'd0;
     endcase
   end
@@ -190,6 +197,7 @@
     if (!rst_n) begin
       enable_q <= 1'b0;
       presum_16_q <= 1'b1;
+      dc_exclude_q <= 1'b0;
     end else begin
       if (write_control) begin
         enable_q <= apb_pwdata[0];
@@ -197,6 +205,9 @@
       if (write_presum_count) begin
         presum_16_q <= apb_pwdata[4];
       end
+      if (write_peak_control) begin
+        dc_exclude_q <= apb_pwdata[0];
+      end
     end
   end
 
@@ -284,6 +295,7 @@
   assign enable = enable_q;
   assign window_length = window_length_q;
   assign presum_16 = presum_16_q;
+  assign dc_exclude = dc_exclude_q;
 
   // Wait two edges after reset for the synchronisers to show their inputs
   always_ff @(posedge pclk or negedge rst_n) begin
--- a/rtl/dph_sequencer.sv
+++ b/rtl/dph_sequencer.sv
@@ -11,6 +11,7 @@
   input  logic       sequence_clear,
   input  logic [8:0] window_length_value,
   input  logic       presum_16_value,
+  input  logic       dc_exclude_value,
   input  logic       event_collect,
   output logic       request,
   output logic       busy,
@@ -21,6 +22,7 @@
   output logic       shot_last,
   output logic [3:0] column,
   output logic [8:0] window_length,
+  output logic       dc_exclude,
   output logic       events_pending,
   output logic [1:0] invalid_count,
   output logic [1:0] ignored_count
@@ -30,6 +32,7 @@
   logic       start_q;
   logic [8:0] length_q;
   logic       presum_16_q;
+  logic       dc_exclude_q;
   logic [3:0] shot_q;
   logic [3:0] column_q;
   logic       bin_valid_q;
@@ -77,9 +80,11 @@
     if (!rst_n) begin
       length_q <= 9'd256;
       presum_16_q <= 1'b1;
+      dc_exclude_q <= 1'b0;
     end else if (config_load) begin
       length_q <= window_length_value;
       presum_16_q <= presum_16_value;
+      dc_exclude_q <= dc_exclude_value;
     end
   end
 
@@ -165,6 +170,7 @@
   assign shot_last = window_last_q;
   assign column = window_column_q;
   assign window_length = length_q;
+  assign dc_exclude = dc_exclude_q;
   assign events_pending = (invalid_count_q != 2'd0) | (ignored_count_q != 2'd0);
   assign invalid_count = invalid_count_q;
   assign ignored_count = ignored_count_q;
--- a/rtl/dph_top.sv
+++ b/rtl/dph_top.sv
@@ -81,6 +81,7 @@
   logic         shot_last;
   logic [3:0]   column;
   logic [8:0]   window_length_copy;
+  logic         dc_exclude_copy;
   logic         events_pending;
   logic [1:0]   invalid_count;
   logic [1:0]   ignored_count;
@@ -149,6 +150,7 @@
   logic         enable;
   logic [8:0]   window_length;
   logic         presum_16;
+  logic         dc_exclude;
   logic [255:0] coeff_values;
   logic         core_active;
   logic         event_request;
@@ -340,6 +342,7 @@
     .sequence_clear      (sequence_clear),
     .window_length_value (window_length),
     .presum_16_value     (presum_16),
+    .dc_exclude_value    (dc_exclude),
     .event_collect       (event_collect),
     .request             (sequencer_request),
     .busy                (sequencer_busy),
@@ -350,6 +353,7 @@
     .shot_last           (shot_last),
     .column              (column),
     .window_length       (window_length_copy),
+    .dc_exclude          (dc_exclude_copy),
     .events_pending      (events_pending),
     .invalid_count       (invalid_count),
     .ignored_count       (ignored_count)
@@ -595,6 +599,7 @@
   dph_peak u_peak (
     .clk          (clk_peak),
     .rst_n        (rst_core_sync_n),
+    .dc_exclude   (dc_exclude_copy),
     .fft_lead     (fft_lead),
     .fft_valid    (fft_valid),
     .power_busy   (power_busy),
@@ -648,6 +653,7 @@
     .enable              (enable),
     .window_length       (window_length),
     .presum_16           (presum_16),
+    .dc_exclude          (dc_exclude),
     .coeff_values        (coeff_values),
     .core_active         (core_active),
     .event_request       (event_request),

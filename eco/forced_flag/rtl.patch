diff -ruN a/rtl/hst_dwell.sv b/rtl/hst_dwell.sv
--- a/rtl/hst_dwell.sv
+++ b/rtl/hst_dwell.sv
@@ -35,6 +35,7 @@
   // release, first hop towards the lanes (D+1)
   output logic                                   release_valid,
   output logic [1:0]                             release_shot,
+  output logic                                   release_forced,  // released with too few confident lanes
 
   // status
   output logic [15:0]                            contention,
@@ -293,16 +294,19 @@
 
   logic       decision_valid;
   logic       decision_release;
+  logic       decision_forced;
   logic [1:0] decision_shot;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       decision_valid <= 1'b0;
       decision_release <= 1'b0;
+      decision_forced <= 1'b0;
       decision_shot <= '0;
     end else begin
       decision_valid <= close;
       decision_release <= release_now;
+      decision_forced <= release_now & ~enough_lanes;
       if (close) begin
         decision_shot <= shot_number;
       end
@@ -316,11 +320,13 @@
       mir_cmd_step <= 1'b0;
       release_valid <= 1'b0;
       release_shot <= '0;
+      release_forced <= 1'b0;
     end else begin
       mir_cmd_valid <= decision_valid;
       mir_cmd_step <= decision_release;
       release_valid <= decision_release;
       release_shot <= decision_shot;
+      release_forced <= decision_forced;
     end
   end
 
diff -ruN a/rtl/hst_point_path.sv b/rtl/hst_point_path.sv
--- a/rtl/hst_point_path.sv
+++ b/rtl/hst_point_path.sv
@@ -18,12 +18,13 @@
 
   // position of the released cell
   input  logic                                release_latch,
+  input  logic                                release_forced,
   input  logic [AZ_BITS-1:0]                  position_az,
   input  logic [EL_BITS-1:0]                  position_el,
 
   // point queue
   output logic                                push_valid,
-  output logic [61:0]                         push_word,     // bit 61: the empty point
+  output logic [62:0]                         push_word,     // bit 62: forced release, bit 61: empty point
   output logic                                push_last,
   input  logic                                queue_read
 );
@@ -56,16 +57,21 @@
   endfunction
 
   // RELEASED POSITION
+  // The forced flag travels with the position through every stage, each stage with a bit of its
+  // own. The next release can latch while the last point of the one before is still in flight.
   logic [AZ_BITS-1:0] released_az;
   logic [EL_BITS-1:0] released_el;
+  logic               released_forced;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       released_az <= '0;
       released_el <= '0;
+      released_forced <= 1'b0;
     end else if (release_latch) begin
       released_az <= position_az;
       released_el <= position_el;
+      released_forced <= release_forced;
     end
   end
 
@@ -126,6 +132,7 @@
   logic [TOTAL_BITS-1:0] capture_total;
   logic [AZ_BITS-1:0]    capture_az;
   logic [EL_BITS-1:0]    capture_el;
+  logic                  capture_forced;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -140,6 +147,7 @@
       capture_total <= '0;
       capture_az <= '0;
       capture_el <= '0;
+      capture_forced <= 1'b0;
     end else begin
       capture_valid <= transfer;
       if (transfer) begin
@@ -153,6 +161,7 @@
         capture_total <= ret_total[turn];
         capture_az <= released_az;
         capture_el <= released_el;
+        capture_forced <= released_forced;
       end
     end
   end
@@ -184,6 +193,7 @@
   logic                           scaled_difference_in;
   logic [AZ_BITS-1:0]             scaled_az;
   logic [EL_BITS-1:0]             scaled_el;
+  logic                           scaled_forced;
 
   assign positive = (capture_bin != '0) | (~capture_frac[8] & (capture_frac[7:0] != '0));
 
@@ -218,6 +228,7 @@
       scaled_difference_in <= 1'b0;
       scaled_az <= '0;
       scaled_el <= '0;
+      scaled_forced <= 1'b0;
     end else begin
       scaled_valid <= capture_valid;
       if (capture_valid) begin
@@ -231,6 +242,7 @@
         scaled_difference_in <= ~floor_low[11];
         scaled_az <= capture_az;
         scaled_el <= capture_el;
+        scaled_forced <= capture_forced;
       end
     end
   end
@@ -261,6 +273,7 @@
   logic [DIFFERENCE_BITS-DIFFERENCE_SPLIT-1:0] product_difference_high;
   logic [AZ_BITS-1:0]             product_az;
   logic [EL_BITS-1:0]             product_el;
+  logic                           product_forced;
 
   assign term[0] = TERM_BITS'(scaled_radius) << 14;
   assign term[1] = TERM_BITS'(scaled_radius) << 11;
@@ -305,6 +318,7 @@
       product_difference_high <= '0;
       product_az <= '0;
       product_el <= '0;
+      product_forced <= 1'b0;
     end else begin
       product_valid <= scaled_valid;
       if (scaled_valid) begin
@@ -318,6 +332,7 @@
         product_difference_high <= difference_high;
         product_az <= scaled_az;
         product_el <= scaled_el;
+        product_forced <= scaled_forced;
       end
     end
   end
@@ -341,6 +356,7 @@
   logic [INTENSITY_BITS-1:0]      resolved_intensity;
   logic [AZ_BITS-1:0]             resolved_az;
   logic [EL_BITS-1:0]             resolved_el;
+  logic                           resolved_forced;
 
   assign range_low = {1'b0, product_range_sum[15:0]} + {1'b0, product_range_carry[15:0]};
   assign range_middle = {1'b0, product_range_sum[RANGE_SPLIT-1:16]}
@@ -364,6 +380,7 @@
       resolved_intensity <= '0;
       resolved_az <= '0;
       resolved_el <= '0;
+      resolved_forced <= 1'b0;
     end else begin
       resolved_valid <= product_valid;
       if (product_valid) begin
@@ -377,6 +394,7 @@
         resolved_intensity <= difference[DIFFERENCE_BITS-1] ? '0 : difference[INTENSITY_BITS-1:0];
         resolved_az <= product_az;
         resolved_el <= product_el;
+        resolved_forced <= product_forced;
       end
     end
   end
@@ -399,6 +417,7 @@
   logic        pending_valid;
   logic        pending_final;
   logic        pending_empty;
+  logic        pending_forced;
   logic [60:0] pending_word;
   logic        pending_load;
   logic        flush;
@@ -407,7 +426,7 @@
   assign flush = pending_valid && (pending_final || (resolved_valid && (resolved_point || resolved_final)));
 
   assign push_valid = flush;
-  assign push_word = {pending_empty, pending_word};
+  assign push_word = {pending_forced, pending_empty, pending_word};
   assign push_last = pending_final || (resolved_valid && !resolved_point && resolved_final);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -415,11 +434,13 @@
       pending_valid <= 1'b0;
       pending_final <= 1'b0;
       pending_empty <= 1'b0;
+      pending_forced <= 1'b0;
       pending_word <= '0;
     end else if (pending_load) begin
       pending_valid <= 1'b1;
       pending_final <= resolved_final;
       pending_empty <= ~resolved_point;
+      pending_forced <= resolved_forced;
       pending_word <= {point_word[60:57] & {4{resolved_point}}, point_word[56:0]};
     end else if (flush) begin
       pending_valid <= 1'b0;
diff -ruN a/rtl/hst_point_queue.sv b/rtl/hst_point_queue.sv
--- a/rtl/hst_point_queue.sv
+++ b/rtl/hst_point_queue.sv
@@ -9,7 +9,7 @@
 
   // points from the point path
   input  logic        push_valid,
-  input  logic [61:0] push_word,     // bit 61: the empty point
+  input  logic [62:0] push_word,     // bit 62: forced release, bit 61: empty point
   input  logic        push_last,
   output logic        queue_read,
 
@@ -55,8 +55,8 @@
   end
 
   // PORT REGISTERS
-  // Bit 63 of a stored word, a zero bit of the point word, carries pt_tlast; bit 61 is the empty
-  // point's flag.
+  // Bit 63 of a stored word, a zero bit of the point word, carries pt_tlast; bits 62 and 61 are the
+  // forced release and the empty point.
   logic                          port_enable;
   logic                          port_write;
   logic                          port_read;
@@ -76,7 +76,7 @@
       port_write <= push_valid;
       port_read <= read_start;
       port_address <= push_valid ? write_pointer : read_pointer;
-      port_data <= {push_last, 1'b0, push_word};
+      port_data <= {push_last, push_word};
     end
   end
 
@@ -92,9 +92,7 @@
   );
 
   // READ CAPTURE
-  // verilator lint_off UNUSEDSIGNAL
-  logic [63:0] captured_data;                          // bit 62 is stored as zero
-  // verilator lint_on UNUSEDSIGNAL
+  logic [63:0] captured_data;
   logic [62:0] captured_point;                         // {empty, last, point word}
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -120,8 +118,10 @@
   // on the stage alone.
   logic        head_valid;
   logic [62:0] head_word;
+  logic        head_forced;
   logic        next_valid;
   logic [62:0] next_word;
+  logic        next_forced;
   logic        pop;
   logic        head_load;
 
@@ -131,16 +131,20 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       head_word <= '0;
+      head_forced <= 1'b0;
     end else if (head_load) begin
       head_word <= next_valid ? next_word : captured_point;
+      head_forced <= next_valid ? next_forced : captured_data[62];
     end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       next_word <= '0;
+      next_forced <= 1'b0;
     end else if (captured_valid) begin
       next_word <= captured_point;
+      next_forced <= captured_data[62];
     end
   end
 
@@ -180,7 +184,7 @@
   );
 
   assign pt_tvalid = head_valid;
-  assign pt_tdata = {2'b00, head_word[62], head_word[60:0]};
+  assign pt_tdata = {1'b0, head_forced, head_word[62], head_word[60:0]};
   assign pt_tlast = head_word[61];
 
 endmodule
diff -ruN a/rtl/hst_top.sv b/rtl/hst_top.sv
--- a/rtl/hst_top.sv
+++ b/rtl/hst_top.sv
@@ -295,6 +295,7 @@
   logic [LANES-1:0]                    hop_sweep_busy;
   logic                                release_valid;
   logic [1:0]                          release_shot;
+  logic                                release_forced;
 
   hst_lane_hop u_hop0 (
     .clk               (core_clk),
@@ -448,35 +449,37 @@
     .mir_cmd_step   (mir_cmd_step),
     .release_valid  (release_valid),
     .release_shot   (release_shot),
+    .release_forced (release_forced),
     .contention     (contention),
     .lane_timeout   (lane_timeout)
   );
 
   // POINTS
   logic        push_valid;
-  logic [61:0] push_word;
+  logic [62:0] push_word;
   logic        push_last;
   logic        queue_read;
 
   hst_point_path u_point_path (
-    .clk           (core_clk),
-    .rst_n         (core_rst_n_sync),
-    .ret_valid     (ret_valid),
-    .ret_ready     (ret_ready),
-    .ret_bin       (ret_bin),
-    .ret_frac      (ret_frac),
-    .ret_amp       (ret_amp),
-    .ret_total     (ret_total),
-    .ret_index     (ret_index),
-    .ret_last      (ret_last),
-    .ret_none      (ret_none),
-    .release_latch (release_valid),
-    .position_az   (position_az),
-    .position_el   (position_el),
-    .push_valid    (push_valid),
-    .push_word     (push_word),
-    .push_last     (push_last),
-    .queue_read    (queue_read)
+    .clk            (core_clk),
+    .rst_n          (core_rst_n_sync),
+    .ret_valid      (ret_valid),
+    .ret_ready      (ret_ready),
+    .ret_bin        (ret_bin),
+    .ret_frac       (ret_frac),
+    .ret_amp        (ret_amp),
+    .ret_total      (ret_total),
+    .ret_index      (ret_index),
+    .ret_last       (ret_last),
+    .ret_none       (ret_none),
+    .release_latch  (release_valid),
+    .release_forced (release_forced),
+    .position_az    (position_az),
+    .position_el    (position_el),
+    .push_valid     (push_valid),
+    .push_word      (push_word),
+    .push_last      (push_last),
+    .queue_read     (queue_read)
   );
 
   hst_point_queue u_point_queue (

diff -ruN a/rtl/hst_point_path.sv b/rtl/hst_point_path.sv
--- a/rtl/hst_point_path.sv
+++ b/rtl/hst_point_path.sv
@@ -23,7 +23,7 @@
 
   // point queue
   output logic                                push_valid,
-  output logic [60:0]                         push_word,
+  output logic [61:0]                         push_word,     // bit 61: the empty point
   output logic                                push_last,
   input  logic                                queue_read
 );
@@ -79,10 +79,26 @@
   logic [RESERVED_BITS-1:0] reserved;
   logic [RESERVED_BITS-1:0] reserved_next;
 
+  // A release whose sweeps all end with ret_none gives one empty point. Lane 3's final transfer
+  // reserves its queue slot when no transfer of the release carried a point.
+  logic                     transfer_final;
+  logic                     transfer_empty;
+  logic                     release_has_point;
+
   assign transfer = ret_valid[turn] & ret_ready[turn];
   assign transfer_point = transfer & ~ret_none[turn];
+  assign transfer_final = transfer & ret_last[turn] & (turn == 2'(LANES - 1));
+  assign transfer_empty = transfer_final & ret_none[turn] & ~release_has_point;
   assign turn_next = (transfer && ret_last[turn]) ? turn + 1'b1 : turn;
-  assign reserved_next = reserved + RESERVED_BITS'(transfer_point) - RESERVED_BITS'(queue_read);
+  assign reserved_next = reserved + RESERVED_BITS'(transfer_point | transfer_empty) - RESERVED_BITS'(queue_read);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      release_has_point <= 1'b0;
+    end else begin
+      release_has_point <= ~transfer_final & (release_has_point | transfer_point);
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -378,27 +394,33 @@
 
   // LAST POINT OF A RELEASE
   // A point is held until the next transfer shows whether it is the
-  // release's last one.
+  // release's last one. A final ret_none transfer that finds no point held
+  // loads the empty point, with lane and index zero, and is pushed next cycle.
   logic        pending_valid;
   logic        pending_final;
+  logic        pending_empty;
   logic [60:0] pending_word;
+  logic        pending_load;
   logic        flush;
 
+  assign pending_load = resolved_valid && (resolved_point || (resolved_final && !pending_valid));
   assign flush = pending_valid && (pending_final || (resolved_valid && (resolved_point || resolved_final)));
 
   assign push_valid = flush;
-  assign push_word = pending_word;
+  assign push_word = {pending_empty, pending_word};
   assign push_last = pending_final || (resolved_valid && !resolved_point && resolved_final);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pending_valid <= 1'b0;
       pending_final <= 1'b0;
+      pending_empty <= 1'b0;
       pending_word <= '0;
-    end else if (resolved_valid && resolved_point) begin
+    end else if (pending_load) begin
       pending_valid <= 1'b1;
       pending_final <= resolved_final;
-      pending_word <= point_word;
+      pending_empty <= ~resolved_point;
+      pending_word <= {point_word[60:57] & {4{resolved_point}}, point_word[56:0]};
     end else if (flush) begin
       pending_valid <= 1'b0;
       pending_final <= 1'b0;
diff -ruN a/rtl/hst_point_queue.sv b/rtl/hst_point_queue.sv
--- a/rtl/hst_point_queue.sv
+++ b/rtl/hst_point_queue.sv
@@ -9,7 +9,7 @@
 
   // points from the point path
   input  logic        push_valid,
-  input  logic [60:0] push_word,
+  input  logic [61:0] push_word,     // bit 61: the empty point
   input  logic        push_last,
   output logic        queue_read,
 
@@ -55,7 +55,8 @@
   end
 
   // PORT REGISTERS
-  // Bit 63 of a stored word, a zero bit of the point word, carries pt_tlast.
+  // Bit 63 of a stored word, a zero bit of the point word, carries pt_tlast; bit 61 is the empty
+  // point's flag.
   logic                          port_enable;
   logic                          port_write;
   logic                          port_read;
@@ -75,7 +76,7 @@
       port_write <= push_valid;
       port_read <= read_start;
       port_address <= push_valid ? write_pointer : read_pointer;
-      port_data <= {push_last, 2'b00, push_word};
+      port_data <= {push_last, 1'b0, push_word};
     end
   end
 
@@ -92,9 +93,9 @@
 
   // READ CAPTURE
   // verilator lint_off UNUSEDSIGNAL
-  logic [63:0] captured_data;                          // bits 62:61 are stored as zero
+  logic [63:0] captured_data;                          // bit 62 is stored as zero
   // verilator lint_on UNUSEDSIGNAL
-  logic [61:0] captured_point;
+  logic [62:0] captured_point;                         // {empty, last, point word}
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -111,16 +112,16 @@
     captured_data <= macro_data;
   end
 
-  assign captured_point = {captured_data[63], captured_data[60:0]};
+  assign captured_point = {captured_data[61], captured_data[63], captured_data[60:0]};
 
   // OUTPUT STAGE
   // pt_tready reaches only the head register's load and the two valid bits. The second entry loads
   // every captured point, which is harmless while it is empty, and the head's data select depends
   // on the stage alone.
   logic        head_valid;
-  logic [61:0] head_word;
+  logic [62:0] head_word;
   logic        next_valid;
-  logic [61:0] next_word;
+  logic [62:0] next_word;
   logic        pop;
   logic        head_load;
 
@@ -179,7 +180,7 @@
   );
 
   assign pt_tvalid = head_valid;
-  assign pt_tdata = {3'b000, head_word[60:0]};
+  assign pt_tdata = {2'b00, head_word[62], head_word[60:0]};
   assign pt_tlast = head_word[61];
 
 endmodule
diff -ruN a/rtl/hst_top.sv b/rtl/hst_top.sv
--- a/rtl/hst_top.sv
+++ b/rtl/hst_top.sv
@@ -454,7 +454,7 @@
 
   // POINTS
   logic        push_valid;
-  logic [60:0] push_word;
+  logic [61:0] push_word;
   logic        push_last;
   logic        queue_read;
 

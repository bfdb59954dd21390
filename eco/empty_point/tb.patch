diff -ruN a/tb/hst_tb.sv b/tb/hst_tb.sv
--- a/tb/hst_tb.sv
+++ b/tb/hst_tb.sv
@@ -27,8 +27,10 @@
   localparam logic [7:0] OP_CORE_RESET = 8'h12;
   localparam logic [7:0] OP_RING_SYNC = 8'h13;
   localparam logic [7:0] OP_TEST_SHIFT = 8'h14;
+  localparam logic [7:0] OP_CORE_RESET_TIMED = 8'h15;
   localparam logic [7:0] OP_MEASURE = 8'h20;
   localparam logic [7:0] OP_NOTE_SAME_BIN = 8'h21;
+  localparam logic [7:0] OP_POINT_LATENCY = 8'h22;
   localparam logic [7:0] OP_END = 8'h30;
 
   // DUT PORTS
@@ -151,6 +153,15 @@
   longint core_reset_until;      // last edge that samples core_rst_n low
   logic core_quiet;              // outputs are judged from the first acting edge
 
+  // core reset timed from a measured point latency
+  logic latency_armed;
+  longint latency_launch;        // release command of the measured release
+  longint point_latency;         // from that command to the edge that first samples its point
+  longint last_release_launch;
+  longint timed_reset_at;
+  longint timed_reset_until;
+  int timed_resets;
+
   // checks
   int cmd_idx;
   int pt_idx;
@@ -165,6 +176,7 @@
   logic prev_stall;
   logic [63:0] prev_data;
   logic prev_last;
+  int empty_points;
 
   // stamps_per_cycle
   logic measure;
@@ -210,12 +222,15 @@
   endtask
 
   function automatic string point_text(input logic [63:0] p);
-    return $sformatf("range %0d intensity %0d az %0d el %0d lane %0d index %0d",
+    string kind;
+    kind = p[61] ? "empty point, " : "";
+    return $sformatf("%srange %0d intensity %0d az %0d el %0d lane %0d index %0d", kind,
                      p[17:0], p[42:18], p[50:43], p[56:51], p[58:57], p[60:59]);
   endfunction
 
   // START: port values, case files, and the inputs of the first edge
   initial begin
+    string cases;
     string base;
     errors = 0;
     core_rst_n = 1'b1;
@@ -266,6 +281,14 @@
     core_reset_from = 1;
     core_reset_until = 1 << 30;
     core_quiet = 1'b1;
+    latency_armed = 1'b0;
+    latency_launch = -1;
+    point_latency = -1;
+    last_release_launch = -1;
+    timed_reset_at = -1;
+    timed_reset_until = -1;
+    timed_resets = 0;
+    empty_points = 0;
     cmd_idx = 0;
     pt_idx = 0;
     cmds_matched = 0;
@@ -304,7 +327,8 @@
       $display("BENCH FAIL: no +test=NAME given");
       $fatal(1, "no test");
     end
-    base = {"tests/cases/", test_name};
+    if (!$value$plusargs("cases=%s", cases)) cases = "build/eco/empty_point/src/tests/cases";
+    base = {cases, "/", test_name};
     $readmemh({base, ".prog.hex"}, prog);
     $readmemh({base, ".cmd.hex"}, cmds);
     $readmemh({base, ".pt.hex"}, points);
@@ -313,6 +337,10 @@
       $display("BENCH FAIL: %s.prog.hex is missing or not a program", base);
       $fatal(1, "no program");
     end
+    if (prog[0][39:32] != 8'd2) begin
+      $display("BENCH FAIL: %s.prog.hex has format %0d, not 2 (cases with the empty point)", base, prog[0][39:32]);
+      $fatal(1, "old cases");
+    end
     if (prog[0][31:16] != 16'(MIN_DWELL) || prog[0][15:0] != 16'(SWEEP_BINS)) begin
       $display("BENCH FAIL: cases made for MIN_DWELL %0d, SWEEP_BINS %0d; the package has %0d, %0d",
                prog[0][31:16], prog[0][15:0], MIN_DWELL, SWEEP_BINS);
@@ -421,6 +449,8 @@
                        mir_cmd_step, launch, exp_c));
       end
       if (mir_cmd_step === 1'b1) begin
+        last_release_launch = launch;
+        if (latency_armed && latency_launch < 0) latency_launch = launch;
         for (int i = 0; i < 3; i++) mirror_at[i] = edge_no + mirror_delay[i];
         for (int n = 0; n < 4; n++) settling[n] = 1'b1;
         settle_from = edge_no + 2;
@@ -433,11 +463,24 @@
     end
 
     // POINT STREAM
+    if (latency_armed && latency_launch >= 0 && pt_tvalid === 1'b1) begin
+      point_latency = edge_no - latency_launch;
+      latency_armed = 1'b0;
+      $display("LATENCY release command at edge %0d, its first point sampled at edge %0d: %0d cycles",
+               latency_launch, edge_no, point_latency);
+    end
     if (prev_stall) begin
       assert (pt_tvalid === 1'b1 && pt_tdata === prev_data && pt_tlast === prev_last)
       else fail("AXI4-Stream: pt_tvalid dropped or pt_tdata/pt_tlast changed before pt_tready");
     end
     if (pt_tvalid === 1'b1 && pt_tready === 1'b1) begin
+      if (pt_tdata[63:62] !== 2'b00) fail($sformatf("point %h has bits 63:62 set", pt_tdata));
+      if (pt_tdata[61] === 1'b1) begin
+        empty_points = empty_points + 1;
+        if (pt_tdata[17:0] !== '0 || pt_tdata[42:18] !== '0 || pt_tdata[60:57] !== '0 || pt_tlast !== 1'b1)
+          fail($sformatf("empty point %h last %b (%s): range, intensity, lane and index must be zero and pt_tlast high",
+                         pt_tdata, pt_tlast, point_text(pt_tdata)));
+      end
       if (pt_idx < n_points) begin
         rel = int'(points[2 * pt_idx + 2][47:32]);
         rel_seen[rel] = rel_seen[rel] + 1;
@@ -569,6 +612,32 @@
           prev_stall = 1'b0;
           pc = pc + 1;
         end
+        OP_CORE_RESET_TIMED: begin
+          // the reset falls a set number of cycles ahead of the point that the last release
+          // would bring, as timed on the measured release, and ends with the op
+          cur_op = pc;
+          op_left = int'(w[15:0]);
+          op_cycle = 0;
+          timed_reset_until = p + longint'(w[15:0]) - 1;
+          if (point_latency < 0 || last_release_launch <= latency_launch) begin
+            fail("timed core reset with no measured point latency, or no release after the measured one");
+            timed_reset_at = -1;
+          end else begin
+            timed_reset_at = last_release_launch + point_latency - longint'(w[47:32]);
+            if (timed_reset_at < p || timed_reset_at > timed_reset_until - 1) begin
+              fail($sformatf("timed core reset at edge %0d falls outside its op (edges %0d to %0d)",
+                             timed_reset_at, p, timed_reset_until));
+              timed_reset_at = -1;
+            end
+          end
+          pc = pc + 1;
+        end
+        OP_POINT_LATENCY: begin
+          if (latency_armed) fail("point latency armed twice");
+          latency_armed = 1'b1;
+          latency_launch = -1;
+          pc = pc + 1;
+        end
         OP_RING_SYNC: begin
           if (ring_req || ring_busy || p < ring_last_event + longint'(w[31:0]))
             fail($sformatf("ring schedule: at edge %0d the ring is %s, last event at %0d",
@@ -618,6 +687,16 @@
       return;
     end
 
+    if (p == timed_reset_at) begin
+      core_rst_n <= 1'b0;
+      core_reset_from = p;
+      core_reset_until = timed_reset_until;
+      prev_stall = 1'b0;
+      timed_resets = timed_resets + 1;
+      $display("TIMED core reset sampled from edge %0d to %0d, %0d cycles ahead of the point at edge %0d",
+               p, timed_reset_until, last_release_launch + point_latency - p, last_release_launch + point_latency);
+    end
+
     if (cur_op >= 0 && op_left > 0) begin
       w = prog[cur_op];
       if (w[63:56] == OP_SHOT) begin
@@ -840,19 +919,23 @@
     if (ring_req || ring_busy) fail("ring op still running at the end");
     if (cmd_idx != n_cmds) fail($sformatf("%0d of %0d commands seen", cmd_idx, n_cmds));
     if (pt_idx != n_points) fail($sformatf("%0d of %0d points seen", pt_idx, n_points));
-    // releases whose points all matched show that their stamps were counted
+    // releases whose points all matched show that their stamps were counted; an empty point
+    // shows none
     counted = 0;
     pass_rel = 0;
     for (int r = 0; r < n_rels; r++) begin
       rel_npts = int'(rels[r + 2][63:48]);
       if (rel_ok[r] && rel_seen[r] == rel_npts && rel_npts > 0) begin
-        counted = counted + longint'(rels[r + 2][31:0]);
+        if (!rels[r + 2][46]) counted = counted + longint'(rels[r + 2][31:0]);
         pass_rel = pass_rel + 1;
       end
     end
     $display("CHECKED commands %0d/%0d, points %0d/%0d, releases with every point right %0d/%0d",
              cmds_matched, n_cmds, points_matched, n_points, pass_rel, n_rels);
     $display("CHECKED ring frames %0d (%0d captured bits compared)", frames_checked, frame_bits_checked);
+    $display("CHECKED empty points %0d", empty_points);
+    if (latency_armed) fail("the measured release brought no point");
+    if (timed_resets > 0) $display("CHECKED %0d core resets timed ahead of a release's first point", timed_resets);
     if (meas_cycles > 0 || model_meas_cycles > 0) begin
       if (meas_cycles != model_meas_cycles)
         fail($sformatf("bench counted %0d measured cycles, the model %0d", meas_cycles, model_meas_cycles));
@@ -863,7 +946,8 @@
       best_spacing = 0;
       for (int i = 0; i < n_notes; i++) begin
         rel_npts = int'(rels[note_release[i] + 2][63:48]);
-        if (rel_ok[note_release[i]] && rel_seen[note_release[i]] == rel_npts && rel_npts > 0)
+        if (rel_ok[note_release[i]] && rel_seen[note_release[i]] == rel_npts && rel_npts > 0 &&
+            !rels[note_release[i] + 2][46])
           if (best_spacing == 0 || note_spacing[i] < best_spacing) best_spacing = note_spacing[i];
       end
       if (best_spacing > 0) $display("FIGURE same_bin_cycles %0d", best_spacing);

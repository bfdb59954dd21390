diff -ruN a/tb/hst_tb.sv b/tb/hst_tb.sv
--- a/tb/hst_tb.sv
+++ b/tb/hst_tb.sv
@@ -186,6 +186,9 @@
   logic [63:0] prev_data;
   logic prev_last;
   int empty_points;
+  int forced_points;
+  int forced_releases;
+  int forced_mismatches;
 
   // stamps_per_cycle
   logic measure;
@@ -232,7 +235,7 @@
 
   function automatic string point_text(input logic [63:0] p);
     string kind;
-    kind = p[61] ? "empty point, " : "";
+    kind = {p[62] ? "forced, " : "", p[61] ? "empty point, " : ""};
     return $sformatf("%srange %0d intensity %0d az %0d el %0d lane %0d index %0d", kind,
                      p[17:0], p[42:18], p[50:43], p[56:51], p[58:57], p[60:59]);
   endfunction
@@ -247,6 +250,19 @@
     return term[14] ? "a lane's transfer" : "the queue's side";
   endfunction
 
+  // The bench's own path, less tb/hst_tb.sv, with tests/cases after it.
+  function automatic string cases_beside_bench();
+    string here;
+    string tail;
+    here = `__FILE__;
+    tail = "tb/hst_tb.sv";
+    if (here.len() < tail.len() || here.substr(here.len() - tail.len(), here.len() - 1) != tail) begin
+      $display("BENCH FAIL: the bench at %s is not tb/hst_tb.sv of a source copy; give +cases=FOLDER", here);
+      $fatal(1, "no cases");
+    end
+    return {here.substr(0, here.len() - tail.len() - 1), "tests/cases"};
+  endfunction
+
   // START: port values, case files, and the inputs of the first edge
   initial begin
     string cases;
@@ -315,6 +331,9 @@
     resets_in_window = 0;
     if (!$value$plusargs("reset_shift=%d", reset_shift)) reset_shift = 0;
     empty_points = 0;
+    forced_points = 0;
+    forced_releases = 0;
+    forced_mismatches = 0;
     cmd_idx = 0;
     pt_idx = 0;
     cmds_matched = 0;
@@ -353,7 +372,8 @@
       $display("BENCH FAIL: no +test=NAME given");
       $fatal(1, "no test");
     end
-    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
+    // The cases lie beside the bench, in the patched copy that make eco-sources writes.
+    if (!$value$plusargs("cases=%s", cases)) cases = cases_beside_bench();
     base = {cases, "/", test_name};
     $readmemh({base, ".prog.hex"}, prog);
     $readmemh({base, ".cmd.hex"}, cmds);
@@ -363,8 +383,8 @@
       $display("BENCH FAIL: %s.prog.hex is missing or not a program", base);
       $fatal(1, "no program");
     end
-    if (prog[0][39:32] != 8'd3) begin
-      $display("BENCH FAIL: %s.prog.hex has format %0d, not 3 (the empty point, reset windows)", base, prog[0][39:32]);
+    if (prog[0][39:32] != 8'd4) begin
+      $display("BENCH FAIL: %s.prog.hex has format %0d, not 4 (the forced flag)", base, prog[0][39:32]);
       $fatal(1, "old cases");
     end
     if (prog[0][31:16] != 16'(MIN_DWELL) || prog[0][15:0] != 16'(SWEEP_BINS)) begin
@@ -507,7 +527,8 @@
       else fail("AXI4-Stream: pt_tvalid dropped or pt_tdata/pt_tlast changed before pt_tready");
     end
     if (pt_tvalid === 1'b1 && pt_tready === 1'b1) begin
-      if (pt_tdata[63:62] !== 2'b00) fail($sformatf("point %h has bits 63:62 set", pt_tdata));
+      if (pt_tdata[63] !== 1'b0) fail($sformatf("point %h has bit 63 set", pt_tdata));
+      if (pt_tdata[62] === 1'b1) forced_points = forced_points + 1;
       if (pt_tdata[61] === 1'b1) begin
         empty_points = empty_points + 1;
         if (pt_tdata[17:0] !== '0 || pt_tdata[42:18] !== '0 || pt_tdata[60:57] !== '0 || pt_tlast !== 1'b1)
@@ -517,6 +538,11 @@
       if (pt_idx < n_points) begin
         rel = int'(points[2 * pt_idx + 2][47:32]);
         rel_seen[rel] = rel_seen[rel] + 1;
+        if (pt_tdata[62] !== rels[rel + 2][45]) begin
+          forced_mismatches = forced_mismatches + 1;
+          fail($sformatf("point %0d of release %0d: forced flag %b, the release's is %b",
+                         pt_idx, rel, pt_tdata[62], rels[rel + 2][45]));
+        end
         if (pt_tdata !== points[2 * pt_idx + 1] || pt_tlast !== points[2 * pt_idx + 2][63]) begin
           fail($sformatf("point %0d of release %0d: got %h last %b (%s), expected %h last %b (%s)",
                          pt_idx, rel, pt_tdata, pt_tlast, point_text(pt_tdata),
@@ -985,6 +1011,10 @@
              cmds_matched, n_cmds, points_matched, n_points, pass_rel, n_rels);
     $display("CHECKED ring frames %0d (%0d captured bits compared)", frames_checked, frame_bits_checked);
     $display("CHECKED empty points %0d", empty_points);
+    for (int r = 0; r < n_rels; r++)
+      if (rels[r + 2][45] && !rels[r + 2][47]) forced_releases = forced_releases + 1;
+    $display("CHECKED %0d forced points from %0d forced releases, %0d points with the wrong flag",
+             forced_points, forced_releases, forced_mismatches);
     if (probe_armed) fail("a probe release brought no point");
     if (timed_resets > 0)
       $display("CHECKED %0d of %0d timed core resets inside their windows", resets_in_window, timed_resets);

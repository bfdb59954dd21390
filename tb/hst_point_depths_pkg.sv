// Expected and measured depths of the point path, shared by its monitors and the top bench.
`timescale 1ns/1ps

package hst_point_depths_pkg;

  // KINDS OF EVENT
  localparam int PUSH_TO_PORT = 0;      // a push into an empty queue to the edge that first samples it at the port
  localparam int FLUSH = 1;             // a transfer to the push of the point held before it
  localparam int EMPTY = 2;             // lane 3's final transfer to the push of the empty point
  localparam int FINAL_RETURN = 3;      // lane 3's final transfer to the push of its own return
  localparam int KINDS = 4;
  localparam int MAX_MESSAGES = 10;

  // A return on lane 3's final transfer is held and pushed like the empty point, so it is held to
  // the empty point's depth. It places no reset of its own.
  string names [KINDS] = '{"push to port", "transfer to push", "empty point", "final return"};
  string constants [KINDS] = '{"PUSH_TO_PORT", "FLUSH_DEPTH", "EMPTY_DEPTH", "EMPTY_DEPTH"};
  int expected [KINDS];
  string source;
  logic loaded = 1'b0;

  // MEASURED
  int attached_paths = 0;
  int attached_queues = 0;
  int events [KINDS] = '{default: 0};
  int lowest [KINDS] = '{default: 0};
  int highest [KINDS] = '{default: 0};
  int behind = 0;                       // pushes that found points ahead of them in the queue
  int behind_lowest = 0;
  int behind_highest = 0;
  int lost_transfers = 0;               // in flight when a core reset cleared the point path
  int lost_pushes = 0;
  int failures = 0;

  task automatic fail(input longint at, input string text);
    failures = failures + 1;
    if (failures <= MAX_MESSAGES) $display("BENCH ERROR at core edge %0d: point path depth: %s", at, text);
  endtask

  // The constants come from point_depths.hex, which the case generator writes beside the cases.
  // +push_to_port, +flush_depth and +empty_depth replace them for a run that tests this check.
  task automatic load(input string monitor_file);
    string cases;
    string tail;
    logic [63:0] words [4];
    int value;
    if (loaded) return;
    loaded = 1'b1;
    tail = "tb/hst_point_depths.sv";
    if (!$value$plusargs("cases=%s", cases)) begin
      if (monitor_file.len() < tail.len() ||
          monitor_file.substr(monitor_file.len() - tail.len(), monitor_file.len() - 1) != tail) begin
        $display("BENCH FAIL: the depth monitor at %s is not tb/hst_point_depths.sv of a source copy; give +cases=FOLDER",
                 monitor_file);
        $fatal(1, "no depths");
      end
      cases = {monitor_file.substr(0, monitor_file.len() - tail.len() - 1), "tests/cases"};
    end
    for (int i = 0; i < 4; i++) words[i] = 'x;
    $readmemh({cases, "/point_depths.hex"}, words);
    if (words[0] !== {24'h445054, 40'd3} || $isunknown({words[1], words[2], words[3]})) begin
      $display("BENCH FAIL: %s/point_depths.hex is missing or damaged", cases);
      $fatal(1, "no depths");
    end
    expected[PUSH_TO_PORT] = int'(words[1]);
    expected[FLUSH] = int'(words[2]);
    expected[EMPTY] = int'(words[3]);
    source = {cases, "/point_depths.hex"};
    if ($value$plusargs("push_to_port=%d", value)) begin
      expected[PUSH_TO_PORT] = value;
      source = {source, ", PUSH_TO_PORT from the command line"};
    end
    if ($value$plusargs("flush_depth=%d", value)) begin
      expected[FLUSH] = value;
      source = {source, ", FLUSH_DEPTH from the command line"};
    end
    if ($value$plusargs("empty_depth=%d", value)) begin
      expected[EMPTY] = value;
      source = {source, ", EMPTY_DEPTH from the command line"};
    end
    expected[FINAL_RETURN] = expected[EMPTY];
  endtask

  task automatic measure(input int kind, input longint at, input longint from, input string what);
    int depth;
    depth = int'(at - from);
    if (events[kind] == 0 || depth < lowest[kind]) lowest[kind] = depth;
    if (events[kind] == 0 || depth > highest[kind]) highest[kind] = depth;
    events[kind] = events[kind] + 1;
    if (depth != expected[kind])
      fail(at, $sformatf("%s took %0d cycles from edge %0d, the cases were written with %s = %0d",
                           what, depth, from, constants[kind], expected[kind]));
  endtask

  // EVENTS EACH RUN MUST HAVE
  // Bits 0 to 3: push to port, transfer to push, empty point, final return. Every run has returns
  // pushed by a later transfer. A push shows the queue's own depth only where no push follows in
  // the next cycle, and in dwell and restart every point is pushed beside another. Only points,
  // reset_core, release and same_bin release cells with no return in any lane, and reset_ring
  // gives lane 3 no return. A run that is not listed fails, so that a new run gets its own line.
  function automatic logic [KINDS-1:0] needed(input string test);
    case (test)
      "workload": return 4'b1011;
      "same_bin": return 4'b1111;
      "dwell": return 4'b1010;
      "points": return 4'b1111;
      "ring": return 4'b1011;
      "reset_core": return 4'b1111;
      "reset_ring": return 4'b0011;
      "release": return 4'b1111;
      "lowlight": return 4'b1011;
      "limits": return 4'b1011;
      "restart": return 4'b1010;
      default: return 'x;
    endcase
  endfunction

  // END OF RUN
  // Returns the number of errors, which the bench adds to its own.
  function automatic int report(input string test);
    logic [KINDS-1:0] need;
    int misses;
    if (attached_paths == 0 && attached_queues == 0) begin
      $display("NOT MEASURED point path depths: the depth monitor is not bound in this build");
      return 0;
    end
    misses = 0;
    if (attached_paths != 1 || attached_queues != 1) begin
      $display("BENCH ERROR: point path depths: %0d point paths and %0d queues watched, one of each expected",
               attached_paths, attached_queues);
      misses = misses + 1;
    end
    need = needed(test);
    if ($isunknown(need)) begin
      $display("BENCH ERROR: point path depths: no list of the events that run %s must have", test);
      misses = misses + 1;
      need = '0;
    end
    $display("DEPTHS expected from %s: push to port %0d, transfer to push %0d, empty point %0d",
             source, expected[PUSH_TO_PORT], expected[FLUSH], expected[EMPTY]);
    for (int kind = 0; kind < KINDS; kind++) begin
      if (events[kind] > 0) begin
        $display("DEPTH %-16s %0d to %0d cycles over %0d events, expected %0d (%s)", names[kind],
                 lowest[kind], highest[kind], events[kind], expected[kind], constants[kind]);
      end else if (need[kind]) begin
        $display("BENCH ERROR: point path depth: no %s event in run %s, which must have some", names[kind], test);
        misses = misses + 1;
      end else begin
        $display("DEPTH %-16s no event in this run, none needed", names[kind]);
      end
    end
    if (behind > 0)
      $display("DEPTH %-16s %0d to %0d cycles over %0d pushes behind queued points, at least %0d", "behind a point",
               behind_lowest, behind_highest, behind, expected[PUSH_TO_PORT]);
    if (lost_transfers > 0 || lost_pushes > 0)
      $display("DEPTH %-16s %0d transfers and %0d pushes in flight, not measured", "lost to reset",
               lost_transfers, lost_pushes);
    if (failures > MAX_MESSAGES)
      $display("DEPTH %0d depth errors, the first %0d printed", failures, MAX_MESSAGES);
    return failures + misses;
  endfunction

endpackage

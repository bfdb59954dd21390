// Self-checking testbench of one hst_lane, driven at its own ports.
`timescale 1ns/1ps

module hst_lane_tb;
  import hst_pkg::*;

  localparam int MAX_ERRORS = 20;
  localparam int MAX_STAMPS = 32768;
  localparam int QUEUE_WORDS = 16;
  localparam logic [24:0] RESET_THR = 25'd4096;
  localparam logic [24:0] LOW_THR = 25'd1000;
  localparam logic [24:0] MID_THR = 25'd2000;
  localparam logic [24:0] HIGH_THR = 25'd3000;
  localparam logic [24:0] WORK_THR = 25'd3000;
  localparam logic [24:0] FINE_THR = 25'd20;
  localparam int WORK_SIGNAL = 120;            // of 256 stamps, on the three targets
  localparam int SHOT_CYCLES = 150;

  // DUT PORTS
  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_en;
  logic ring_sdi;
  wire ring_sdo;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic tdc_valid;
  logic [10:0] tdc_bin;
  logic tdc_shot_end;
  wire conf_valid;
  wire [15:0] conf_peak1;
  wire [10:0] conf_bin1;
  wire [15:0] conf_peak2;
  wire [10:0] conf_bin2;
  wire [26:0] conf_total;
  wire [2:0] conf_tag;
  logic release_req;
  logic [1:0] release_shot;
  wire sweep_busy;
  wire ret_valid;
  logic ret_ready;
  wire [10:0] ret_bin;
  wire [8:0] ret_frac;
  wire [24:0] ret_amp;
  wire [26:0] ret_total;
  wire [1:0] ret_index;
  wire ret_last;
  wire ret_none;

  hst_lane dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_en(ring_en),
    .ring_sdi(ring_sdi),
    .ring_sdo(ring_sdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tdc_valid(tdc_valid),
    .tdc_bin(tdc_bin),
    .tdc_shot_end(tdc_shot_end),
    .conf_valid(conf_valid),
    .conf_peak1(conf_peak1),
    .conf_bin1(conf_bin1),
    .conf_peak2(conf_peak2),
    .conf_bin2(conf_bin2),
    .conf_total(conf_total),
    .conf_tag(conf_tag),
    .release_req(release_req),
    .release_shot(release_shot),
    .sweep_busy(sweep_busy),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_bin(ret_bin),
    .ret_frac(ret_frac),
    .ret_amp(ret_amp),
    .ret_total(ret_total),
    .ret_index(ret_index),
    .ret_last(ret_last),
    .ret_none(ret_none)
  );

  // CLOCKS
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.692;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The ring clock is asynchronous to the core. One run takes it slower than its 50 ns, so that
  // the core's first reload request after a core reset reaches a ring side still settling.
  real ring_ns;

  initial begin
    if (!$value$plusargs("ring_ns=%f", ring_ns)) ring_ns = 50.0;
    ring_clk = 1'b0;
    #4.1;
    forever #(ring_ns / 2.0) ring_clk = ~ring_clk;
  end

  // ERRORS
  int errors;
  longint edge_no;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= MAX_ERRORS) $display("BENCH ERROR at core edge %0d: %s", edge_no, text);
  endtask

  // REFERENCE MODEL STATE
  int hist [2][BINS];            // counts of both buffers
  longint total [2];
  logic buffer;                  // accumulating buffer
  int peak1, peak2, bin1, bin2;
  int shot_no;                   // number of the lane's next word
  int settling;                  // markers still to discard after a release
  logic ended;                   // a word given since the last decision reached the lane
  logic [1:0] number_seen;       // controller's shot number as last sampled
  logic word_given;
  logic [2:0] word_tag;
  logic counting;                // stamps are counted (off during the clear)
  logic busy_state;              // lane sweeping, as the model sees it
  logic busy_hist [2];
  logic busy_known;
  logic judge;                   // reset has acted: outputs are checked
  logic [24:0] model_thr;
  logic clear_wait;              // waiting for the fall of sweep_busy that ends the clear
  longint clear_from;            // first judged edge after a core reset
  logic fresh_reset;             // no release since the core reset
  longint acting_edge;           // first edge after a core reset at which the logic acts
  logic reset_seen;              // the power-on reset has acted
  int releases_taken;
  int releases_ignored;

  // expected confidence words
  longint word_due [QUEUE_WORDS];
  logic [108:0] word_data [QUEUE_WORDS];
  int word_head, word_count;

  // expected returns of the running sweep
  int ret_exp_bin [4];
  int ret_exp_frac [4];
  longint ret_exp_amp [4];
  longint ret_exp_total;
  int ret_exp_count;             // 0 means one ret_none transfer
  int ret_taken;
  int returns_seen;
  longint release_edge;          // edge that took the running sweep's release
  logic ret_offered;             // the running sweep has offered a return
  int first_return_max;
  int words_seen;
  logic ret_pending;
  logic [108:0] last_word;       // the word shown, held until the next one
  logic prev_stall;
  logic [76:0] prev_ret;

  function automatic logic [108:0] word_of(input int p1, input int b1, input int p2, input int b2,
                                           input longint tot, input logic [2:0] tag);
    return {16'(p1), 11'(b1), 16'(p2), 11'(b2), 27'(tot), tag, 25'd0};
  endfunction

  function automatic string word_text(input logic [108:0] w);
    return $sformatf("peak1 %0d bin1 %0d peak2 %0d bin2 %0d total %0d tag %0d",
                     w[108:93], w[92:82], w[81:66], w[65:55], w[54:28], w[27:25]);
  endfunction

  // MATCHED FILTER, PEAKS AND FRACTIONS
  localparam int H [TAPS] = '{2, 9, 24, 45, 64, 72, 68, 58, 46, 35, 26, 18, 12, 8, 5, 2};

  task automatic plan_returns(input logic released);
    longint y [-1:BINS];
    longint value, num, den;
    int best [3];
    int found;
    for (int n = -1; n <= BINS; n++) y[n] = 0;
    for (int n = 0; n < BINS; n++) begin
      value = 0;
      for (int k = 0; k < TAPS; k++) begin
        if (n + k - TAP_PEAK >= 0 && n + k - TAP_PEAK < BINS) value += longint'(H[k]) * hist[released][n + k - TAP_PEAK];
      end
      y[n] = value;
    end
    found = 0;
    for (int i = 0; i < 3; i++) best[i] = -1;
    for (int n = 0; n < BINS; n++) begin
      if (y[n] > longint'(model_thr) && y[n] > y[n - 1] && y[n] >= y[n + 1]) begin
        // insert in rank order, the lower bin first on equal amplitude
        for (int i = 0; i < 3; i++) begin
          if (best[i] < 0 || y[n] > y[best[i]]) begin
            for (int j = 2; j > i; j--) best[j] = best[j - 1];
            best[i] = n;
            break;
          end
        end
        found++;
      end
    end
    ret_exp_count = found > 3 ? 3 : found;
    ret_exp_total = total[released];
    for (int i = 0; i < ret_exp_count; i++) begin
      num = 256 * (y[best[i] + 1] - y[best[i] - 1]);
      den = y[best[i] - 1] + y[best[i]] + y[best[i] + 1];
      ret_exp_bin[i] = best[i];
      ret_exp_frac[i] = int'(num / den);
      ret_exp_amp[i] = y[best[i]];
    end
    ret_taken = 0;
    ret_pending = 1'b1;
    ret_offered = 1'b0;
    release_edge = edge_no;
    $display("release %0d: buffer %0d total %0d, %0d peaks over %0d, %0d returns",
             releases_taken, released, total[released], found, model_thr, ret_exp_count);
    for (int i = 0; i < ret_exp_count; i++)
      $display("  return %0d: bin %0d frac %0d amp %0d", i, ret_exp_bin[i], ret_exp_frac[i], ret_exp_amp[i]);
  endtask

  // MODEL RESET
  task automatic model_clear();
    for (int b = 0; b < 2; b++) begin
      for (int n = 0; n < BINS; n++) hist[b][n] = 0;
      total[b] = 0;
    end
    buffer = 1'b0;
    peak1 = 0;
    peak2 = 0;
    bin1 = 0;
    bin2 = 0;
    shot_no = 0;
    settling = 0;
    ended = 1'b0;
    number_seen = 2'd0;
    control_clear();
    counting = 1'b0;
    busy_state = 1'b0;
    busy_hist[0] = 1'b0;
    busy_hist[1] = 1'b0;
    busy_known = 1'b0;
    word_head = 0;
    word_count = 0;
    ret_pending = 1'b0;
    ret_exp_count = 0;
    ret_taken = 0;
    last_word = '0;
    prev_stall = 1'b0;
    prev_ret = '0;
  endtask

  task automatic count_stamp(input int b);
    int c;
    if (hist[buffer][b] < 65535) hist[buffer][b]++;
    if (total[buffer] < longint'(TOTAL_MAX)) total[buffer]++;
    c = hist[buffer][b];
    if (b == bin1) begin
      peak1 = c;
    end else if (b == bin2) begin
      if (c > peak1) begin
        peak2 = peak1;
        bin2 = bin1;
        peak1 = c;
        bin1 = b;
      end else begin
        peak2 = c;
      end
    end else if (c > peak1) begin
      peak2 = peak1;
      bin2 = bin1;
      peak1 = c;
      bin1 = b;
    end else if (c > peak2) begin
      peak2 = c;
      bin2 = b;
    end
  endtask

  // CONTROLLER SIDE
  // The bench stands in for the dwell controller and the other three lanes, which share one
  // reset, number their words and settle by the same rules as this lane, and mark the shots that
  // others_shot_end marks (with this lane's markers unless a test parts them). Every lane's word
  // is taken WORD_TRIP edges after its marker when its tag is the controller's. A shot closes at
  // the edge after its last word is taken, or CONTROL_TIMEOUT + 1 edges after its first, and the
  // decision reaches the lanes' pins PIN_TRIP edges later, where release_shot carries the
  // controller's next shot number.
  localparam int CONTROL_TIMEOUT = 24;
  localparam int WORD_TRIP = 10;
  localparam int PIN_TRIP = 3;
  localparam int TRIPS = 16;

  logic others_shot_end;
  logic control_judge;
  longint control_acting;        // first edge at which the controller acts after a core reset
  int control_skew;              // control_acting less this lane's first acting edge
  logic others_judge;
  longint others_acting;
  int others_skew;
  logic control_buffer;
  logic [1:0] control_shot;      // the shot gathered next
  logic shot_open;
  longint shot_first;            // edge that took the shot's first word
  logic lane_taken;
  logic others_taken;
  logic release_wanted;          // the next decision releases unless this lane is busy
  logic others_buffer;
  logic [1:0] others_number;
  logic others_ended;
  int others_settling;
  longint lane_trip [TRIPS];
  logic [2:0] lane_trip_tag [TRIPS];
  int lane_trips;
  longint others_trip [TRIPS];
  logic [2:0] others_trip_tag [TRIPS];
  int others_trips;
  longint pin_edge;              // edge at which the last decision reaches the lanes' pins
  logic pin_release;
  logic [1:0] pin_number;
  int decisions;
  int timeouts;
  int last_timeout;              // decision number of the last timeout
  int dropped_words;
  int lane_releases;

  task automatic control_clear();
    control_judge = 1'b0;
    others_judge = 1'b0;
    control_buffer = 1'b0;
    control_shot = 2'd0;
    shot_open = 1'b0;
    shot_first = 0;
    lane_taken = 1'b0;
    others_taken = 1'b0;
    release_wanted = 1'b0;
    others_buffer = 1'b0;
    others_number = 2'd0;
    others_ended = 1'b0;
    others_settling = 0;
    lane_trips = 0;
    others_trips = 0;
    pin_edge = -1;
    pin_release = 1'b0;
    pin_number = 2'd0;
    release_shot = 2'd0;
  endtask

  task automatic control_step(input logic given, input logic [2:0] tag);
    logic close;
    logic take_lane;
    logic take_others;

    // The path from a lane to the controller acts before the lane's word gets there, even when
    // the controller leaves reset after the lane.
    if (!control_judge && edge_no == control_acting) control_judge = 1'b1;
    if (!others_judge && edge_no == others_acting) others_judge = 1'b1;
    if (given) begin
      if (lane_trips == TRIPS) begin
        fail("bench: too many words on their way to the controller");
      end else begin
        lane_trip[lane_trips] = edge_no + WORD_TRIP;
        lane_trip_tag[lane_trips] = tag;
        lane_trips++;
      end
    end
    // the other lanes' marker, then a decision that reaches the lanes at this edge
    if (others_judge && others_shot_end) begin
      if (others_settling > 0) begin
        others_settling--;
        if (others_settling == 0) others_number = 2'd0;
      end else if (others_trips == TRIPS) begin
        fail("bench: too many words of the other lanes on their way to the controller");
      end else begin
        others_trip[others_trips] = edge_no + WORD_TRIP;
        others_trip_tag[others_trips] = {others_buffer, others_number};
        others_trips++;
        others_number = others_number + 2'd1;
        others_ended = 1'b1;
      end
    end
    if (!control_judge) return;
    if (pin_edge == edge_no) begin
      if (pin_release) begin
        others_settling = others_ended ? 1 : 2;
        others_buffer = ~others_buffer;
        lane_releases++;
      end else begin
        others_number = others_ended ? pin_number : pin_number - 2'd1;
      end
      others_ended = 1'b0;
    end

    // words that reach the controller at this edge
    take_lane = 1'b0;
    take_others = 1'b0;
    if (lane_trips > 0 && lane_trip[0] == edge_no) begin
      take_lane = lane_trip_tag[0] == {control_buffer, control_shot};
      if (!take_lane) dropped_words++;
      for (int i = 1; i < lane_trips; i++) begin
        lane_trip[i - 1] = lane_trip[i];
        lane_trip_tag[i - 1] = lane_trip_tag[i];
      end
      lane_trips--;
    end
    if (others_trips > 0 && others_trip[0] == edge_no) begin
      take_others = others_trip_tag[0] == {control_buffer, control_shot};
      for (int i = 1; i < others_trips; i++) begin
        others_trip[i - 1] = others_trip[i];
        others_trip_tag[i - 1] = others_trip_tag[i];
      end
      others_trips--;
    end

    // A shot closes on what was taken before this edge, and a word that arrives at the closing
    // edge is dropped.
    close = shot_open && ((lane_taken && others_taken) || edge_no == shot_first + CONTROL_TIMEOUT + 1);
    if (close) begin
      decisions++;
      if (!(lane_taken && others_taken)) begin
        timeouts++;
        last_timeout = decisions;
      end
      if (take_lane) dropped_words++;
      pin_edge = edge_no + PIN_TRIP;
      if (release_wanted && !busy_state) begin
        control_buffer = ~control_buffer;
        control_shot = 2'd0;
        release_wanted = 1'b0;
        pin_release = 1'b1;
      end else begin
        control_shot = control_shot + 2'd1;
        pin_release = 1'b0;
      end
      pin_number = control_shot;
      $display("decision %0d at edge %0d: %s, %s, shot number %0d at the lanes from edge %0d",
               decisions, edge_no, pin_release ? "release" : "hold",
               (lane_taken && others_taken) ? "all words" : (lane_taken ? "other lanes missing" :
               (others_taken ? "this lane missing" : "no word")), pin_number, pin_edge);
      shot_open = 1'b0;
      lane_taken = 1'b0;
      others_taken = 1'b0;
    end else begin
      lane_taken = lane_taken | take_lane;
      others_taken = others_taken | take_others;
      if (!shot_open && (take_lane || take_others)) begin
        shot_open = 1'b1;
        shot_first = edge_no;
      end
    end
  endtask

  // A decision not yet at the lane's pins, or a word still on its way to the controller
  function automatic logic decision_pending();
    return shot_open || lane_trips > 0 || others_trips > 0 || pin_edge > edge_no;
  endfunction

  // The pins change just after the edge before the one that samples them. Any other pulse on
  // release_req, which only the bench sends, lasts one cycle.
  always @(posedge core_clk) begin
    #1;
    release_req = 1'b0;
    if (pin_edge == edge_no + 1) begin
      release_req = pin_release;
      release_shot = pin_number;
    end
  end

  // CORE SIDE: check what was registered before this edge, then take the sampled inputs
  always @(posedge core_clk) begin
    logic [108:0] seen;
    logic [76:0] ret_now;
    edge_no = edge_no + 1;

    // the logic acts from the third edge that samples core_rst_n high, and the clear starts
    if (!judge && edge_no == acting_edge) begin
      judge = 1'b1;
      reset_seen = 1'b1;
      clear_from = edge_no;
      clear_wait = 1'b1;
      fresh_reset = 1'b1;
      busy_state = 1'b1;
      busy_hist[0] = 1'b1;
      busy_hist[1] = 1'b1;
      busy_known = 1'b1;
    end

    // no transfer while the core is in reset
    if (reset_seen && !judge) begin
      if (conf_valid !== 1'b0) fail("conf_valid is not low while the core is in reset");
      if (ret_valid !== 1'b0) fail("ret_valid is not low while the core is in reset");
    end

    // end of the bank clear: stamps count from the first one sampled with sweep_busy low
    if (judge && clear_wait && sweep_busy === 1'b0 && edge_no >= clear_from + 500) begin
      clear_wait = 1'b0;
      busy_state = 1'b0;
      busy_hist[0] = 1'b0;
      busy_hist[1] = 1'b0;
      counting = 1'b1;
    end
    if (judge && clear_wait && edge_no > clear_from + 530) begin
      fail("sweep_busy still high 535 cycles after the core reset");
      clear_wait = 1'b0;
      busy_known = 1'b0;
      counting = 1'b1;
    end

    if (judge) begin
      // sweep_busy, two edges behind the model
      if (busy_known && sweep_busy !== busy_hist[1])
        fail($sformatf("sweep_busy is %b, expected %b", sweep_busy, busy_hist[1]));

      // confidence words
      if (conf_valid !== 1'b0 && conf_valid !== 1'b1) fail("conf_valid is unknown");
      if (word_count > 0 && word_due[word_head] < edge_no) begin
        fail($sformatf("no confidence word registered at edge %0d: %s", word_due[word_head] - 1,
                       word_text(word_data[word_head])));
        word_head = (word_head + 1) % QUEUE_WORDS;
        word_count--;
      end
      seen = {conf_peak1, conf_bin1, conf_peak2, conf_bin2, conf_total, conf_tag, 25'd0};
      if (conf_valid === 1'b0 && seen !== last_word)
        fail($sformatf("confidence word changed to %s between words, held %s", word_text(seen), word_text(last_word)));
      last_word = seen;
      if (conf_valid === 1'b1) begin
        if (word_count == 0 || word_due[word_head] != edge_no) begin
          fail($sformatf("unexpected confidence word %s", word_text(seen)));
        end else begin
          if (seen !== word_data[word_head])
            fail($sformatf("confidence word %s, expected %s", word_text(seen), word_text(word_data[word_head])));
          word_head = (word_head + 1) % QUEUE_WORDS;
          word_count--;
          words_seen++;
        end
      end

      // returns
      ret_now = {ret_bin, ret_frac, ret_amp, ret_total, ret_index, ret_last, ret_none, 1'b0};
      if (fresh_reset && (ret_valid !== 1'b0 || ret_now !== '0))
        fail($sformatf("return outputs not cleared by the core reset: valid %b bin %0d frac %0d amp %0d total %0d index %0d last %b none %b",
                       ret_valid, ret_bin, ret_frac, ret_amp, ret_total, ret_index, ret_last, ret_none));
      if (ret_valid !== 1'b0 && ret_valid !== 1'b1) fail("ret_valid is unknown");
      if (prev_stall && (ret_valid !== 1'b1 || ret_now !== prev_ret))
        fail("a return changed or was withdrawn while ret_ready was low");
      if (ret_valid === 1'b1 && !ret_pending) fail("ret_valid high with no sweep expecting a return");

      // A sweep must fit in the minimum dwell, so its first return is offered within it.
      if (ret_pending && !ret_offered) begin
        if (ret_valid === 1'b1) begin
          ret_offered = 1'b1;
          if (int'(edge_no - release_edge) > first_return_max) first_return_max = int'(edge_no - release_edge);
        end else if (edge_no - release_edge == longint'(MIN_DWELL)) begin
          fail($sformatf("no return offered %0d cycles after the release at edge %0d", MIN_DWELL, release_edge));
        end
      end
      if (ret_valid === 1'b1 && ret_ready && ret_pending) begin
        returns_seen++;
        if (ret_exp_count == 0) begin
          if (ret_none !== 1'b1 || ret_last !== 1'b1)
            fail($sformatf("sweep without peaks: ret_none %b ret_last %b, expected 1 1", ret_none, ret_last));
          ret_pending = 1'b0;
        end else begin
          if (ret_none !== 1'b0 || ret_bin !== 11'(ret_exp_bin[ret_taken]) ||
              ret_frac !== 9'(ret_exp_frac[ret_taken]) || ret_amp !== 25'(ret_exp_amp[ret_taken]) ||
              ret_total !== 27'(ret_exp_total) || ret_index !== 2'(ret_taken) ||
              ret_last !== (ret_taken == ret_exp_count - 1))
            fail($sformatf("return bin %0d frac %0d amp %0d total %0d index %0d last %b none %b, expected bin %0d frac %0d amp %0d total %0d index %0d last %b none 0",
                           ret_bin, $signed(ret_frac), ret_amp, ret_total, ret_index, ret_last, ret_none,
                           ret_exp_bin[ret_taken], ret_exp_frac[ret_taken], ret_exp_amp[ret_taken],
                           ret_exp_total, ret_taken, ret_taken == ret_exp_count - 1));
          ret_taken++;
          if (ret_taken == ret_exp_count) ret_pending = 1'b0;
        end
        if (!ret_pending) busy_state = 1'b0;
      end
      prev_stall = ret_valid === 1'b1 && !ret_ready;
      prev_ret = ret_now;
    end

    // Inputs sampled at this edge, in the lane's order: stamp, marker, then a decision. A stamp or
    // a marker at the edge that a decision reaches still belongs to the shot before it.
    word_given = 1'b0;
    word_tag = '0;
    if (judge && tdc_valid && counting && settling == 0) count_stamp(int'(tdc_bin));
    if (judge && tdc_shot_end) begin
      if (settling > 0) begin
        settling--;
        if (settling == 0) shot_no = 0;
      end else begin
        if (word_count == QUEUE_WORDS) fail("bench word queue overflow");
        word_tag = {buffer, 2'(shot_no)};
        word_due[(word_head + word_count) % QUEUE_WORDS] = edge_no + 8;
        word_data[(word_head + word_count) % QUEUE_WORDS] =
          word_of(peak1, bin1, peak2, bin2, total[buffer], word_tag);
        word_count++;
        word_given = 1'b1;
        shot_no = (shot_no + 1) % 4;
        ended = 1'b1;
      end
    end
    if (judge && release_req) begin
      if (busy_state) begin
        releases_ignored++;
        if (pin_edge == edge_no && pin_release) fail("bench: the controller released a busy lane");
      end else begin
        releases_taken++;
        fresh_reset = 1'b0;
        plan_returns(buffer);
        for (int n = 0; n < BINS; n++) hist[buffer][n] = 0;
        total[buffer] = 0;
        settling = ended ? 1 : 2;
        ended = 1'b0;
        buffer = ~buffer;
        peak1 = 0;
        peak2 = 0;
        bin1 = 0;
        bin2 = 0;
        busy_state = 1'b1;
      end
    end else if (judge && release_shot != number_seen) begin
      // a hold: an ended lane takes the new number, any other the decided shot's
      if (settling > 0) fail("bench: a hold reached the lane in its settling shot");
      shot_no = ended ? int'(release_shot) : (int'(release_shot) + 3) % 4;
      ended = 1'b0;
    end
    if (judge) number_seen = release_shot;
    busy_hist[1] = busy_hist[0];
    busy_hist[0] = busy_state;

    control_step(word_given, word_tag);
  end

  // RETURN READY: low for a while after the first return, then irregular
  logic [31:0] ready_rng;
  int ready_wait;
  logic ready_on;
  logic ready_half;              // ready on half of the cycles

  always @(negedge core_clk) begin
    ready_rng = ready_rng ^ (ready_rng << 13);
    ready_rng = ready_rng ^ (ready_rng >> 17);
    ready_rng = ready_rng ^ (ready_rng << 5);
    if (ret_valid === 1'b1 && ready_wait > 0) ready_wait--;
    ret_ready = ready_on && ready_wait == 0 && (ready_half ? ready_rng[0] : (ready_rng[2:0] != 3'd0));
  end

  // STIMULUS
  logic [31:0] rng;
  int stamp_list [MAX_STAMPS];
  int stamp_count;

  function automatic int next_random(input int range);
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return int'(rng % 32'(range));
  endfunction

  task automatic cycle(input logic valid, input int b, input logic shot_end);
    split_cycle(valid, b, shot_end, shot_end);
  endtask

  // this lane's marker and the other lanes' on their own
  task automatic split_cycle(input logic valid, input int b, input logic lane_end, input logic others_end);
    @(negedge core_clk);
    tdc_valid = valid;
    tdc_bin = 11'(b);
    tdc_shot_end = lane_end;
    others_shot_end = others_end;
  endtask

  task automatic idle(input int n);
    for (int i = 0; i < n; i++) cycle(1'b0, 0, 1'b0);
  endtask

  // Shots must outlast the dwell loop, so a marker waits for the last decision to reach the lane.
  task automatic wait_decision();
    int n;
    n = 0;
    while (decision_pending() && n < 200) begin
      idle(1);
      n++;
    end
    if (n == 200) fail("bench: no decision reached the lane within 200 cycles");
  endtask

  // The next decision releases the cell. valid and b are the stamp sampled at the edge at which the
  // release reaches the lane, which is counted in the released buffer.
  task automatic release_cell(input logic valid, input int b);
    int n;
    release_wanted = 1'b1;
    n = 0;
    // the next cycle drives the edge after the next one
    while (!(pin_edge == edge_no + 2 && pin_release) && n < 200) begin
      idle(1);
      n++;
    end
    if (n == 200) fail("no release reached the lane within 200 cycles");
    cycle(valid, b, 1'b0);
  endtask

  // A release pulse that only the bench sends, with the shot number unchanged, for a lane that
  // must ignore it while busy
  task automatic inject_release(input logic valid, input int b, input logic shot_end);
    cycle(valid, b, shot_end);
    release_req = 1'b1;
  endtask

  // a target shaped like the template, its peak bin at centre, counts h / divisor
  task automatic add_target(input int centre, input int divisor);
    int c;
    for (int k = 0; k < TAPS; k++) begin
      c = (H[k] + divisor / 2) / divisor;
      if (centre + k - TAP_PEAK >= 0 && centre + k - TAP_PEAK < BINS) begin
        for (int i = 0; i < c; i++) begin
          stamp_list[stamp_count] = centre + k - TAP_PEAK;
          stamp_count++;
        end
      end
    end
  endtask

  task automatic shuffle_stamps(input int from);
    int j, t;
    for (int i = stamp_count - 1; i > from; i--) begin
      j = from + next_random(i - from + 1);
      t = stamp_list[i];
      stamp_list[i] = stamp_list[j];
      stamp_list[j] = t;
    end
  endtask

  // send the list in shots, the last stamp of a shot sometimes with its marker
  task automatic send_stamps(input int per_shot);
    int in_shot;
    in_shot = 0;
    for (int i = 0; i < stamp_count; i++) begin
      in_shot++;
      if (in_shot == per_shot || i == stamp_count - 1) begin
        wait_decision();
        cycle(1'b1, stamp_list[i], next_random(2) == 0);
        if (tdc_shot_end == 1'b0) cycle(1'b0, 0, 1'b1);
        in_shot = 0;
        idle(10);
      end else begin
        cycle(1'b1, stamp_list[i], 1'b0);
        if (next_random(4) == 0) idle(1 + next_random(3));
      end
    end
  endtask

  // histogram with peaks above and below the reset threshold
  task automatic make_targets();
    stamp_count = 0;
    // back-to-back stamps to one bin and to both halves of one word
    for (int i = 0; i < 4; i++) begin
      stamp_list[stamp_count] = 400;
      stamp_count++;
    end
    stamp_list[stamp_count] = 401;
    stamp_count++;
    stamp_list[stamp_count] = 400;
    stamp_count++;
    stamp_list[stamp_count] = 401;
    stamp_count++;
    add_target(400, 4);
    add_target(1000, 8);
    add_target(1600, 8);
    add_target(2, 10);
    add_target(2044, 10);
    add_target(1300, 12);
    shuffle_stamps(7);
  endtask

  // three targets above, between and below the middle thresholds
  task automatic make_graded();
    stamp_count = 0;
    add_target(1000, 7);
    add_target(500, 10);
    add_target(1700, 16);
    shuffle_stamps(0);
  endtask

  // a graded cell of 70 stamps, released on its last shot
  task automatic graded_cell();
    make_graded();
    send_stamps(70);
    release_cell(1'b0, 0);
  endtask

  // isolated stamps: no bin reaches even the low threshold
  task automatic make_sparse(input int n);
    stamp_count = 0;
    for (int i = 0; i < n; i++) begin
      stamp_list[stamp_count] = 17 + 61 * i + next_random(8);
      stamp_count++;
    end
  endtask

  // a cell on the three targets, 90 stamps a shot
  task automatic targets_cell();
    make_targets();
    send_stamps(90);
  endtask

  task automatic wait_sweep_end(input int limit);
    int n;
    n = 0;
    idle(1);
    while ((busy_state || busy_hist[1]) && n < limit) begin
      idle(1);
      n++;
    end
    if (busy_state) fail($sformatf("sweep did not end within %0d cycles", limit));
    idle(4);
  endtask

  // core reset: asserted and released between edges, then the bank clear
  task automatic core_reset_assert();
    @(negedge core_clk);
    #1;
    core_rst_n = 1'b0;
    judge = 1'b0;
    model_clear();
  endtask

  // called after the inputs of the next edge are driven, which is the first to sample it high
  task automatic core_reset_end();
    core_rst_n = 1'b1;
    acting_edge = edge_no + 3;
    control_acting = acting_edge + control_skew;
    others_acting = acting_edge + others_skew;
  endtask

  task automatic core_reset_release();
    idle(1);
    core_reset_end();
    idle(5);
  endtask

  task automatic wait_clear_end();
    while (clear_wait) idle(1);
    idle(2);
  endtask

  // stamps and markers during the clear are not counted, and the markers give zero words
  task automatic clear_phase();
    int i;
    int after;
    for (int n = 0; n < 6; n++) begin
      for (int k = 0; k < 30; k++) cycle(1'b1, 100 + 7 * n + next_random(4), 1'b0);
      cycle(1'b1, 120, 1'b1);
      idle(20);
    end

    // stamps every cycle through the end of the clear, to the last rows cleared and to the first
    i = 0;
    after = 0;
    while (after < 24) begin
      if (!clear_wait) after++;
      cycle(1'b1, (i % 3 == 0) ? 2040 + next_random(8) : next_random(6), i % 40 == 39);
      i++;
    end
    cycle(1'b0, 0, 1'b1);
    idle(10);
  endtask

  // RING: one 25-bit frame of the lane's segment, checking what the capture read
  task automatic ring_frame(input logic [24:0] value, input logic [24:0] expect_capture);
    logic [24:0] seen;
    @(negedge ring_clk);
    ring_en = 1'b1;
    for (int i = 0; i < LANE_SEGMENT_BITS; i++) begin
      @(negedge ring_clk);
      seen[i] = ring_sdo;
      ring_sdi = value[i];
    end
    @(negedge ring_clk);
    ring_en = 1'b0;
    if (ring_sdo !== value[0]) fail("ring_sdo does not show the first bit shifted in after the shifts");
    @(negedge ring_clk);
    ring_sdi = 1'b0;
    if (seen !== expect_capture) fail($sformatf("ring capture read peak_thr %0d, expected %0d", seen, expect_capture));

    // the update and the idle ring cycles after it shift nothing
    for (int i = 0; i < 5; i++) begin
      if (ring_sdo !== value[0]) fail($sformatf("ring_sdo changed %0d ring cycles after the update", i + 1));
      if (i < 4) @(negedge ring_clk);
    end
  endtask

  // a graded cell swept at the model's threshold, a sparse cell that ends the sweep, and a frame
  // that reads the lane's threshold back as thr and writes it again
  task automatic threshold_read_back(input logic [24:0] thr);
    graded_cell();
    make_sparse(6);
    send_stamps(3);
    wait_sweep_end(1500);
    ring_frame(thr, thr);
    idle(20);
  endtask

  // a frame that a ring reset cuts after some shifts
  task automatic ring_frame_start(input logic [24:0] value, input int shifts);
    @(negedge ring_clk);
    ring_en = 1'b1;
    for (int i = 0; i < shifts; i++) begin
      @(negedge ring_clk);
      ring_sdi = value[i];
    end
  endtask

  // Ring reset: ring_sdo stays low and a frame inside the reset is ignored. The task returns
  // after the first edge that samples ring_rst_n high, so a frame started next is captured at
  // the third, the first at which the ring acts.
  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      @(negedge ring_clk);
      if (ring_sdo !== 1'b0) fail("ring_sdo is not low while the ring is in reset");
      ring_en = i >= 1 && i < cycles - 1;
      ring_sdi = 1'b1;
    end
    ring_sdi = 1'b0;
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    if (ring_sdo !== 1'b0) fail("ring_sdo is not low after the ring reset");
  endtask

  // stamps to random bins every cycle, a marker every period
  task automatic stream(input int n, input int period);
    for (int i = 0; i < n; i++) cycle(1'b1, next_random(BINS), i % period == period - 1);
  endtask

  // WORKLOAD: a stamp every cycle, part of them on three targets of the cell
  int target_centre [3];
  int target_spread [3];

  function automatic int work_bin();
    int r;
    int t;
    r = next_random(256);
    if (r >= WORK_SIGNAL) return next_random(BINS);
    r = next_random(256);
    t = r < 110 ? 0 : (r < 190 ? 1 : 2);
    return target_centre[t] + next_random(target_spread[t]);
  endfunction

  // A spread of two bins puts the peak's right neighbour above its left one. The long cell gives
  // a few hundred stamps a bin, so that the difference passes 4,096 and sets the top bit of the
  // low part of the centroid's subtraction.
  task automatic work_cell(input int shots, input int spread);
    for (int t = 0; t < 3; t++) begin
      target_spread[t] = spread > 0 ? spread : 1 + next_random(4);
      target_centre[t] = 8 + next_random(BINS - 16);
    end
    for (int s = 0; s < shots; s++) begin
      for (int k = 0; k < SHOT_CYCLES; k++) cycle(1'b1, work_bin(), k == SHOT_CYCLES - 1);
    end
  endtask

  // stamps every cycle and a marker every shot, until a release has reached the lane
  task automatic stream_to_release();
    int n;
    int released;
    n = 0;
    released = lane_releases;
    while (lane_releases == released && n < 2000) begin
      cycle(1'b1, work_bin(), n % SHOT_CYCLES == SHOT_CYCLES - 1);
      n++;
    end
    if (lane_releases == released) fail("no release reached the lane within 2,000 cycles");
  endtask

  // The cell is released at the first decision that finds the lane idle. With shot_open the other
  // lanes end the next shot 30 cycles in, the release is decided at its timeout without this lane,
  // and this lane's own marker of that shot follows the release.
  task automatic work_release(input logic shot_open);
    int n;
    if (shot_open) begin
      n = 0;
      while ((busy_state || decision_pending() || n < 30) && n < 2000) begin
        cycle(1'b1, work_bin(), n % SHOT_CYCLES == SHOT_CYCLES - 1);
        n++;
      end
      if (busy_state) fail("the sweep before the release did not end");
      split_cycle(1'b1, work_bin(), 1'b0, 1'b1);
    end
    release_wanted = 1'b1;
    stream_to_release();
    if (shot_open) begin
      for (int k = 0; k < 10; k++) cycle(1'b1, work_bin(), 1'b0);
      split_cycle(1'b1, work_bin(), 1'b1, 1'b0);
    end
  endtask

  // FINE PEAKS
  // Small clusters swept at a low threshold, so that the centroid divides by small sums. Clusters
  // 2 2 1 and 1 0 5 give fractions of -12 and -13, whose third quotient digit is 3, and 1 1 8,
  // 4 6 1 and 1 3 6 2 also leave a remainder after that digit whose bit 6 decides the last one.
  // Clusters 2 1 0 1 and 2 2 0 0 1 give sums of 745 and 909, where bit 3 of the sum moves the
  // fraction.
  localparam int FINE_SHAPES = 7;
  localparam int FINE_SHAPE [FINE_SHAPES][5] = '{'{2, 2, 1, 0, 0}, '{1, 0, 5, 0, 0}, '{2, 1, 0, 1, 0},
                                                 '{2, 2, 0, 0, 1}, '{1, 1, 8, 0, 0}, '{4, 6, 1, 0, 0},
                                                 '{1, 3, 6, 2, 0}};

  task automatic add_cluster(input int b, input int shape);
    for (int j = 0; j < 5; j++) begin
      for (int i = 0; i < FINE_SHAPE[shape][j]; i++) begin
        stamp_list[stamp_count] = b + j;
        stamp_count++;
      end
    end
  endtask

  task automatic fine_cell(input int variant);
    int b;
    int c;
    stamp_count = 0;
    add_cluster(100 + next_random(200), variant % FINE_SHAPES);
    add_cluster(1100 + next_random(200), (variant + 3) % FINE_SHAPES);
    b = 500 + next_random(300);
    for (int j = 0; j < 3; j++) begin
      c = (j == 0) ? 1 + next_random(3) : next_random(4);
      for (int i = 0; i < c; i++) begin
        stamp_list[stamp_count] = b + j;
        stamp_count++;
      end
    end
    shuffle_stamps(0);
    send_stamps(12);
    release_cell(1'b0, 0);
    make_sparse(2);
    send_stamps(2);
    wait_sweep_end(1500);
  endtask

  // KEPT PEAKS
  // Single-bin spikes at every position of a sweep block (variants 0 to 3), and in groups six bins
  // apart in neighbouring blocks (4 to 7), in orders that make a later peak of either pair of a
  // block pass each kept slot.
  task automatic kept_cell(input int variant);
    int counts [8];
    case (variant)
      0: counts = '{8, 12, 7, 15, 9, 11, 20, 10};
      1: counts = '{3, 5, 9, 4, 14, 6, 16, 18};
      2: counts = '{20, 4, 6, 18, 12, 5, 10, 16};
      3: counts = '{2, 3, 4, 5, 6, 7, 8, 9};
      4: counts = '{7, 12, 10, 9, 13, 11, 4, 15};
      5: counts = '{12, 7, 10, 13, 9, 11, 15, 4};
      6: counts = '{5, 9, 14, 14, 9, 5, 8, 16};
      default: counts = '{10, 12, 14, 11, 7, 13, 6, 9};
    endcase
    stamp_count = 0;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < counts[i]; k++) begin
        stamp_list[stamp_count] = (variant < 4) ? 100 + 230 * i + (i + variant) % 4
                                                : 700 + 500 * (i / 3) + 6 * (i % 3) + variant;
        stamp_count++;
      end
    end
    shuffle_stamps(0);
    send_stamps(25);
    release_cell(1'b0, 0);
    wait_sweep_end(1500);
  endtask

  // HEAVY PEAKS
  // The template scaled by whole factors and spikes of a few thousand stamps, so that the filter's
  // sums pass 2^19 and bin counts climb through 512 with markers on the way.
  task automatic add_scaled(input int centre, input int factor);
    for (int k = 0; k < TAPS; k++) begin
      for (int i = 0; i < H[k] * factor; i++) begin
        stamp_list[stamp_count] = centre + k - TAP_PEAK;
        stamp_count++;
      end
    end
  endtask

  task automatic heavy_cell();
    int b;
    stamp_count = 0;
    add_scaled(200 + next_random(300), 9);
    add_scaled(700 + next_random(300), 15);
    b = 1200 + next_random(200);
    for (int i = 0; i < 3000 + next_random(4000); i++) begin
      stamp_list[stamp_count] = b;
      stamp_count++;
    end
    for (int i = 0; i < 1000 + next_random(3000); i++) begin
      stamp_list[stamp_count] = b + 1;
      stamp_count++;
    end
    b = 1700 + next_random(300);
    for (int i = 0; i < 5000 + next_random(4000); i++) begin
      stamp_list[stamp_count] = b;
      stamp_count++;
    end
    shuffle_stamps(0);
    send_stamps(SHOT_CYCLES);
  endtask

  // Core reset asserted and released between two edges, with a marker sampled at each of the
  // four edges before it. The synchronizer holds the lane in reset for two edges, fewer than the
  // marker stages, so no old marker may come out after it.
  task automatic short_core_reset();
    for (int i = 0; i < 4; i++) cycle(1'b1, 21 + i, 1'b1);
    @(negedge core_clk);
    tdc_valid = 1'b0;
    tdc_shot_end = 1'b0;
    others_shot_end = 1'b0;
    #1;
    core_rst_n = 1'b0;
    judge = 1'b0;
    model_clear();
    #1;
    core_reset_end();
    $display("short core reset between edges %0d and %0d, acting from edge %0d", edge_no, edge_no + 1, acting_edge);
    idle(5);
  endtask

  // TEST MODE
  // The segment runs on core_clk, a capture and then a shift every cycle, with ring_en high to the
  // end so that no update follows. ring_sdo shows the threshold, then each bit shifted in 25 shifts
  // earlier.
  task automatic test_mode_shift(input int checked);
    logic [24:0] seen;
    logic [63:0] bits;
    bits = {rng, rng ^ 32'hC3A5_96E1};
    @(negedge core_clk);
    test_mode = 1'b1;
    @(negedge core_clk);
    ring_en = 1'b1;
    for (int s = 0; s < LANE_SEGMENT_BITS + checked; s++) begin
      @(negedge core_clk);
      if (s < LANE_SEGMENT_BITS) seen[s] = ring_sdo;
      else if (ring_sdo !== bits[s - LANE_SEGMENT_BITS])
        fail($sformatf("test mode: after shift %0d ring_sdo is %b, expected bit %0d shifted in, %b",
                       s, ring_sdo, s - LANE_SEGMENT_BITS, bits[s - LANE_SEGMENT_BITS]));
      ring_sdi = bits[s % 64];
    end
    if (seen !== model_thr) fail($sformatf("test mode capture read peak_thr %0d, expected %0d", seen, model_thr));
    $display("CHECKED test mode shift, %0d bits through the segment", checked);
  endtask

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog at core edge %0d", edge_no);
    $fatal(1, "watchdog");
  end

  // TESTS
  // cells, releases, a release while busy, thresholds through the ring and core resets mid-sweep
  task automatic run_sequence();
    clear_phase();

    // cell 1: targets into buffer 0
    targets_cell();

    // release 1 at the reset threshold, deciding shot already ended
    ready_on = 1'b1;
    ready_wait = 25;
    release_cell(1'b1, 400);

    // settling shot: a heavy bin that must not be counted
    for (int i = 0; i < 24; i++) cycle(1'b1, 777, 1'b0);
    cycle(1'b1, 777, 1'b1);
    idle(10);

    // new cell in buffer 1, with a release that the busy lane ignores
    make_sparse(12);
    send_stamps(5);
    wait_decision();
    inject_release(1'b0, 0, 1'b0);
    make_sparse(10);
    send_stamps(4);
    if (releases_ignored != 1) fail("the release during the sweep was not sent while busy");
    wait_sweep_end(1500);

    // new threshold through the ring
    ring_frame(LOW_THR, RESET_THR);
    model_thr = LOW_THR;

    // Release 2 with the deciding shot still open: the other lanes end it, its timeout releases
    // the cell, and this lane's late marker and the next both settle.
    make_sparse(8);
    send_stamps(4);
    wait_decision();
    cycle(1'b1, 900, 1'b0);
    split_cycle(1'b0, 0, 1'b0, 1'b1);
    ready_wait = 5;
    release_cell(1'b1, 902);
    for (int i = 0; i < 10; i++) cycle(1'b1, 901, 1'b0);
    split_cycle(1'b0, 0, 1'b1, 1'b0);
    for (int i = 0; i < 10; i++) cycle(1'b1, 902, 1'b0);
    cycle(1'b1, 902, 1'b1);
    idle(10);

    // Cell in buffer 0, released and cut by a core reset in mid-sweep. Its shots were decided
    // during the sweep, so a shot without stamps decides the release.
    make_sparse(16);
    send_stamps(6);
    wait_sweep_end(1500);
    cycle(1'b0, 0, 1'b1);
    idle(10);
    release_cell(1'b0, 0);

    // buffer 1 counting when the reset lands
    idle(5);
    cycle(1'b0, 0, 1'b1);
    idle(10);
    for (int i = 0; i < 280; i++) cycle(1'b1, 1000 + i % 2, 1'b0);
    core_reset_assert();
    idle(4);
    core_reset_release();
    clear_phase();

    // the same targets after the reset: the ring's threshold is reloaded without a frame
    targets_cell();
    ready_wait = 40;
    release_cell(1'b1, 1300);
    cycle(1'b1, 5, 1'b0);
    cycle(1'b0, 0, 1'b1);

    // buffer 1 again after the reset, with three targets of graded height, while a frame that
    // writes the same threshold shifts through the segment during the sweep
    fork
      ring_frame(LOW_THR, LOW_THR);
      begin
        make_graded();
        send_stamps(70);
      end
    join
    wait_sweep_end(1500);

    // a new threshold taken after the reload
    ring_frame(MID_THR, LOW_THR);
    model_thr = MID_THR;
    cycle(1'b0, 0, 1'b1);
    idle(10);
    release_cell(1'b0, 0);
    make_sparse(6);
    send_stamps(3);
    wait_sweep_end(1500);

    // a frame whose update falls inside a long core reset is kept and reloaded
    core_reset_assert();
    ring_frame(HIGH_THR, MID_THR);
    model_thr = HIGH_THR;
    core_reset_release();
    clear_phase();
    threshold_read_back(HIGH_THR);

    // small peaks at a low threshold
    ring_frame(FINE_THR, HIGH_THR);
    model_thr = FINE_THR;
    for (int v = 0; v < FINE_SHAPES; v++) fine_cell(v);
    for (int v = 0; v < 8; v++) kept_cell(v);
  endtask

  // continuous traffic: a stamp every cycle, a marker every 150 cycles, a release every seven
  // shots, returns taken on half of the cycles
  task automatic run_workload();
    ready_on = 1'b1;
    ready_half = 1'b1;
    fork
      begin
        ring_frame(WORK_THR, RESET_THR);
        model_thr = WORK_THR;
      end
      clear_phase();
    join
    for (int c = 0; c < 12; c++) begin
      work_cell(c == 9 ? 40 : 7, c == 9 ? 2 : 0);
      work_release(c % 4 == 3);
    end

    // heavy cells in both buffers
    for (int c = 0; c < 2; c++) begin
      heavy_cell();
      work_release(1'b0);
    end
    work_cell(7, 0);
    while (busy_state || busy_hist[1] || decision_pending()) cycle(1'b1, work_bin(), 1'b0);
    cycle(1'b1, work_bin(), 1'b1);
    idle(20);
  endtask

  // core reset alone with the lane idle, in mid-traffic, and with stamps, markers and a release
  // at the edges around its end
  task automatic run_reset_core();
    int hold;
    ready_on = 1'b1;
    clear_phase();
    ring_frame(LOW_THR, RESET_THR);
    model_thr = LOW_THR;

    // alone, lane idle: the threshold comes back without a frame, and the ring kept it
    idle(20);
    core_reset_assert();
    idle(8);
    core_reset_release();
    wait_clear_end();
    graded_cell();
    wait_sweep_end(1500);
    ring_frame(LOW_THR, LOW_THR);

    // mid-traffic: stamps every cycle, a word in flight, a return held by ret_ready low, and a
    // frame shifting across the reset
    targets_cell();
    ready_on = 1'b1;
    ready_wait = 1000;
    release_cell(1'b1, 33);
    hold = 0;
    while (ret_valid !== 1'b1 && hold < 1500) begin
      cycle(1'b1, next_random(BINS), hold % 97 == 96);
      hold++;
    end
    if (ret_valid !== 1'b1) fail("no return offered before the reset");
    fork
      begin
        ring_frame(MID_THR, LOW_THR);
        model_thr = MID_THR;
      end
      begin
        stream(40, 20);
        cycle(1'b1, 7, 1'b1);
        cycle(1'b1, 8, 1'b0);
        core_reset_assert();
        ready_wait = 0;

        // in reset, stamps and markers are ignored
        for (int i = 0; i < 30; i++) cycle(1'b1, next_random(BINS), i % 7 == 3);

        // the edges after: two more in reset, then the first acting edge with a stamp, a marker
        // and a release, which the clear ignores
        cycle(1'b1, 11, 1'b1);
        core_reset_end();
        cycle(1'b1, 12, 1'b1);
        inject_release(1'b1, 13, 1'b1);
        cycle(1'b1, 14, 1'b1);
        stream(200, 16);
      end
    join
    if (acting_edge + 8 > edge_no) fail("the first acting edge was not reached");
    wait_clear_end();

    // the frame's threshold after the reset
    threshold_read_back(MID_THR);

    // a reset shorter than the marker stages, markers in flight
    short_core_reset();
    wait_clear_end();
    threshold_read_back(MID_THR);
  endtask

  // ring reset alone with the lane idle, in mid-traffic cutting a frame, and a frame at the
  // first ring edge after it ends
  task automatic run_reset_ring();
    ready_on = 1'b1;
    clear_phase();
    ring_frame(LOW_THR, RESET_THR);
    model_thr = LOW_THR;

    // alone, lane idle: the core keeps its threshold, the ring reads its reset value
    idle(20);
    ring_reset(8);
    repeat (4) @(negedge ring_clk);
    graded_cell();
    wait_sweep_end(1500);
    ring_frame(LOW_THR, RESET_THR);

    // mid-traffic: a frame cut by the reset during a sweep, with stamps every cycle
    targets_cell();
    ready_on = 1'b1;
    ready_wait = 30;
    release_cell(1'b1, next_random(BINS));
    fork
      begin
        ring_frame_start(HIGH_THR, 12);
        ring_reset(6);
      end
      stream(700, 150);
    join
    wait_sweep_end(1500);
    graded_cell();
    wait_sweep_end(1500);

    // a frame captured at the first ring edge after the reset, with stamps every cycle
    fork
      begin
        ring_reset(6);
        ring_frame(MID_THR, RESET_THR);
        model_thr = MID_THR;
      end
      stream(600, 150);
    join
    threshold_read_back(MID_THR);

    // the segment on core_clk in test mode, last because no update ends it
    test_mode_shift(32);
  endtask

  // SHOT NUMBERS
  // Each case starts from a core reset. Shots are 150 cycles apart, with one stamp 20 cycles before
  // the marker, and a shot whose marker this lane misses is marked by the other lanes alone.
  string case_name;
  int case_decisions;
  int case_timeouts;
  int case_errors;
  int cases_run;

  task automatic case_shot(input int b, input logic lane_end, input logic others_end, input logic release_it);
    idle(SHOT_CYCLES - 21);
    cycle(1'b1, b, 1'b0);
    idle(19);
    if (release_it) release_wanted = 1'b1;
    split_cycle(1'b0, 0, lane_end, others_end);
  endtask

  // this lane's marker alone, at the edge at which the next decision reaches the lane
  task automatic marker_at_decision();
    int n;
    longint after;
    after = edge_no;
    n = 0;
    while (!(pin_edge == edge_no + 2 && pin_edge > after + 2) && n < 200) begin
      idle(1);
      n++;
    end
    if (n == 200) fail("bench: no decision came within 200 cycles");
    split_cycle(1'b0, 0, 1'b1, 1'b0);
  endtask

  // The next cycle after this is the second edge that samples the core reset high.
  task automatic case_start(input string name, input int skew, input int skew_others);
    case_name = name;
    control_skew = skew;
    others_skew = skew_others;
    core_reset_assert();
    idle(4);
    cycle(1'b0, 0, 1'b0);
    core_reset_end();
    case_decisions = decisions;
    case_timeouts = timeouts;
    case_errors = errors;
  endtask

  task automatic case_clear();
    while (!judge) idle(1);
    wait_clear_end();
  endtask

  // The bench's controller must meet the timeouts that the specification gives for the case, and
  // take every lane's word in the shots after them.
  task automatic case_end(input int expected_timeouts, input int in_step);
    int after;
    wait_decision();
    idle(20);
    after = decisions - (last_timeout > case_decisions ? last_timeout : case_decisions);
    if (timeouts - case_timeouts != expected_timeouts)
      fail($sformatf("case %s: %0d shots closed at the timeout, the specification gives %0d",
                     case_name, timeouts - case_timeouts, expected_timeouts));
    if (after < in_step)
      fail($sformatf("case %s: %0d shots decided with every word after the last timeout, expected %0d",
                     case_name, after, in_step));
    $display("CASE %s: %0d decisions, %0d at the timeout, %0d words dropped so far, %0d errors",
             case_name, decisions - case_decisions, timeouts - case_timeouts, dropped_words, errors - case_errors);
    control_skew = 0;
    others_skew = 0;
    cases_run++;
  endtask

  function automatic logic case_on(input string name, input string only);
    return only == "" || only == name;
  endfunction

  task automatic run_shots();
    string only;
    if (!$value$plusargs("case=%s", only)) only = "";
    ready_on = 1'b1;

    // This lane leaves reset an edge after the controller and the other lanes and misses the
    // marker on that edge. That shot closes at the timeout without it, its next word carries 0
    // and is dropped, and from the shot after it carries the controller's numbers.
    if (case_on("reset_late", only)) begin
      case_start("reset_late", -1, -1);
      cycle(1'b0, 0, 1'b1);
      for (int k = 0; k < 6; k++) case_shot(300 + k, 1'b1, 1'b1, 1'b0);
      case_end(2, 4);
    end

    // Another lane leaves reset an edge before this lane and the controller and counts a marker on
    // that edge. Its word opens the shot, and this lane is missing from it and dropped from the next.
    if (case_on("other_early", only)) begin
      case_start("other_early", 0, -1);
      cycle(1'b0, 0, 1'b1);
      for (int k = 0; k < 6; k++) case_shot(320 + k, 1'b1, 1'b1, 1'b0);
      case_end(2, 4);
    end

    // This lane leaves reset an edge before the controller and the other lanes and counts a marker
    // that they miss. The controller takes its word, so the other lanes are the ones missing from
    // that shot and dropped from the next, and this lane's numbers stay its own count.
    if (case_on("reset_early", only)) begin
      case_start("reset_early", 1, 1);
      cycle(1'b0, 0, 1'b0);
      cycle(1'b0, 0, 1'b1);
      for (int k = 0; k < 6; k++) case_shot(310 + k, 1'b1, 1'b1, 1'b0);
      case_end(2, 4);
    end

    // One marker more: this lane alone marks ten cycles before a shot's marker. The extra word opens
    // the shot, the word of the shot's own marker is dropped, and the hold finds the lane ended, so
    // its next word carries the controller's number.
    if (case_on("extra_marker", only)) begin
      case_start("extra_marker", 0, 0);
      case_clear();
      for (int k = 0; k < 2; k++) case_shot(400 + k, 1'b1, 1'b1, 1'b0);
      idle(SHOT_CYCLES - 21);
      cycle(1'b1, 402, 1'b0);
      idle(9);
      split_cycle(1'b0, 0, 1'b1, 1'b0);
      idle(9);
      split_cycle(1'b0, 0, 1'b1, 1'b1);
      for (int k = 0; k < 4; k++) case_shot(403 + k, 1'b1, 1'b1, 1'b0);
      case_end(0, 4);
    end

    // A missing marker before a hold: the shot closes at the timeout, the lane's next word carries
    // the decided shot's number and is dropped, and it is in step from the shot after.
    if (case_on("missing_hold", only)) begin
      case_start("missing_hold", 0, 0);
      case_clear();
      for (int k = 0; k < 2; k++) case_shot(500 + k, 1'b1, 1'b1, 1'b0);
      case_shot(502, 1'b0, 1'b1, 1'b0);
      for (int k = 0; k < 4; k++) case_shot(503 + k, 1'b1, 1'b1, 1'b0);
      case_end(2, 3);
    end

    // A late marker after a hold: the lane has missed shot 2's marker, and gives shot 3's 50 cycles
    // after the other lanes, once shot 3's hold has reached it. Its word carries 3, the decided
    // shot's number, where the lane's own count is 2.
    if (case_on("late_hold", only)) begin
      case_start("late_hold", 0, 0);
      case_clear();
      for (int k = 0; k < 2; k++) case_shot(600 + k, 1'b1, 1'b1, 1'b0);
      case_shot(602, 1'b0, 1'b1, 1'b0);
      case_shot(603, 1'b0, 1'b1, 1'b0);
      idle(49);
      split_cycle(1'b0, 0, 1'b1, 1'b0);
      for (int k = 0; k < 4; k++) case_shot(604 + k, 1'b1, 1'b1, 1'b0);
      case_end(2, 4);
    end

    // A marker at the edge of a hold counts before it: the lane, one marker behind, gives shot 3's
    // marker at the edge at which shot 3's hold reaches it. Its word carries 2, and the hold finds
    // the lane ended, so its next word carries 0, the controller's number.
    if (case_on("hold_edge_marker", only)) begin
      case_start("hold_edge_marker", 0, 0);
      case_clear();
      for (int k = 0; k < 2; k++) case_shot(650 + k, 1'b1, 1'b1, 1'b0);
      case_shot(652, 1'b0, 1'b1, 1'b0);
      case_shot(653, 1'b0, 1'b1, 1'b0);
      marker_at_decision();
      for (int k = 0; k < 4; k++) case_shot(654 + k, 1'b1, 1'b1, 1'b0);
      case_end(2, 4);
    end

    // A marker at the edge of a release counts before it: shot 3 releases the cell at its timeout,
    // and this lane's marker of it comes at the edge at which the release reaches it. The lane gives
    // its word, is ended, and settles on its next marker with the other lanes.
    if (case_on("release_edge_marker", only)) begin
      case_start("release_edge_marker", 0, 0);
      case_clear();
      for (int k = 0; k < 3; k++) case_shot(750 + k, 1'b1, 1'b1, 1'b0);
      case_shot(753, 1'b0, 1'b1, 1'b1);
      marker_at_decision();
      for (int k = 0; k < 4; k++) case_shot(760 + k, 1'b1, 1'b1, 1'b0);
      case_end(1, 3);
      wait_sweep_end(1500);
    end

    // A missing marker before a release: shot 2 releases the cell at its timeout without this lane.
    // The lane settles a marker late, gives no word in the new cell's first shot, its word of the
    // second carries 0 and is dropped, and it is in step from the third.
    if (case_on("missing_release", only)) begin
      case_start("missing_release", 0, 0);
      case_clear();
      for (int k = 0; k < 2; k++) case_shot(700 + k, 1'b1, 1'b1, 1'b0);
      case_shot(702, 1'b0, 1'b1, 1'b1);
      for (int k = 0; k < 6; k++) case_shot(710 + k, 1'b1, 1'b1, 1'b0);
      case_end(3, 3);
      wait_sweep_end(1500);
    end

    // The deciding shot's marker still to come at the release: shot 1 releases the cell at its
    // timeout, this lane's marker of it follows 50 cycles after the others', and the lane settles on
    // the next, with every lane in step from the new cell's first shot.
    if (case_on("outstanding_release", only)) begin
      case_start("outstanding_release", 0, 0);
      case_clear();
      case_shot(800, 1'b1, 1'b1, 1'b0);
      case_shot(801, 1'b0, 1'b1, 1'b1);
      idle(49);
      split_cycle(1'b0, 0, 1'b1, 1'b0);
      for (int k = 0; k < 4; k++) case_shot(810 + k, 1'b1, 1'b1, 1'b0);
      case_end(1, 3);
      wait_sweep_end(1500);
    end

    if (cases_run == 0) fail($sformatf("no shot number case is named %s", only));
    $display("CHECKED shot numbers in %0d cases", cases_run);
  endtask

  // SEQUENCE
  initial begin
    int seed;
    string test_name;
    errors = 0;
    edge_no = 0;
    judge = 1'b0;
    reset_seen = 1'b0;
    acting_edge = -1;
    model_thr = RESET_THR;
    releases_taken = 0;
    releases_ignored = 0;
    returns_seen = 0;
    first_return_max = 0;
    ret_offered = 1'b0;
    release_edge = 0;
    words_seen = 0;
    clear_wait = 1'b0;
    fresh_reset = 1'b0;
    clear_from = 0;
    model_clear();
    if (!$value$plusargs("test=%s", test_name)) test_name = "sequence";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = 32'(seed) * 32'h9E3779B9 + 32'd1;
    ready_rng = rng ^ 32'h5A5A1234;
    ready_on = 1'b0;
    ready_half = 1'b0;
    ready_wait = 0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_en = 1'b0;
    ring_sdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    tdc_valid = 1'b0;
    tdc_bin = '0;
    tdc_shot_end = 1'b0;
    release_req = 1'b0;
    release_shot = '0;
    others_shot_end = 1'b0;
    control_skew = 0;
    control_acting = -1;
    others_skew = 0;
    others_acting = -1;
    decisions = 0;
    timeouts = 0;
    last_timeout = 0;
    dropped_words = 0;
    lane_releases = 0;
    cases_run = 0;
    ret_ready = 1'b0;

    // power-on: both resets, the ring's released first
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #120;
    ring_rst_n = 1'b1;
    core_reset_assert();
    idle(4);
    core_reset_release();

    case (test_name)
      "sequence": run_sequence();
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "shots": run_shots();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    judge = 1'b0;

    $display("run %s: core edges %0d, words %0d, releases %0d, ignored %0d, returns taken %0d",
             test_name, edge_no, words_seen, releases_taken, releases_ignored, returns_seen);
    $display("CHECKED first return at most %0d cycles after its release, within the minimum dwell of %0d",
             first_return_max, MIN_DWELL);
    if (word_count != 0) fail("confidence words still expected at the end");
    if (test_name != "shots" && releases_taken < 2) fail("fewer than two releases taken");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule

#!/usr/bin/env python3

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hst_model as hm
import gen_cases as gc
from hst_model import CoreReset, MirrorSet, Cycle, Shot, Idle, End, make_entry
from hst_model import TimedCoreReset, Probe, Free, from_command, ahead_of_point



def refused(run, text):
    """the model refuses the program as ambiguous, naming text"""
    try:
        run()
    except hm.Ambiguous as exc:
        assert text in str(exc), str(exc)
    else:
        assert False, "not refused: " + text

def test_xorshift():
    assert hm.xorshift32(1) == 270369
    assert hm.xorshift32(270369) == 67634689


def test_tracker_order():
    lane = hm.Lane(0)
    for b in (5, 5, 9, 9, 9, 7):
        lane.count(b)
    # 5 -> peak 1 (1), 5 -> 2, 9 -> peak 2 (1), 9 -> 2 stays peak 2, 9 -> 3 swaps, 7 -> nothing
    assert (lane.p1, lane.b1, lane.p2, lane.b2) == (3, 9, 2, 5)
    assert lane.total == 6
    lane.count(7)
    # 7 reaches 2, not above peak 2 (2): unchanged
    assert (lane.p1, lane.b1, lane.p2, lane.b2) == (3, 9, 2, 5)
    lane.count(7)
    # 7 reaches 3, above peak 2: it takes peak 2's place
    assert (lane.p1, lane.b1, lane.p2, lane.b2) == (3, 9, 3, 7)
    lane.count(7)
    # peak 2's bin passes peak 1: the two swap
    assert (lane.p1, lane.b1, lane.p2, lane.b2) == (4, 7, 3, 9)


def test_tracker_third_bin_overtakes():
    lane = hm.Lane(0)
    for b in (1, 1, 2, 3, 3, 3):
        lane.count(b)
    # bin 3 passes peak 2 (bin 2) at count 2, then peak 1 at count 3
    assert (lane.p1, lane.b1, lane.p2, lane.b2) == (3, 3, 2, 1)


def test_count_saturates():
    lane = hm.Lane(0)
    lane.bufs[0][100] = 65534
    lane.count(100)
    lane.count(100)
    assert lane.bufs[0][100] == 65535 and lane.p1 == 65535


def test_single_bin_return():
    x = [0] * 2048
    x[1000] = 10
    rets = hm.find_returns(x, 100)
    # y[1000] = 72 * 10, y[999] = 68 * 10, y[1001] = 64 * 10
    # f = trunc(256 * (640 - 680) / 2040) = trunc(-5.02) = -5
    assert rets == [{"bin": 1000, "frac": -5, "amp": 720, "rank": 0}]


def test_edge_bin_return():
    x = [0] * 2048
    x[0] = 3
    rets = hm.find_returns(x, 0)
    # y[-1] = 0, y[0] = 216, y[1] = 192: f = trunc(256 * 192 / 408) = 120
    assert rets[0] == {"bin": 0, "frac": 120, "amp": 216, "rank": 0}


def test_threshold_is_strict_and_ties_rank_low_bin_first():
    x = [0] * 2048
    for b in (300, 700, 1100, 1500):
        x[b] = 5
    assert hm.find_returns(x, 360) == []          # y = 360 is not above 360
    rets = hm.find_returns(x, 359)
    assert [r["bin"] for r in rets] == [300, 700, 1100]
    assert [r["rank"] for r in rets] == [0, 1, 2]


def test_point_word():
    ret = {"bin": 1000, "frac": -5, "amp": 7200, "rank": 2}
    w = hm.point_word(ret, 100, 21, 2, 1)
    # r = 255995, range = 255995 * 19187 >> 16 = 74947; intensity = 7200 - (49400 >> 11) = 7176
    assert w & 0x3FFFF == 74947
    assert (w >> 18) & 0x1FFFFFF == 7176
    assert (w >> 43) & 0xFF == 21 and (w >> 51) & 0x3F == 2
    assert (w >> 57) & 3 == 1 and (w >> 59) & 3 == 2 and w >> 61 == 0
    neg = hm.point_word({"bin": 0, "frac": -5, "amp": 10, "rank": 0}, 1000, 0, 0, 0)
    assert neg & 0x3FFFF == 0 and (neg >> 18) & 0x1FFFFFF == 0


def small_run(lanes_per_cycle, entry, config, tail=1200):
    """power-on, one frame, then explicit cycles"""
    b = gc.Builder("t")
    gc.start(b, config, {0: entry}, 1, 1)
    for lanes in lanes_per_cycle:
        if lanes is None:
            b.idle(1)
        else:
            b.cycle(lanes)
    first = b.now - len(lanes_per_cycle)
    b.idle(tail)
    m = hm.Model(b.finish(200), "t").run()
    return m, first


CFG = dict(enable=1, lanes_needed=4, timeout=20, peak_thr=[100] * 4)


def test_dwell_loop_is_12_cycles():
    cycles = [[(1, 0, 10)] * 4] * 5 + [[(1, 1, 10)] * 4]
    m, first = small_run(cycles, make_entry(1, 1, 0, 0), CFG)
    e0 = first + 5
    c = m.commands[0]
    assert c["C"] == e0 + 12 and c["step"] == 1 and c["loop"] == 1
    r = m.releases[0]
    assert r["t"] == e0 + 14


def test_markers_in_different_cycles():
    cycles = [[(0, 1, 0), (0, 0, 0), (0, 0, 0), (0, 0, 0)],
              [(0, 0, 0), (0, 1, 0), (0, 0, 0), (0, 0, 0)]] + [None] * 5 + \
             [[(0, 0, 0), (0, 0, 0), (0, 1, 0), (0, 1, 0)]]
    m, first = small_run(cycles, make_entry(5, 9, 0, 0), CFG)
    assert m.commands[0]["C"] == first + 7 + 12 and m.commands[0]["step"] == 0


def test_timeout_closes_at_f_plus_t_plus_1():
    cycles = [[(0, 1, 0), (0, 1, 0), (0, 1, 0), (0, 0, 0)]]
    m, first = small_run(cycles, make_entry(5, 9, 0, 0), CFG)
    f = first + 10
    c = m.commands[0]
    assert c["D"] == f + 20 + 1 and c["C"] == f + 22 and c["timeout"] and not c["loop"]
    assert m.lane_timeout == 0b1000


def word_cycles(per_lane_bins):
    n = max(len(x) for x in per_lane_bins)
    out = []
    for c in range(n):
        out.append([(1, 0, x[c]) if c < len(x) else (0, 0, 0) for x in per_lane_bins])
    out.append([(0, 1, 0)] * 4)
    return out


def test_snr_equality_is_not_confident():
    eq = [100] * 10 + [300] * 6                   # 10 x 2^15 == 20480 x 16
    up = [100] * 11 + [300] * 5
    entry = make_entry(1, 9, 20480, 0)
    cfg = dict(CFG, lanes_needed=1)
    m, _ = small_run(word_cycles([eq, eq, eq, eq]), entry, cfg)
    assert m.commands[0]["k"] == 0 and m.commands[0]["step"] == 0
    m, _ = small_run(word_cycles([eq, eq, eq, up]), entry, cfg)
    assert m.commands[0]["k"] == 1 and m.commands[0]["step"] == 1


def test_separation_in_counts_at_equality():
    five = [100] * 9 + [300] * 4
    four = [100] * 9 + [300] * 5
    entry = make_entry(1, 9, 0, 5)
    cfg = dict(CFG, lanes_needed=3)
    m, _ = small_run(word_cycles([five, five, four, four]), entry, cfg)
    assert m.commands[0]["k"] == 2 and m.commands[0]["step"] == 0
    m, _ = small_run(word_cycles([five, five, five, four]), entry, cfg)
    assert m.commands[0]["k"] == 3 and m.commands[0]["step"] == 1


def test_stamp_at_release_edge_counts_and_settling_discards():
    cycles = [[(0, 1, 0)] * 4] + [[(1, 0, 500)] * 4] * 14 + [[(1, 0, 900)] * 4] * 5 + \
             [[(0, 1, 0)] * 4] + [[(1, 0, 1300)] * 4] * 3 + [[(0, 1, 0)] * 4]
    m, first = small_run(cycles, make_entry(1, 1, 0, 0), CFG)
    # marker at e0 = first; release reaches the lanes at e0 + 14: 14 stamps to bin 500
    r = m.releases[0]
    assert r["t"] == first + 14
    assert [x["bin"] for x in r["returns"][0][0]] == [500] and r["returns"][0][1] == 14
    # bin 900 stamps fall in the settling shot; bin 1300 stamps go to the new buffer
    lane = m.lanes[0]
    assert lane.bufs[1][900] == 0 and lane.bufs[1][1300] == 3 and lane.cur == 1


def test_outstanding_marker_discards_two():
    # lanes 0 to 2 end shot 0; lane 3 marks only after the timeout release reached it
    entry = make_entry(1, 1, 0, 0)
    cfg = dict(CFG, lanes_needed=0)
    cycles = [[(0, 1, 0)] * 3 + [(0, 0, 0)]] + [None] * 40 + [[(0, 0, 0)] * 3 + [(0, 1, 0)]] + \
             [None] * 100 + [[(0, 1, 0)] * 4] + [None] * 100 + [[(1, 1, 7)] * 4]
    m, first = small_run(cycles, entry, cfg)
    c = m.commands[0]
    assert c["timeout"] and c["step"] == 1
    assert m.releases[0]["t"] == first + 10 + 20 + 1 + 3
    # lane 3 discards its late marker and the next one, lanes 0 to 2 only the next one,
    # so the four words of the following shot all carry shot 0 of the new cell
    assert m.commands[1]["timeout"] is False and m.commands[1]["k"] == 4
    assert [lane.shot for lane in m.lanes] == [1, 1, 1, 1]


def test_run_op_stamps_and_marker():
    op = hm.Run(3, [(100, 0), (2046, 1), None, (7, 2)], markers=0b0101)
    assert [op.stamp(n, 2) for n in range(4)] == [(1, 100), (1, 0), (0, 0), (1, 11)]
    w = op.words()
    assert w[0] >> 56 == 0x0A and (w[0] >> 48) & 0xF == 0b0101 and w[0] & 0xFFFFFFFF == 3
    assert (w[1] >> 16) & 0xFFFF == (1 << 15) | (1 << 11) | 2046 and (w[1] >> 32) & 0xFFFF == 0


def test_lane_runs_merge_and_tracked():
    b = gc.Builder("t")
    cycles = gc.lane_runs(b, [[(10, 3)], [(20, 1), (30, 4, 1)], [], [(40, 2)]], markers=0xF)
    assert cycles == 5 and [op.cycles for op in b.ops] == [1, 1, 1, 2]
    assert b.ops[-1].markers == 0xF and b.ops[0].markers == 0
    assert gc.tracked([(30, 4, 1), (30, 2)]) == (3, 1, 6)


def test_map_data_survives_a_core_reset():
    b = gc.Builder("t")
    gc.start(b, dict(CFG, enable=0), {0: make_entry(1, 1, 0, 0)}, 1, 1)
    before = b.ring()
    b.ring(map_read=0)
    b.ring()
    b.sync(100)
    b.add(CoreReset(3))
    b.idle(5)
    first = b.ring(wait=False)
    b.sync(100)
    b.add(CoreReset(20))
    b.idle(400)
    after = b.ring()
    b.sync(100)
    m = hm.Model(b.finish(200), "t").run()
    assert "map_data" in before.expect_names and before.expect_top["map_data"] == 0
    assert m.rings[3].expect_top["map_data"] == make_entry(1, 1, 0, 0)
    for op in (first, after):
        assert "map_data" in op.expect_names and op.expect_top["map_data"] == make_entry(1, 1, 0, 0)


def test_empty_point_word():
    w = hm.empty_point_word(21, 2)
    assert w >> 61 == 1 and (w >> 43) & 0xFF == 21 and (w >> 51) & 0x3F == 2
    assert w & ((1 << 43) - 1) == 0 and (w >> 57) & 0xF == 0


MARKERS = [(0, 1, 0)] * 4


def test_release_without_return_gives_one_empty_point():
    m, first = small_run([MARKERS], make_entry(1, 1, 0, 0), dict(CFG, lanes_needed=0))
    r = m.releases[0]
    assert r["empty"] and r["points"] == [hm.empty_point_word(1, 1)]
    assert m.expected_points() == [(hm.empty_point_word(1, 1), 1, 0)]


def test_stamps_under_the_threshold_give_the_empty_point():
    cycles = [[(1, 0, 100 + 50 * k)] * 4 for k in range(6)] + [MARKERS]
    m, _ = small_run(cycles, make_entry(1, 1, 0, 0), CFG)
    assert m.releases[0]["empty"] and m.releases[0]["returns"][0][1] == 6
    assert m.expected_points() == [(hm.empty_point_word(1, 1), 1, 0)]


def test_returns_in_one_lane_give_no_empty_point():
    for lane in (0, 3):
        cycles = [[(1, 0, 500) if n == lane else (0, 0, 0) for n in range(4)]] * 10 + [MARKERS]
        m, _ = small_run(cycles, make_entry(1, 1, 0, 0), CFG)
        points = m.expected_points()
        assert len(points) == 1 and not m.releases[0]["empty"]
        assert (points[0][0] >> 61) & 1 == 0 and (points[0][0] >> 57) & 3 == lane and points[0][1] == 1


def test_empty_point_takes_a_queue_slot():
    m = hm.Model([], "t")
    m.pos_changes = [(0, 4, 2, 1)]
    m.hold = [0, hm.QUEUE_POINTS - 1]
    m.release_lanes(100, 97)
    assert m.hold[1] == hm.QUEUE_POINTS and not m.blocked
    m.release_lanes(800, 797)
    assert m.hold[1] == hm.QUEUE_POINTS + 1 and m.blocked


def two_releases(probe=True, stamps=False, first_stamps=False, between=False, reset=None):
    """two releases 700 cycles apart, without returns unless stamped, the first probed; between
    puts another release without returns between them; reset is an op placed 30 cycles after the
    last decision"""
    b = gc.Builder("t")
    gc.start(b, CFG, {0: make_entry(1, 1, 0, 0)}, 1, 1)
    if probe:
        b.add(Probe())
    if first_stamps:
        for _ in range(10):
            b.cycle([(1, 0, 500)] * 4)
    b.cycle(MARKERS)
    for _ in range(2 if between else 1):
        b.idle(700)
        b.cycle(MARKERS)                       # settling marker
        b.idle(100)
        if stamps:
            for _ in range(10):
                b.cycle([(1, 0, 500)] * 4)
        b.cycle(MARKERS)
    b.idle(40)
    if reset is not None:
        b.add(reset)
    b.idle(1500)
    return hm.Model(b.finish(200), "t").run()


WINDOW = (from_command(537), ahead_of_point(5))


def test_timed_core_reset_words():
    op = TimedCoreReset(760, WINDOW, ahead_of_last=2)
    assert op.words() == [(0x15 << 56) | (((1 << 15) | 2) << 16) | 760, (((1 << 15) | 5) << 16) | 537]
    assert TimedCoreReset(760, WINDOW, after_first=3).words()[0] == (0x15 << 56) | (3 << 16) | 760


def test_core_reset_early_in_the_sweep_loses_the_empty_point():
    m = two_releases(probe=False, reset=CoreReset(20))
    assert [r["lost"] for r in m.releases] == [False, True]
    assert len(m.expected_points()) == 1


def test_timed_core_reset_loses_the_empty_point():
    m = two_releases(reset=TimedCoreReset(760, WINDOW, after_first=2))
    assert m.releases[1]["probe"] == 0 and m.probe_release is None
    assert [r["lost"] for r in m.releases] == [False, True]
    assert m.expected_points() == [(hm.empty_point_word(1, 1, 1), 1, 0)]
    assert m.acting == m.core_resets[-1][0] + 760 + 2


def test_timed_core_reset_loses_every_point_of_a_release():
    window = (from_command(545), ahead_of_point(5))
    m = two_releases(stamps=True, first_stamps=True, reset=TimedCoreReset(760, window, after_first=5))
    assert [r["lost"] for r in m.releases] == [False, True]
    assert [p[2] for p in m.expected_points()] == [0] * 4 and not m.releases[1]["empty"]


def test_timed_core_reset_needs_a_matching_probe_just_before():
    for kw in (dict(probe=False), dict(stamps=True), dict(first_stamps=True), dict(between=True)):
        try:
            two_releases(reset=TimedCoreReset(760, WINDOW, after_first=0), **kw)
        except hm.Ambiguous:
            continue
        assert False, kw
    refused(lambda: two_releases(reset=TimedCoreReset(400, WINDOW, after_first=0)), "ends before")


def stamped(lanes, bins=(500, 700, 900, 1100), count=10):
    """count stamps to one bin in each listed lane, then a marker in every lane"""
    return [[(1, 0, bins[n]) if n in lanes else (0, 0, 0) for n in range(4)]] * count + [MARKERS]


def forced_bits(m):
    return [[(p >> hm.FORCED_BIT) & 1 for p in r["points"]] for r in m.releases]


def test_forced_at_max_with_too_few_confident_lanes():
    # released at max_shots 1 with lanes 0 and 1 confident, lanes_needed 4
    m, _ = small_run(stamped((0, 1)), make_entry(1, 1, 0, 0), CFG)
    assert m.commands[0]["k"] == 2 and m.commands[0]["step"] == 1
    assert m.releases[0]["forced"] == 1 and forced_bits(m) == [[1, 1]]
    assert all(p[0] >> 63 == 0 for p in m.expected_points())


def test_forced_empty_point():
    m, _ = small_run([MARKERS], make_entry(1, 1, 0, 0), CFG)
    assert m.releases[0]["empty"] and forced_bits(m) == [[1]]
    assert m.expected_points() == [(hm.empty_point_word(1, 1, 1), 1, 0)]
    assert hm.empty_point_word(1, 1, 1) == hm.empty_point_word(1, 1) | (1 << 62)


def test_not_forced_at_max_with_enough_lanes():
    m, _ = small_run(stamped((0, 1)), make_entry(1, 1, 0, 0), dict(CFG, lanes_needed=2))
    assert m.commands[0]["n"] == 1 and m.releases[0]["forced"] == 0 and forced_bits(m) == [[0, 0]]


def test_never_forced_while_lanes_needed_is_zero():
    m, _ = small_run([MARKERS], make_entry(1, 1, 0, 0), dict(CFG, lanes_needed=0))
    assert m.commands[0]["k"] == 0 and forced_bits(m) == [[0]]


def test_confident_release_before_max_is_not_forced():
    m, _ = small_run(stamped((0, 1, 2, 3)), make_entry(1, 9, 0, 0), CFG)
    assert m.commands[0]["n"] == 1 and m.commands[0]["k"] == 4 and forced_bits(m) == [[0] * 4]


def test_timed_out_lane_is_not_confident():
    # lane 3 stamps its bin but marks only after the timeout: k is 3 of 4, so the release at
    # max_shots is forced; on time the same stamps give k = 4 and no flag
    late = stamped((0, 1, 2, 3))
    late[-1] = [(0, 1, 0)] * 3 + [(0, 0, 0)]
    late += [None] * 40 + [[(0, 0, 0)] * 3 + [(0, 1, 0)]]
    m, _ = small_run(late, make_entry(1, 1, 0, 0), CFG)
    assert m.commands[0]["timeout"] and m.commands[0]["k"] == 3 and forced_bits(m) == [[1] * 4]
    m, _ = small_run(stamped((0, 1, 2, 3)), make_entry(1, 1, 0, 0), CFG)
    assert not m.commands[0]["timeout"] and forced_bits(m) == [[0] * 4]


def held_run(busy_shots, cycles, entry, config):
    """small_run in which the first busy_shots wanted and allowed decisions meet a busy lane"""
    b = gc.Builder("t")
    gc.start(b, config, {0: entry}, 1, 1)
    for lanes in cycles:
        if lanes is None:
            b.idle(150)
        else:
            b.cycle(lanes)
    b.idle(1200)
    m = hm.Model(b.finish(200), "t")
    left = [busy_shots]

    def busy_at(D):
        left[0] -= 1
        return left[0] >= 0
    m.busy_at = busy_at
    return m.run()


def test_held_shot_carries_nothing_to_the_next():
    # a confident shot held for a busy lane, then a shot below the separation before max_shots
    # (held, not wanted), then max_shots: forced
    entry = make_entry(1, 3, 0, 5)
    two_bins = [[(1, 0, 500)] * 4] * 10 + [MARKERS, None] + [[(1, 0, 900)] * 4] * 8 + [MARKERS, None, MARKERS]
    m = held_run(1, two_bins, entry, dict(CFG, lanes_needed=2))
    steps = [(c["step"], c["contended"], c["k"], c["n"]) for c in m.commands]
    assert steps == [(0, 1, 4, 1), (0, 0, 0, 2), (1, 0, 0, 3)], steps
    assert forced_bits(m) == [[1] * 8]
    # the reverse: shots at max_shots held with no confident lane, then a confident one
    entry = make_entry(1, 1, 0, 0)
    late = [MARKERS, None, MARKERS, None] + [[(1, 0, 500)] * 4] * 10 + [MARKERS]
    m = held_run(2, late, entry, dict(CFG, lanes_needed=2))
    steps = [(c["step"], c["contended"], c["k"]) for c in m.commands]
    assert steps == [(0, 1, 0), (0, 1, 0), (1, 0, 4)], steps
    assert forced_bits(m) == [[0] * 4]


def test_forced_flag_in_doubt_is_refused():
    # a frame that lowers lanes_needed is pending at the decision: the flag would differ
    b = gc.Builder("t")
    gc.start(b, CFG, {0: make_entry(1, 1, 0, 0)}, 1, 1)
    b.ring(lanes_needed=2)
    b.idle(hm.RING_START[1] + hm.RING_FRAME)
    for lanes in stamped((0, 1)):
        b.cycle(lanes)
    b.idle(1200)
    refused(lambda: hm.Model(b.finish(200), "t").run(), "forced flag")


def shots_run(entry, config, plan, length=200, stamps=(500, 600, 700, 800)):
    """after power-on, shots of length cycles with a stamp in each lane 20 cycles before its marker;
    plan gives per shot the lanes whose marker is missing"""
    b = gc.Builder("t")
    gc.start(b, config, {0: entry}, 1, 1)
    markers = []
    for missing in plan:
        marker = b.now + length - 1
        b.idle(marker - 20 - b.now)
        b.cycle([(1, 0, stamps[n]) for n in range(4)])
        b.shot(20, [None if n in missing else 19 for n in range(4)], mask=0)
        markers.append(marker)
    b.idle(1200)
    return hm.Model(b.finish(200), "t").run(), markers


def test_missed_marker_of_a_held_shot():
    # lane 2 misses shot 1: shot 1 closes at the timeout, its word of shot 2 is dropped, and it is
    # in step from shot 3 on
    m, _ = shots_run(make_entry(9, 20, 0, 0), CFG, [(), (2,), (), (), ()])
    assert [c["timeout"] for c in m.commands] == [False, True, True, False, False]
    assert [c["k"] for c in m.commands] == [4, 3, 3, 4, 4] and m.lane_timeout == 0b0100
    assert not any(c["step"] for c in m.commands)


def test_missed_marker_of_a_deciding_shot():
    # lane 1 misses the deciding shot of a release: it settles a marker late, misses the new cell's
    # first shot, its word of the second is dropped, and the third is in step
    m, _ = shots_run(make_entry(1, 1, 0, 0), CFG, [(1,), (), (), (), (), ()])
    got = [(c["timeout"], c["step"], c["k"]) for c in m.commands]
    assert got == [(True, 1, 3), (True, 0, 3), (True, 0, 3), (False, 1, 4)], got
    assert m.lane_timeout == 0b0010


def test_late_marker_of_a_held_shot_is_dropped():
    # lane 3 marks after the hold of its shot has reached it: it takes the decided shot's number,
    # so that marker's word is dropped and its next one is in step
    b = gc.Builder("t")
    gc.start(b, CFG, {0: make_entry(9, 20, 0, 0)}, 1, 1)
    b.cycle([(0, 1, 0)] * 3 + [(0, 0, 0)])
    t = b.now - 1 + 10 + 20 + 1 + 3
    b.idle(t + 5 - b.now)
    b.cycle([(0, 0, 0)] * 3 + [(0, 1, 0)])
    b.idle(199)
    b.cycle([(0, 1, 0)] * 4)
    b.idle(1200)
    m = hm.Model(b.finish(200), "t").run()
    assert [c["timeout"] for c in m.commands] == [True, False] and m.lane_timeout == 0b1000
    assert [lane.shot for lane in m.lanes] == [2, 2, 2, 2]


def test_core_reset_across_a_shot():
    # lanes 0 and 1 give the straddling marker an edge before R3, lanes 2 and 3 two edges after:
    # the first two shots close at the timeout without lanes 0 and 1, the third has all four
    b = gc.Builder("t")
    gc.start(b, dict(CFG, timeout=64), {0: make_entry(0, 40, 0, 0)}, 1, 1)
    b.idle(100)
    acting = b.now + 3 + 2
    b.add(CoreReset(3))
    b.shot(8, [4, 4, 7, 7], mask=0)
    for k in range(1, 5):
        gc.marker_at(b, acting + 2 + 150 * k)
    b.idle(1200)
    m = hm.Model(b.finish(200), "t").run()
    after = [c for c in m.commands if c["D"] > acting]
    assert [c["timeout"] for c in after] == [True, True, False, False, False]
    assert m.lane_timeout == 0b0011 and all(c["k"] == 0 for c in after)


def test_no_entry_after_a_core_reset_until_a_settled_position():
    b = gc.Builder("t")
    gc.start(b, dict(CFG, lanes_needed=0), {0: make_entry(0, 0, 0, 0)}, 1, 1)
    b.add(MirrorSet(1, 1, 0))
    b.add(CoreReset(4))
    b.idle(600)
    for k in range(1, 5):
        gc.marker_at(b, b.now + 130)
    settle = b.now + 100
    b.idle(100)
    b.add(MirrorSet(1, 1, 1))
    gc.marker_at(b, settle + hm.LOOKUP_MARGIN)
    b.idle(1200)
    m = hm.Model(b.finish(200), "t").run()
    assert [c["step"] for c in m.commands] == [0, 0, 0, 0, 1]
    # a shot whose first word comes within the lookup of the settled position is refused
    b.truncate(settle + hm.LOOKUP_MARGIN - 20)
    gc.marker_at(b, b.now)
    b.idle(1200)
    refused(lambda: hm.Model(b.finish(200), "t").run(), "depends on")


def test_markers_in_the_bank_clear_give_empty_words():
    b = gc.Builder("t")
    gc.start(b, CFG, {0: make_entry(0, 0, 0, 0)}, 1, 1)
    acting = b.now + 20 + 2
    b.add(CoreReset(20))
    b.idle(hm.RELOAD_DELAY + 60)
    b.cycle([(1, 0, 5)] * 4)
    b.cycle([(1, 1, 5)] * 4)
    b.idle(1200)
    m = hm.Model(b.finish(200), "t").run()
    c = m.commands[-1]
    assert c["D"] > acting and not c["timeout"] and c["k"] == 0 and c["contended"] == 1


def map_write_sweep(free):
    """a map write to the current region whose old and new entries release the next shot, forced
    under the old one and not under the new one"""
    b = gc.Builder("t")
    gc.start(b, CFG, {0: make_entry(0, 1, 0, 65535)}, 1, 1)
    b.idle(100)
    write = gc.update_edge(b.now)
    b.ring(wait=False, map_write=(0, make_entry(0, 65535, 0, 0)))
    if free:
        b.add(Free(flag=True))
    gc.marker_at(b, write + 12 - 11, stamps=(300, 700, 1100, 1500))
    b.idle(1200)
    return hm.Model(b.finish(200), "t").run()


def test_entry_change_frees_the_flag_only_when_asked():
    m = map_write_sweep(True)
    assert m.commands[0]["step"] == 1 and m.releases[0]["free"] == Free.FLAG
    refused(lambda: map_write_sweep(False), "forced flag")


def test_core_reset_that_meets_a_ring_reset_is_refused():
    b = gc.Builder("t")
    gc.start(b, dict(CFG, enable=0), {0: make_entry(1, 1, 0, 0)}, 1, 1)
    b.ring(reset_before=4, frame=False, wait=False)
    b.add(CoreReset(20))
    b.idle(1200)
    refused(lambda: hm.Model(b.finish(200), "t").run(), "meets a ring reset")


TESTS = [v for k, v in sorted(globals().items()) if k.startswith("test_")]

if __name__ == "__main__":
    passed = failed = 0
    for t in TESTS:
        try:
            t()
            passed += 1
        except Exception as exc:
            failed += 1
            print("FAIL %s: %r" % (t.__name__, exc))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)

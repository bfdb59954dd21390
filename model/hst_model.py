# Reference model of the histogram subsystem, cycle-aware at the top ports.
#
# Readings of the interface specification that the model settles:
# - Edge numbers are core_clk rising edges. A stimulus "at edge e" is sampled at e.
#   The bench drives program cycle p just after edge p-1.
# - A decision registered at D launches mir_cmd_valid at D+1, so the bench sees it
#   at its sample of edge D+2. The release reaches the lanes at t = D+3.
# - allowed means D - D_last >= MIN_DWELL, both being edges that registered decisions.
# - A word that arrives at the controller on the very edge that registers a decision
#   is not given a meaning; scenarios that produce one are refused.
# - Every decision reaches the lanes at D+3 with the controller's new shot number. A
#   marker sampled at that edge is handled first, so the lane has then ended the shot.
# - A lane has ended when it gave a word since the last decision reached it. A hold gives an
#   ended lane the new number and any other lane the number before it; a release makes an
#   ended lane discard one marker and any other lane two. A hold that reaches a lane while it
#   discards is refused.
# - Markers during the bank clear give words with the counts of no stamp. A release that
#   is wanted while the clear runs meets a busy lane.
# - A shot is decided on one entry: the entry in force when its first word is taken. The
#   model takes every entry that a lookup started from LOOKUP_MARGIN cycles before that
#   word up to the decision may give, and no valid entry after a core reset until the
#   first position sampled settled after it has been looked up.
# - lane_timeout bit n belongs to lane n.
# - map_data captures the data of a map read in the frame right after that read, and after
#   a core reset the last read's data (zero before any read); elsewhere the bench does not
#   judge it. A core reset that meets a ring reset after power-up is refused.
# - A Free op lets the next release's forced flag, or its point position, depend on which
#   entry or position was taken; the bench does not judge those bits for that release.
# - The queue takes 256 points behind a two-entry output stage, so with pt_tready low
#   from an empty state the lanes are held once more than 258 points are waiting.
# - A release in which no lane finds a return gives one empty point (bit 61), which
#   counts against the queue like any point.
# - A release is forced (bit 62 of each of its points, the empty point included) when k, the
#   number of confident lanes of its deciding shot, is below the lanes_needed in force at that
#   decision. Nothing of a held shot carries to the next. A decision whose flag would differ
#   between a pending configuration or map change and the one in force is refused.
# - sweep_busy is bounded only with pt_tready high. A release decision within
#   MIN_DWELL + 200 cycles of the last release is only expected with pt_tready held
#   high since that release, and the held returns of a full queue may take up to 800
#   cycles after pt_tready rises.
# - The interface gives no cycle for a release's first point. A core reset that must
#   fall between a lane's transfer and the port is placed by the bench inside a window
#   whose edges count from the release command and back from the edge that would first
#   sample the point, which the probe release just before gives (Probe, TimedCoreReset).
#   The model only checks that the two releases match.
# - Events whose spec timing is a bound (ring crossings, lookups, the bank clear) are
#   given windows; a scenario in which a checked outcome depends on where inside a
#   window the event falls is refused (Ambiguous).

import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
PKG = os.path.join(HERE, "..", "rtl", "hst_pkg.sv")


def read_package(path=PKG):
    text = open(path).read()
    values = {}
    for name, expr in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        expr = expr.split("//")[0].replace("/", "//")
        try:
            values[name] = eval(expr, {"__builtins__": {}}, dict(values))
        except (NameError, SyntaxError, TypeError):
            pass
    return values


PKG_VALUES = read_package()
SWEEP_BINS = PKG_VALUES["SWEEP_BINS"]
MIN_DWELL = PKG_VALUES["MIN_DWELL"]
BINS = 2048
COUNT_MAX = 65535
TOTAL_MAX = 2048 * 65535
TEMPLATE = [2, 9, 24, 45, 64, 72, 68, 58, 46, 35, 26, 18, 12, 8, 5, 2]
TAP_PEAK = 5
RANGE_SCALE = 19187
EMPTY_BIT = 61
FORCED_BIT = 62
QUEUE_POINTS = 256 + 2
FRAME_BITS = 208
TEST_RESET_CYCLES = 4              # ring reset inside a test mode shift, as the bench holds it
TOP_BITS = 108
LANE_BITS = 25

assert sum(TEMPLATE) == 494
assert MIN_DWELL == 2048 // SWEEP_BINS + 111

# CONFIGURATION DEFAULTS
CONFIG_RESET = {"enable": 0, "lanes_needed": 4, "timeout": 64, "map_addr": 0,
                "map_data": 0, "peak_thr": [4096] * 4}

# WINDOWS, IN CORE CYCLES
RING_START = (5, 16)               # launch to capture edge
RING_FRAME = 1359                  # capture to update, 209 ring cycles
CONFIG_DELAY = 40                  # 3 ring cycles and 8 core cycles, rounded up
MAP_DELAY = 110                    # 3 ring cycles and 80 core cycles, rounded up
RELOAD_DELAY = 150                 # 8 ring cycles and 80 core cycles after a core reset
LOOKUP_MARGIN = 40                 # settled position to a decision that uses its entry
CLEAR_MIN = 400                    # stamps surely discarded by the bank clear
CLEAR_MAX = 516                    # stamps surely counted after the bank clear
DRAIN_WINDOW = 800                 # pt_tready rise to held returns taken
BUSY_MARGIN = 200                  # sweep_busy is bounded only with pt_tready high
SWEEP_MIN = 2048 // SWEEP_BINS - 8 # release to the first return, lower bound


class Ambiguous(Exception):
    pass


INVALID = "no valid entry"
UNWRITTEN = "unwritten"


def xorshift32(x):
    x ^= (x << 13) & 0xFFFFFFFF
    x ^= x >> 17
    x ^= (x << 5) & 0xFFFFFFFF
    return x & 0xFFFFFFFF


def region_of(az, el):
    return ((el >> 3) << 6) | (az >> 2)


def entry_fields(word):
    return {"min": word & 0xFFFF, "max": (word >> 16) & 0xFFFF,
            "snr": (word >> 32) & 0xFFFF, "sep": (word >> 48) & 0xFFFF}


def make_entry(min_shots, max_shots, snr_thr, sep_thr):
    return min_shots | (max_shots << 16) | (snr_thr << 32) | (sep_thr << 48)


# PROGRAM OPERATIONS
# Each op becomes 64-bit words for the bench; the opcode is in bits 63:56.

class Op:
    code = 0
    cycles = 0

    def words(self):
        raise NotImplementedError


class Idle(Op):
    code = 0x01

    def __init__(self, cycles):
        self.cycles = cycles

    def words(self):
        return [(self.code << 56) | self.cycles]


class Shot(Op):
    """length cycles of profile stamps on the lanes of mask; marker offsets per lane"""
    code = 0x02

    def __init__(self, length, markers, mask=0xF):
        assert 0 < length < 0xFFFF
        self.cycles = length
        self.markers = list(markers)
        self.mask = mask

    def words(self):
        marks = 0
        for lane, m in enumerate(self.markers):
            marks |= (0xFFFF if m is None else m) << (16 * lane)
        return [(self.code << 56) | (self.mask << 52) | self.cycles, marks]


class Cycle(Op):
    """one cycle of explicit inputs: per lane (valid, end, bin)"""
    code = 0x03
    cycles = 1

    def __init__(self, lanes):
        self.lanes = lanes

    def words(self):
        w = self.code << 56
        for n, (valid, end, b) in enumerate(self.lanes):
            w |= ((valid << 12) | (end << 11) | b) << (13 * n)
        return [w]


class Profile(Op):
    """stamp density and bin mix of the lanes of mask, each in 1/256"""
    code = 0x04

    def __init__(self, mask, density, sig=0, w0=256, w1=0, wbits=0, targets=(0, 0, 0)):
        assert 0 <= density <= 256 and 0 <= sig <= 256 and 0 <= w0 <= 256 and 0 <= w1 <= 256
        self.mask, self.density, self.sig = mask, density, sig
        self.w0, self.w1, self.wbits = w0, w1, wbits
        self.targets = list(targets) + [0] * (3 - len(targets))

    def words(self):
        w = ((self.code << 56) | (self.mask << 52) | (self.density << 40) | (self.w0 << 31)
             | (self.w1 << 22) | (self.sig << 13) | self.wbits)
        t = self.targets
        return [w, t[0] | (t[1] << 16) | (t[2] << 32)]


class Run(Op):
    """cycles of stamps to one bin per lane, the bin advancing by step each cycle; markers on the last"""
    code = 0x0A

    def __init__(self, cycles, lanes, markers=0):
        assert 0 < cycles < (1 << 32)
        self.cycles = cycles
        self.lanes = list(lanes)            # per lane None or (bin, step)
        self.markers = markers              # lane mask of markers on the last cycle

    def stamp(self, n, c):
        lane = self.lanes[n]
        if lane is None:
            return 0, 0
        return 1, (lane[0] + lane[1] * c) & 0x7FF

    def words(self):
        w = 0
        for n, lane in enumerate(self.lanes):
            if lane is not None:
                w |= ((1 << 15) | ((lane[1] & 0xF) << 11) | lane[0]) << (16 * n)
        return [(self.code << 56) | (self.markers << 48) | self.cycles, w]


class Seed(Op):
    code = 0x05

    def __init__(self, mask, seed):
        assert seed != 0
        self.mask, self.seed = mask, seed

    def words(self):
        return [(self.code << 56) | (self.mask << 52) | self.seed]


class MirrorSet(Op):
    code = 0x06

    def __init__(self, az, el, settled=1):
        self.az, self.el, self.settled = az, el, settled

    def words(self):
        return [(self.code << 56) | (self.settled << 16) | (self.el << 8) | self.az]


class MirrorPush(Op):
    code = 0x07

    def __init__(self, az, el):
        self.az, self.el = az, el

    def words(self):
        return [(self.code << 56) | (self.el << 8) | self.az]


class MirrorTiming(Op):
    code = 0x08

    def __init__(self, unsettle, move, settle):
        assert 1 <= unsettle <= move < 256 and move <= settle < (1 << 16)
        self.d = (unsettle, move, settle)

    def words(self):
        return [(self.code << 56) | (self.d[2] << 16) | (self.d[1] << 8) | self.d[0]]


class Tready(Op):
    code = 0x09

    def __init__(self, mode, duty=0, seed=1):
        self.mode, self.duty, self.seed = mode, duty, seed

    def words(self):
        return [(self.code << 56) | (self.seed << 16) | (self.duty << 8) | self.mode]


class Ring(Op):
    """one ring frame, or a ring reset alone (frame=False), or a reset then a frame at once"""
    code = 0x10

    def __init__(self, config=None, map_cmd=0, clear_status=0, reset_before=0, frame=True,
                 label=0, early=False):
        self.config = config
        self.map_cmd = map_cmd
        self.clear_status = clear_status
        self.reset_before = reset_before       # ring cycles of ring_rst_n low
        self.frame = frame
        self.label = label
        self.early = early                     # ring_en pulsed at the two edges before the ring acts
        self.shift_in = 0
        self.expect = 0
        self.mask = 0

    def words(self):
        flags = (1 if self.reset_before else 0) | (2 if self.mask else 0) | (0 if self.frame else 4) \
            | (8 if self.early else 0)
        w = [(self.code << 56) | (flags << 48) | (self.reset_before << 40) | self.label]
        for v in (self.shift_in, self.expect, self.mask):
            for k in range(4):
                w.append((v >> (64 * k)) & 0xFFFFFFFFFFFFFFFF)
        return w


class CoreReset(Op):
    code = 0x12

    def __init__(self, cycles):
        self.length = cycles

    def words(self):
        return [(self.code << 56) | self.length]


class TimedCoreReset(Op):
    """idle cycles with a core reset inside a window of the last release, which ends with the op.
    window is a pair of edges that first sample the reset low, each made by from_command or
    ahead_of_point; the reset falls after_first cycles after the first or ahead_of_last cycles
    ahead of the last"""
    code = 0x15

    def __init__(self, cycles, window, after_first=None, ahead_of_last=None):
        assert (after_first is None) != (ahead_of_last is None)
        place = after_first if ahead_of_last is None else ahead_of_last
        assert 0 <= place < (1 << 15) and 0 < cycles < (1 << 16)
        self.cycles = cycles
        self.first, self.last = window
        self.place = place if ahead_of_last is None else (1 << 15) | place

    def words(self):
        return [(self.code << 56) | (self.place << 16) | self.cycles, (self.last << 16) | self.first]


def from_command(cycles):
    """a window edge this many cycles after the edge that registers the release command"""
    assert 0 <= cycles < (1 << 15)
    return cycles


def ahead_of_point(cycles):
    """a window edge this many cycles ahead of the edge that would first sample the point"""
    assert 0 <= cycles < (1 << 15)
    return (1 << 15) | cycles


class RingSync(Op):
    """the bench checks that the ring is idle and its last event is this old"""
    code = 0x13

    def __init__(self, age):
        self.age = age

    def words(self):
        return [(self.code << 56) | self.age]


class Measure(Op):
    code = 0x20

    def __init__(self, on):
        self.on = on

    def words(self):
        return [(self.code << 56) | self.on]


class NoteSameBin(Op):
    code = 0x21

    def __init__(self, spacing, release):
        self.spacing, self.release = spacing, release

    def words(self):
        return [(self.code << 56) | (self.release << 16) | self.spacing]


class Probe(Op):
    """the bench watches the next release: its command and the edge that first samples its first
    point; the timed core reset of the release after it is placed from the two"""
    code = 0x22

    def words(self):
        return [self.code << 56]


class Free(Op):
    """the next release may take its forced flag (flag) or its point position (position) from
    either of two entries or positions; the model marks those point bits as not judged"""
    code = 0x23
    FLAG = 1
    POSITION = 2

    def __init__(self, flag=False, position=False):
        self.mask = (self.FLAG if flag else 0) | (self.POSITION if position else 0)
        assert self.mask

    def words(self):
        return [(self.code << 56) | self.mask]


class TestShift(Op):
    """test mode: the ring on core_clk shifts a seeded bit pattern, checked at ring_sdo 208 shifts on"""
    code = 0x14

    def __init__(self, seed, checked=64, reset_at=0):
        assert seed != 0 and 0 < checked < 256 and 0 <= reset_at < 256 and reset_at != 1
        self.seed, self.checked, self.reset_at = seed, checked, reset_at
        self.cycles = 2 + FRAME_BITS + checked + 1
        if reset_at:
            self.cycles += reset_at + TEST_RESET_CYCLES - 1

    def words(self):
        return [(self.code << 56) | (self.checked << 40) | (self.seed << 8) | self.reset_at]


class End(Op):
    code = 0x30

    def __init__(self, cycles):
        self.cycles = cycles

    def words(self):
        return [(self.code << 56) | self.cycles]


# RING FRAMES

def frame_from_fields(top, peak_thr):
    """top: dict of top segment fields; peak_thr: four lane values"""
    seg = (top.get("enable", 0) & 1)
    seg |= (top.get("lanes_needed", 0) & 7) << 1
    seg |= (top.get("timeout", 0) & 0xFF) << 4
    seg |= (top.get("clear_status", 0) & 1) << 12
    seg |= (top.get("map_cmd", 0) & 3) << 13
    seg |= (top.get("map_addr", 0) & 0x1FF) << 15
    seg |= (top.get("map_data", 0) & 0xFFFFFFFFFFFFFFFF) << 24
    seg |= (top.get("contention", 0) & 0xFFFF) << 88
    seg |= (top.get("lane_timeout", 0) & 0xF) << 104
    frame = seg << 100
    for lane in range(4):
        frame |= (peak_thr[lane] & 0x1FFFFFF) << ((3 - lane) * 25)
    return frame


def top_mask(names):
    width = {"enable": (0, 1), "lanes_needed": (1, 3), "timeout": (4, 8),
             "clear_status": (12, 1), "map_cmd": (13, 2), "map_addr": (15, 9),
             "map_data": (24, 64), "contention": (88, 16), "lane_timeout": (104, 4)}
    m = 0
    for n in names:
        lo, w = width[n]
        m |= ((1 << w) - 1) << (lo + 100)
    return m


LANE_MASK_ALL = (1 << 100) - 1


# RETURNS

def filter_buffer(x):
    # y[n] = sum of TEMPLATE[k] x[n + k - TAP_PEAK], spread from the bins that hold counts
    y = [0] * BINS
    for m, count in enumerate(x):
        if not count:
            continue
        for k in range(16):
            n = m - k + TAP_PEAK
            if 0 <= n < BINS:
                y[n] += TEMPLATE[k] * count
    return y


def trunc_div(a, b):
    q = abs(a) // abs(b)
    return q if (a >= 0) == (b > 0) else -q


def find_returns(x, peak_thr):
    y = filter_buffer(x)
    peaks = []
    for n in range(BINS):
        left = y[n - 1] if n > 0 else 0
        right = y[n + 1] if n < BINS - 1 else 0
        if y[n] > peak_thr and y[n] > left and y[n] >= right:
            peaks.append((y[n], n, left, right))
    peaks.sort(key=lambda p: (-p[0], p[1]))
    returns = []
    for rank, (amp, n, left, right) in enumerate(peaks[:3]):
        frac = trunc_div(256 * (right - left), left + amp + right)
        returns.append({"bin": n, "frac": frac, "amp": amp, "rank": rank})
    return returns


def point_word(ret, total, az, el, lane, forced=0):
    r = 256 * ret["bin"] + ret["frac"]
    rng = 0 if r <= 0 else (r * RANGE_SCALE) >> 16
    inten = ret["amp"] - ((total * 494) >> 11)
    if inten < 0:
        inten = 0
    return ((rng & 0x3FFFF) | (inten << 18) | (az << 43) | (el << 51) | (lane << 57) | (ret["rank"] << 59)
            | (forced << FORCED_BIT))


def empty_point_word(az, el, forced=0):
    return (1 << EMPTY_BIT) | (forced << FORCED_BIT) | (az << 43) | (el << 51)


# LANE

class Lane:
    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.bufs = [[0] * BINS, [0] * BINS]
        self.cur = 0
        self.clear_tracker()
        self.shot = 0
        self.discard = 0
        self.ended = False

    def clear_tracker(self):
        self.p1 = self.b1 = self.p2 = self.b2 = 0
        self.total = 0

    def count(self, b):
        buf = self.bufs[self.cur]
        c = min(buf[b] + 1, COUNT_MAX)
        buf[b] = c
        self.total = min(self.total + 1, TOTAL_MAX)
        if b == self.b1:
            self.p1 = c
        elif b == self.b2:
            if c > self.p1:
                self.p1, self.b1, self.p2, self.b2 = c, b, self.p1, self.b1
            else:
                self.p2 = c
        elif c > self.p1:
            self.p2, self.b2 = self.p1, self.b1
            self.p1, self.b1 = c, b
        elif c > self.p2:
            self.p2, self.b2 = c, b

    def word(self):
        return {"p1": self.p1, "b1": self.b1, "p2": self.p2, "b2": self.b2,
                "total": self.total, "tag": (self.cur << 2) | self.shot}


# THE WHOLE BLOCK

def copy_config(cfg):
    return dict(cfg, peak_thr=list(cfg["peak_thr"]))


class Model:
    """Runs a program of ops edge by edge and records what the top ports must show."""

    def __init__(self, program, name="run"):
        self.program = program
        self.name = name
        self.lanes = [Lane(n) for n in range(4)]
        self.map = {}
        self.commands = []
        self.releases = []
        self.notes = []
        self.rings = []
        self.status_history = [(0, 0, 0)]     # (edge, contention, lane_timeout)
        self.config = copy_config(CONFIG_RESET)
        self.config_changes = []              # (lo, hi, config in force from hi)
        self.config_windows = []              # (lo, hi, old, new) for sweep checks
        self.map_events = []                  # (edge, kind, addr, data, frame)
        self.map_log = {}                     # region -> [(lo, hi, data)] of its writes
        self.core_read_data = 0               # the core's copy of the last read's data
        self.status_clears = []               # (lo, hi)
        self.sweeps = []                      # (t, end)
        self.ring_config = copy_config(CONFIG_RESET)
        self.ring_read = None                 # data of a read in the frame before
        self.read_since_reset = False         # a map read since the last core reset
        self.ring_status_from = 0             # ring reset: status trusted from here
        self.ring_free_at = 0
        self.ring_last_event = 0
        self.ring_busy_update = None
        self.core_resets = []                 # (assert edge, acting edge)
        self.acting = 0
        self.clear_end = 0
        self.pos_changes = []                 # (edge, az, el, settled)
        self.measured = {}                    # (lane, buffer) -> stamps
        self.meas_cycles = 0
        self.hold = None                      # [start edge, points]
        self.blocked = False
        self.unblock = None
        self.last_tready_high_from = 0
        self.tready_not_high = []             # edges where pt_tready left constant high
        self.tready_mode_at_decision = 1
        self.tready_history = [(0, 1)]        # (edge, pt_tready mode from there)
        self.probe_armed = False
        self.probe_release = None             # the release that the bench last watched
        self.ring_resets = []                 # (lo, hi) edges that may be in a ring reset
        self.free_next = 0                    # Free mask for the next release
        self.controller_reset()

    def fail(self, text):
        raise Ambiguous("%s: %s" % (self.name, text))

    def controller_reset(self):
        self.exp_buf = 0
        self.exp_shot = 0
        self.shot_count = 0
        self.open = False
        self.first = None
        self.taken = [None] * 4
        self.all_taken_at = None
        self.last_release = None
        self.contention = 0
        self.lane_timeout = 0
        self.pending_release = []
        self.pending_holds = []
        self.words_in_flight = []
        self.blocked = False
        self.unblock = None

    def status_event(self, e):
        self.status_history.append((e, self.contention, self.lane_timeout))

    # RUN
    def run(self):
        prog = self.program
        rng = [1, 1, 1, 1]
        prof = [Profile(1 << n, 0) for n in range(4)]
        tready_mode, tready_duty, tready_state = 1, 0, 1
        az, el, settled = 0, 0, 0
        positions, pos_index = [], 0
        mtime = (1, 2, 20)
        mirror_events = {}
        measure = False
        reset_low_until = 0
        op_index = 0
        op_left = 0
        cur_op = None
        end_at = None
        e = 0
        while True:
            e += 1
            # MIRROR EVENTS FROM SEEN COMMANDS
            for ev in mirror_events.pop(e, []):
                if ev == 0:
                    settled = 0
                elif ev == 1:
                    if pos_index < len(positions):
                        az, el = positions[pos_index]
                        pos_index += 1
                else:
                    settled = 1
            # ZERO-DURATION OPS
            while op_left == 0 and end_at is None:
                if op_index >= len(prog):
                    self.fail("program ends without End")
                op = prog[op_index]
                op_index += 1
                if isinstance(op, Profile):
                    for n in range(4):
                        if op.mask >> n & 1:
                            prof[n] = op
                elif isinstance(op, Seed):
                    for n in range(4):
                        if op.mask >> n & 1:
                            rng[n] = op.seed
                elif isinstance(op, MirrorSet):
                    az, el, settled = op.az, op.el, op.settled
                elif isinstance(op, MirrorPush):
                    positions.append((op.az, op.el))
                elif isinstance(op, MirrorTiming):
                    mtime = op.d
                elif isinstance(op, Tready):
                    self.tready_change(e, tready_mode, op.mode, op.duty)
                    tready_mode, tready_duty, tready_state = op.mode, op.duty, op.seed
                    self.tready_mode_at_decision = tready_mode
                elif isinstance(op, Ring):
                    self.ring_op(op, e)
                elif isinstance(op, CoreReset):
                    self.core_reset(e, op.length)
                    reset_low_until = e + op.length - 1
                elif isinstance(op, TimedCoreReset):
                    self.timed_core_reset(e, op)
                    reset_low_until = e + op.cycles - 1
                    cur_op = op
                    op_left = op.cycles
                elif isinstance(op, Probe):
                    if self.probe_armed:
                        self.fail("Probe at %d while one is armed" % e)
                    self.probe_armed = True
                elif isinstance(op, RingSync):
                    if e < self.ring_last_event + op.age or e < self.ring_free_at:
                        self.fail("RingSync at %d: ring event at %d, free at %d"
                                  % (e, self.ring_last_event, self.ring_free_at))
                elif isinstance(op, Measure):
                    measure = bool(op.on)
                elif isinstance(op, Free):
                    self.free_next |= op.mask
                elif isinstance(op, NoteSameBin):
                    self.notes.append((op.spacing, op.release))
                elif isinstance(op, End):
                    end_at = e + op.cycles
                    cur_op = None
                else:
                    cur_op = op
                    op_left = op.cycles
            if end_at is not None and e > end_at:
                break

            # INPUTS SAMPLED AT e
            valid = [0] * 4
            bins = [0] * 4
            ends = [0] * 4
            if cur_op is not None and op_left > 0:
                if isinstance(cur_op, Shot):
                    c = cur_op.cycles - op_left
                    for n in range(4):
                        m = cur_op.markers[n]
                        if m is not None and m == c:
                            ends[n] = 1
                        if not (cur_op.mask >> n & 1):
                            continue
                        p = prof[n]
                        rng[n] = xorshift32(rng[n])
                        if (rng[n] & 0xFF) < p.density:
                            valid[n] = 1
                            rng[n] = xorshift32(rng[n])
                            r2 = rng[n]
                            if (r2 & 0xFF) < p.sig:
                                sel = (r2 >> 8) & 0xFF
                                if sel < p.w0:
                                    tgt = p.targets[0]
                                elif sel < p.w0 + p.w1:
                                    tgt = p.targets[1]
                                else:
                                    tgt = p.targets[2]
                                bins[n] = (tgt + ((r2 >> 16) & ((1 << p.wbits) - 1))) & 0x7FF
                            else:
                                bins[n] = (r2 >> 20) & 0x7FF
                elif isinstance(cur_op, Cycle):
                    for n, (v, en, b) in enumerate(cur_op.lanes):
                        valid[n], ends[n], bins[n] = v, en, b
                elif isinstance(cur_op, Run):
                    c = cur_op.cycles - op_left
                    for n in range(4):
                        valid[n], bins[n] = cur_op.stamp(n, c)
                        if op_left == 1 and cur_op.markers >> n & 1:
                            ends[n] = 1
                op_left -= 1
            if tready_mode == 2:
                tready_state = xorshift32(tready_state)
            if not self.pos_changes or self.pos_changes[-1][1:] != (az, el, settled):
                self.pos_changes.append((e, az, el, settled))

            if e <= reset_low_until or e < self.acting:
                continue

            # LANES (a decision reaching the lanes at e acts after the inputs of e)
            in_clear = e < self.clear_end + CLEAR_MAX
            settling = any(lane.discard for lane in self.lanes)
            if measure and all(valid) and not settling and not in_clear:
                self.meas_cycles += 1
                for n in range(4):
                    key = (n, self.lanes[n].cur)
                    self.measured[key] = self.measured.get(key, 0) + 1
            for n in range(4):
                lane = self.lanes[n]
                if in_clear and valid[n] and e >= self.clear_end + CLEAR_MIN:
                    self.fail("lane %d stamp at %d near the end of the bank clear" % (n, e))
                if lane.discard:
                    if ends[n]:
                        lane.discard -= 1
                        if lane.discard == 0:
                            lane.shot = 0
                    continue
                if valid[n] and not in_clear:
                    lane.count(bins[n])
                if ends[n]:
                    self.words_in_flight.append((e + 10, n, lane.word(), e))
                    lane.shot = (lane.shot + 1) % 4
                    lane.ended = True
            for pr in [p for p in self.pending_release if p[0] == e]:
                self.pending_release.remove(pr)
                self.release_lanes(e, pr[1], pr[2], pr[3])
            for hold in [h for h in self.pending_holds if h[0] == e]:
                self.pending_holds.remove(hold)
                self.hold_lanes(e, hold[1])

            # MAP AND CONFIGURATION EVENTS
            self.apply_pending(e)

            # CONTROLLER
            if self.open:
                decide = (self.all_taken_at is not None and e == self.all_taken_at + 1) or \
                         e == self.first + self.config["timeout"] + 1
                if decide:
                    step = self.decide(e)
                    if step:
                        for ev, d in enumerate(mtime):
                            mirror_events.setdefault(e + 2 + d, []).append(ev)
            for item in [w for w in self.words_in_flight if w[0] == e]:
                self.words_in_flight.remove(item)
                _, n, w, me = item
                if self.commands and self.commands[-1]["D"] == e:
                    self.fail("word of lane %d arrives on decision edge %d" % (n, e))
                if w["tag"] != ((self.exp_buf << 2) | self.exp_shot):
                    continue
                if self.taken[n] is not None:
                    self.fail("lane %d gives a second word with one tag at %d" % (n, e))
                if not self.open:
                    self.open = True
                    self.first = e
                    self.all_taken_at = None
                self.taken[n] = (w, me)
                if all(x is not None for x in self.taken):
                    self.all_taken_at = e

        self.end_edge = e
        if self.open or self.pending_release or self.pending_holds or self.words_in_flight:
            self.fail("activity left at the end of the program")
        if self.probe_armed:
            self.fail("Probe with no release after it")
        for key, v in self.measured.items():
            if v:
                self.fail("measured stamps in lane %d buffer %d were never released" % key)
        self.finish_rings()
        for (lo, hi, old, new) in self.config_windows:
            if old["peak_thr"] == new["peak_thr"]:
                continue
            for (t, end, r) in self.sweeps:
                if self.releases[r]["lost"]:
                    continue
                if lo <= end and t <= hi:
                    self.fail("peak_thr changes during the sweep from %d" % t)
        return self

    # PT_TREADY PHASES
    def tready_change(self, e, old, new, duty):
        self.tready_history.append((e, new))
        if new != 1:
            self.tready_not_high.append(e)
        if new == 2 and duty < 32:
            self.fail("pt_tready duty below 1/8 is not read as free flow")
        if old != 0 and new == 0:
            if old != 1 or e - self.last_tready_high_from < 300:
                self.fail("pt_tready hold at %d must follow 300 cycles of pt_tready high" % e)
            for r in self.releases:
                if not r["lost"] and r["t"] + MIN_DWELL + 100 > e:
                    self.fail("pt_tready hold at %d before release %d drained" % (e, r["index"]))
            self.hold = [e, 0]
        if old == 0 and new != 0:
            if self.blocked:
                self.unblock = (e, e + DRAIN_WINDOW)
            self.hold = None
        if new == 1 and old != 1:
            self.last_tready_high_from = e

    def busy_at(self, D):
        if D < self.clear_end + CLEAR_MIN:
            return True
        if D <= self.clear_end + CLEAR_MAX + 3:
            self.fail("release decision at %d near the end of the bank clear" % D)
        if self.last_release is not None and D - self.last_release < MIN_DWELL + BUSY_MARGIN:
            lo = self.last_release
            if any(lo <= x <= D for x in self.tready_not_high) or self.tready_mode_at_decision != 1:
                self.fail("release decision at %d near the minimum dwell without pt_tready high" % D)
        if not self.blocked:
            return False
        if self.unblock is None or D < self.unblock[0]:
            return True
        if D <= self.unblock[1]:
            self.fail("decision at %d while held returns drain" % D)
        self.blocked = False
        self.unblock = None
        return False

    # CORE RESET
    def core_reset(self, e, length, target=None):
        for c in self.commands:
            if c["D"] >= e - 8:
                self.fail("core reset at %d too close to the decision at %d" % (e, c["D"]))
        for r in self.releases:
            if r is target:
                r["lost"] = True
                continue
            if r["lost"]:
                continue
            age = e - r["t"]
            if age <= SWEEP_MIN:
                r["lost"] = True
            elif age < MIN_DWELL + 200 + 4 * len(r["points"]):
                self.fail("core reset at %d while release %d may be delivering points"
                          % (e, r["index"]))
        if self.hold is not None or self.blocked:
            self.fail("core reset during a pt_tready hold")
        for lane in self.lanes:
            lane.reset()
        self.read_since_reset = False
        self.measured = {}
        self.controller_reset()
        self.status_event(e)
        acting = e + length + 2
        loaded = self.config
        for (lo, hi, cfg) in self.config_changes:
            loaded = cfg
        self.config = copy_config(CONFIG_RESET)
        self.config_changes = [(e, acting + RELOAD_DELAY, copy_config(loaded))]
        self.config_windows.append((e, acting + RELOAD_DELAY, self.config, loaded))
        self.acting = acting
        self.clear_end = acting
        if self.core_resets:
            for (lo, hi) in self.ring_resets:
                if lo <= acting + 20 and hi >= e - 20:
                    self.fail("core reset at %d meets a ring reset" % e)
        self.core_resets.append((e, acting))
        if self.ring_free_at > e - 200 and self.ring_busy_update is not None:
            lo, hi = self.ring_busy_update
            if lo <= acting + RELOAD_DELAY and hi >= e - 200:
                self.fail("ring update near the core reset at %d" % e)

    def tready_high_over(self, lo, hi):
        mode = 1
        for (edge, m) in self.tready_history:
            if edge <= lo:
                mode = m
            elif edge <= hi:
                return False
        return mode == 1

    def timed_core_reset(self, e, op):
        """The bench asserts the reset inside the op, before the last release's first point reaches
        the port, so that release is lost whole. It places the reset from the probe release just
        before, which must be of the same kind: as many returns in every lane, and pt_tready
        high. Each probe serves one reset."""
        if not self.releases:
            self.fail("timed core reset at %d with no release" % e)
        target = self.releases[-1]
        calibrated = self.probe_release
        self.probe_release = None
        if calibrated is None or calibrated["index"] != target["index"] - 1 or calibrated["lost"]:
            self.fail("timed core reset at %d without a probe of the release before it" % e)
        target["probe"] = calibrated["index"]
        if calibrated["shape"] != target["shape"]:
            self.fail("timed core reset at %d: releases %d and %d differ in their returns"
                      % (e, calibrated["index"], target["index"]))
        for r in (calibrated, target):
            if r["queue_busy"]:
                self.fail("timed core reset at %d: release %d met points still queued"
                          % (e, r["index"]))
        if not self.tready_high_over(calibrated["t"] - 300, calibrated["t"] + MIN_DWELL + 200):
            self.fail("pt_tready not high around the probe release %d" % calibrated["index"])
        if not self.tready_high_over(target["t"] - 300, e):
            self.fail("pt_tready not high before the timed core reset at %d" % e)
        if e < target["D"] + 8 or e > target["t"] + SWEEP_MIN:
            self.fail("timed core reset at %d is not inside the sweep of release %d"
                      % (e, target["index"]))
        if e + op.cycles < target["t"] + MIN_DWELL + 150:
            self.fail("timed core reset at %d ends before release %d may reach the port"
                      % (e, target["index"]))
        self.core_reset(e, op.cycles, target)

    # RING
    def ring_op(self, op, e):
        if e < self.ring_free_at:
            self.fail("ring op at %d while the ring is busy until %d" % (e, self.ring_free_at))
        start_lo, start_hi = e + RING_START[0], e + RING_START[1]
        self.ring_busy_update = None
        if op.reset_before:
            start_lo += op.reset_before * 6
            start_hi += op.reset_before * 7 + 22
            self.ring_config = copy_config(CONFIG_RESET)
            self.ring_read = None
            self.ring_status_from = start_hi + 300
            self.ring_resets.append((e, start_hi))
            for (lo, hi) in self.core_resets[1:]:
                if lo - 20 <= start_hi and e <= hi + 20:
                    self.fail("ring reset at %d meets a core reset" % e)
        self.rings.append(op)
        if not op.frame:
            self.ring_free_at = start_hi + 120
            self.ring_last_event = start_hi
            op.capture_window = None
            return
        op.capture_window = (start_lo, start_hi)
        upd_lo, upd_hi = start_lo + RING_FRAME - 2, start_hi + RING_FRAME + 2
        self.ring_free_at = upd_hi + 115
        self.ring_last_event = upd_hi
        self.ring_busy_update = (upd_lo, upd_hi)
        in_reset = False
        for (lo, hi) in self.core_resets:
            if lo + 20 <= upd_lo and upd_hi + MAP_DELAY + 20 <= hi:
                in_reset = True
            elif lo - 200 <= upd_hi and upd_lo <= hi + RELOAD_DELAY:
                self.fail("ring update near the edges of a core reset")
        rc = self.ring_config
        op.expect_top = {"enable": rc["enable"], "lanes_needed": rc["lanes_needed"],
                         "timeout": rc["timeout"], "map_addr": rc["map_addr"]}
        op.expect_names = ["enable", "lanes_needed", "timeout", "clear_status", "map_cmd", "map_addr"]
        op.expect_peak = list(rc["peak_thr"])
        if self.ring_read is not None:
            op.expect_top["map_data"] = self.ring_read[0]
            op.expect_names.append("map_data")
            self.map_reads_checked = getattr(self, "map_reads_checked", 0) + 1
        elif (not self.read_since_reset and start_lo >= self.acting
              and start_lo >= self.ring_status_from):
            # the core keeps the last read's data through a core reset alone
            op.expect_top["map_data"] = self.core_read_data
            op.expect_names.append("map_data")
        if op.map_cmd == 2:
            self.read_since_reset = True
        op.status_trusted = start_lo >= self.ring_status_from
        self.ring_read = None
        cfg = op.config
        shift = {"enable": cfg["enable"], "lanes_needed": cfg["lanes_needed"],
                 "timeout": cfg["timeout"], "map_addr": cfg["map_addr"],
                 "map_data": cfg["map_data"], "clear_status": op.clear_status,
                 "map_cmd": op.map_cmd}
        op.shift_in = frame_from_fields(shift, cfg["peak_thr"])
        self.ring_config = copy_config(cfg)
        if in_reset:
            # the map access is dropped; the reload after the reset brings this frame's values
            lo, hi, _ = self.config_changes[-1]
            self.config_changes[-1] = (lo, hi, copy_config(cfg))
            self.config_windows.append((lo, hi, self.config, copy_config(cfg)))
            op.map_cmd_dropped = op.map_cmd
            return
        latest = self.config
        for (lo, hi, c) in self.config_changes:
            latest = c
        if any(cfg[f] != latest[f] for f in ("enable", "lanes_needed", "timeout", "peak_thr")):
            self.config_changes.append((upd_lo, upd_hi + CONFIG_DELAY, copy_config(cfg)))
            self.config_windows.append((upd_lo, upd_hi + CONFIG_DELAY, latest, copy_config(cfg)))
        if op.map_cmd == 1:
            self.map_events.append([upd_lo, upd_hi + MAP_DELAY, "write", cfg["map_addr"], cfg["map_data"], op])
            self.map_log.setdefault(cfg["map_addr"], []).append((upd_lo, upd_hi + MAP_DELAY, cfg["map_data"]))
        elif op.map_cmd == 2:
            self.map_events.append([upd_lo, upd_hi + MAP_DELAY, "read", cfg["map_addr"], None, op])
        if op.clear_status:
            self.status_clears.append((upd_lo, upd_hi + MAP_DELAY))
            self.map_events.append([upd_lo, upd_hi + MAP_DELAY, "clear", 0, None, op])

    def apply_pending(self, e):
        keep = []
        for item in self.config_changes:
            if e >= item[1]:
                self.config = item[2]
            else:
                keep.append(item)
        self.config_changes = keep
        keep = []
        for ev in self.map_events:
            lo, hi, kind, addr, data, op = ev
            if kind == "read" and e == lo:
                if addr not in self.map:
                    self.fail("map read of unwritten region %d" % addr)
                for other in self.map_events:
                    if other[2] == "write" and other[3] == addr and other is not ev:
                        self.fail("map read of region %d while a write to it is pending" % addr)
                self.ring_read = (self.map[addr], op)
                self.core_read_data = self.map[addr]
            if e >= hi:
                if kind == "write":
                    self.map[addr] = data
                elif kind == "clear":
                    self.contention = 0
                    self.lane_timeout = 0
                    self.status_event(e)
            else:
                keep.append(ev)
        self.map_events = keep

    def status_at(self, lo, hi):
        """status value if it held still over [lo, hi], else None"""
        value = None
        for (edge, cont, lt) in self.status_history:
            if edge <= lo:
                value = (cont, lt)
            elif edge <= hi:
                return None
        for (clo, chi) in self.status_clears:
            if clo <= hi and lo <= chi:
                return None
        return value

    def finish_rings(self):
        for op in self.rings:
            if op.capture_window is None:
                continue
            names = list(op.expect_names)
            top = dict(op.expect_top)
            if op.status_trusted:
                lo, hi = op.capture_window
                st = self.status_at(lo - 150, hi)
                if st is not None:
                    top["contention"], top["lane_timeout"] = st
                    names += ["contention", "lane_timeout"]
                    op.status_checked = st
            op.expect = frame_from_fields(top, op.expect_peak)
            op.mask = top_mask(names) | LANE_MASK_ALL

    # DECISION
    def region_at(self, e):
        """region of the last position sampled settled at or before e since the last core reset"""
        acting = 0
        for (lo, act) in self.core_resets:
            if lo <= e:
                acting = act
        if e < acting:
            return None
        later = None
        for (edge, az, el, st) in reversed(self.pos_changes):
            if edge > e:
                later = edge
                continue
            if st:
                last = e if later is None else min(e, later - 1)
                return region_of(az, el) if last >= acting else None
            later = edge
        return None

    def region_values(self, region, e):
        """entries that a lookup of region at e may read; UNWRITTEN where nothing is known"""
        values = [UNWRITTEN]
        for (lo, hi, data) in self.map_log.get(region, []):
            if hi <= e:
                values = [data]
            elif lo <= e:
                values.append(data)
        return values

    def entry_candidates(self, F, D):
        """entries that a shot whose first word is taken at F and decided at D may use; INVALID
        stands for no valid entry"""
        acting = 0
        for (lo, act) in self.core_resets:
            if lo <= F:
                acting = act
        lo = max(F - LOOKUP_MARGIN, acting)
        cands = [INVALID] if F - LOOKUP_MARGIN < acting else []
        for e in range(lo, D + 1):
            region = self.region_at(e)
            for value in [INVALID] if region is None else self.region_values(region, e):
                if value not in cands:
                    cands.append(value)
        return cands

    def decide(self, D):
        cfgs = [self.config] + [c for (lo, hi, c) in self.config_changes if D >= lo]
        entries = self.entry_candidates(self.first, D)
        n = min(self.shot_count + 1, 0xFFFF)
        allowed = self.last_release is None or D - self.last_release >= MIN_DWELL
        timeout = not all(x is not None for x in self.taken)
        if timeout and len({c["timeout"] for c in cfgs}) > 1:
            self.fail("timeout changes while the shot closing at %d is open" % D)
        results = []
        for cfg in cfgs:
            for entry in entries:
                k = 0
                if isinstance(entry, int):
                    f = entry_fields(entry)
                    for t in self.taken:
                        if t is None:
                            continue
                        w = t[0]
                        if w["p1"] * 32768 > f["snr"] * w["total"] and w["p1"] - w["p2"] >= f["sep"]:
                            k += 1
                    wanted = bool(cfg["enable"]) and n >= f["min"] and \
                        (k >= cfg["lanes_needed"] or n >= f["max"])
                else:
                    wanted = False
                results.append((wanted, k, entry, cfg))
        wanted, k, entry, cfg = results[0]
        forced = int(k < cfg["lanes_needed"])
        free = 0
        if allowed and len({r[0] for r in results}) > 1:
            self.fail("decision at %d depends on a pending configuration or map change" % D)
        if allowed and wanted and len({r[1] < r[3]["lanes_needed"] for r in results}) > 1:
            if not self.free_next & Free.FLAG:
                self.fail("forced flag at %d depends on a pending configuration or map change" % D)
            free |= Free.FLAG
        if allowed and any(r[3]["enable"] for r in results) and UNWRITTEN in entries:
            self.fail("decision at %d has no written map entry" % D)
        busy = self.busy_at(D) if (wanted and allowed) else False
        release = wanted and allowed and not busy
        if wanted and allowed and busy:
            self.contention = min(self.contention + 1, 0xFFFF)
        if timeout:
            for lane in range(4):
                if self.taken[lane] is None:
                    self.lane_timeout |= 1 << lane
        if timeout or (wanted and allowed and busy):
            self.status_event(D)
        marks = [t[1] for t in self.taken if t is not None]
        self.commands.append({"D": D, "C": D + 1, "step": int(release), "e0": max(marks),
                              "loop": int(not timeout and not (wanted and allowed and busy)),
                              "n": n, "k": k, "timeout": timeout,
                              "contended": int(wanted and allowed and busy),
                              "forced": int(release) & forced,
                              "max": entry_fields(entry)["max"] if isinstance(entry, int) else None})
        if release:
            self.shot_count = 0
            self.exp_buf ^= 1
            self.exp_shot = 0
            self.last_release = D
            self.pending_release.append((D + 3, D, forced, free | (self.free_next & Free.POSITION)))
            self.free_next = 0
        else:
            self.shot_count = n
            self.exp_shot = (self.exp_shot + 1) % 4
            self.pending_holds.append((D + 3, self.exp_shot))
        self.open = False
        self.first = None
        self.taken = [None] * 4
        self.all_taken_at = None
        return release

    def hold_lanes(self, t, number):
        for lane in self.lanes:
            if lane.discard:
                self.fail("hold reaches lane %d at %d while it discards" % (lane.index, t))
            lane.shot = number if lane.ended else (number - 1) % 4
            lane.ended = False

    def position_at(self, D, free=False):
        for (edge, az, el, st) in reversed(self.pos_changes):
            if edge <= D and st:
                if edge > D - 3 and not free:
                    self.fail("position changes next to the release decision at %d" % D)
                return az, el
        self.fail("release at %d with no settled position" % D)

    # RELEASE
    def release_lanes(self, t, D, forced=0, free=0):
        az, el = self.position_at(D, bool(free & Free.POSITION))
        index = len(self.releases)
        points = []
        measured = 0
        returns = []
        for n in range(4):
            lane = self.lanes[n]
            old = lane.cur
            measured += self.measured.pop((n, old), 0)
            rets = find_returns(lane.bufs[old], self.config["peak_thr"][n])
            returns.append((rets, lane.total))
            for ret in rets:
                points.append(point_word(ret, lane.total, az, el, n, forced))
            lane.bufs[old] = [0] * BINS
            lane.cur ^= 1
            lane.clear_tracker()
            lane.discard = 1 if lane.ended else 2
            lane.ended = False
        for (lo, hi, old, new) in self.config_windows:
            if lo <= t <= hi and old["peak_thr"] != new["peak_thr"]:
                self.fail("peak_thr in doubt at the release edge %d" % t)
        empty = not points
        if empty:
            points.append(empty_point_word(az, el, forced))
        queue_busy = any(not r["lost"] and r["t"] + MIN_DWELL + 100 > t + SWEEP_MIN
                         for r in self.releases)
        self.sweeps.append((t, t + 2048 // SWEEP_BINS + 200, index))
        self.releases.append({"index": index, "t": t, "D": D, "points": points,
                              "measured": measured, "lost": False, "az": az, "el": el,
                              "returns": returns, "empty": empty, "queue_busy": queue_busy,
                              "forced": forced, "free": free,
                              "shape": tuple(len(rets) for rets, _ in returns)})
        if self.probe_armed:
            self.probe_armed = False
            self.probe_release = self.releases[-1]
        if self.hold is not None:
            self.hold[1] += len(points)
            if self.hold[1] > QUEUE_POINTS:
                self.blocked = True

    # OUTPUTS FOR THE BENCH
    def expected_points(self):
        out = []
        for r in self.releases:
            if r["lost"]:
                continue
            for i, p in enumerate(r["points"]):
                out.append((p, int(i == len(r["points"]) - 1), r["index"]))
        return out

import bisect
import math
from dataclasses import dataclass, field

import numpy as np


FIT_LANES = 2

# clocks of the testbench
CLK_PERIOD_NS = 7.40
RING_PERIOD_NS = 40.0
RING_FIRST_EDGE_NS = 3.0
INITIAL_RESET_CYCLES = 10
INITIAL_RING_RESET_EDGES = 3

# cycle timing
READY_CYCLE = 520
UPDATE_DELAY = 12
CLOSE_DELAY = 20
WALK_START_DELAY = 2
WALK_CYCLES = 520
PROFILE_CLEAR_AFTER_START = 516
PACKET_GAP = 2
PASS1_SUMS = 16
SOLVE_CYCLES = 120
PASS_SUMS = -(-256 // FIT_LANES) + 16
LAUNCH_DELAY = 2800
PACKET_CYCLES = 261
FIT_BEATS = 5
FRAME_SPACING = 3300
LAUNCH_QUEUE = 6
BACK_SLOTS = 2

# ring transfer as driven by the testbench
RING_BITS = 768
TRANSFER_QUIET_EDGES = 12
HOLD_WINDOW_EDGES = 6

# spans set by the ring clock, in core cycles of the 8.51 ns grade, for which they were first written
# set_period keeps each as a time at another period, rounded so that a guard or a crossing never shrinks
FIRST_PERIOD_NS = 8.51
RING_SPANS = dict(transfer_effect=(3700, 0), transfer_guard_first=(3550, -1), transfer_guard_last=(3750, 1),
                  snapshot_crossing=(118, 1), snapshot_guard=(200, 1))

# records read for a packet, ahead of their beats
RECORD_READ_LEAD = 3
SCAN_BEAT_MARGIN = (30, 1)
PROFILE_ERASE_CYCLES = 514

BINS = 1024
MASK48 = (1 << 48) - 1

# revisions
BASE = "ltl"
JLEAD = "jlead"
REVISIONS = (BASE, JLEAD)

# J-lead edge filter, enabled by bit 0 of the tracker control field
JLEAD_FILTER = 0x01
POSITION_SHIFT = 15
QUARTER_PITCH = 16
QUARTER_PITCH_SUM = QUARTER_PITCH << POSITION_SHIFT


# decisions where the specification is silent, kept here only
FIRST_FRAME_NUMBER = 0
LAST_PAIR_DELAY = UPDATE_DELAY + 1
LEAD_COUNT_LIMIT = 64
OPEN_HANDSHAKE_EDGES = 2
COMMIT_SURE_EDGES = 4


def tracking_late(tracking_end, launch):
    return tracking_end >= launch


def completes_before_launch(cycle, launch):
    return cycle <= launch - 1


def slot_release(packet_end, tracking_end):
    return max(packet_end, tracking_end)


def queue_full_packet_end(tracking_end):
    return tracking_end


class ModelError(Exception):
    pass


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def sat48(value):
    return sat(value, 48)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ring map

@dataclass(frozen=True)
class Row:
    x_min: int = 2047
    x_max: int = 0
    lead_count: int = 0
    y_min: int = 2047
    y_max: int = 0
    k0: int = 0
    cos: int = 16384
    sin: int = 0
    origin_x: int = 0
    origin_y: int = 0
    a: int = 0
    h: int = 0


@dataclass(frozen=True)
class Config:
    width: int = 64
    height: int = 16
    pass_limit: int = 4
    high: int = 256
    low: int = 128
    pitch: int = 256
    outlier: int = 32
    control: int = 0
    pitch_inverse: int = 8192
    rows: tuple = (Row(), Row(), Row(), Row())

    def passes(self):
        return min(max(self.pass_limit, 1), 4)

    def leads(self, row):
        return min(self.rows[row].lead_count, LEAD_COUNT_LIMIT)

    def jlead_filter(self):
        return bool(self.control & JLEAD_FILTER)


DEFAULT = Config()


def field_put(words, word, low, bits, value):
    words[word] |= (value & ((1 << bits) - 1)) << low


def field_get(words, word, low, bits):
    return (words[word] >> low) & ((1 << bits) - 1)


def encode(config):
    words = [0] * 24
    field_put(words, 0, 0, 12, config.width)
    field_put(words, 0, 12, 12, config.height)
    field_put(words, 0, 24, 3, config.pass_limit)
    field_put(words, 1, 0, 16, config.high)
    field_put(words, 1, 16, 16, config.low)
    field_put(words, 2, 0, 12, config.pitch)
    field_put(words, 2, 12, 12, config.outlier)
    field_put(words, 2, 24, 8, config.control)
    field_put(words, 3, 0, 16, config.pitch_inverse)
    for index, row in enumerate(config.rows):
        base = 4 + 5 * index
        field_put(words, base, 0, 11, row.x_min)
        field_put(words, base, 11, 11, row.x_max)
        field_put(words, base, 22, 7, row.lead_count)
        field_put(words, base + 1, 0, 11, row.y_min)
        field_put(words, base + 1, 11, 11, row.y_max)
        field_put(words, base + 1, 22, 7, row.k0)
        field_put(words, base + 2, 0, 16, row.cos)
        field_put(words, base + 2, 16, 16, row.sin)
        field_put(words, base + 3, 0, 11, row.origin_x)
        field_put(words, base + 3, 11, 11, row.origin_y)
        field_put(words, base + 4, 0, 14, row.a)
        field_put(words, base + 4, 16, 12, row.h)
    return sum(word << (32 * index) for index, word in enumerate(words))


def decode(image):
    words = [(image >> (32 * index)) & 0xFFFFFFFF for index in range(24)]
    rows = []
    for index in range(4):
        base = 4 + 5 * index
        rows.append(Row(
            x_min=field_get(words, base, 0, 11),
            x_max=field_get(words, base, 11, 11),
            lead_count=field_get(words, base, 22, 7),
            y_min=field_get(words, base + 1, 0, 11),
            y_max=field_get(words, base + 1, 11, 11),
            k0=field_get(words, base + 1, 22, 7),
            cos=signed(field_get(words, base + 2, 0, 16), 16),
            sin=signed(field_get(words, base + 2, 16, 16), 16),
            origin_x=field_get(words, base + 3, 0, 11),
            origin_y=field_get(words, base + 3, 11, 11),
            a=field_get(words, base + 4, 0, 14),
            h=signed(field_get(words, base + 4, 16, 12), 12)))
    return Config(
        width=field_get(words, 0, 0, 12),
        height=field_get(words, 0, 12, 12),
        pass_limit=field_get(words, 0, 24, 3),
        high=signed(field_get(words, 1, 0, 16), 16),
        low=signed(field_get(words, 1, 16, 16), 16),
        pitch=field_get(words, 2, 0, 12),
        outlier=field_get(words, 2, 12, 12),
        control=field_get(words, 2, 24, 8),
        pitch_inverse=field_get(words, 3, 0, 16),
        rows=tuple(rows))


# clock relations

def period_ps(period_ns):
    return int(round(period_ns * 1000))


def ring_cycles(cycles, rounding=0):
    """cycles of the 8.51 ns grade as the same time in cycles of the current period, rounded down, to nearest or up"""
    numerator = cycles * period_ps(FIRST_PERIOD_NS)
    denominator = period_ps(CLK_PERIOD_NS)
    if rounding < 0:
        return numerator // denominator
    if rounding > 0:
        return -(-numerator // denominator)
    return (2 * numerator + denominator) // (2 * denominator)


def set_period(period_ns):
    global CLK_PERIOD_NS, TRANSFER_EFFECT, TRANSFER_GUARD, SNAPSHOT_CROSSING, SNAPSHOT_GUARD
    if period_ns < 2.5:
        raise ModelError(f"core clock period {period_ns} ns is too short for the testbench")
    CLK_PERIOD_NS = period_ns
    spans = {name: ring_cycles(*value) for name, value in RING_SPANS.items()}
    TRANSFER_EFFECT = spans["transfer_effect"]
    TRANSFER_GUARD = (spans["transfer_guard_first"], spans["transfer_guard_last"])
    SNAPSHOT_CROSSING = spans["snapshot_crossing"]
    SNAPSHOT_GUARD = spans["snapshot_guard"]


# a core reset holds the status request low for its own length and the two edges of the reset synchronizer, which must
# cover one ring period and 2 ns for the ring's synchronizer to see it
RESET_MARGIN_NS = 2.0


def core_reset_minimum():
    """shortest core reset at the current period, in core cycles"""
    cycles = 1
    while (cycles + 2) * period_ps(CLK_PERIOD_NS) <= period_ps(RING_PERIOD_NS + RESET_MARGIN_NS):
        cycles += 1
    return cycles


def clk_time(cycle):
    return CLK_PERIOD_NS * (cycle - 0.5)


def ring_time(edge):
    return RING_FIRST_EDGE_NS + RING_PERIOD_NS * (edge - 1)


def first_ring_edge_after(cycle):
    edge = int((clk_time(cycle) - RING_FIRST_EDGE_NS) // RING_PERIOD_NS) + 1
    while ring_time(edge) <= clk_time(cycle):
        edge += 1
    return edge


def cycle_of_ring_edge(edge):
    return math.ceil(ring_time(edge) / CLK_PERIOD_NS + 0.5)


def cycle_for_ring_edge(edge):
    return int(round((ring_time(edge) - RING_PERIOD_NS / 2) / CLK_PERIOD_NS + 0.5))


# the ring's copy of the core reset, in half picoseconds so that every edge of the testbench is exact
RESET_DRIVE_NS = 1.0


def rst_n_change(cycle):
    """time at which the testbench drives rst_n for a cycle, 1 ns after the edge before it"""
    return period_ps(CLK_PERIOD_NS) * (2 * cycle - 3) + 2 * period_ps(RESET_DRIVE_NS)


def ring_edge_half_ps(edge):
    return 2 * period_ps(RING_FIRST_EDGE_NS + RING_PERIOD_NS * (edge - 1))


def ring_edge_after_half_ps(time):
    edge = max(1, (time - ring_edge_half_ps(1)) // (2 * period_ps(RING_PERIOD_NS)) + 1)
    while ring_edge_half_ps(edge) <= time:
        edge += 1
    return edge


def refusals(resets):
    """the ring edges of each core reset on which an update is refused, and when rst_n falls"""
    spans = []
    for cycle, length in resets:
        fall = rst_n_change(cycle)
        first = ring_edge_after_half_ps(fall)
        last = ring_edge_after_half_ps(rst_n_change(cycle + length)) + 1
        spans.append((first, last, fall, cycle))
    return spans


def core_reset_outcomes(plan, resets):
    """a core reset loses every transfer that it meets: refused, cancelled, or committed and then cleared"""
    for transfer in plan:
        update = transfer["update"]
        for first, last, fall, cycle in refusals(resets):
            if first <= update <= last:
                transfer["outcome"] = "lost"
            elif ring_edge_half_ps(update) < fall and cycle <= transfer["start"] + TRANSFER_EFFECT:
                transfer["outcome"] = "lost"
            else:
                continue
            transfer["core_reset"] = True


# arithmetic of the tracker and the fit

def lead_sum(centre2, row, pitch_inverse):
    d = (centre2 << 3) - row.a
    return row.k0 * (1 << 20) + d * pitch_inverse + (1 << 20)


def lead_index(centre2, row, pitch_inverse):
    return lead_sum(centre2, row, pitch_inverse) >> 21


# lead position in 1/64 lead, the lead index being its top bits
def lead_position(centre2, row, pitch_inverse):
    return lead_sum(centre2, row, pitch_inverse) >> POSITION_SHIFT


def find_runs(profile, high, low):
    runs = []
    in_run = False
    first = peak = 0
    for b, v in enumerate(profile):
        v = int(v)
        if not in_run:
            if v >= high:
                in_run, first, peak = True, b, v
        elif v < low:
            runs.append((first, b - 1, peak))
            in_run = False
        else:
            peak = max(peak, v)
    if in_run:
        runs.append((first, len(profile) - 1, peak))
    return runs


# distance is the difference of the floored positions, gap that of the lead sums, which the filter compares
@dataclass(frozen=True)
class RunReport:
    first: int
    last: int
    peak: int
    position: int
    lead: int
    distance: int
    outcome: str
    gap: int = None


@dataclass
class RowWalk:
    row: int
    start: int
    records: dict
    dropped: int
    runs: list


def track_row(profile, config, row_index, revision=BASE):
    """one row walk: its records, its dropped-run count and a report of every run"""
    if revision not in REVISIONS:
        raise ModelError(f"no such revision: {revision}")
    row = config.rows[row_index]
    filtering = revision == JLEAD and config.jlead_filter()
    records = {}
    dropped = 0
    last_k = None
    last_sum = None
    runs = []
    for first, last, peak in find_runs(profile, config.high, config.low):
        centre2 = first + last
        total = lead_sum(centre2, row, config.pitch_inverse)
        k = total >> 21
        position = total >> POSITION_SHIFT
        gap = None if last_sum is None else total - last_sum
        distance = None if last_sum is None else position - (last_sum >> POSITION_SHIFT)
        if filtering and gap is not None and gap < QUARTER_PITCH_SUM:
            outcome = "filtered"
        elif k < 0 or k >= config.leads(row_index):
            outcome = "range"
        elif k == last_k:
            outcome = "duplicate"
        else:
            outcome = "record"
        runs.append(RunReport(first, last, peak, position, k, distance, outcome, gap))
        if outcome in ("range", "duplicate"):
            dropped += 1
        elif outcome == "record":
            records[row_index * 64 + k] = (centre2, last - first + 1, peak)
            last_k = k
            last_sum = total
    return RowWalk(row=row_index, start=None, records=records, dropped=dropped, runs=runs)


def walk_row(profile, config, row_index, revision=BASE):
    walk = track_row(profile, config, row_index, revision)
    return walk.records, walk.dropped


def walk_table(frame):
    """the runs of every row walk of a frame, one line a run"""
    lines = ["row  start    first  last  peak    P     k    P-P_last  exact     outcome"]
    for walk in frame.row_walks:
        for run in walk.runs:
            distance = "-" if run.distance is None else str(run.distance)
            gap = "-" if run.gap is None else f"{run.gap / (1 << POSITION_SHIFT):.3f}"
            lines.append(f"{walk.row:3d}  {walk.start:7d}  {run.first:5d}  {run.last:4d}  {run.peak:6d}  "
                         f"{run.position:5d}  {run.lead:4d}  {distance:>8s}  {gap:>8s}  {run.outcome}")
    return lines


def columns(address, record, config):
    row = config.rows[address >> 6]
    k = address & 63
    centre2 = record[0]
    return ((2 * k - row.k0, row.cos >> 7, row.sin >> 7, row.h >> 4), (centre2 << 3) - row.a)


def mul(f, v):
    return sat48((f * v) >> 16)


def div(n, d):
    q = abs(n) * (1 << 16) // d
    return sat(q if n >= 0 else -q, 32)


def solve(entries):
    a = [[0] * 4 for _ in range(4)]
    b = [0] * 4
    for x, y in entries:
        for i in range(4):
            b[i] += x[i] * y
            for j in range(i, 4):
                a[i][j] += x[i] * x[j]
    a = [[sat48(a[i][j] << 16) for j in range(4)] for i in range(4)]
    b = [sat48(value << 12) for value in b]
    observable = [1] * 4
    for j in range(4):
        if a[j][j] < (1 << 16):
            observable[j] = 0
            continue
        for i in range(j + 1, 4):
            f = div(a[j][i], a[j][j])
            for k in range(i, 4):
                a[i][k] = sat48(a[i][k] - mul(f, a[j][k]))
            b[i] = sat48(b[i] - mul(f, b[j]))
    u = [0] * 4
    for j in range(3, -1, -1):
        if not observable[j]:
            u[j] = 0
            continue
        t = b[j]
        for k in range(j + 1, 4):
            t = sat48(t - mul(u[k], a[j][k]))
        u[j] = div(t, a[j][j])
    valid = len(entries) >= 4 and observable[0] == 1
    return valid, u, observable


def is_inlier(x, y, u, threshold):
    residual = (y << 12) - x[0] * u[0] - (x[1] * u[1] + x[2] * u[2] + x[3] * u[3])
    return abs(residual) <= threshold << 12


@dataclass
class FitResult:
    passes: int = 0
    u: tuple = (0, 0, 0, 0)
    observable: tuple = (0, 0, 0, 0)
    inliers: frozenset = frozenset()
    stop: int = 0
    stopped_by_launch: bool = False
    no_solution: bool = False
    pass_ends: list = field(default_factory=list)


def run_fit(records, config, tracking_end, launch):
    result = FitResult()
    entries = {address: columns(address, record, config) for address, record in records.items()}
    stop_limit = launch - 1
    end = tracking_end + PASS1_SUMS + SOLVE_CYCLES
    if not completes_before_launch(end, launch):
        result.stop, result.stopped_by_launch = stop_limit, True
        return result
    current = frozenset(entries)
    valid, u, observable = solve([entries[a] for a in sorted(current)])
    result.pass_ends.append(end)
    if not valid:
        result.stop, result.no_solution = end, True
        return result
    result.passes, result.u, result.observable, result.inliers = 1, tuple(u), tuple(observable), current
    if config.passes() == 1:
        result.stop = end
        return result
    number = 2
    while True:
        sums_end = end + PASS_SUMS
        if not completes_before_launch(sums_end, launch):
            result.stop, result.stopped_by_launch = stop_limit, True
            return result
        chosen = frozenset(a for a in entries
                           if is_inlier(entries[a][0], entries[a][1], result.u, config.outlier))
        if chosen == result.inliers:
            result.stop = sums_end
            return result
        end = sums_end + SOLVE_CYCLES
        if not completes_before_launch(end, launch):
            result.stop, result.stopped_by_launch = stop_limit, True
            return result
        valid, u, observable = solve([entries[a] for a in sorted(chosen)])
        result.pass_ends.append(end)
        if not valid:
            result.stop = end
            return result
        result.passes, result.u, result.observable, result.inliers = number, tuple(u), tuple(observable), chosen
        if number == config.passes():
            result.stop = end
            return result
        number += 1


# case description

@dataclass
class Case:
    beats: list = field(default_factory=list)
    transfers: list = field(default_factory=list)
    controls: list = field(default_factory=list)
    end: int = 0


@dataclass
class Frame:
    number: int
    start: int
    config: Config
    lines: list = field(default_factory=list)
    line_ends: list = field(default_factory=list)
    end: int = None
    causes: set = field(default_factory=set)
    slot: bool = False
    cut: bool = False
    updates_dropped: int = 0
    last_pair_updates: int = 0
    closes: list = field(default_factory=list)
    walks: list = field(default_factory=list)
    row_walks: list = field(default_factory=list)
    records: dict = field(default_factory=dict)
    dropped_runs: int = 0
    tracking_end: int = None
    launch: int = None
    queued: bool = False
    sent: bool = False
    full: bool = False
    packet_end: int = None
    release: int = None
    fit: FitResult = None
    header: int = 0


@dataclass
class Result:
    beats: list
    status: list
    frames: list
    snapshots: list


# intake

def intake(beats, accept_from, stop_at, staged_at, first_number):
    frames = []
    frame = None
    line = None
    skipping = False
    for cycle, tuser, tlast, data in beats:
        if cycle < accept_from or cycle >= stop_at:
            continue
        if tuser:
            if frame is not None and frame.end is None:
                frame.end = cycle
                frame.cut = True
                frame.causes.add(1)
            frame = Frame(number=first_number + len(frames), start=cycle, config=staged_at(cycle))
            frames.append(frame)
            line = []
            frame.lines.append(line)
            skipping = False
        elif frame is None or frame.end is not None:
            continue
        elif skipping:
            if tlast:
                skipping = False
            continue
        half = frame.config.width // 2
        index = len(line)
        line.append((cycle, data))
        ends = False
        if tlast and index < half - 1:
            frame.causes.add(0)
            ends = True
        elif index == half - 1:
            ends = True
            if not tlast:
                frame.causes.add(0)
                skipping = True
        if ends:
            frame.line_ends.append(cycle)
            if len(frame.lines) == frame.config.height:
                frame.end = cycle
                line = None
            else:
                line = []
                frame.lines.append(line)
    return [f for f in frames if f.end is not None]


# sobel and projection

def project(x, y, sum_gx, sum_gy, row):
    u = (x - row.origin_x) * row.cos + (y - row.origin_y) * row.sin
    return u >> 15, (-sum_gx * row.sin + sum_gy * row.cos) >> 14


def pair_updates(frame):
    config = frame.config
    width, height = config.width, config.height
    half = width // 2
    pixels = np.zeros((height, width), dtype=np.int64)
    known = np.zeros((height, width), dtype=bool)
    for y, line in enumerate(frame.lines):
        for i, (cycle, data) in enumerate(line):
            pixels[y, 2 * i] = data & 0xFF
            pixels[y, 2 * i + 1] = (data >> 8) & 0xFF
            known[y, 2 * i:2 * i + 2] = True
    rows_out = height - 2
    if rows_out <= 0:
        return []
    p = pixels
    gx = np.zeros((rows_out, width), dtype=np.int64)
    gy = np.zeros((rows_out, width), dtype=np.int64)
    up, mid, down = p[0:height - 2], p[1:height - 1], p[2:height]
    gx[:, 1:-1] = (up[:, 2:] + 2 * mid[:, 2:] + down[:, 2:]) - (up[:, :-2] + 2 * mid[:, :-2] + down[:, :-2])
    gy[:, 1:-1] = (down[:, :-2] + 2 * down[:, 1:-1] + down[:, 2:]) - (up[:, :-2] + 2 * up[:, 1:-1] + up[:, 2:])
    k = known
    window_known = np.ones((rows_out, width), dtype=bool)
    window_known[:, 1:-1] = (k[0:height - 2, :-2] & k[0:height - 2, 1:-1] & k[0:height - 2, 2:]
                             & k[1:height - 1, :-2] & k[1:height - 1, 2:]
                             & k[2:height, :-2] & k[2:height, 1:-1] & k[2:height, 2:])
    timing = np.full((rows_out, half), -1, dtype=np.int64)
    last_pair = np.zeros((rows_out, half), dtype=bool)
    for y in range(2, len(frame.lines)):
        line = frame.lines[y]
        ended = y < len(frame.line_ends)
        for i in range(len(line)):
            if i + 1 < len(line):
                timing[y - 1 - 1, i] = line[i + 1][0] + UPDATE_DELAY
            elif ended:
                timing[y - 1 - 1, i] = line[i][0] + LAST_PAIR_DELAY
                last_pair[y - 1 - 1, i] = True
    sum_gx = gx[:, 0::2] + gx[:, 1::2]
    sum_gy = gy[:, 0::2] + gy[:, 1::2]
    pair_known = window_known[:, 0::2] & window_known[:, 1::2]
    xs = np.arange(half, dtype=np.int64) * 2
    ys = np.arange(1, height - 1, dtype=np.int64)
    updates = []
    for r, row in enumerate(config.rows):
        bins, g = project(xs[None, :], ys[:, None], sum_gx, sum_gy, row)
        inside = ((xs[None, :] >= row.x_min) & (xs[None, :] <= row.x_max)
                  & (ys[:, None] >= row.y_min) & (ys[:, None] <= row.y_max)
                  & (bins >= 0) & (bins <= BINS - 1) & (timing >= 0))
        if np.any(inside & ~pair_known):
            raise ModelError(f"frame {frame.number}: row {r} takes a pair whose pixels were not written in this frame")
        frame.last_pair_updates += int(np.count_nonzero(inside & last_pair))
        yi, xi = np.nonzero(inside)
        updates.append((timing[yi, xi], bins[yi, xi], g[yi, xi]))
    return updates


def accumulate(bins, values):
    profile = np.zeros(BINS, dtype=np.int64)
    if len(bins) == 0:
        return profile
    bound = np.zeros(BINS, dtype=np.int64)
    np.add.at(bound, bins, np.abs(values))
    if bound.max() <= 32767:
        np.add.at(profile, bins, values)
        return profile
    for b, v in zip(bins.tolist(), values.tolist()):
        profile[b] = sat(int(profile[b]) + v, 16)
    return profile


# core domain between two core resets

class Segment:
    def __init__(self, accept_from, stop_at, staged_at, revision=BASE, scans=()):
        self.accept_from = accept_from
        self.stop_at = stop_at
        self.staged_at = staged_at
        self.revision = revision
        self.scans = scans
        self.beats = []
        self.snapshots = []
        self.frames = []

    def run(self, pixel_beats):
        frames = intake(pixel_beats, self.accept_from, self.stop_at, self.staged_at, FIRST_FRAME_NUMBER)
        self.frames = frames
        holds = [[] for _ in range(4)]
        last_walk = None
        previous_end = None
        previous_back = None
        last_sent_end = None
        launches = []
        unanswered = []
        drops_timeline = []
        invalid_launches = []
        holders = []
        for frame in frames:
            config = frame.config
            if previous_end is not None and frame.end - previous_end < FRAME_SPACING:
                frame.causes.add(2)
            previous_end = frame.end
            # frames start in order, so a slot released before this start is free for every later one
            holders = [other for other in holders if other.release >= frame.start]
            frame.slot = len(holders) < BACK_SLOTS
            if not frame.slot:
                frame.causes.add(3)
            frame.launch = frame.end + LAUNCH_DELAY
            waiting = sum(1 for launch in launches if launch > frame.end)
            frame.queued = waiting < LAUNCH_QUEUE
            if frame.queued:
                launches.append(frame.launch)
            else:
                unanswered.append(frame.end)
            frame_close = frame.end + CLOSE_DELAY
            gate = 0
            if previous_back is not None:
                gate = max(previous_back.packet_end + PACKET_GAP, previous_back.tracking_end + 1)
            if frame.slot:
                last_walk = self.back_end(frame, holds, last_walk, gate)
                drops_timeline.extend((walk_end, dropped) for walk_end, dropped in frame.walks)
                starts = [start for start, _ in frame.walk_starts]
                frame.tracking_end = max([frame_close + 1, gate] + [s + WALK_CYCLES for s in starts])
            if frame.slot and frame.queued and tracking_late(frame.tracking_end, frame.launch):
                frame.causes.add(5)
            valid = not (frame.causes & {0, 1, 2, 3, 4, 5})
            if frame.slot and frame.queued and 5 not in frame.causes:
                frame.fit = run_fit(frame.records, config, frame.tracking_end, frame.launch)
                if frame.fit.stopped_by_launch:
                    frame.causes.add(6)
                if frame.fit.no_solution:
                    frame.causes.add(7)
            else:
                frame.fit = FitResult()
            if frame.queued:
                frame.sent = last_sent_end is None or frame.launch > last_sent_end
                frame.full = frame.sent and valid
                if frame.sent:
                    frame.packet_end = frame.launch + (PACKET_CYCLES if frame.full else 0)
                    last_sent_end = frame.packet_end
                else:
                    frame.packet_end = frame.launch
                    unanswered.append(frame.launch)
                if not valid:
                    invalid_launches.append(frame.launch)
            elif frame.slot:
                frame.packet_end = queue_full_packet_end(frame.tracking_end)
            if frame.slot:
                frame.release = slot_release(frame.packet_end, frame.tracking_end)
                holders.append(frame)
                previous_back = frame
            if frame.queued and frame.sent:
                self.emit_packet(frame, valid)

        # snapshots once every frame is known, because a later frame's walk or unanswered end can precede a launch
        ends_in_order = [frame.end for frame in frames]
        for frame in frames:
            if not (frame.queued and frame.sent):
                continue
            ends = bisect.bisect_right(ends_in_order, frame.launch)
            invalid = sum(1 for launch in invalid_launches if launch <= frame.launch)
            drops = sum(d for walk_end, d in drops_timeline if walk_end <= frame.launch)
            lost = any(cycle <= frame.launch for cycle in unanswered)
            self.snapshots.append((frame.launch, self.snapshot(frame, ends, invalid, drops, lost)))
        self.beats = [beat for beat in self.beats if beat[0] < self.stop_at]
        self.snapshots = [snap for snap in self.snapshots if snap[0] < self.stop_at]
        return self

    def back_end(self, frame, holds, last_walk, gate):
        config = frame.config
        updates = pair_updates(frame)
        filling = [False] * 4
        profiles = []
        for r in range(4):
            cycles, bins, values = updates[r] if updates else (np.zeros(0, np.int64),) * 3
            keep = np.ones(len(cycles), dtype=bool)
            for begin, finish in holds[r]:
                keep &= ~((cycles >= begin) & (cycles < finish))
            dropped = int(len(cycles) - keep.sum())
            if dropped:
                frame.causes.add(4)
                frame.updates_dropped += dropped
            filling[r] = bool(keep.any())
            profiles.append(accumulate(bins[keep], values[keep]))
        closes = []
        for r, row in enumerate(config.rows):
            line = min(row.y_max + 1, config.height - 1)
            if line < len(frame.line_ends) and frame.line_ends[line] <= frame.end:
                close = frame.line_ends[line] + CLOSE_DELAY
            else:
                close = frame.end + CLOSE_DELAY
            closes.append((close, r))
        frame.closes = sorted(closes)
        frame.walks = []
        frame.walk_starts = []
        frame.row_walks = []
        for close, r in frame.closes:
            if not filling[r]:
                continue
            start = close + WALK_START_DELAY
            if last_walk is not None:
                start = max(start, last_walk + WALK_CYCLES)
            start = max(start, gate)
            last_walk = start
            holds[r].append((close, start + PROFILE_CLEAR_AFTER_START))
            walk = track_row(profiles[r], config, r, self.revision)
            walk.start = start
            frame.row_walks.append(walk)
            frame.records.update(walk.records)
            frame.dropped_runs += walk.dropped
            frame.walks.append((start + WALK_CYCLES, walk.dropped))
            frame.walk_starts.append((start, r))
        frame.profiles = profiles
        return last_walk

    def emit_packet(self, frame, valid):
        fit = frame.fit
        launch = frame.launch
        header = (frame.number % 8) << 59
        header |= sum(1 << (51 + c) for c in frame.causes)
        header |= int(valid) << 50
        header |= fit.passes << 47
        records = sorted(frame.records) if valid else []
        header |= len(records) << 38
        drops = sum(d for walk_end, d in frame.walks if walk_end <= launch)
        header |= min(drops, 1023) << 28
        header |= (frame.number & 0xFFFF) << 12
        frame.header = header
        if not valid:
            self.beats.append((launch, 1, header))
            return
        self.beats.append((launch, 0, header))
        finish = fit.stop - frame.end if fit.stop else 0
        beat0 = (1 << 62) | (sum(fit.observable[j] << j for j in range(4)) << 55)
        beat0 |= int(fit.passes > 0) << 54 | fit.passes << 51
        beat0 |= min(finish, 4095) << 39 | len(fit.inliers) << 30
        self.beats.append((launch + 1, 0, beat0))
        for j in range(1, 5):
            last = j == 4 and not records
            self.beats.append((launch + 1 + j, int(last), (1 << 62) | (j << 59) | (fit.u[j - 1] & 0xFFFFFFFF)))
        for address in records:
            centre2, width, peak = self.record_read(frame, address)
            beat = (2 << 62) | ((address >> 6) << 60) | ((address & 63) << 54)
            beat |= int(address in fit.inliers) << 53
            beat |= centre2 << 42 | width << 31 | (peak & 0xFFFF) << 15
            self.beats.append((launch + 6 + address, int(address == records[-1]), beat))

    def record_read(self, frame, address):
        """a read while scan_mode is high leaves the macro output as the last read before it"""
        first_read = frame.launch + RECORD_READ_LEAD
        cycle = first_read + address
        for start, length in self.scans:
            if start <= cycle < start + length:
                held = start - 1 - first_read
                if held not in frame.records:
                    raise ModelError(f"scan_mode window at {start}: the read before it (address {held}) has no record "
                                     "of this frame")
                return frame.records[held]
        return frame.records[address]

    def snapshot(self, frame, ends, invalid, drops, lost):
        fit = frame.fit
        finish = fit.stop - frame.end if fit.stop else 0
        causes = sum(1 << c for c in frame.causes)
        value = (ends & 0xFFFF) << 48 | min(invalid, 255) << 40 | causes << 32
        value |= min(drops, 255) << 24 | min(finish, 4095) << 12 | fit.passes << 9 | int(lost) << 8
        return value


# ring domain

def ring_plan(case):
    plan = []
    for start, image in case.transfers:
        first = first_ring_edge_after(start)
        update = first + RING_BITS
        plan.append(dict(start=start, image=image, first=first, update=update, outcome="sure"))
    return plan


def quiet_end(transfer):
    """a transfer that was lost closes no handshake, so the ring is free again after its hold window"""
    return transfer["update"] + (HOLD_WINDOW_EDGES if transfer["outcome"] == "lost" else TRANSFER_QUIET_EDGES)


def model_ring(case, plan, core_resets):
    events = []
    for cycle, kind, argument in case.controls:
        if kind in (2, 3, 4, 5):
            events.append((first_ring_edge_after(cycle), kind, argument, cycle))
    events.sort()
    resets = [(1, INITIAL_RING_RESET_EDGES)]
    resets += [(edge, argument) for edge, kind, argument, cycle in events if kind == 2]
    for transfer in plan:
        update = transfer["update"]
        transfer["window"] = True
        for first, length in resets[1:]:
            if first + 1 <= update <= first + length - 1:
                transfer["outcome"] = "lost"
                transfer["window"] = False
            elif first <= update - 1 and first + length >= transfer["first"]:
                raise ModelError(f"ring reset during the shift of the transfer at {transfer['start']}")
            elif update <= first <= update + COMMIT_SURE_EDGES - 1 and transfer["outcome"] != "lost":
                transfer["outcome"] = "unsure"
    busy = [(t["first"], quiet_end(t)) for t in plan]
    refusing = refusals(core_resets)
    windows = [t["update"] for t in plan if t["window"]]
    captures = []
    ignored = 0
    inside = 0
    reset_index = 1
    for edge, kind, argument, cycle in events:
        while reset_index < len(resets) and resets[reset_index][0] <= edge:
            ignored = inside = 0
            reset_index += 1
        if kind == 2:
            continue
        if any(first <= edge <= first + length for first, length in resets):
            raise ModelError(f"ring request at cycle {cycle} falls inside a ring reset")
        near = [t for t in plan if t["first"] <= edge <= quiet_end(t)]
        if kind == 4:
            # an update that finds no handshake during a core reset is refused, and opens its hold window
            if not near and any(first <= edge <= last for first, last, _, _ in refusing):
                windows.append(edge)
                continue
            if not near or not (near[0]["update"] < edge <= near[0]["update"] + OPEN_HANDSHAKE_EDGES):
                raise ModelError(f"update at cycle {cycle} is not inside an open handshake")
            if near[0].get("core_reset"):
                raise ModelError(f"update at cycle {cycle} meets a transfer that a core reset ends")
            ignored = min(ignored + 1, 15)
            continue
        if any(update < edge <= update + HOLD_WINDOW_EDGES for update in windows):
            inside = min(inside + 1, 15)
            if near and near[0]["outcome"] != "lost":
                near[0]["outcome"] = "unsure"
        elif near:
            raise ModelError(f"ring operation at cycle {cycle} collides with a transfer")
        if kind == 3:
            span = (edge, edge + 65)
            if any(low <= span[1] and span[0] <= high for low, high in busy):
                raise ModelError(f"capture at cycle {cycle} overlaps a transfer")
            if any(first <= span[1] and span[0] <= first + length for first, length in resets[1:]):
                raise ModelError(f"capture at cycle {cycle} overlaps a ring reset")
            last_reset = max(first for first, length in resets if first <= edge)
            captures.append((edge, cycle, ignored, inside, cycle_of_ring_edge(last_reset), argument == EXACT_CAPTURE))
    return captures


# status crossing, edge by edge at the testbench's clocks
# a capture with this argument takes its core fields from the emulation instead of the guarded rule
EXACT_CAPTURE = 1

# the initial ring reset rises after this ring edge, and each reset's flops leave it on the third edge after the rise
INITIAL_RING_RESET_RISE = 3
RESET_RELEASE_EDGES = 2


def core_edge_half_ps(cycle):
    return period_ps(CLK_PERIOD_NS) * (2 * cycle - 1)


def crossing_loads(snapshots, core_resets, ring_resets, last_edge):
    """the ring copy of the core fields up to last_edge, as (time in half picoseconds, value) where it changes

    snapshots as run gives them, core_resets (cycle, length) and ring_resets (edge, length) as the testbench drives them"""
    # a reset clears its flops when the port falls and holds them to the second edge after the port rises
    core_low = [(1, 1 + INITIAL_RESET_CYCLES + RESET_RELEASE_EDGES - 1)]
    core_low += [(rst_n_change(cycle), cycle + length + RESET_RELEASE_EDGES - 1) for cycle, length in core_resets]
    ring_low = [(1, INITIAL_RING_RESET_RISE + RESET_RELEASE_EDGES)]
    ring_low += [(ring_edge_half_ps(edge) + 2 * period_ps(RESET_DRIVE_NS), edge + length + RESET_RELEASE_EDGES)
                 for edge, length in ring_resets]
    launches = {cycle for cycle, value, release in snapshots if cycle != release}
    values = sorted((cycle, value) for cycle, value, release in snapshots)
    events = sorted([(fall, 0) for fall, last in core_low] + [(fall, 1) for fall, last in ring_low])
    core = dict(request=0, pending=1, ack=[0, 0], loaded=[0, 0], send=0)
    ring = dict(request=[0, 0], ack=0, loaded=0, copy=0)
    loads = [(0, 0)]

    def load(time, value):
        if loads[-1][1] != value:
            loads.append((time, value))

    def core_clear():
        core.update(request=0, pending=1, ack=[0, 0], loaded=[0, 0], send=0)

    def ring_clear():
        ring.update(request=[0, 0], ack=0, loaded=0, copy=0)

    cycle, edge, event, value_index, current = 1, 1, 0, 0, 0
    while edge <= last_edge:
        core_time, ring_time_now = core_edge_half_ps(cycle), ring_edge_half_ps(edge)
        if event < len(events) and events[event][0] < min(core_time, ring_time_now):
            time, domain = events[event]
            if domain == 0:
                core_clear()
            else:
                ring_clear()
                load(time, 0)
            event += 1
            continue
        if core_time < ring_time_now:
            while value_index < len(values) and values[value_index][0] <= cycle - 2:
                current = values[value_index][1]
                value_index += 1
            if any(fall <= core_time and cycle <= last for fall, last in core_low):
                core_clear()
                current = 0
            else:
                # a copy starts only where no sent launch came in this cycle or the one before
                settled = cycle not in launches and cycle - 1 not in launches
                start = core["pending"] and not core["request"] and not core["ack"][1] and settled
                core["pending"] = int((core["pending"] and not start) or cycle - 1 in launches
                                      or not core["loaded"][1])
                if start:
                    core["request"] = 1
                    core["send"] = current
                elif core["ack"][1]:
                    core["request"] = 0
                core["ack"] = [ring["ack"], core["ack"][0]]
                core["loaded"] = [ring["loaded"], core["loaded"][0]]
            cycle += 1
        else:
            if any(fall <= ring_time_now and edge <= last for fall, last in ring_low):
                ring_clear()
                load(ring_time_now, 0)
            else:
                if ring["request"][1] and not ring["ack"]:
                    ring["copy"] = core["send"]
                    ring["loaded"] = 1
                    load(ring_time_now, ring["copy"])
                ring["ack"] = ring["request"][1]
                ring["request"] = [core["request"], ring["request"][0]]
            edge += 1
    return loads


def staged_timeline(case, plan, resets):
    timeline = [(0, DEFAULT)]
    for transfer in plan:
        if transfer["outcome"] == "lost":
            continue
        timeline.append((transfer["start"] + TRANSFER_EFFECT, decode(transfer["image"]), transfer))
    for cycle, length in resets:
        timeline.append((cycle, DEFAULT))
    timeline.sort(key=lambda item: item[0])
    current = DEFAULT
    checked = []
    for item in timeline:
        if len(item) == 3 and item[2]["outcome"] == "unsure" and item[1] != current:
            raise ModelError(f"transfer at {item[2]['start']} has an uncertain outcome and changes the template")
        current = item[1]
        checked.append(item[:2])

    def staged_at(cycle):
        config = DEFAULT
        for effect, value in checked:
            if effect <= cycle:
                config = value
            else:
                break
        return config
    return staged_at


def check_scans(case, scans, resets, frames):
    """scan_mode may rise only where no SRAM but u_records is in use, so that the model can follow it"""
    for start, length in scans:
        end = start + length
        for cycle, cycles in [(1, INITIAL_RESET_CYCLES)] + resets:
            if start < cycle + cycles + PROFILE_ERASE_CYCLES and end > cycle:
                raise ModelError(f"scan_mode window at {start} meets the core reset at {cycle} or the profile erase after it")
        if any(start - SCAN_BEAT_MARGIN[0] <= beat[0] < end + SCAN_BEAT_MARGIN[1] for beat in case.beats):
            raise ModelError(f"scan_mode window at {start} meets pixel beats or their profile updates")
        for frame in frames:
            for walk_start, _ in getattr(frame, "walk_starts", []):
                if walk_start < end and start < walk_start + WALK_CYCLES:
                    raise ModelError(f"scan_mode window at {start} meets the walk that starts at {walk_start}")


def run(case, revision=BASE):
    if revision not in REVISIONS:
        raise ModelError(f"no such revision: {revision}")
    plan = ring_plan(case)
    tusers = [beat[0] for beat in case.beats if beat[1]]
    for transfer in plan:
        low, high = transfer["start"] + TRANSFER_GUARD[0], transfer["start"] + TRANSFER_GUARD[1]
        if any(low <= cycle <= high for cycle in tusers):
            raise ModelError(f"frame start inside the guard of the transfer at {transfer['start']}")
    resets = sorted((cycle, argument) for cycle, kind, argument in case.controls if kind == 1)
    core_reset_outcomes(plan, resets)
    captures = model_ring(case, plan, resets)
    for previous, following in zip(plan, plan[1:]):
        if following["first"] <= quiet_end(previous):
            raise ModelError(f"transfers at {previous['start']} and {following['start']} overlap")
    for cycle, length in resets:
        if length < core_reset_minimum():
            raise ModelError(f"core reset of {length} cycles at {cycle} is shorter than the minimum of "
                             f"{core_reset_minimum()} at {CLK_PERIOD_NS:.2f} ns")
    scans = sorted((cycle, argument) for cycle, kind, argument in case.controls if kind == 7)
    staged_at = staged_timeline(case, plan, resets)
    bounds = [(INITIAL_RESET_CYCLES + 1, None)]
    for cycle, length in resets:
        bounds[-1] = (bounds[-1][0], cycle)
        bounds.append((cycle + length, None))
    beats, snapshots, frames = [], [], []
    for release, stop in bounds:
        segment = Segment(release + READY_CYCLE - 1, stop if stop is not None else 1 << 40, staged_at, revision, scans)
        segment.run(case.beats)
        beats.extend(segment.beats)
        # a core reset sends its cleared status fields across as a snapshot of its own
        snapshots.append((release, 0, release))
        snapshots.extend((cycle, value, release) for cycle, value in segment.snapshots)
        frames.extend(segment.frames)
    snapshots.sort()
    check_scans(case, scans, resets, frames)
    beats.sort()
    if len({beat[0] for beat in beats}) != len(beats):
        raise ModelError("two result beats in one cycle")
    if case.end:
        beats = [beat for beat in beats if beat[0] < case.end]
    status = []
    exact = [capture[0] for capture in captures if capture[5]]
    if exact:
        ring_resets = [(first_ring_edge_after(cycle), argument) for cycle, kind, argument in case.controls if kind == 2]
        loads = crossing_loads(snapshots, resets, ring_resets, max(exact))
    for edge, cycle, ignored, inside, ring_reset, exact_capture in captures:
        if exact_capture:
            # the capture's shift starts on this edge, so the next edge loads the copy as it stands before that edge
            value = [value for time, value in loads if time < ring_edge_half_ps(edge + 1)][-1]
            status.append(value | ignored << 4 | inside)
            continue
        capture_cycle = cycle_of_ring_edge(edge)
        older = [s for s in snapshots if s[0] + SNAPSHOT_CROSSING <= capture_cycle]
        if any(capture_cycle - SNAPSHOT_GUARD < s[0] <= capture_cycle for s in snapshots) or not older:
            raise ModelError(f"capture at cycle {cycle} is too close to a launch or precedes every launch")
        launch, value, release = older[-1]
        if any(launch < reset < capture_cycle for reset, _ in resets) or ring_reset > launch:
            raise ModelError(f"capture at cycle {cycle} follows a reset with no launch since")
        status.append(value | ignored << 4 | inside)
    return Result(beats=beats, status=status, frames=frames, snapshots=snapshots)


set_period(CLK_PERIOD_NS)

import os

import numpy as np
import pytest

import ltl_model as model
from ltl_model import Config, Row


CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASE_NAMES = sorted(name for name in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, name)))

# cases that set the J-lead enable and expect the J-lead revision
JLEAD_CASES = ["jlead", "jlead_740", "jlead_quarter", "jlead_quarter_740"]
BASE_CASES = [name for name in CASE_NAMES if name not in JLEAD_CASES]


DEFAULT_PERIOD_NS = model.CLK_PERIOD_NS


@pytest.fixture(autouse=True)
def default_period():
    yield
    model.set_period(DEFAULT_PERIOD_NS)


def case_period(name):
    """a twin's name ends in its period in 10 ps, and the cases without one were written at 8.51 ns"""
    last = name.rsplit("_", 1)[-1]
    return int(last) / 100 if last.isdigit() else model.FIRST_PERIOD_NS


def load_case(name):
    """a committed case as the model reads it, with its expected beats and status words, at its own period"""
    model.set_period(case_period(name))
    def words(file_name):
        values = []
        with open(os.path.join(CASES, name, file_name)) as lines:
            for line in lines:
                if set(line.strip()) == {"f"}:
                    break
                values.append(int(line, 16))
        return values
    beats = [(word >> 24, word >> 17 & 1, word >> 16 & 1, word & 0xFFFF) for word in words("pixels.hex")]
    transfers = [(word >> 768, word & ((1 << 768) - 1)) for word in words("ring.hex")]
    controls = [(word >> 40, word >> 32 & 0xFF, word & 0xFFFFFFFF) for word in words("control.hex")]
    end = [cycle for cycle, kind, _ in controls if kind == 6][0]
    expect = [(word >> 68, word >> 64 & 1, word & ((1 << 64) - 1)) for word in words("expect.hex")]
    case = model.Case(beats=beats, transfers=transfers, controls=controls, end=end)
    return case, expect, words("status.hex")


def centred_row(**fields):
    values = dict(x_min=0, x_max=2047, lead_count=64, y_min=0, y_max=2047, k0=63, cos=16384, sin=0,
                  origin_x=0, origin_y=0, a=16 * 512, h=0)
    values.update(fields)
    return Row(**values)


def config_with(rows, **fields):
    rows = tuple(rows) + (Row(),) * (4 - len(rows))
    return Config(rows=rows, **fields)


def comb_records(row_index, row, pitch_bins, count=64, shift_bins=0.0):
    records = {}
    for k in range(count):
        position = row.a / 16 + (k - row.k0 / 2) * pitch_bins + shift_bins
        records[row_index * 64 + k] = (int(round(2 * position)), 2, 1000)
    return records


# solver arithmetic

def test_div_rounds_toward_zero_and_saturates():
    assert model.div(3, 2) == 98304
    assert model.div(-1, 3) == -21845
    assert model.div(1, 3) == 21845
    assert model.div(1 << 40, 1) == (1 << 31) - 1
    assert model.div(-(1 << 40), 1) == -(1 << 31)


def test_mul_floors_and_saturates():
    assert model.mul(1 << 16, 5) == 5
    assert model.mul(-1, 1) == -1
    assert model.mul((1 << 31) - 1, (1 << 47) - 1) == (1 << 47) - 1


def test_solver_recovers_exact_unknowns():
    rng = np.random.default_rng(1)
    truth = [3.25, -1.5, 0.75, 2.0]
    entries = []
    for _ in range(40):
        x = [int(v) for v in rng.integers(-60, 60, size=4)]
        y = int(round(sum(x[i] * truth[i] for i in range(4)) * 16))
        entries.append((tuple(x), y))
    valid, u, observable = model.solve(entries)
    assert valid and observable == [1, 1, 1, 1]
    for value, expected in zip(u, truth):
        assert abs(value / 65536 - expected) < 2e-3


def test_solver_marks_a_missing_column_unobservable():
    entries = [((k, 128, 0, 1), 16 * (3 * k + 2)) for k in range(-10, 11)]
    valid, u, observable = model.solve(entries)
    assert valid
    assert observable == [1, 1, 0, 0]
    assert u[2] == 0 and u[3] == 0
    assert abs(u[0] / 65536 - 3) < 1e-3


def test_solver_needs_four_entries():
    valid, _, _ = model.solve([((1, 0, 0, 0), 16)] * 3)
    assert not valid


def test_inlier_boundary_is_inclusive():
    u = (2 << 16, 0, 0, 0)
    x = (3, 0, 0, 0)
    assert model.is_inlier(x, 96 + 32, u, 32)
    assert not model.is_inlier(x, 96 + 33, u, 32)
    assert model.is_inlier(x, 96 - 32, u, 32)
    assert not model.is_inlier(x, 96 - 33, u, 32)


# tracker

def test_hysteresis_runs():
    profile = [0, 300, 200, 150, 127, 300, 129, 128, 500, 0]
    assert model.find_runs(profile, 256, 128) == [(1, 3, 300), (5, 8, 500)]


def test_run_ending_bin_starts_nothing_and_open_run_closes_at_the_end():
    assert model.find_runs([300, 100, 300, 300], 256, 128) == [(0, 0, 300), (2, 3, 300)]
    assert model.find_runs([0, 0, 400], 256, 128) == [(2, 2, 400)]


def test_lead_index_rounds_half_up():
    row = centred_row(k0=63, a=16 * 512)
    pitch_inverse = 8192
    centre2 = 1024
    assert model.lead_index(centre2, row, pitch_inverse) == 32
    assert model.lead_index(centre2 - 16, row, pitch_inverse) == 31
    assert model.lead_index(centre2 - 17, row, pitch_inverse) == 31
    assert model.lead_index(centre2 - 32, row, pitch_inverse) == 31
    assert model.lead_index(centre2 - 33, row, pitch_inverse) == 30
    assert model.lead_index(centre2 - 1024, row, pitch_inverse) == 0
    assert model.lead_index(centre2 - 1025, row, pitch_inverse) == -1


def test_split_and_stray_runs_are_dropped():
    config = config_with([centred_row(lead_count=4, k0=3, a=16 * 100)], pitch_inverse=8192)
    profile = np.zeros(1024, dtype=np.int64)
    for first in (60, 76, 92, 94, 108, 124, 140):
        profile[first] = 1000
    records, dropped = model.walk_row(profile, config, 0)
    assert sorted(records) == [0, 1, 2, 3]
    assert dropped == 3
    assert records[2] == (216, 1, 1000)


def test_header_counts_only_walks_ended_by_the_launch():
    segment = model.Segment(0, 1 << 40, lambda cycle: model.DEFAULT)
    frame = model.Frame(number=1, start=0, config=model.DEFAULT, end=1000, causes={5})
    frame.launch = 3800
    frame.fit = model.FitResult()
    frame.walks = [(3270, 4), (3800, 3), (3801, 5)]
    segment.emit_packet(frame, valid=False)
    assert segment.beats == [(3800, 1, frame.header)]
    assert (frame.header >> 28) & 0x3FF == 7


def test_record_read_with_scan_mode_high_repeats_the_last_read():
    records = {3: (100, 2, 900), 4: (116, 2, 910), 64: (120, 3, 920), 70: (140, 2, 930)}
    frame = model.Frame(number=0, start=0, config=model.DEFAULT, end=1000, records=records)
    frame.launch = 3800
    first_read = frame.launch + model.RECORD_READ_LEAD
    segment = model.Segment(0, 1 << 40, lambda cycle: model.DEFAULT, scans=[(first_read + 4, 61)])
    assert segment.record_read(frame, 3) == records[3]
    assert segment.record_read(frame, 4) == records[3]
    assert segment.record_read(frame, 64) == records[3]
    assert segment.record_read(frame, 70) == records[70]
    segment.scans = [(first_read + 60, 6)]
    try:
        segment.record_read(frame, 64)
    except model.ModelError:
        pass
    else:
        raise AssertionError("a held read of an address without a record was not refused")


# projection

def test_projection_floors_bins_and_gradients():
    row = Row(cos=-16384, sin=0, origin_x=11, origin_y=0)
    bins, g = model.project(np.array([10, 12, 14]), np.array([5, 5, 5]), np.array([0, 0, 0]),
                            np.array([1, -1, 3]), row)
    assert list(bins) == [0, -1, -2]
    assert list(g) == [-1, 1, -3]
    tilted = Row(cos=15892, sin=3973, origin_x=0, origin_y=0)
    bins, g = model.project(np.array([0]), np.array([-1]), np.array([5]), np.array([0]), tilted)
    assert bins[0] == -1
    assert g[0] == (-5 * 3973) >> 14 == -2


def test_accumulation_saturates():
    bins = np.array([3] * 10)
    values = np.array([4000] * 10)
    assert model.accumulate(bins, values)[3] == 32767
    values = np.array([-4000] * 9 + [100])
    assert model.accumulate(bins, values)[3] == -32768 + 100


# fit

def run_pass_fit(records, config, tracking_end=0, launch=10 ** 6):
    return model.run_fit(records, config, tracking_end, launch)


def test_centred_form_keeps_offset_when_pitch_is_off():
    row = centred_row(a=16 * 512)
    config = config_with([row], pitch=256, pitch_inverse=8192, outlier=32)
    records = comb_records(0, row, 16.02)
    fit = run_pass_fit(records, config)
    assert fit.passes >= 1
    assert abs(fit.u[0] / 65536 - 8.01) < 0.002
    assert abs(fit.u[1] / 65536) < 0.01


def test_parallel_rows_leave_dy_unobservable():
    top = centred_row(cos=16384, sin=0, a=16 * 512, h=400)
    bottom = centred_row(cos=-16384, sin=0, a=16 * 512, h=400)
    config = config_with([top, bottom], pitch_inverse=8192)
    records = comb_records(0, top, 16.0, shift_bins=0.5)
    records.update(comb_records(1, bottom, 16.0, shift_bins=-0.5))
    fit = run_pass_fit(records, config)
    assert fit.observable == (1, 1, 0, 1)
    assert fit.u[2] == 0
    assert abs(fit.u[1] / 65536 * 128 - 0.5) < 0.01


def test_empty_frame_has_no_solution():
    fit = run_pass_fit({}, config_with([centred_row()]), tracking_end=1000)
    assert fit.no_solution and fit.passes == 0 and fit.stop == 1000 + 136


def test_pass_schedule_and_convergence():
    row = centred_row()
    config = config_with([row], pitch_inverse=8192, outlier=32)
    records = comb_records(0, row, 16.0)
    fit = run_pass_fit(records, config, tracking_end=100)
    assert fit.passes == 1
    assert fit.stop == 100 + 136 + model.PASS_SUMS
    assert model.PASS_SUMS == 144


def test_outliers_are_rejected_pass_by_pass_and_the_launch_stops_the_fit():
    row = centred_row()
    config = config_with([row], pitch_inverse=8192, outlier=16)
    records = comb_records(0, row, 16.0)
    for address, shift in ((10, 40), (20, 3), (30, 3)):
        centre2, width, peak = records[address]
        records[address] = (centre2 + shift, width, peak)
    fit = run_pass_fit(records, config, tracking_end=0)
    assert fit.passes >= 2
    assert 10 not in fit.inliers
    late = run_pass_fit(records, config, tracking_end=0, launch=300)
    assert late.stopped_by_launch and late.stop == 299 and late.passes == 1


def test_pass_limit_one_stops_after_the_first_solve():
    row = centred_row()
    config = config_with([row], pitch_inverse=8192, pass_limit=0)
    fit = run_pass_fit(comb_records(0, row, 16.0), config, tracking_end=50)
    assert fit.passes == 1 and fit.stop == 50 + 136


# ring map and intake

def test_ring_map_round_trip():
    config = config_with([centred_row(cos=-16384, sin=-3, h=-5, a=1234)], high=-7, low=-9, width=1600)
    assert model.decode(model.encode(config)) == config
    assert model.decode(model.encode(model.DEFAULT)) == model.DEFAULT
    image = model.encode(model.DEFAULT)
    assert (image >> (32 * 3)) & 0xFFFF == 8192


# core clock period

def small_frame(start):
    return [(start + i, int(i == 0), int(i % 32 == 31), 0) for i in range(512)]


def test_ring_spans_keep_their_time_at_each_period():
    model.set_period(8.51)
    assert model.TRANSFER_EFFECT == 3700 and model.TRANSFER_GUARD == (3550, 3750)
    assert (model.SNAPSHOT_CROSSING, model.SNAPSHOT_GUARD) == (118, 200)
    assert model.cycle_of_ring_edge(model.first_ring_edge_after(20) + model.RING_BITS) == 3635
    model.set_period(7.40)
    assert model.TRANSFER_EFFECT == 4255 and model.TRANSFER_GUARD == (4082, 4313)
    assert (model.SNAPSHOT_CROSSING, model.SNAPSHOT_GUARD) == (136, 230)
    assert model.cycle_of_ring_edge(model.first_ring_edge_after(20) + model.RING_BITS) == 4174
    with pytest.raises(model.ModelError):
        model.set_period(2.0)


def test_a_frame_after_a_transfer_waits_longer_at_a_shorter_period():
    config = Config(high=300, low=200)
    transfers = [(20, model.encode(config))]
    model.set_period(8.51)
    assert model.run(model.Case(beats=small_frame(3800), transfers=transfers)).frames[0].config == config
    assert model.run(model.Case(beats=small_frame(4200), transfers=transfers)).frames[0].config == config
    model.set_period(7.40)
    assert model.run(model.Case(beats=small_frame(3800), transfers=transfers)).frames[0].config == model.DEFAULT
    with pytest.raises(model.ModelError):
        model.run(model.Case(beats=small_frame(4200), transfers=transfers))
    assert model.run(model.Case(beats=small_frame(4400), transfers=transfers)).frames[0].config == config


def test_core_reset_loses_every_transfer_that_it_meets():
    config = Config(high=300, low=200)
    model.set_period(7.40)
    transfers = [(20, model.encode(config))]
    update = model.first_ring_edge_after(20) + model.RING_BITS
    assert model.ring_edge_after_half_ps(model.rst_n_change(4174)) == update
    assert model.ring_edge_after_half_ps(model.rst_n_change(4175)) == update + 1

    def staged(resets, start=4700):
        controls = [(cycle, 1, length) for cycle, length in resets]
        case = model.Case(beats=small_frame(start), transfers=transfers, controls=controls)
        return model.run(case).frames[0].config

    # a reset that ends well before the update leaves the transfer alone
    assert staged([(3000, 40)]) == config
    # the update falls inside the reset, 5.5 ns after rst_n, and is refused
    assert staged([(4174, 4)]) == model.DEFAULT
    assert staged([(4100, 200)], start=4900) == model.DEFAULT
    # the update is taken 1.9 ns before rst_n falls, and the open request is cancelled
    assert staged([(4175, 4)]) == model.DEFAULT
    # refused on the second ring edge after the rise, taken on the third
    assert model.ring_edge_after_half_ps(model.rst_n_change(4168)) == update - 1
    assert model.ring_edge_after_half_ps(model.rst_n_change(4163)) == update - 2
    assert staged([(4128, 40)]) == model.DEFAULT
    assert staged([(4123, 40)]) == config


def test_ring_is_free_after_the_hold_window_of_a_lost_transfer():
    config = Config(high=300, low=200)
    model.set_period(7.40)
    first = model.first_ring_edge_after(20)
    update = first + model.RING_BITS
    following = 20
    while model.first_ring_edge_after(following) <= update + model.HOLD_WINDOW_EDGES:
        following += 1
    transfers = [(20, model.encode(config)), (following, model.encode(Config(high=500, low=300)))]
    resets = [(4100, 200)]
    frame = small_frame(4900)
    controls = [(cycle, 1, length) for cycle, length in resets]
    assert model.run(model.Case(beats=frame, transfers=transfers, controls=controls)).frames[0].config == model.DEFAULT
    with pytest.raises(model.ModelError):
        model.run(model.Case(beats=small_frame(4400), transfers=transfers))


def test_refused_update_opens_its_window_and_is_not_counted():
    model.set_period(7.40)
    reset = (4000, 400)
    update = model.first_ring_edge_after(4100)
    shift = model.cycle_for_ring_edge(update + 2)
    late_shift = model.cycle_for_ring_edge(update + 8)
    capture = reset[0] + reset[1] + model.SNAPSHOT_GUARD + 20
    controls = [(4000, 1, 400), (model.cycle_for_ring_edge(update), 4, 0), (shift, 5, 0), (late_shift, 5, 0),
                (capture, 3, 0)]
    assert model.run(model.Case(controls=controls)).status == [1]
    # outside a core reset the same update would start a transfer that the case does not give
    controls[0] = (3000, 1, 40)
    with pytest.raises(model.ModelError):
        model.run(model.Case(controls=controls))


def test_intake_line_errors_and_cut_frames():
    config = Config(width=8, height=16)
    staged = lambda cycle: config  # noqa: E731
    beats = [(10, 1, 0, 0), (11, 0, 1, 0)]
    cycle = 12
    for line in range(15):
        for index in range(4):
            beats.append((cycle, 0, int(index == 3 and line != 2), 0))
            cycle += 1
        if line == 2:
            beats.append((cycle, 0, 1, 0))
            cycle += 1
    beats.append((cycle + 5, 1, 0, 0))
    frames = model.intake(beats, 0, 10 ** 6, staged, 0)
    assert len(frames) == 1
    assert frames[0].causes == {0}
    assert frames[0].end == cycle - 1
    beats[-1] = (cycle - 2, 1, 0, 0)
    beats = sorted(beats)
    frames = model.intake(beats[:-1] + [beats[-1]], 0, 10 ** 6, staged, 0)
    assert frames[0].causes == {0, 1}


def test_capture_after_a_core_reset_shows_the_cleared_status():
    case = model.Case(controls=[(2000, 1, 4), (2400, 3, 0)])
    assert model.run(case).status == [0]
    case = model.Case(controls=[(2000, 1, 4), (2100, 3, 0)])
    try:
        model.run(case)
    except model.ModelError:
        pass
    else:
        raise AssertionError("a capture inside the crossing after a reset was not refused")


def test_core_reset_minimum_follows_the_period():
    model.set_period(8.51)
    assert model.core_reset_minimum() == 3
    assert model.run(model.Case(controls=[(2000, 1, 3), (2400, 3, 0)])).status == [0]
    with pytest.raises(model.ModelError):
        model.run(model.Case(controls=[(2000, 1, 2), (2400, 3, 0)]))
    model.set_period(7.40)
    assert model.core_reset_minimum() == 4
    with pytest.raises(model.ModelError):
        model.run(model.Case(controls=[(2000, 1, 3), (2400, 3, 0)]))
    assert model.run(model.Case(controls=[(2000, 1, 4), (2400, 3, 0)])).status == [0]
    # four periods at 7.40 ns and three at 8.51 ns are the first to pass 42 ns with the synchronizer's two edges
    for period, cycles in ((8.51, 3), (7.40, 4), (7.01, 4), (7.00, 5), (10.0, 3), (21.0, 1)):
        model.set_period(period)
        assert model.core_reset_minimum() == cycles, period


def test_minimum_reset_inside_a_status_crossing_clears_the_status():
    case, expect, status = load_case("reset_status_740")
    result = model.run(case)
    assert result.beats == expect and result.status == status == [0]
    (reset, length), = [(cycle, argument) for cycle, kind, argument in case.controls if kind == 1]
    capture, = [cycle for cycle, kind, _ in case.controls if kind == 3]
    launch = result.frames[0].launch
    assert length == model.core_reset_minimum() == 4
    assert launch < reset < launch + model.SNAPSHOT_CROSSING
    assert capture - (reset + length) >= model.SNAPSHOT_GUARD == 230
    case.controls = [(cycle, kind, 3 if kind == 1 else argument) for cycle, kind, argument in case.controls]
    with pytest.raises(model.ModelError):
        model.run(case)


def test_beats_before_ready_are_ignored():
    case = model.Case(beats=[(529, 1, 0, 0)] + [(529 + i, 0, int(i % 32 == 31), 0) for i in range(1, 512)])
    assert model.run(case).frames == []
    case = model.Case(beats=[(530 + i, int(i == 0), int(i % 32 == 31), 0) for i in range(512)])
    frames = model.run(case).frames
    assert len(frames) == 1 and frames[0].end == 1041


# J-lead edge filter
# the row below puts lead k at centre2 = 64 k, so P = 32 + centre2 and a quarter pitch is 16 half bins

def filter_row(**fields):
    values = dict(x_min=0, x_max=2047, lead_count=8, y_min=2, y_max=13, k0=0, cos=16384, sin=0,
                  origin_x=0, origin_y=0, a=0, h=0)
    values.update(fields)
    return Row(**values)


def filter_config(control=model.JLEAD_FILTER, rows=None, **fields):
    values = dict(width=512, height=16, high=1000, low=500, pitch=512, pitch_inverse=4096, control=control)
    values.update(fields)
    return config_with(rows or [filter_row()], **values)


def run_profile(runs):
    """a profile with one run of 2000 for each (first, last) pair"""
    profile = np.zeros(1024, dtype=np.int64)
    for first, last in runs:
        profile[first:last + 1] = 2000
    return profile


def outcomes(walk):
    return [(run.position, run.distance, run.outcome) for run in walk.runs]


def test_lead_position_carries_the_lead_index():
    for row in (centred_row(), centred_row(k0=5, a=1234), filter_row(), filter_row(k0=9, a=77)):
        for pitch_inverse in (4096, 8192, 8738, 65535):
            for centre2 in range(0, 2047, 7):
                position = model.lead_position(centre2, row, pitch_inverse)
                assert position >> 6 == model.lead_index(centre2, row, pitch_inverse)


def test_filter_drops_runs_closer_than_a_quarter_pitch():
    config = filter_config()
    # a record at P = 60 (lead 0), then a run 15, 16 or 17 later, which is lead 1
    for second, distance, outcome in (((21, 22), 15, "filtered"), ((22, 22), 16, "record"),
                                      ((22, 23), 17, "record")):
        walk = model.track_row(run_profile([(14, 14), second]), config, 0, model.JLEAD)
        assert outcomes(walk)[0] == (60, None, "record")
        assert outcomes(walk)[1] == (60 + distance, distance, outcome)
        assert walk.dropped == 0
        assert sorted(walk.records) == ([0] if outcome == "filtered" else [0, 1])


def test_filter_compares_the_lead_sums_and_not_the_floored_positions():
    # pitch inverse 6400 puts 10 half bins at 15.625/64 lead, and a = 200 gives the record a fraction of 0.6875
    config = filter_config(pitch=328, pitch_inverse=6400, rows=[filter_row(a=200)])
    walk = model.track_row(run_profile([(22, 22), (27, 27)]), config, 0, model.JLEAD)
    assert [(run.position, run.lead, run.distance) for run in walk.runs] == [(61, 0, None), (77, 1, 16)]
    assert walk.runs[1].gap == 512000 < model.QUARTER_PITCH_SUM
    assert outcomes(walk)[1] == (77, 16, "filtered")
    assert sorted(walk.records) == [0] and walk.dropped == 0
    base = model.track_row(run_profile([(22, 22), (27, 27)]), config, 0, model.BASE)
    assert sorted(base.records) == [0, 1]


def test_run_at_a_quarter_pitch_goes_on_to_the_duplicate_rule():
    config = filter_config()
    walk = model.track_row(run_profile([(0, 0), (8, 8), (12, 12)]), config, 0, model.JLEAD)
    assert outcomes(walk) == [(32, None, "record"), (48, 16, "duplicate"), (56, 24, "duplicate")]
    assert walk.dropped == 2 and sorted(walk.records) == [0]


def test_filtered_run_leaves_the_last_accepted_run():
    config = filter_config()
    # 12 after the record, then 20 after the record and 8 after the filtered run
    walk = model.track_row(run_profile([(14, 14), (20, 20), (24, 24)]), config, 0, model.JLEAD)
    assert outcomes(walk) == [(60, None, "record"), (72, 12, "filtered"), (80, 20, "record")]
    assert sorted(walk.records) == [0, 1]
    assert walk.records[1] == (48, 1, 2000)


def test_filtered_run_is_not_counted_even_where_the_range_rule_would_drop_it():
    config = filter_config(rows=[filter_row(lead_count=2)])
    # lead 1 near its end, then lead 2 (out of range) 10 later, then lead 2 again 40 later
    walk = model.track_row(run_profile([(46, 46), (51, 51), (66, 66)]), config, 0, model.JLEAD)
    assert outcomes(walk) == [(124, None, "record"), (134, 10, "filtered"), (164, 40, "range")]
    assert walk.dropped == 1


def test_last_accepted_run_stays_after_a_range_drop():
    config = filter_config(rows=[filter_row(lead_count=2)])
    # lead 1, lead 2 dropped by range 40 later, then lead 2 again 10 after the dropped run
    walk = model.track_row(run_profile([(30, 30), (50, 50), (55, 55)]), config, 0, model.JLEAD)
    assert outcomes(walk) == [(92, None, "record"), (132, 40, "range"), (142, 50, "range")]
    assert walk.dropped == 2


def test_last_accepted_run_stays_after_a_duplicate_drop():
    config = filter_config()
    # lead 1, lead 1 again 30 later (duplicate), then lead 2 only 10 after the duplicate
    walk = model.track_row(run_profile([(30, 30), (45, 45), (50, 50)]), config, 0, model.JLEAD)
    assert outcomes(walk) == [(92, None, "record"), (122, 30, "duplicate"), (132, 40, "record")]
    assert walk.dropped == 1 and sorted(walk.records) == [1, 2]


def test_no_run_is_filtered_before_the_first_record_of_a_row():
    config = filter_config(rows=[filter_row(a=8 * 80)])
    # lead -1 dropped by range, then lead 0 only 12 later, then a run 4 after that record
    walk = model.track_row(run_profile([(20, 20), (26, 26), (28, 28)]), config, 0, model.JLEAD)
    assert outcomes(walk) == [(-8, None, "range"), (4, None, "record"), (8, 4, "filtered")]
    assert walk.dropped == 1 and sorted(walk.records) == [0]


def test_filter_needs_the_jlead_revision_and_its_bit():
    profile = run_profile([(14, 14), (20, 20), (24, 24), (37, 37), (46, 46), (51, 51)])
    base = model.track_row(profile, filter_config(control=0), 0, model.BASE)
    assert [run.outcome for run in base.runs] == ["record", "record", "duplicate", "duplicate", "duplicate", "record"]
    jlead = model.track_row(profile, filter_config(), 0, model.JLEAD)
    assert [run.outcome for run in jlead.runs] == ["record", "filtered", "record", "duplicate", "duplicate", "record"]
    for control, revision in ((0, model.JLEAD), (model.JLEAD_FILTER, model.BASE), (0xFE, model.JLEAD)):
        walk = model.track_row(profile, filter_config(control=control), 0, revision)
        assert walk.records == base.records and walk.dropped == base.dropped
        assert [run.outcome for run in walk.runs] == [run.outcome for run in base.runs]
        assert [run.distance for run in walk.runs] == [run.distance for run in base.runs]
    assert model.walk_row(profile, filter_config(), 0) == (base.records, base.dropped)
    with pytest.raises(model.ModelError):
        model.track_row(profile, filter_config(), 0, "other")


def test_filter_enable_is_ring_bit_88():
    image = model.encode(Config(control=model.JLEAD_FILTER))
    assert image ^ model.encode(model.DEFAULT) == 1 << 88
    assert model.decode(image).jlead_filter()
    assert not model.DEFAULT.jlead_filter()


# J-lead revision over whole frames

def bar_image(width, bins):
    image = np.full((16, width), 20, dtype=np.int64)
    for first, last in bins:
        image[8:, 2 * first:2 * last + 2] = 200
    return image


def frame_beats(image, start):
    beats = []
    height, width = image.shape
    cycle = start
    for y in range(height):
        for i in range(width // 2):
            data = int(image[y, 2 * i]) | int(image[y, 2 * i + 1]) << 8
            beats.append((cycle, int(y == 0 and i == 0), int(i == width // 2 - 1), data))
            cycle += 1
    return beats, cycle - 1


# a lead, a shoulder 14 later (same lead), a lead near the end of lead 3, a shoulder 12 later that is lead 4, lead 5
BARS = [(40, 40), (47, 47), (109, 109), (115, 115), (150, 150)]


def bar_case(first_control, second_control):
    """two frames of two equal rows, the template transferred before each"""
    rows = [filter_row(), filter_row()]
    first = filter_config(control=first_control, rows=rows)
    second = filter_config(control=second_control, rows=rows)
    beats, end = frame_beats(bar_image(512, BARS), 20 + model.TRANSFER_GUARD[1] + 30)
    more, last = frame_beats(bar_image(512, BARS), end + 3400)
    launch = last + model.LAUNCH_DELAY
    transfers = [(20, model.encode(first)), (20 + model.TRANSFER_EFFECT, model.encode(second))]
    case = model.Case(beats=beats + more, transfers=transfers,
                      controls=[(launch + 400, 3, 0), (launch + 800, 6, 0)], end=launch + 800)
    return case, (end + model.LAUNCH_DELAY, launch)


def header_drops(result, launch):
    return [(data >> 28) & 0x3FF for cycle, _, data in result.beats if cycle == launch][0]


def record_addresses(result, launch):
    return [(data >> 54) & 0xFF for cycle, _, data in result.beats
            if launch < cycle <= launch + model.PACKET_CYCLES and data >> 62 == 2]


def test_jlead_frames_lose_the_shoulders_without_counting_them():
    case, launches = bar_case(0, model.JLEAD_FILTER)
    base = model.run(case)
    jlead = model.run(case, model.JLEAD)
    for launch in launches:
        assert record_addresses(base, launch) == [1, 3, 4, 5, 65, 67, 68, 69]
        assert header_drops(base, launch) == 2
    assert [beat for beat in jlead.beats if beat[0] < launches[1]] == [beat for beat in base.beats if beat[0] < launches[1]]
    # the second frame is the first to start after the transfer that sets the bit
    assert record_addresses(jlead, launches[0]) == [1, 3, 4, 5, 65, 67, 68, 69]
    assert record_addresses(jlead, launches[1]) == [1, 3, 5, 65, 67, 69]
    assert header_drops(jlead, launches[1]) == 0
    assert (base.status[0] >> 24) & 0xFF == 4
    assert (jlead.status[0] >> 24) & 0xFF == 2
    second = jlead.frames[1]
    assert second.dropped_runs == 0
    assert [walk.row for walk in second.row_walks] == [0, 1]
    for walk in second.row_walks:
        assert [(run.lead, run.distance, run.outcome) for run in walk.runs] == [
            (1, None, "record"), (1, 14, "filtered"), (3, 138, "record"), (4, 12, "filtered"), (5, 82, "record")]
    assert model.walk_table(second)[1].split()[-1] == "record"


def test_jlead_revision_with_the_bit_low_gives_every_committed_case():
    for name in BASE_CASES:
        case, expect, status = load_case(name)
        result = model.run(case, model.JLEAD)
        assert result.beats == expect, name
        assert result.status == status, name


def test_jlead_cases_need_the_filter():
    for name in JLEAD_CASES:
        case, expect, status = load_case(name)
        assert any(model.decode(image).jlead_filter() for start, image in case.transfers), name
        jlead = model.run(case, model.JLEAD)
        assert jlead.beats == expect and jlead.status == status, name
        base = model.run(case, model.BASE)
        assert base.beats != expect and base.status != status, name


def test_base_revision_ignores_the_bit():
    for name in BASE_CASES:
        case, expect, status = load_case(name)
        case.transfers = [(start, image | 1 << 88) for start, image in case.transfers]
        result = model.run(case, model.BASE)
        assert result.beats == expect, name
        assert result.status == status, name


# status snapshot

def snapshot_at(result, launch):
    return [value for cycle, value, _ in result.snapshots if cycle == launch][0]


def test_snapshot_shows_a_frame_end_that_found_the_queue_full_before_its_launch():
    model.set_period(8.51)
    starts = [1000 + 10 * index for index in range(7)]
    beats = [(cycle, 1, 0, 0x1414) for cycle in starts]
    last, _ = frame_beats(np.full((16, 64), 20), starts[1] + model.LAUNCH_DELAY - 100)
    result = model.run(model.Case(beats=beats + last))
    frames = result.frames
    assert all(frame.queued and frame.sent for frame in frames[:6]) and not frames[6].queued
    assert frames[6].end < frames[0].launch < frames[7].end
    # the six launches come after the unanswered end and before the next frame end
    for frame in frames[:6]:
        value = snapshot_at(result, frame.launch)
        assert value >> 8 & 1 == 1, frame.number
        assert value >> 48 == 7
    assert snapshot_at(result, frames[7].launch) >> 8 & 1 == 1


def drop_row():
    return Row(x_min=0, x_max=2047, lead_count=8, y_min=2, y_max=4, k0=0, cos=16384, sin=0)


def drop_image():
    """one-bin runs at bins 8 and 14 (lead 0, so the second is dropped) and 40 (lead 1), from line 3 down"""
    image = np.full((16, 128), 20, dtype=np.int64)
    for bin_index in (8, 14, 40):
        image[3:, 2 * bin_index:2 * bin_index + 2] = 200
    return image


def test_snapshot_counts_the_walks_of_later_frames_that_end_before_its_launch():
    model.set_period(8.51)
    config = config_with([drop_row()], width=128, height=16, high=1000, low=500, pitch=512, pitch_inverse=4096)
    transfers = [(20, model.encode(config))]
    first, end = frame_beats(drop_image(), 20 + model.TRANSFER_GUARD[1] + 30)
    cut, _ = frame_beats(drop_image(), end + 1)
    slotless, _ = frame_beats(drop_image(), end + 51)
    start = end + model.LAUNCH_DELAY + model.PACKET_CYCLES + 10
    late, _ = frame_beats(drop_image(), start)
    result = model.run(model.Case(beats=first + cut[:50] + slotless[:500] + late, transfers=transfers))
    frames = result.frames
    assert [frame.slot for frame in frames] == [True, True, False, True]
    assert [frame.dropped_runs for frame in frames] == [1, 0, 0, 1]
    # the fourth frame's walk ends before the launch of the third, which has no slot
    third, fourth = frames[2], frames[3]
    assert third.sent and fourth.walks[0][0] < third.launch
    assert snapshot_at(result, third.launch) >> 24 & 0xFF == 2
    assert snapshot_at(result, frames[0].launch) >> 24 & 0xFF == 1


# status crossing at the testbench's clocks

def test_exact_capture_follows_the_crossing_edge_by_edge():
    case, expect, status = load_case("status_crossing_740")
    result = model.run(case)
    launches = [frame.launch for frame in result.frames if frame.sent]
    assert launches == list(range(3466, 3472)) + list(range(6266, 6270))
    others = [control for control in case.controls if control[1] != 3]
    # the last capture of each pair is the first whose shift follows the ring edge that took the copy in simulation
    shown = {3481: 0, 3484: snapshot_at(result, 3471), 6276: snapshot_at(result, 3471), 6278: snapshot_at(result, 6269)}
    for capture, value in shown.items():
        case.controls = others + [(capture, 3, model.EXACT_CAPTURE)]
        assert model.run(case).status == [value], capture
    # the same capture without the mark falls inside the guard and is refused
    case.controls = others + [(3484, 3, 0)]
    with pytest.raises(model.ModelError):
        model.run(case)


def test_exact_capture_agrees_with_the_guard_where_the_guard_allows_a_capture():
    for name in BASE_CASES:
        case, expect, status = load_case(name)
        case.controls = [(cycle, kind, model.EXACT_CAPTURE if kind == 3 else argument)
                         for cycle, kind, argument in case.controls]
        assert model.run(case).status == status, name

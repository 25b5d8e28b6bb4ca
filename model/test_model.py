import numpy as np

import ltl_model as model
from ltl_model import Config, Row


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
    case = model.Case(controls=[(2000, 1, 3), (2400, 3, 0)])
    assert model.run(case).status == [0]
    case = model.Case(controls=[(2000, 1, 3), (2100, 3, 0)])
    try:
        model.run(case)
    except model.ModelError:
        pass
    else:
        raise AssertionError("a capture inside the crossing after a reset was not refused")


def test_beats_before_ready_are_ignored():
    case = model.Case(beats=[(529, 1, 0, 0)] + [(529 + i, 0, int(i % 32 == 31), 0) for i in range(1, 512)])
    assert model.run(case).frames == []
    case = model.Case(beats=[(530 + i, int(i == 0), int(i % 32 == 31), 0) for i in range(512)])
    frames = model.run(case).frames
    assert len(frames) == 1 and frames[0].end == 1041

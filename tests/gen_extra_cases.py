import argparse
import os
import random
import sys
import textwrap
from contextlib import contextmanager
from dataclasses import replace

import numpy as np

import gen_cases as cases
from gen_cases import Builder, frame_records, model, render, settle

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "cases")

WIDE_WIDTH = 1280
SEARCH_TRIALS = 2000

# four rows of one lead each: origin, direction, tip, lead length, window lines and window columns
SINGLE_WIDTH = 1104
SINGLE_HEIGHT = 32
SINGLE_ROWS = [
    ((40, 5), (1, 0), 1024.5, 8, (4, 5), (1040, 1090)),
    ((1063, 26), (-1, 0), 1024.5, 8, (26, 27), (24, 60)),
    ((40, 16), (1, 0), 1000.5, 6, (15, 16), (1020, 1060)),
    ((1063, 15), (-1, 0), 1000.5, 6, (15, 16), (40, 90)),
]

# widest pitch of the field, so that the lead index follows k0 for y within half a lead (2,048)
SINGLE_PITCH = 4095

# k0, h >> 4 and the record's y of each row, for a nearly singular fit whose unknown 0 passes 2^30 while the four
# records stay within 18 bins of it
OFFSET_FITS = [(125, 76, 1138), (126, 125, -519), (126, -124, 1914), (126, 126, 1708)]

# the same for an ordinary fit whose numerator of unknown 0 is odd
DIVIDEND_FITS = [(125, -1, 336), (126, 8, 295), (126, 14, -1274), (126, 27, -1033)]


# fit helpers

def residual(x, y, u):
    return (y << 12) - x[0] * u[0] - (x[1] * u[1] + x[2] * u[2] + x[3] * u[3])


def fit(records, config):
    return model.run_fit(records, config, 0, 10 ** 6)


def outcome(result):
    return result.passes, result.u, result.observable, result.inliers, result.stop


@contextmanager
def patched(name, value):
    saved = getattr(model, name)
    setattr(model, name, value)
    try:
        yield
    finally:
        setattr(model, name, saved)


def strict_inlier(x, y, u, threshold):
    value = residual(x, y, u)
    return -(threshold << 12) <= value < threshold << 12


def even_dividend_div(n, d):
    q = ((abs(n) & ~1) << 16) // d
    return model.sat(q if n >= 0 else -q, 32)


def walk_offsets(config, u):
    """offset register of each row as the solve leaves it, the residual of lead 0 biased by the threshold"""
    offsets = []
    for row in config.rows:
        offset = (row.a - config.outlier) << 12
        offset += (row.h >> 4) * u[3] + (row.sin >> 7) * u[2] + (row.cos >> 7) * u[1] - row.k0 * u[0]
        offsets.append(offset)
    return offsets


def narrow_offset_inliers(records, config, u, bits):
    """inliers of the next pass with each row's offset kept to its low bits"""
    offsets = walk_offsets(config, u)
    chosen = set()
    for address, record in records.items():
        offset = offsets[address >> 6]
        x, y = model.columns(address, record, config)
        biased = residual(x, y, u) + (config.outlier << 12) + offset - model.signed(offset, bits)
        if 0 <= biased <= config.outlier << 13:
            chosen.add(address)
    return frozenset(chosen)


# searches

def threshold_pattern(seed):
    """moved leads and a threshold that put one record of pass 2 exactly on the threshold"""
    plan, config = cases.wide_template(8, passes=2)
    chooser = random.Random(seed)
    for trial in range(SEARCH_TRIALS):
        moved = chooser.sample(range(64), 6)
        displacement = {k: chooser.choice((-3.0, -2.0, 2.0, 3.0)) for k in moved}
        image = render(WIDE_WIDTH, 16, plan.leads(displacement=displacement), np.random.default_rng(seed))
        records = frame_records(config, image).records
        first = fit(records, replace(config, pass_limit=1))
        for address, record in sorted(records.items()):
            x, y = model.columns(address, record, config)
            value = residual(x, y, first.u)
            if value <= 0 or value % 4096 or value >> 12 >= 4096:
                continue
            tuned = replace(config, outlier=value >> 12)
            good = fit(records, tuned)
            with patched("is_inlier", strict_inlier):
                strict = fit(records, tuned)
            if good.passes == 2 and address in good.inliers and outcome(good) != outcome(strict):
                return tuned, displacement, image, address
    raise RuntimeError("no record lands on the threshold")


# cases

def write_fit_threshold():
    builder = Builder("fit_threshold", 31)
    config, displacement, image, address = threshold_pattern(31)
    moves = ", ".join(f"{k}: {pixels:+.0f}" for k, pixels in sorted(displacement.items()))
    builder.note("Residual test at its bound. A 1,280 x 16 frame with the 64-lead row of the fit case, centre lead 0,")
    builder.note(f"and leads moved by a few pixels ({moves}).")
    builder.note(f"The outlier threshold ({config.outlier}) is chosen so that the record at address {address} has a")
    builder.note("pass 1 residual of exactly the threshold times 4,096, so it is an inlier of pass 2 only because the")
    builder.note("test includes its bound. The pass limit is 2.")
    builder.cycle = builder.stage(config, 600)
    builder.next_frame(config, image)
    frame = model.run(builder.case()).frames[-1]
    first = fit(frame.records, replace(config, pass_limit=1))
    x, y = model.columns(address, frame.records[address], config)
    assert residual(x, y, first.u) == config.outlier << 12, first
    assert frame.fit.passes == 2 and address in frame.fit.inliers, frame.fit
    with patched("is_inlier", strict_inlier):
        strict = fit(frame.records, config)
    assert outcome(strict) != outcome(frame.fit), strict
    builder.control(builder.last_end + model.LAUNCH_DELAY + 400, 3)
    return builder


def single_plans():
    return [cases.RowPlan(origin=origin, direction=direction, tip_offset=tip, count=64, lead_length=length)
            for origin, direction, tip, length, lines, columns in SINGLE_ROWS]


def single_config(fits, centres, outlier, passes):
    rows = []
    for plan, geometry, (k0, column3, y), centre2 in zip(single_plans(), SINGLE_ROWS, fits, centres):
        lines, columns = geometry[4], geometry[5]
        row = plan.row((SINGLE_WIDTH / 2, SINGLE_HEIGHT / 2), lines[0], lines[1], columns)
        rows.append(replace(row, k0=k0, h=16 * column3, a=centre2 * 8 - y))
    return model.Config(width=SINGLE_WIDTH, height=SINGLE_HEIGHT, pass_limit=passes, high=1500, low=1000,
                        pitch=SINGLE_PITCH, outlier=outlier, pitch_inverse=round((1 << 21) / SINGLE_PITCH),
                        rows=tuple(rows))


def single_frame(builder, fits, outlier, passes):
    leads = [cases.Lead(plan.point(plan.tip_offset), plan.direction, length=plan.lead_length)
             for plan in single_plans()]
    image = render(SINGLE_WIDTH, SINGLE_HEIGHT, leads, builder.rng)
    probe = frame_records(single_config(fits, [0] * 4, outlier, passes), image)
    walks = sorted(probe.row_walks, key=lambda walk: walk.row)
    centres = [walk.runs[0].first + walk.runs[0].last for walk in walks]
    config = single_config(fits, centres, outlier, passes)
    builder.cycle = builder.stage(config, 600)
    builder.next_frame(config, image)
    frame = model.run(builder.case()).frames[-1]
    assert sorted(frame.records) == [63, 127, 191, 255], frame.records
    return config, frame


def write_fit_offsets():
    builder = Builder("fit_offsets", 32)
    builder.note("Walk offsets near the top of their range. Four rows of one lead each, all at lead 63, with the")
    builder.note("pitch field at 4,095 (pitch inverse 512), so that the lead index follows k0. Row 0 has x0 = 1 and")
    builder.note("the others x0 = 0, and the h columns and record centres make the system nearly singular while the")
    builder.note("records still fit it within 18 bins. Pass 1 solves unknown 0 above 2^30, so each row's offset, its")
    builder.note("prediction at lead 0, lies between 2^37 and 2^38 in magnitude. Pass 2 keeps all four records and")
    builder.note("stops on the unchanged set, while offsets kept to 37 bits wrap, reject the records and end in an")
    builder.note("invalid solve 120 cycles later.")
    config, frame = single_frame(builder, OFFSET_FITS, 400, 4)
    first = fit(frame.records, replace(config, pass_limit=1))
    assert first.passes == 1 and abs(first.u[0]) >= 1 << 30, first
    offsets = walk_offsets(config, first.u)
    assert all(1 << 37 <= abs(offset) < 1 << 38 for offset in offsets), offsets
    kept = frozenset(a for a, record in frame.records.items()
                     if model.is_inlier(*model.columns(a, record, config), first.u, config.outlier))
    assert kept == frozenset(frame.records) and narrow_offset_inliers(frame.records, config, first.u, 42) == kept
    assert narrow_offset_inliers(frame.records, config, first.u, 37) != kept
    builder.note(f"Unknowns of pass 1: {', '.join(str(value) for value in first.u)}.")
    builder.note(f"Offsets of pass 2: {', '.join(str(offset) for offset in offsets)}.")
    builder.control(builder.last_end + model.LAUNCH_DELAY + 400, 3)
    return builder


def write_fit_dividend():
    builder = Builder("fit_dividend", 33)
    builder.note("Divider dividend bit 0. The four rows of fit_offsets with ordinary h columns and centres, and a")
    builder.note("pass limit of 1. Row 0 alone has x0 = 1, so A00 is 2^16, unknown 0 is its numerator divided by one,")
    builder.note("and an odd numerator reaches bit 0 of the quotient.")
    config, frame = single_frame(builder, DIVIDEND_FITS, 200, 1)
    with patched("div", even_dividend_div):
        even = fit(frame.records, config)
    assert frame.fit.passes == 1 and frame.fit.u[0] % 2 and even.u != frame.fit.u, (frame.fit, even)
    builder.note(f"Unknowns: {', '.join(str(value) for value in frame.fit.u)}.")
    builder.control(builder.last_end + model.LAUNCH_DELAY + 400, 3)
    return builder


# ring transfer over a core reset
# ring edges keep their times at every period, so both parts are placed by ring edge and the resets by time

FIRST_UPDATE_EDGE = 780
RESET_FALL_NS = 29200
FIRST_PART_BITS = 514
SECOND_PART_BITS = 188
NEXT_IMAGE_GAP = model.HOLD_WINDOW_EDGES + 1
CAPTURE_EDGES = 65
FALL_AFTER_UPDATE_NS = (1.0, 1.2)
UPDATE_SEARCH_EDGES = 100


def load_start(edge):
    """first settled cycle whose image load shifts its first bit on the given ring edge"""
    cycle = 1
    while model.first_ring_edge_after(cycle) < edge or settle(cycle) != cycle:
        cycle += 1
    assert model.first_ring_edge_after(cycle) == edge, edge
    return cycle


def rst_n_after(half_ps):
    """first cycle whose rst_n change the testbench drives after the given time"""
    cycle = max(2, half_ps // (2 * model.period_ps(model.CLK_PERIOD_NS)) - 2)
    while model.rst_n_change(cycle) <= half_ps:
        cycle += 1
    return cycle


def rst_n_ns(cycle):
    return model.rst_n_change(cycle) / 2000


def fall_after_update(update):
    cycle = rst_n_after(model.ring_edge_half_ps(update))
    return cycle, rst_n_ns(cycle) - model.ring_time(update)


def shift_next_image(builder, update):
    """the controller shifts a whole image of zeros, with no update, from the end of the hold window on"""
    first = update + NEXT_IMAGE_GAP
    for edge in range(first, first + model.RING_BITS):
        builder.ring_control(edge, 5)


def reset_over_transfer(builder, fall, update, bits):
    """a core reset from cycle fall to 1 ns or more after the ring edge that takes the given bit of the next image"""
    last_bit = update + NEXT_IMAGE_GAP + bits - 1
    rise = rst_n_after(model.ring_edge_half_ps(last_bit) + 2000)
    assert rst_n_ns(rise) < model.ring_time(last_bit + 1)
    builder.control(fall, 1, rise - fall)
    return rise, last_bit


def transfer_part_frame(builder, plan, rise):
    """a 64 x 16 frame with the template's leads in the first cycle that the core accepts after the reset"""
    ready = rise + model.READY_CYCLE - 1
    image = cases.small_image(plan, builder.rng)
    builder.staged = model.DEFAULT
    builder.last_tuser = ready
    builder.frame(model.DEFAULT, image, start=ready)
    return ready, image


def write_reset_transfer():
    builder = Builder("reset_transfer", 45)
    plan, config = cases.small_template()

    # part a: the update inside a long core reset
    start = load_start(FIRST_UPDATE_EDGE - model.RING_BITS)
    builder.transfer(config, start)
    first_update = builder.update_edge(start)
    first_fall = rst_n_after(2 * 1000 * RESET_FALL_NS)
    assert rst_n_ns(first_fall) < model.ring_time(first_update)
    shift_next_image(builder, first_update)
    first_rise, first_bit = reset_over_transfer(builder, first_fall, first_update, FIRST_PART_BITS)
    first_ready, first_image = transfer_part_frame(builder, plan, first_rise)
    first_capture = first_update + NEXT_IMAGE_GAP + model.RING_BITS + 1
    builder.ring_control(first_capture, 3)

    # part b: rst_n falls just after the update edge
    earliest = first_capture + CAPTURE_EDGES + 1
    low, high = FALL_AFTER_UPDATE_NS
    second_first = next(edge for edge in range(earliest, earliest + UPDATE_SEARCH_EDGES)
                        if low <= fall_after_update(edge + model.RING_BITS)[1] < high)
    start = load_start(second_first)
    builder.transfer(config, start)
    second_update = builder.update_edge(start)
    second_fall, after = fall_after_update(second_update)
    shift_next_image(builder, second_update)
    second_rise, second_bit = reset_over_transfer(builder, second_fall, second_update, SECOND_PART_BITS)
    second_ready, second_image = transfer_part_frame(builder, plan, second_rise)
    second_capture = settle(builder.last_end + model.LAUNCH_DELAY + 400)
    assert model.first_ring_edge_after(second_capture) > second_update + NEXT_IMAGE_GAP + model.RING_BITS
    builder.control(second_capture, 3)

    result = model.run(builder.case())
    frames = result.frames
    assert len(frames) == 2
    assert all(frame.config == model.DEFAULT and frame.full and frame.causes == {7} for frame in frames)
    assert all(len(frame_records(config, image).records) == 6 for image in (first_image, second_image))

    text = ("Ring transfers that a core reset meets. Both parts transfer a 64 x 16 template with six leads in row 0, "
            "and after each update the controller shifts in its next image, 768 zero bits with no ring_update, from "
            f"ring edge U + {NEXT_IMAGE_GAP} on, the first edge after the hold window. The core resets must lose "
            "both transfers, so each frame after a reset keeps the default configuration and gets a packet with "
            "cause 7 and no records. A staged template would give six records, and a copy of the ring taken after "
            "the reset holds zeros in its low bits, which stage a frame size of 0 x 0.")
    builder.notes.extend(textwrap.wrap(text, 100))
    builder.note("")
    text = (f"Part a. The template's load starts at cycle {builder.transfers[0][0]}, and its ring_update is taken "
            f"on ring edge U = {first_update} ({model.ring_time(first_update):.1f} ns). rst_n falls at "
            f"{rst_n_ns(first_fall):.1f} ns (cycle {first_fall}), before the update, so the ring refuses it. rst_n "
            f"rises at {rst_n_ns(first_rise):.1f} ns (cycle {first_rise}), once ring edge {first_bit} has taken bit "
            f"{FIRST_PART_BITS} of the next image. The frame starts in the first accepted cycle ({first_ready}), and "
            f"its packet is due at cycle {frames[0].launch}. A status capture on ring edge {first_capture}, after "
            "the shifting, shows the core fields cleared by the reset and both ring counts at 0, because a refused "
            "update is counted in neither.")
    builder.notes.extend(textwrap.wrap(text, 100))
    builder.note("")
    text = (f"Part b. The template's load starts at cycle {builder.transfers[1][0]}, and its ring_update is taken "
            f"on ring edge U = {second_update} ({model.ring_time(second_update):.1f} ns) while the core runs. rst_n "
            f"falls {after:.3f} ns after that edge (cycle {second_fall}), before the request has passed the core's "
            f"synchronizer, so the ring cancels the open request. rst_n rises at {rst_n_ns(second_rise):.1f} ns "
            f"(cycle {second_rise}), once ring edge {second_bit} has taken bit {SECOND_PART_BITS} of the next "
            f"image. The frame starts in the first accepted cycle ({second_ready}), and its packet is due at cycle "
            f"{frames[1].launch}. A status capture after the packet shows the frame, and both ring counts are still "
            "0 because the cancel is counted in neither.")
    builder.notes.extend(textwrap.wrap(text, 100))
    builder.move("The core resets keep their times against the ring edges, so they fall and rise in other cycles "
                 "than at 8.51 ns. Part b's load starts on the first ring edge after the first capture that lets "
                 f"rst_n fall {low:.1f} to {high:.1f} ns after the update edge. That is edge {second_first} here, and "
                 f"rst_n falls {after:.3f} ns after the update.")
    return builder


WRITERS = ["fit_threshold", "fit_offsets", "fit_dividend", "reset_transfer"]


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES, help="folder that receives one folder a case")
    parser.add_argument("--period", type=float, default=model.CLK_PERIOD_NS, help="core clock period in ns")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    options = parser.parse_args(arguments)
    unknown = [name for name in options.names if name not in WRITERS]
    if unknown:
        parser.error(f"no such case: {' '.join(unknown)}")
    model.set_period(options.period)
    for name in options.names or WRITERS:
        builder = globals()["write_" + name]()
        result, last = builder.write(options.out)
        info = os.path.join(options.out, builder.name, "info.txt")
        with open(info) as text:
            lines = text.read().replace("tests/gen_cases.py", "tests/gen_extra_cases.py", 1)
        with open(info, "w") as text:
            text.write(lines)
        print(f"{builder.name:17s} {last:7d} cycles {len(builder.beats):6d} beats {len(result.beats):5d} results "
              f"{len(result.status):2d} captures")


if __name__ == "__main__":
    main(sys.argv[1:])

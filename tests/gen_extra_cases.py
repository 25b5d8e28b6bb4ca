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


def paragraph(builder, text):
    builder.notes.extend(textwrap.wrap(text, 100))


# slot release at the tracking end

SLOT_CUT = 35
SLOT_SPACING = 3300
FILLER_SPACING = 10


def slot_holders(frames, cycle):
    return [frame for frame in frames if frame.slot and frame.release is not None
            and frame.start < cycle <= frame.release]


def late_pair(builder, config, image, start):
    """a frame cut after a few beats by one whose only walk waits for the packet end of the cut frame"""
    builder.frame(config, image(), start=start, edit=lambda beats: beats[:SLOT_CUT])
    builder.frame(config, image(), start=start + SLOT_CUT)


def check_late_pair(cut, late, frames):
    assert cut.causes >= {1} and late.causes == {2, 5}, (cut.causes, late.causes)
    assert late.walk_starts[0][0] == cut.packet_end + model.PACKET_GAP
    assert late.packet_end == late.launch < late.tracking_end == late.release
    assert slot_holders(frames, late.start) == [cut]


def write_slot_release():
    builder = Builder("slot_release", 41)
    plan, config = cases.small_template(count=1)
    image = lambda: cases.small_image(plan, builder.rng)  # noqa: E731
    paragraph(builder, "Back-end slots released at the tracking end. The first part plays on 64 x 16 frames with one "
                       "lead in row 0, so that a frame that keeps the sequencing rules gets a full packet with one "
                       "record and cause 7.")
    builder.cycle = builder.stage(config, 600)
    first = builder.cycle
    late_pair(builder, config, image, first)
    fillers = [builder.last_end + 50 + FILLER_SPACING * index for index in range(6)]
    for cycle in fillers:
        builder.beats.append([cycle, 1, 0, 0x1414])
    builder.last_tuser = fillers[-1]
    frames = model.run(builder.case()).frames
    repeat = frames[1].tracking_end + 40
    late_pair(builder, config, image, repeat)
    later = builder.last_end + SLOT_SPACING - 511
    for index in range(3):
        builder.frame(config, image(), start=later + SLOT_SPACING * index)
    frames = model.run(builder.case()).frames
    assert len(frames) == 13
    check_late_pair(frames[0], frames[1], frames)
    check_late_pair(frames[8], frames[9], frames)
    assert not any(frame.slot for frame in frames[2:8]) and not frames[6].queued
    assert all(frame.causes == {7} and frame.full for frame in frames[10:])
    late = frames[9]
    builder.note("")
    paragraph(builder, f"Frame 0 is cut {SLOT_CUT} cycles after its start by frame 1, whose only walk waits for the "
                       "packet end of frame 0, so it ends its tracking after its own launch (causes 2 and 5), its "
                       "header-only packet ends first, and its slot is released at its tracking end. Frames 2 to 7 "
                       f"start {FILLER_SPACING} cycles apart while both slots are held, each cut by the next (frame 6 "
                       "finds six launches waiting and gets no packet), so that frames 8 and 9, which start once "
                       "frame 1 has released its slot, take tags 0 and 1 again. They repeat the pair from cycle "
                       f"{repeat}: frame 9 starts its walk at cycle {late.walk_starts[0][0]}, launches at "
                       f"{late.launch} and ends its tracking at {late.tracking_end}. Frames 10 to 12 keep the "
                       f"sequencing rules, {SLOT_SPACING:,} cycles apart from cycle {frames[10].start}.")
    capture = settle(builder.last_end + model.LAUNCH_DELAY + 400)
    builder.control(capture, 3)

    shortest = model.core_reset_minimum()
    reset = capture + 400
    builder.control(reset, 1, shortest)
    ready = reset + shortest + model.READY_CYCLE - 1
    builder.staged = model.DEFAULT
    builder.last_tuser = ready
    end = builder.frame(model.DEFAULT, cases.default_image(builder.rng), start=ready)[1]
    starts = [end + 1, end + 100, end + 800, end + 801, end + 802, end + 803, end + 2850]
    burst = end + 3100
    starts += [burst + 20 * index for index in range(20)]
    for cycle in starts:
        builder.beats.append([cycle, 1, 0, 0x1414])
    builder.last_tuser = starts[-1]
    builder.frame(model.DEFAULT, cases.default_image(builder.rng), start=burst + 400)
    later = builder.last_end + SLOT_SPACING - 511
    for index in range(3):
        builder.frame(model.DEFAULT, cases.default_image(builder.rng), start=later + SLOT_SPACING * index)
    builder.control(settle(builder.last_end + model.LAUNCH_DELAY + 400), 3)
    frames = model.run(builder.case()).frames[13:]
    assert len(frames) == 32
    assert frames[0].full and frames[1].causes == {1, 2, 5}
    assert not any(frame.slot for frame in frames[2:8]) and all(frame.queued for frame in frames[2:8])
    waiting = [frame for frame in frames[:8] if frame.queued and frame.launch > burst]
    assert len(waiting) == 6 and not slot_holders(frames, burst)
    taken = [frame for frame in frames[8:28] if frame.slot]
    assert all(not frame.queued and frame.release == frame.tracking_end for frame in taken)
    assert {8, 24} <= {frame.number for frame in taken}
    assert all(frame.causes == {7} and frame.full for frame in frames[29:])
    builder.note("")
    paragraph(builder, f"A status capture follows, then a core reset of {shortest} cycles, and the second part plays "
                       "on the default configuration (64 x 16, no rows). Frame 0 is a full frame, frame 1 follows at "
                       "once and ends its tracking at the packet end of frame 0, after its launch, and frames 2 to 7 "
                       "start while both slots are held, the last two ending once the launches of frames 0 and 1 have "
                       "left the queue, so that six launches wait with both slots free. Frames 8 to 27 then start 20 "
                       f"cycles apart from cycle {burst}, each cut by the next. Frames "
                       f"{', '.join(str(frame.number) for frame in taken)} take a slot, find six launches waiting, "
                       "get no packet and release the slot at their tracking end, frames 8 and 24 among them with tag "
                       "0. Frame 28 is a full frame that cuts frame 27, and frames 29 to 31 keep the sequencing rules, "
                       f"from cycle {frames[29].start}. A status capture after the last packet shows bit 8.")
    return builder


# two frames of one tag in the back end
# the row's window ends on the last gradient line, so the row closes with its frame

TAG_DIM_LEVEL = 155
TAG_FILLERS = 7
TAG_FILLER_GAP = 4
TAG_FILLER_SPACING = 2
TAG_REUSE_AFTER = 60
TAG_LINE_GAP = 219


def tag_template():
    plan = cases.RowPlan(origin=(4, 13), direction=(1, 0), tip_offset=9.5, count=3, k0=0, lead_length=3)
    return plan, cases.template(64, 16, [plan.row((32, 8), 12, 14, (8, 58))])


def tag_image(plan, rng):
    """lead 1 dimmer, so that its peak lies between the high thresholds of the two templates"""
    leads = plan.leads()
    leads[1].level = TAG_DIM_LEVEL
    return render(64, 16, leads, rng)


def write_tag_slot_release():
    builder = Builder("tag_slot_release", 46)
    plan, config = tag_template()
    second = replace(config, pitch_inverse=round(config.pitch_inverse * 4 / 3), high=config.high * 3 // 2)
    image = lambda: tag_image(plan, builder.rng)  # noqa: E731
    builder.cycle = builder.stage(config, 600)
    late_pair(builder, config, image, builder.cycle)
    fillers = [builder.last_end + TAG_FILLER_GAP + TAG_FILLER_SPACING * index for index in range(TAG_FILLERS)]
    for cycle in fillers:
        builder.beats.append([cycle, 1, 0, 0x1414])
    builder.last_tuser = fillers[-1]
    frames = model.run(builder.case()).frames
    reuse = frames[0].release + TAG_REUSE_AFTER
    builder.frame(config, image(), start=reuse, line_gap=TAG_LINE_GAP)
    follow = builder.last_end + 1
    assert builder.stage(second, follow) <= follow
    builder.frame(second, image(), start=follow)
    commit = builder.last_transfer + model.TRANSFER_EFFECT

    frames = model.run(builder.case()).frames
    assert len(frames) == 11
    cut, late, holder, taker = frames[0], frames[1], frames[9], frames[10]
    check_late_pair(cut, late, frames)
    assert all(frame.slot is False and 3 in frame.causes for frame in frames[2:9])
    assert holder.number % 8 == late.number % 8 and holder.slot and holder.config == config
    assert cut.release < holder.start < late.release and holder.start < commit <= holder.end
    assert holder.causes == {7} and holder.full and sorted(holder.records) == [0, 1, 2] and not holder.dropped_runs
    assert taker.slot and taker.config == second and slot_holders(frames, taker.start) == [holder]
    assert late.release < taker.start < holder.walk_starts[0][0]
    wrong = model.track_row(holder.profiles[0], second, 0)
    assert sorted(wrong.records) == [0] and wrong.dropped == 1, wrong

    paragraph(builder, "Two frames of one tag in the back end, on 64 x 16 frames whose row 0 holds three leads "
                       f"(k0 = 0, lead 1 at level {TAG_DIM_LEVEL}) in a window on lines 12 to 14, so that the row "
                       "closes with its frame. A frame that keeps the sequencing rules gets a full packet with three "
                       "records and cause 7, because three records give no valid fit.")
    builder.note("")
    paragraph(builder, f"Frame 0 starts at cycle {cut.start} and is cut {SLOT_CUT} cycles later by frame 1, which "
                       f"ends at {late.end}. Its header-only packet ends at {cut.packet_end} and releases its slot. "
                       f"Frame 1 walks its row from {late.walk_starts[0][0]}, after that packet end, so its tracking "
                       f"ends at {late.tracking_end}, after its launch at {late.launch} (causes 2 and 5), and its slot "
                       f"is released then. Frames 2 to 8 (tags 2 to 7 and 0) start at cycles {fillers[0]} to "
                       f"{fillers[-1]}, {TAG_FILLER_SPACING} apart, each cut by the next, and get no slot (cause 3).")
    builder.note("")
    paragraph(builder, f"Frame 9 (tag 1) cuts frame 8 at cycle {holder.start}, after the release of frame 0 and "
                       "before that of frame 1, and takes the free slot while frame 1, of the same tag, still holds "
                       f"the other. It is a legal frame with {TAG_LINE_GAP} idle cycles between its lines and ends at "
                       f"{holder.end}. A transfer of a second template, with pitch inverse {second.pitch_inverse} "
                       f"instead of {config.pitch_inverse} and high threshold {second.high} instead of {config.high}, "
                       f"starts at cycle {builder.last_transfer} and commits by {commit}, while frame 9 arrives. Frame "
                       f"10 starts at {taker.start} on the second template and takes the slot that frame 1 released.")
    builder.note("")
    paragraph(builder, f"Frame 9 walks its row from cycle {holder.walk_starts[0][0]} on its own template and sends a "
                       f"full packet at {holder.launch} with records for leads 0, 1 and 2, no dropped run and cause 7. "
                       f"Walked on the second template, the same profile would give a record for lead 0 and one "
                       "dropped run, because lead 1 stays below the higher threshold and lead 2 falls on lead 3.")
    return builder


# frame closes of one tag

TAG_BURST = 65536
TAG_EXAMPLE = 8707


def write_tag_frame_close():
    builder = Builder("tag_frame_close", 47)
    starts = [builder.cycle + index for index in range(TAG_BURST + 1)]
    for cycle in starts:
        builder.beats.append([cycle, 1, 0, 0x1414])
    builder.last_tuser = starts[-1]
    builder.cycle = starts[-1] + 1

    frames = model.run(builder.case()).frames
    assert len(frames) == TAG_BURST
    example, older = frames[TAG_EXAMPLE], frames[TAG_EXAMPLE - 16]
    assert example.slot and not example.queued and not older.slot and older.number % 8 == example.number % 8
    assert older.end == example.start - 15 and example.start < older.end + model.CLOSE_DELAY
    assert example.tracking_end == example.release == example.end + model.CLOSE_DELAY + 1 == example.start + 22
    taken = [frame for frame in frames if frame.slot]
    assert all(len(slot_holders(taken, frame.start)) < model.BACK_SLOTS for frame in taken[2:])
    launched = [frame for frame in frames if frame.queued]
    assert all(frame.sent and 1 in frame.causes for frame in launched)
    builder.listed = lambda frame: frame.queued or TAG_EXAMPLE - 16 <= frame.number <= TAG_EXAMPLE

    paragraph(builder, f"Frame closes of one tag. From an idle core, on the default configuration, {TAG_BURST:,} "
                       f"frames of one beat start in every cycle from cycle {starts[0]} to {starts[-2]}, each cut by "
                       f"the next start, and a last start at {starts[-1]} opens a frame that never ends. Every frame "
                       "but the first has causes 1 and 2, and its close comes 20 cycles after its end, while the tags "
                       "repeat every eight cycles, so the closes of two earlier frames of a tag fall between the start "
                       "of a frame of that tag and its own close.")
    builder.note("")
    waiting = [frame for frame in taken if frame.tracking_end != frame.end + model.CLOSE_DELAY + 1]
    paragraph(builder, f"{len(taken)} frames take a back-end slot, each when fewer than two frames hold one. A frame "
                       "with a slot walks no row, and its tracking ends one cycle after its own close, except in "
                       f"{len(waiting)} frames that wait for the packet end of the frame with a slot before them. "
                       "Launches are queued in groups of six, 2,800 cycles apart, so most frames with a slot find six "
                       "launches "
                       "waiting, take P = T and release their slot at that tracking end. Frames that find both "
                       f"slots held get cause 3. For example, frame {example.number} (tag {example.number % 8}) "
                       f"starts at cycle {example.start} and takes a slot. Frame {older.number}, of the same tag and "
                       f"without a slot, ended at {older.end}, and its close at {older.end + model.CLOSE_DELAY} must "
                       f"leave frame {example.number} alone, whose own close gives its tracking end at "
                       f"{example.tracking_end}.")
    builder.note("")
    paragraph(builder, f"{len(launched)} frames get a launch, all sent as header-only packets. The table lists them "
                       f"and frames {older.number} to {example.number}.")
    return builder


# row changes close together
# with both tracker thresholds at -293 every bin without a strong negative value lies in a run, so the last run of a
# row stays open to bin 1023, and a bar whose edge crosses the window cuts the runs at its bins

FLUSH_WIDTH = 310
FLUSH_HEIGHT = 31
FLUSH_WINDOW = (20, 21)
FLUSH_THRESHOLD = -293
FLUSH_PITCH = 80
FLUSH_PITCH_INVERSE = 26214

# origin column, direction and window columns of rows 1 to 3
FLUSH_ROWS = {1: (4, 16384, (4, 102)), 2: (203, -16384, (105, 203)), 3: (204, 16384, (204, 302))}

# bins of the bars that cut each row's runs, by frame
FLUSH_CUTS = ({1: (10, 20), 2: (20,), 3: (8, 18)}, {1: (10, 20), 2: (20,), 3: ()})


def flush_image(cuts, rng):
    image = np.full((FLUSH_HEIGHT, FLUSH_WIDTH), float(cases.DARK))
    low = FLUSH_WINDOW[0]
    for row, bins in cuts.items():
        origin, cos, _ = FLUSH_ROWS[row]
        for b in bins:
            # the projection takes the sign of cos, so a bar ends on the window for cos > 0 and starts on it otherwise
            x = origin + 2 * b if cos > 0 else origin - 2 * b - 1
            lines = slice(low - 10, low + 1) if cos > 0 else slice(low, FLUSH_HEIGHT)
            image[lines, x:x + 2] = cases.BRIGHT
    image += rng.integers(-cases.NOISE, cases.NOISE + 1, size=image.shape)
    return np.clip(np.rint(image), 0, 255).astype(np.int64)


def flush_row(row, count, k0, a, column3):
    origin, cos, (x_min, x_max) = FLUSH_ROWS[row]
    low, high = FLUSH_WINDOW
    return model.Row(x_min=x_min, x_max=x_max, lead_count=count, y_min=low, y_max=high, k0=k0, cos=cos, sin=0,
                     origin_x=origin, origin_y=low, a=a, h=16 * column3)


def flush_config(last_row):
    rows = (model.Row(), flush_row(1, 3, 0, 64, 60), flush_row(2, 64, 0, 8360, -30), last_row)
    return model.Config(width=FLUSH_WIDTH, height=FLUSH_HEIGHT, pass_limit=4, high=FLUSH_THRESHOLD,
                        low=FLUSH_THRESHOLD, pitch=FLUSH_PITCH, outlier=32, pitch_inverse=FLUSH_PITCH_INVERSE,
                        rows=rows)


def sums_solve(entries, left_out=()):
    """the pass 1 solve on sums that leave out the (address, i, j) terms named"""
    a = [[0] * 4 for _ in range(4)]
    b = [0] * 4
    for address, (x, y) in sorted(entries.items()):
        for i in range(4):
            b[i] += x[i] * y
            for j in range(i, 4):
                if (address, i, j) not in left_out:
                    a[i][j] += x[i] * x[j]
    a = [[model.sat48(a[i][j] << 16) for j in range(4)] for i in range(4)]
    b = [model.sat48(value << 12) for value in b]
    observable = [1] * 4
    for j in range(4):
        if a[j][j] < (1 << 16):
            observable[j] = 0
            continue
        for i in range(j + 1, 4):
            f = model.div(a[j][i], a[j][j])
            for k in range(i, 4):
                a[i][k] = model.sat48(a[i][k] - model.mul(f, a[j][k]))
            b[i] = model.sat48(b[i] - model.mul(f, b[j]))
    u = [0] * 4
    for j in range(3, -1, -1):
        if not observable[j]:
            continue
        t = b[j]
        for k in range(j + 1, 4):
            t = model.sat48(t - model.mul(u[k], a[j][k]))
        u[j] = model.div(t, a[j][j])
    return u, observable


def write_fit_flush():
    builder = Builder("fit_flush", 42)
    config = flush_config(flush_row(3, 20, 34, 48, -25))
    paragraph(builder, f"Row changes of pass 1 close together. Two {FLUSH_WIDTH} x {FLUSH_HEIGHT} frames with noise, "
                       "row 0 empty and rows 1 to 3 along x (row 2 with cos = -16,384), each with its own window "
                       f"columns on lines {FLUSH_WINDOW[0]} and {FLUSH_WINDOW[1]}, h columns of 60, -30 and -25, and "
                       f"both tracker thresholds at {FLUSH_THRESHOLD}. Every bin without a strong negative value "
                       "lies in a run, so the last run of a row is open to bin 1023, and bars whose edges cross the "
                       "window cut the runs. The three rows close together and are walked back to back.")
    builder.cycle = builder.stage(config, 600)
    builder.next_frame(config, flush_image(FLUSH_CUTS[0], builder.rng))
    frame = model.run(builder.case()).frames[0]
    walks = {walk.row: walk for walk in frame.row_walks}
    assert sorted(frame.records) == [64, 66, 128, 209, 211], sorted(frame.records)
    change, following = walks[2].runs[-1], walks[3].runs[0]
    assert (change.last, change.outcome, following.outcome) == (1023, "record", "record")
    assert following.first + following.last == 6 and walks[3].start == walks[2].start + model.WALK_CYCLES
    gap = model.WALK_CYCLES + cases.run_clock(following) - cases.run_clock(change)
    assert frame.fit.passes == 1 and frame.fit.observable == (1, 1, 0, 1), frame.fit
    entries = {address: model.columns(address, record, config) for address, record in frame.records.items()}
    assert sums_solve(entries) == (list(frame.fit.u), list(frame.fit.observable))
    lost, observable = sums_solve(entries, {(address, i, 3) for address in (64, 66) for i in (1, 3)})
    assert observable == [1, 1, 0, 1] and lost[0] != frame.fit.u[0] and lost[3] != frame.fit.u[3], lost
    builder.note("")
    paragraph(builder, "In frame 0 row 1 writes leads 0 and 2, row 2 writes lead 0 from its open run (centre2 "
                       f"{frame.records[128][0]}) at the end of its walk, and row 3 writes lead 17 from its first run "
                       f"(centre2 6) {gap} cycles later and then lead 19, so the row change to row 3 comes while the "
                       "sums of row 1 are still being added into A and b. Pass 1 solves the five records to "
                       f"u = {', '.join(str(value) for value in frame.fit.u)}. Without the x1 x3 and x3 x3 terms of "
                       f"row 1 the solve would give {', '.join(str(value) for value in lost)}.")

    # the last row walked has only its open run, so its row change comes at the tracking end
    last = flush_config(flush_row(3, 20, 34, 8 * 1023, -25))
    builder.next_frame(last, flush_image(FLUSH_CUTS[1], builder.rng), start=builder.last_end + 1)
    frame = model.run(builder.case()).frames[1]
    walks = {walk.row: walk for walk in frame.row_walks}
    assert sorted(frame.records) == [64, 66, 128, 209], sorted(frame.records)
    assert [(run.first, run.last, run.outcome) for run in walks[3].runs] == [(0, 1023, "record")]
    assert walks[3].start == walks[2].start + model.WALK_CYCLES == frame.tracking_end - model.WALK_CYCLES
    assert frame.fit.passes == 1
    builder.note("")
    paragraph(builder, "Frame 1 follows at once on a template whose row 3 has only its open run, written as lead 17 "
                       "at the end of the last walk, so that the row change to row 3 comes just before the tracking "
                       "end and the final sums of row 3 follow it. Pass 1 solves its four records to u = "
                       f"{', '.join(str(value) for value in frame.fit.u)}.")
    builder.control(builder.last_end + model.LAUNCH_DELAY + 400, 3)
    return builder


# launch boundary

def queue_overflow(builder, lead):
    """seven frames cut ten cycles apart, and an eighth start that ends the seventh lead cycles before the first launch"""
    starts = [builder.cycle + 10 * index for index in range(7)]
    for cycle in starts:
        builder.beats.append([cycle, 1, 0, 0x1414])
    builder.last_tuser = starts[-1]
    builder.frame(model.DEFAULT, cases.default_image(builder.rng), start=starts[1] + model.LAUNCH_DELAY - lead)
    return starts


def write_launch_rules():
    builder = Builder("launch_rules", 43)
    plan, config = cases.small_template()
    image = lambda: cases.small_image(plan, builder.rng)  # noqa: E731
    paragraph(builder, "Rules at the launch. The first three parts play on 64 x 16 frames whose row 0 holds six "
                       "leads, so that a valid frame gets a full packet with six records.")
    builder.cycle = builder.stage(config, 600)

    # a launch that is not sent takes no snapshot
    end = builder.next_frame(config, image())[1]
    builder.frame(config, image(), start=end + 101, edit=lambda beats: beats[:99])
    builder.frame(config, image(), start=end + 200)
    frames = model.run(builder.case()).frames
    valid, unsent = frames[0], frames[1]
    assert valid.full and not valid.causes and unsent.queued and not unsent.sent
    assert unsent.launch < valid.packet_end
    capture = settle(unsent.launch + 200)
    builder.control(capture, 3)
    builder.note("")
    paragraph(builder, f"Frame 0 is valid and ends at cycle {valid.end}. Frame 1 starts 100 cycles later and is cut "
                       "200 cycles after the end of frame 0, so its launch falls inside the full packet of frame 0 "
                       f"and is not sent. A status capture at cycle {capture}, 200 cycles after that launch, shows the "
                       "snapshot of frame 0, with bit 8 clear.")

    # a frame without walks whose tracking ends in the cycle before its launch
    end = builder.next_frame(config, image(), start=builder.last_end + model.FRAME_SPACING)[1]
    builder.frame(config, image(), start=end + 200, edit=lambda beats: beats[:64])
    builder.frame(config, image(), start=end + 264)
    frames = model.run(builder.case()).frames
    valid, empty = frames[3], frames[4]
    assert valid.full and not valid.causes and not empty.row_walks
    assert empty.tracking_end == valid.packet_end + model.PACKET_GAP == empty.launch - 1 and 6 in empty.causes
    builder.note("")
    paragraph(builder, f"Frame 3 is valid and ends at cycle {valid.end}. Frame 4 starts 200 cycles later and is cut 64 "
                       "cycles after its start, so it has no row to walk, and its tracking ends at the packet end of "
                       f"frame 3 plus 2, the cycle before its launch at cycle {empty.launch}. Its fit is stopped by "
                       "that launch (cause 6).")

    # a frame end in the cycle before a launch counts in that launch's snapshot
    end = builder.next_frame(config, image(), start=builder.last_end + model.FRAME_SPACING)[1]
    builder.frame(config, image(), start=end + model.LAUNCH_DELAY - 512)
    frames = model.run(builder.case()).frames
    valid, close = frames[6], frames[7]
    assert valid.full and not valid.causes and close.end == valid.launch - 1
    capture = settle(valid.launch + model.SNAPSHOT_GUARD + 20)
    builder.control(capture, 3)
    builder.note("")
    ended = sum(1 for frame in frames if frame.end <= valid.launch)
    assert ended == 8
    paragraph(builder, f"Frame 6 is valid and launches at cycle {valid.launch}, and the last beat of frame 7 comes one "
                       f"cycle before. A capture at cycle {capture} shows {ended} frames ended.")

    # a seventh frame end just before the first launch
    shortest = model.core_reset_minimum()
    overflows = []
    for lead in (2, 1):
        reset = settle(capture + 400)
        builder.control(reset, 1, shortest)
        builder.cycle = reset + shortest + model.READY_CYCLE - 1
        builder.staged = model.DEFAULT
        builder.last_tuser = builder.cycle
        starts = queue_overflow(builder, lead)
        frames = model.run(builder.case()).frames[-8:]
        assert [frame.number for frame in frames] == list(range(8))
        assert all(frame.queued for frame in frames[:6]) and not frames[6].queued
        assert frames[7].start == frames[0].launch - lead and frames[7].sent
        assert frames[5].sent and frames[5].launch < frames[7].end
        early = settle(frames[5].launch + model.SNAPSHOT_GUARD + 20)
        builder.control(early, 3)
        capture = settle(frames[7].launch + model.SNAPSHOT_GUARD + 20)
        builder.control(capture, 3)
        overflows.append((reset, starts[0], frames[7].start, frames[0].launch, frames[5].launch, early))
    builder.note("")
    first, second = overflows
    paragraph(builder, f"Two core resets of {shortest} cycles, at cycles {first[0]} and {second[0]}, each followed by "
                       "seven frames that start ten cycles apart on the default configuration, each cut by the next, "
                       "so that six launches wait. The eighth start, which ends the seventh frame, comes two cycles "
                       f"before the first launch after the first reset (cycles {first[2]} and {first[3]}) and one "
                       f"cycle before it after the second ({second[2]} and {second[3]}). The seventh frame gets no "
                       "packet. The sixth launch after each reset (cycles "
                       f"{first[4]} and {second[4]}) is sent before the eighth frame ends, and a capture after it "
                       f"(cycles {first[5]} and {second[5]}) shows bit 8 with seven frames ended, because its snapshot "
                       "holds the unanswered frame end. A capture after the launch of the eighth frame shows bit 8 "
                       "again.")

    # runs of a later frame whose walks end before the launch of a frame without a slot
    drop = model.Row(x_min=2, x_max=60, lead_count=0, y_min=13, y_max=14, k0=0, cos=cases.ONE, sin=0, origin_x=0,
                     origin_y=14, a=0, h=0)
    dropping = replace(config, rows=(config.rows[0], drop, drop, drop))
    builder.transfer_free = settle(capture + 400)
    first_end = builder.next_frame(dropping, image(), start=builder.transfer_free)[1]
    builder.frame(dropping, image(), start=first_end + 200, edit=lambda beats: beats[:100])
    builder.frame(dropping, image(), start=first_end + 300, edit=lambda beats: beats[:200])
    frames = model.run(builder.case()).frames
    holder, cut = frames[-2:]
    late = max(holder.release, cut.release) + 1
    builder.frame(dropping, cases.bottom_bars(image(), builder.rng), start=late)
    frames = model.run(builder.case()).frames
    holder, cut, slotless, dropper = frames[-4:]
    assert holder.full and not holder.causes and not holder.dropped_runs
    assert cut.slot and cut.sent and not cut.row_walks
    assert not slotless.slot and slotless.sent and slotless.end == dropper.start
    assert dropper.slot and 0 < dropper.dropped_runs < 255
    walks_end = max(end for end, dropped in dropper.walks)
    assert walks_end < slotless.launch
    capture = settle(slotless.launch + model.SNAPSHOT_GUARD + 20)
    assert capture + model.SNAPSHOT_GUARD < dropper.launch
    builder.control(capture, 3)
    builder.note("")
    paragraph(builder, "The last part adds rows 1 to 3 on lines 13 and 14 with a lead count of 0, so every run that "
                       f"they find is dropped. Frame {holder.number} is valid and ends at cycle {holder.end}. Frame "
                       f"{cut.number} starts 200 cycles later and is cut after 100 beats by frame {slotless.number}, "
                       f"which finds both back-end slots held and gets cause 3. Frame {dropper.number} cuts frame "
                       f"{slotless.number} at cycle {dropper.start}, the cycle after the slot of frame {cut.number} is "
                       f"released, and has bars on its last two lines. Its walks drop {dropper.dropped_runs} runs and "
                       f"end by cycle {walks_end}, before the launch of frame {slotless.number} at cycle "
                       f"{slotless.launch}. A capture at cycle {capture} shows those runs in the status run count.")
    return builder


# status crossing after a burst of launches
# eight one-beat starts, each cutting the frame before, and the same again one launch delay later less three cycles

CROSSING_FIRST_START = 665
CROSSING_SECOND_START = CROSSING_FIRST_START + 2797
CROSSING_STARTS = 8
CROSSING_CAPTURE = 30


def crossing_value(value):
    """frames ended, invalid frames, causes and bit 8 of a status word"""
    causes = [cause for cause in range(8) if value >> (32 + cause) & 1]
    text = (f"frames ended {value >> 48}, invalid frames {value >> 40 & 0xFF}, causes "
            f"{', '.join(str(cause) for cause in causes) or 'none'}")
    return text + (", bit 8 set" if value >> 8 & 1 else ", bit 8 clear")


def write_status_crossing():
    builder = Builder("status_crossing", 46)
    for first in (CROSSING_FIRST_START, CROSSING_SECOND_START):
        for cycle in range(first, first + CROSSING_STARTS):
            builder.beats.append([cycle, 1, 0, 0x1414])
    builder.last_tuser = CROSSING_SECOND_START + CROSSING_STARTS - 1
    builder.cycle = builder.last_tuser + 1
    frames = model.run(builder.case()).frames
    sent = [frame for frame in frames if frame.sent]
    first_burst = [frame.launch for frame in sent if frame.number < CROSSING_STARTS]
    second_burst = [frame.launch for frame in sent if frame.number >= CROSSING_STARTS]
    assert [frame.number for frame in frames if frame.queued] == [0, 1, 2, 3, 4, 5, 11, 12, 13, 14]
    assert first_burst == list(range(first_burst[0], first_burst[0] + 6))
    assert second_burst == list(range(second_burst[0], second_burst[0] + 4))
    assert [frame.end for frame in frames[7:]] == list(range(first_burst[0] - 4, first_burst[0] + 4))

    captures = [settle(burst[0] + CROSSING_CAPTURE) for burst in (first_burst, second_burst)]
    for cycle in captures:
        builder.control(cycle, 3, model.EXACT_CAPTURE)
    shifted = model.cycle_of_ring_edge(model.first_ring_edge_after(captures[1]) + CAPTURE_EDGES + 1)
    closing = settle(max(second_burst[-1] + model.SNAPSHOT_GUARD + 20, shifted))
    builder.control(closing, 3)
    result = model.run(builder.case())
    snapshots = dict((cycle, value) for cycle, value, release in result.snapshots)
    assert result.status[:2] == [snapshots[first_burst[-1]], snapshots[second_burst[-1]]]
    assert result.status[2] == snapshots[second_burst[-1]]

    paragraph(builder, "Status crossing after a burst of launches, from an idle core on the default configuration. "
                       f"Frames of one beat start in cycles {CROSSING_FIRST_START} to "
                       f"{CROSSING_FIRST_START + CROSSING_STARTS - 1}, each cut by the next start, so frames 0 to 5 "
                       "are queued and frame 6 finds six launches waiting and sets bit 8. Eight more start in cycles "
                       f"{CROSSING_SECOND_START} to {CROSSING_SECOND_START + CROSSING_STARTS - 1}, so a frame ends "
                       f"in every cycle from {frames[8].end} to {frames[14].end} while the six header-only packets "
                       f"of frames 0 to 5 leave in cycles {first_burst[0]} to {first_burst[-1]}. Frames 11 to 14 are "
                       f"queued and leave in cycles {second_burst[0]} to {second_burst[-1]}.")
    builder.note("")
    paragraph(builder, "The frames-ended count and bit 8 of a snapshot are complete two cycles after its launch, so a "
                       "crossing waits until no launch was sent in the two cycles before it and then copies the "
                       "latest snapshot whole. Here each burst is followed by one crossing, which carries the snapshot "
                       "of its last launch. The first two captures, "
                       f"{CROSSING_CAPTURE} cycles after the first header of each burst (cycles {captures[0]} and "
                       f"{captures[1]}), take the core fields from the model's emulation of the crossing at the "
                       "testbench's clocks and show the snapshots of the launches in cycles "
                       f"{first_burst[-1]} ({crossing_value(result.status[0])}) and {second_burst[-1]} "
                       f"({crossing_value(result.status[1])}). A crossing that copied the core fields in one of the two "
                       "cycles after a launch would show that launch's invalid count and causes with a frames-ended "
                       "count from before its header. A last capture at cycle "
                       f"{closing}, after the second has shifted out, lies outside the guard after the last launch "
                       "and shows the same snapshot.")
    return builder


# J-lead quarter pitch
# row 0 takes the band of the guard frame's row 3, its window on lines 2 and 3 below bars on lines 0 to 2

QUARTER_WIDTH = 352
QUARTER_HEIGHT = 8
QUARTER_BAND = (0, 2, 2, 3)
QUARTER_PITCH = 328
QUARTER_PITCH_INVERSE = 6400
QUARTER_A = 200
QUARTER_PAIRS = 8
QUARTER_SPAN = 10


def quarter_row():
    top, bottom, low, high = QUARTER_BAND
    origin_x = QUARTER_WIDTH - 2
    return model.Row(x_min=0, x_max=origin_x - 2, lead_count=64, y_min=low, y_max=high, k0=0, cos=-cases.ONE, sin=0,
                     origin_x=origin_x, origin_y=bottom, a=QUARTER_A, h=round((bottom - 8) / 2))


def quarter_pairs(row):
    """for each lead the last even centre whose run has a fraction of 0.375 or more and a partner in the next lead"""
    pairs = []
    for lead in range(QUARTER_PAIRS):
        chosen = [c for c in range(0, 2 * model.BINS - QUARTER_SPAN, 2)
                  if model.lead_index(c, row, QUARTER_PITCH_INVERSE) == lead
                  and model.lead_sum(c, row, QUARTER_PITCH_INVERSE) % (1 << 15) >= 3 << 12
                  and model.lead_index(c + QUARTER_SPAN, row, QUARTER_PITCH_INVERSE) == lead + 1]
        pairs.append(chosen[-1])
    return pairs


def quarter_image(pairs, rng):
    top, bottom, low, high = QUARTER_BAND
    origin_x = QUARTER_WIDTH - 2
    leads = []
    for centre2 in pairs:
        for b in (centre2 // 2, (centre2 + QUARTER_SPAN) // 2):
            leads.append(cases.Lead((origin_x - 2 * b + 0.5, bottom), (-1, 0), width=2.0, length=bottom - top + 1))
    return render(QUARTER_WIDTH, QUARTER_HEIGHT, leads, rng)


def write_jlead_quarter():
    builder = Builder("jlead_quarter", 44)
    builder.revision = model.JLEAD
    row = quarter_row()
    config = replace(cases.template(QUARTER_WIDTH, QUARTER_HEIGHT, [row]), pitch=QUARTER_PITCH,
                     pitch_inverse=QUARTER_PITCH_INVERSE, control=model.JLEAD_FILTER)
    pairs = quarter_pairs(row)
    builder.cycle = builder.stage(config, 600)
    builder.next_frame(config, quarter_image(pairs, builder.rng))
    builder.control(builder.last_end + model.LAUNCH_DELAY + 400, 3)
    frame = model.run(builder.case(), model.JLEAD).frames[0]
    runs = frame.row_walks[0].runs
    assert [run.first + run.last for run in runs] == [c + offset for c in pairs for offset in (0, QUARTER_SPAN)]
    assert [run.outcome for run in runs] == ["record", "filtered"] * QUARTER_PAIRS, [run.outcome for run in runs]
    assert all(run.distance == model.QUARTER_PITCH and run.gap < model.QUARTER_PITCH_SUM for run in runs[1::2])
    assert sorted(frame.records) == list(range(QUARTER_PAIRS)) and frame.dropped_runs == 0
    base = model.run(builder.case(), model.BASE).frames[0]
    assert sorted(base.records) == list(range(QUARTER_PAIRS + 1)) and base.dropped_runs == QUARTER_PAIRS - 1
    half_bin = 8 * QUARTER_PITCH_INVERSE * 64 / (1 << 21)
    paragraph(builder, "J-lead edge filter at the quarter pitch, played on the J-lead revision with the enable set. "
                       f"A {QUARTER_WIDTH} x {QUARTER_HEIGHT} frame with row 0 alone, along x with cos = -1, a lead "
                       f"count of 64, k0 = 0 and a = {QUARTER_A}. The pitch field is {QUARTER_PITCH} and pitch "
                       f"inverse {QUARTER_PITCH_INVERSE:,}, so one half bin of centre2 is {half_bin:.4f}/64 lead, and "
                       f"runs {QUARTER_SPAN} half bins apart lie {QUARTER_SPAN * half_bin:.3f}/64 lead apart, closer "
                       "than the quarter pitch of 2^19 in the lead sum.")
    builder.note("")
    paragraph(builder, f"Runs of one bin stand in {QUARTER_PAIRS} pairs {QUARTER_SPAN} half bins apart. The first run "
                       "of pair j lies in lead j, at the last centre2 whose position P has a fraction of 0.375 or more "
                       "and whose partner lies in lead j + 1, so the floored positions of each pair differ by 16. The "
                       "first run of every pair is written as the record of its lead and the second is filtered. A "
                       "comparison of floored positions would write the second as the record of the next lead and "
                       "drop the first run of the next pair as a duplicate. The first runs lie at centre2 "
                       f"{', '.join(str(c) for c in pairs)}. On the base revision, where the enable is reserved, the "
                       f"frame has {len(base.records)} records and {base.dropped_runs} dropped runs. A status capture "
                       "after the packet shows the dropped-run count.")
    builder.note("")
    builder.note("Row walk:")
    builder.note("")
    builder.notes.extend(model.walk_table(frame))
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


WRITERS = ["fit_threshold", "fit_offsets", "fit_dividend", "slot_release", "tag_slot_release", "tag_frame_close",
           "fit_flush", "launch_rules", "jlead_quarter", "reset_transfer", "status_crossing"]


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

import argparse
import math
import os
import shutil
import sys
import textwrap
from dataclasses import replace

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import ltl_model as model  # noqa: E402
from ltl_model import Config, Row  # noqa: E402

CASES = os.path.join(HERE, "cases")

DARK = 20
BRIGHT = 200
NOISE = 3
ONE = 16384


# images

class Lead:
    def __init__(self, tip, direction, width=4.0, length=6.0, level=BRIGHT):
        self.tip = tip
        self.direction = direction
        self.width = width
        self.length = length
        self.level = level


def render(width, height, leads, rng, noise=NOISE):
    image = np.full((height, width), float(DARK))
    ys, xs = np.mgrid[0:height, 0:width]
    for lead in leads:
        dx, dy = lead.direction
        nx, ny = -dy, dx
        along = (xs - lead.tip[0]) * dx + (ys - lead.tip[1]) * dy
        across = (xs - lead.tip[0]) * nx + (ys - lead.tip[1]) * ny
        inside = (np.abs(along) < lead.width / 2) & (across >= 0) & (across < lead.length)
        image[inside] = lead.level
    if noise:
        image += rng.integers(-noise, noise + 1, size=image.shape)
    return np.clip(np.rint(image), 0, 255).astype(np.int64)


def unit(direction):
    length = math.hypot(*direction)
    return direction[0] / length, direction[1] / length


class RowPlan:
    """one lead row of a template, in pixels"""

    def __init__(self, origin, direction, tip_offset, count, pitch=8.0, window=(1, 1), span=None,
                 k0=None, centre=None, lead_length=6.0):
        self.origin = origin
        self.direction = unit(direction)
        self.count = count
        self.pitch = pitch
        self.tip_offset = tip_offset
        self.window = window
        self.span = span
        self.k0 = 2 * (count // 2) - (1 if count % 2 == 0 else 0) if k0 is None else k0
        self.centre = centre
        self.lead_length = lead_length

    def normal(self):
        dx, dy = self.direction
        return -dy, dx

    def point(self, along, across=0.0):
        dx, dy = self.direction
        nx, ny = self.normal()
        return (self.origin[0] + along * dx + across * nx, self.origin[1] + along * dy + across * ny)

    def lead_along(self, k, pitch=None):
        pitch = self.pitch if pitch is None else pitch
        return self.tip_offset + (k - self.k0 / 2) * pitch

    def leads(self, displacement=None, pitch=None, skip=(), extra=()):
        displacement = displacement or {}
        out = []
        for k in range(self.count):
            if k in skip:
                continue
            along = self.lead_along(k, pitch) + displacement.get(k, 0.0)
            out.append(Lead(self.point(along), self.direction, length=self.lead_length))
        for along, width in extra:
            out.append(Lead(self.point(along), self.direction, width=width, length=self.lead_length))
        return out

    def row(self, template_centre, window_low, window_high, x_range=None):
        dx, dy = self.direction
        cos, sin = int(round(dx * ONE)), int(round(dy * ONE))
        centre_along = self.tip_offset
        a = int(round(16 * (centre_along / 2 - 0.25)))
        nx, ny = self.normal()
        tip_x, tip_y = self.point(centre_along)
        distance = (tip_x - template_centre[0]) * nx + (tip_y - template_centre[1]) * ny
        h = int(round(-distance / 2))
        if x_range is None:
            x_range = (0, 2047)
        return Row(x_min=x_range[0], x_max=x_range[1], lead_count=self.count,
                   y_min=window_low, y_max=window_high, k0=self.k0, cos=cos, sin=sin,
                   origin_x=int(self.origin[0]), origin_y=int(self.origin[1]), a=a, h=h)


def template(width, height, rows, pitch_bins=4.0, high=1500, low=1000, outlier=32, passes=4):
    rows = tuple(rows) + (Row(),) * (4 - len(rows))
    pitch = int(round(pitch_bins * 16))
    return Config(width=width, height=height, pass_limit=passes, high=high, low=low, pitch=pitch,
                  outlier=outlier, pitch_inverse=int(round((1 << 21) / pitch)), rows=rows)


# case building

def first_grade():
    return model.period_ps(model.CLK_PERIOD_NS) == model.period_ps(model.FIRST_PERIOD_NS)


def case_name(name):
    """a case of the 8.51 ns grade keeps its name, and its twin at another period carries the period in 10 ps"""
    return name if first_grade() else f"{name}_{model.period_ps(model.CLK_PERIOD_NS) // 10}"


def settle(cycle, step=1):
    """a cycle with no ring edge near its clock edge, so either reading of the bench picks one ring edge"""
    while True:
        low, high = model.clk_time(cycle - 1) - 1.0, model.clk_time(cycle) + 1.0
        edge = model.first_ring_edge_after(cycle - 2)
        if not any(low <= model.ring_time(e) <= high for e in (edge, edge + 1, edge + 2)):
            return cycle
        cycle += step


class Builder:
    def __init__(self, name, seed):
        self.name = case_name(name)
        self.rng = np.random.default_rng(seed)
        self.beats = []
        self.transfers = []
        self.controls = []
        self.notes = []
        self.moves = []
        self.cycle = 600
        self.last_end = None
        self.gapless = []
        self.staged = model.DEFAULT
        self.last_tuser = -10 ** 6
        self.transfer_free = 20
        self.last_pairs = False
        self.revision = model.BASE
        self.twin = True
        self.listed = None

    def note(self, text):
        self.notes.append(text)

    def move(self, text):
        """what a twin at another period moves against the 8.51 ns case, and why"""
        if not first_grade():
            self.moves.extend(textwrap.wrap(text, 100))

    def transfer(self, config, start):
        start = settle(start)
        self.transfers.append((start, model.encode(config)))
        return start

    def update_edge(self, start):
        return model.first_ring_edge_after(start) + model.RING_BITS

    def ring_control(self, edge, kind, argument=0):
        cycle = model.cycle_for_ring_edge(edge)
        assert model.first_ring_edge_after(cycle) == edge
        self.control(cycle, kind, argument)
        return cycle

    def stage(self, config, earliest=None):
        """transfer config so that it applies from the returned cycle on"""
        earliest = self.cycle if earliest is None else earliest
        floor = max(self.transfer_free, self.last_tuser - model.TRANSFER_GUARD[0] + 1)
        start = max(earliest - model.TRANSFER_GUARD[1] - 12, floor)
        if settle(start, -1) >= floor:
            start = settle(start, -1)
        start = self.transfer(config, start)
        self.transfer_free = start + model.TRANSFER_EFFECT
        self.staged = config
        self.last_transfer = start
        return start + model.TRANSFER_GUARD[1] + 12

    def next_frame(self, config, image, start=None, **options):
        start = self.cycle if start is None else start
        if config != self.staged:
            start = max(start, self.stage(config, start))
        first, last = self.frame(config, image, start=start, **options)
        return first, last

    def control(self, cycle, kind, argument=0):
        self.controls.append((cycle, kind, argument))

    def frame(self, config, image, start=None, line_gap=0, gaps=None, edit=None, gapless=False):
        """beats of one frame; gaps maps (line, beat) to idle cycles before that beat"""
        cycle = self.cycle if start is None else start
        width, height = config.width, config.height
        beats = []
        for y in range(height):
            for i in range(width // 2):
                if gaps and (y, i) in gaps:
                    cycle += gaps[(y, i)]
                elif i == 0 and y > 0:
                    cycle += line_gap
                data = int(image[y, 2 * i]) | int(image[y, 2 * i + 1]) << 8
                beats.append([cycle, int(y == 0 and i == 0), int(i == width // 2 - 1), data])
                cycle += 1
        if edit:
            beats = edit(beats)
        self.beats.extend(beats)
        self.last_tuser = max([self.last_tuser] + [b[0] for b in beats if b[1]])
        first, last = min(b[0] for b in beats), max(b[0] for b in beats)
        if gapless:
            self.gapless.append((first, last))
        self.cycle = last + 1
        self.last_end = last
        return first, last

    def case(self, end=None):
        beats = sorted(tuple(b) for b in self.beats)
        return model.Case(beats=beats, transfers=sorted(self.transfers), controls=sorted(self.controls), end=end or 0)

    def write(self, root, tail=3100):
        beats = sorted(tuple(b) for b in self.beats)
        cycles = [b[0] for b in beats]
        assert len(set(cycles)) == len(cycles), "two pixel beats in one cycle"
        probe = model.run(self.case(), self.revision)
        last = max([b[0] for b in probe.beats] + [c[0] for c in self.controls] + [self.cycle]) + tail
        ends = [c for c in self.controls if c[1] == 6]
        if not ends:
            last = max([b[0] for b in probe.beats] + [c[0] + 800 for c in self.controls] + [self.cycle + tail]) + 20
            self.control(last, 6, 0)
        else:
            last = ends[0][0]
        result = model.run(self.case(end=last), self.revision)
        if not self.last_pairs:
            assert not any(frame.last_pair_updates for frame in result.frames), "a case depends on the last-pair timing"
        folder = os.path.join(root, self.name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        os.makedirs(folder)
        with open(os.path.join(folder, "pixels.hex"), "w") as out:
            for cycle, tuser, tlast, data in beats:
                out.write(f"{cycle << 24 | tuser << 17 | tlast << 16 | data:012x}\n")
            out.write("f" * 12 + "\n")
        with open(os.path.join(folder, "ring.hex"), "w") as out:
            for start, image in sorted(self.transfers):
                out.write(f"{start << 768 | image:0200x}\n")
            out.write("f" * 200 + "\n")
        with open(os.path.join(folder, "control.hex"), "w") as out:
            for cycle, kind, argument in sorted(self.controls):
                out.write(f"{cycle << 40 | kind << 32 | argument:016x}\n")
            out.write("f" * 16 + "\n")
        with open(os.path.join(folder, "expect.hex"), "w") as out:
            for cycle, tlast, data in result.beats:
                out.write(f"{cycle << 68 | tlast << 64 | data:025x}\n")
            out.write("f" * 25 + "\n")
        with open(os.path.join(folder, "status.hex"), "w") as out:
            for value in result.status:
                out.write(f"{value:016x}\n")
            out.write("f" * 16 + "\n")
        with open(os.path.join(folder, "info.txt"), "w") as out:
            out.write(describe(self, result, last))
        return result, last


def describe(builder, result, last):
    lines = [f"case {builder.name}", "", "Generated by tests/gen_cases.py from model/ltl_model.py; do not edit.", ""]
    if not first_grade() and not builder.twin:
        lines += textwrap.wrap(f"Case of the {model.CLK_PERIOD_NS:.2f} ns core clock period only, with the ring clock "
                               f"at {model.RING_PERIOD_NS:.0f} ns. It has no 8.51 ns counterpart.", 100) + [""]
    elif not first_grade():
        lines += textwrap.wrap(
            f"Twin of case {builder.name.rsplit('_', 1)[0]} at a core clock period of {model.CLK_PERIOD_NS:.2f} ns "
            f"against 8.51 ns, with the ring clock at {model.RING_PERIOD_NS:.0f} ns. A transfer commits by "
            f"{model.TRANSFER_EFFECT} cycles after its start, and no frame may start {model.TRANSFER_GUARD[0]} to "
            f"{model.TRANSFER_GUARD[1]} cycles after it (3,700, 3,550 and 3,750 at 8.51 ns). Frames that wait for a "
            f"transfer therefore start later, and every other event keeps its distance in cycles to its frame, or in "
            f"ring edges to its transfer, unless it is named below.", 100) + [""]
        if builder.moves:
            lines += builder.moves + [""]
    lines += builder.notes
    lines += ["", f"simulation ends at cycle {last}, {len(builder.beats)} pixel beats, "
              f"{len(result.beats)} result beats, {len(result.status)} status captures", ""]
    lines.append("frame  start    end      causes    records passes finish drops header")
    for frame in result.frames if builder.listed is None else filter(builder.listed, result.frames):
        causes = ",".join(str(c) for c in sorted(frame.causes)) or "-"
        fit = frame.fit
        finish = fit.stop - frame.end if fit and fit.stop else 0
        sent = "sent" if frame.sent else ("not sent" if frame.queued else "no launch")
        full = "full" if frame.full else "header only"
        lines.append(f"{frame.number:5d}  {frame.start:7d}  {frame.end:7d}  {causes:9s} {len(frame.records):7d} "
                     f"{fit.passes if fit else 0:6d} {finish:6d} {frame.dropped_runs:5d} {sent}, {full}")
    return "\n".join(lines) + "\n"


# templates

def worst_case_rows():
    top = RowPlan(origin=(16, 5), direction=(1, 0), tip_offset=261.5, count=64, lead_length=11)
    bottom = RowPlan(origin=(1055, 11), direction=(-1, 0), tip_offset=261.5, count=64, lead_length=12)
    right = RowPlan(origin=(1072, 5), direction=(1, 0), tip_offset=261.5, count=64, lead_length=11)
    early = RowPlan(origin=(163, 3), direction=(-1, 0), tip_offset=73.5, count=16, lead_length=4)
    return top, bottom, right, early


def worst_case_template(outlier):
    top, bottom, right, early = worst_case_rows()
    centre = (800, 8)
    rows = [top.row(centre, 4, 14, (16, 536)), bottom.row(centre, 11, 14, (536, 1052)),
            right.row(centre, 4, 14, (1072, 1590)), early.row(centre, 3, 4, (24, 156))]
    return template(1600, 16, rows, outlier=outlier)


def worst_case_image(displacement, seed):
    leads = []
    for index, plan in enumerate(worst_case_rows()):
        leads += plan.leads(displacement=displacement.get(index, {}))
    return render(1600, 16, leads, np.random.default_rng(seed))


def frame_records(config, image, revision=model.BASE):
    probe = Builder("probe", 0)
    probe.transfer(config, 20)
    probe.frame(config, image, start=20 + model.TRANSFER_GUARD[1] + 30)
    return model.run(probe.case(), revision).frames[0]


def four_pass_pattern(make_config, make_image, seed, rows=(0, 1, 2), revision=model.BASE, moves=(2, 2, 1, -2)):
    """search lead displacements and a threshold that make the fit run four passes"""
    import random
    chooser = random.Random(seed)
    nominal = frame_records(make_config(32), make_image({}, seed), revision).records
    candidates = [a for a in sorted(nominal) if (a >> 6) in rows and 1 <= (a & 63) <= 62]
    for trial in range(5000):
        pattern = {}
        records = dict(nominal)
        chooser.shuffle(candidates)
        target = chooser.randint(4, 20)
        for address in candidates:
            if len(pattern) >= target:
                break
            if any(neighbour in pattern for neighbour in (address - 1, address + 1)):
                continue
            pattern[address] = chooser.choice(list(moves))
            centre2, width, peak = records[address]
            records[address] = (centre2 + pattern[address], width, peak)
        outlier = chooser.randint(4, 15)
        fit = model.run_fit(records, make_config(outlier), 0, 10 ** 6)
        if fit.passes != 4:
            continue
        displacement = {}
        for address, pixels in pattern.items():
            displacement.setdefault(address >> 6, {})[address & 63] = pixels
        config = make_config(outlier)
        frame = frame_records(config, make_image(displacement, seed), revision)
        check = model.run_fit(frame.records, config, 0, 10 ** 6)
        if check.passes == 4 and len(frame.records) == len(nominal):
            return config, displacement
    raise RuntimeError("no four-pass pattern found")


def single_row_template(count=64, pitch=8.0, height=16, rows_extra=(), outlier=32, passes=4, low_window=4):
    plan = RowPlan(origin=(32, 5), direction=(1, 0), tip_offset=9.5 + (count - 1) * 4.0 + 8, count=count,
                   lead_length=6)
    row = plan.row((288, 8), low_window, 5, (24, 560))
    return plan, template(576, height, [row] + list(rows_extra), outlier=outlier, passes=passes)


def two_row_template(width=576, height=24, top_count=64, bottom_count=32):
    top = RowPlan(origin=(32, 5), direction=(1, 0), tip_offset=9.5 + (top_count - 1) * 4.0 + 8,
                  count=top_count, lead_length=6)
    bottom = RowPlan(origin=(width - 33, height - 6), direction=(-1, 0),
                     tip_offset=9.5 + (bottom_count - 1) * 4.0 + 8, count=bottom_count, lead_length=6)
    centre = (width / 2, height / 2)
    rows = [top.row(centre, 4, 5, (24, width - 16)), bottom.row(centre, height - 6, height - 5, (16, width - 24))]
    return (top, bottom), template(width, height, rows)


def side_template():
    """a vertical row (every pair of a gradient row in one bin) and a tilted row"""
    width, height = 128, 64
    side = RowPlan(origin=(40, 2), direction=(0, 1), tip_offset=9.5 + 3 * 8, count=7, lead_length=28)
    slope = unit((8, 1))
    tilted = RowPlan(origin=(52, 6), direction=slope, tip_offset=9.5 + 4.5 * 8, count=8, lead_length=30)
    centre = (64, 32)
    rows = [side.row(centre, 1, 62, (36, 42)), tilted.row(centre, 5, 22, (50, 124))]
    return (side, tilted), template(width, height, rows, high=1200, low=700)


def write_workload():
    builder = Builder("workload", 11)
    config_a_plan, config_a = single_row_template()
    planes_b, config_b = two_row_template()
    worst, worst_shift = four_pass_pattern(worst_case_template, worst_case_image, 5)
    builder.note("Gapless frames, beats every cycle and frames back to back, with three templates. Each template")
    builder.note("is transferred during the frame before its first use, so every frame uses its own template.")
    builder.note("The 1,600 x 16 frames are the worst case: rows 0 to 2 hold 64 leads each and close at the")
    builder.note("frame end, row 3 closes 524 cycles earlier, and displaced leads make the fit run four passes")
    builder.note(f"(outlier threshold {worst.outlier}, displaced leads {worst_shift}).")
    config_tight = replace(config_a, outlier=12, high=1400)
    sequence = [(config_a, lambda: render(576, 16, config_a_plan.leads(), builder.rng)),
                (config_tight, lambda: render(576, 16, config_a_plan.leads(displacement={7: 2, 40: -2}), builder.rng)),
                (config_b, lambda: render(576, 24, planes_b[0].leads() + planes_b[1].leads(), builder.rng)),
                (config_b, lambda: render(576, 24, planes_b[0].leads(skip=(3,)) + planes_b[1].leads(), builder.rng)),
                (worst, lambda: worst_case_image(worst_shift, 5)),
                (worst, lambda: worst_case_image(worst_shift, 6))]
    builder.cycle = builder.stage(config_a, 600)
    for config, image in sequence:
        builder.next_frame(config, image(), gapless=True)
    builder.control(builder.last_end + model.LAUNCH_DELAY + 400, 3)
    builder.note("A status capture after the last packet checks the counters.")
    return builder


def write_leads():
    builder = Builder("leads", 12)
    plan, config = row_template(128, 12)
    builder.note("Lead index cases on a 128 x 16 frame with one 12-lead row (k0 = 11): lead 5 split by a notch")
    builder.note("into two runs with the same k (the second is dropped), and stray edges at k = -1 and k = 12")
    builder.note("(both dropped).")
    split = plan.lead_along(5)
    extra = [(split - 3.0, 2.0), (split + 3.0, 2.0), (plan.lead_along(-1), 4.0), (plan.lead_along(12), 4.0)]
    image = render(128, 16, plan.leads(skip=(5,), extra=extra), builder.rng)
    builder.next_frame(config, image)

    builder.note("An empty frame with the same template: no record, so pass 1 has no solution (cause 7).")
    builder.next_frame(config, render(128, 16, [], builder.rng), start=builder.cycle + 3400)

    planes, config = side_template()
    builder.note("A 128 x 64 frame with a vertical row, where every pair of a gradient row falls in one bin and")
    builder.note("consecutive beats update one profile word, and a row tilted by atan(1/8).")
    image = render(128, 64, planes[0].leads() + planes[1].leads(), builder.rng)
    builder.next_frame(config, image, start=builder.cycle + 3400)

    top = RowPlan(origin=(8, 4), direction=(1, 0), tip_offset=9.5 + 5.5 * 8, count=12, lead_length=20)
    bottom = RowPlan(origin=(119, 75), direction=(-1, 0), tip_offset=9.5 + 5.5 * 8, count=12, lead_length=20)
    centre = (64, 40)
    rows = [top.row(centre, 3, 4, (8, 120)), bottom.row(centre, 75, 76, (8, 120))]
    config = template(128, 80, rows)
    builder.note("A two-row parallel package (128 x 80, rows facing each other): dy is not observable.")
    image = render(128, 80, top.leads() + bottom.leads(), builder.rng)
    builder.next_frame(config, image, start=builder.cycle + 3400)

    plan, config = single_row_template(count=64)
    builder.note("A centred 64-lead package with a pitch of 8.04 pixels against a nominal 8: the fitted")
    builder.note("offset stays near zero and the pitch unknown moves.")
    image = render(576, 16, plan.leads(pitch=8.04), builder.rng)
    builder.next_frame(config, image, start=builder.cycle + 3400)

    plan, config = border_template()
    builder.note("A 128 x 64 frame with a vertical row whose window ends at the line's last pair (x = 126), and")
    builder.note("leads that run into the right border: the gradient of column 127 is zero, so the tips alone")
    builder.note("make the runs. The pass limit field is 0, which counts as one pass.")
    builder.last_pairs = True
    image = render(128, 64, plan.leads(), builder.rng)
    builder.next_frame(config, image, start=builder.cycle + 3400)

    config = drops_template()
    builder.note("A 1,040 x 16 frame of bars two pixels wide and two apart, seen by four identical rows with a")
    builder.note("lead count of 0: every run is dropped, and the frame's count saturates at 1,023.")
    first, last = builder.next_frame(config, bars_image(config.width, builder.rng), start=builder.cycle + 3400)
    frame = model.run(builder.case()).frames[-1]
    assert frame.dropped_runs > 1023, frame.dropped_runs
    builder.control(builder.last_end + model.LAUNCH_DELAY + 400, 3)
    return builder


def border_template():
    plan = RowPlan(origin=(100, 58), direction=(0, -1), tip_offset=9.5 + 2.5 * 8, count=6, lead_length=40)
    row = plan.row((64, 32), 2, 60, (96, 126))
    return plan, template(128, 64, [row], passes=0)


def drops_template(width=1040):
    row = Row(x_min=2, x_max=width - 4, lead_count=0, y_min=4, y_max=5, k0=0, cos=ONE, sin=0,
              origin_x=0, origin_y=5, a=0, h=0)
    return template(width, 16, [row] * 4)


def bars_image(width, rng):
    image = np.full((16, width), float(DARK))
    columns = np.arange(width) % 4 < 2
    image[5:, columns] = BRIGHT
    image += rng.integers(-NOISE, NOISE + 1, size=image.shape)
    return np.clip(np.rint(image), 0, 255).astype(np.int64)


def wide_template(outlier, passes=7):
    plan = RowPlan(origin=(32, 5), direction=(1, 0), tip_offset=17.5, count=64, pitch=18.75, k0=0, lead_length=6)
    row = plan.row((640, 8), 4, 5, (24, 1256))
    return plan, template(1280, 16, [row], pitch_bins=18.75 / 2, outlier=outlier, passes=passes)


def mixed_rows():
    top = RowPlan(origin=(8, 5), direction=(1, 0), tip_offset=9.5 + 5.5 * 8, count=12, lead_length=8)
    bottom = RowPlan(origin=(250, 58), direction=(-1, 0), tip_offset=9.5 + 7.5 * 8, count=16, lead_length=8)
    tilted = RowPlan(origin=(140, 12), direction=unit((8, 1)), tip_offset=9.5 + 3.5 * 8, count=8, lead_length=20)
    return top, bottom, tilted


def mixed_template(outlier, passes=2):
    top, bottom, tilted = mixed_rows()
    centre = (128, 32)
    rows = [top.row(centre, 4, 5, (4, 120)), Row(), bottom.row(centre, 58, 59, (128, 250)),
            tilted.row(centre, 11, 24, (136, 250))]
    return template(256, 64, rows, outlier=outlier, passes=passes)


def mixed_image(displacement, rng):
    leads = []
    for index, plan in zip((0, 2, 3), mixed_rows()):
        leads += plan.leads(displacement=displacement.get(index, {}))
    return render(256, 64, leads, rng)


def write_fit():
    builder = Builder("fit", 21)
    builder.note("Fit cases. A 1,280 x 16 frame with one 64-lead row whose centre lead is lead 0, at a pitch of")
    builder.note("18.75 pixels, so the lead columns and products of the outer leads are near their largest, and")
    builder.note("lead 20 is moved by 3 pixels so that a second pass is solved without it. The pass limit field")
    builder.note("is 7, which counts as 4.")
    plan, wide = wide_template(8)
    image = render(1280, 16, plan.leads(displacement={20: 3.0}), builder.rng)
    builder.cycle = builder.stage(wide, 600)
    builder.next_frame(wide, image)
    frame = model.run(builder.case()).frames[-1]
    assert frame.fit.passes >= 2 and {60, 61, 62, 63} <= frame.fit.inliers, frame.fit

    builder.note("A 256 x 64 frame with three rows: a top row of 12 leads, a bottom row of 16 leads facing it")
    builder.note("with two leads moved by 2 pixels, and row 3 tilted by atan(1/8) (cos = 16,257). The pass limit")
    builder.note("is 2, the two moved leads are outliers of the second pass, and the frame uses the first")
    builder.note("back-end slot, since every earlier frame has released its own.")
    displacement = {2: {3: 2.0, 9: 2.0}}
    mixed = mixed_template(12)
    builder.next_frame(mixed, mixed_image(displacement, builder.rng), start=builder.last_end + 6000)
    frame = model.run(builder.case()).frames[-1]
    outliers = [address for address in frame.records if address >> 6 == 2 and address not in frame.fit.inliers]
    assert frame.fit.passes == 2 and 3 * 64 in frame.records, frame.fit
    assert len(outliers) == 2 and 2 * 64 + 14 in frame.fit.inliers, frame.fit
    builder.note("The same template once more, on an image without moved leads.")
    builder.next_frame(mixed, mixed_image({}, builder.rng), start=builder.last_end + 6000)

    builder.note("A 576 x 16 frame of 18 bars crossing line 8, seen by four rows on that line whose directions are")
    builder.note("nearly parallel or opposite (cos near -16,450 or 16,525, sin near 32,767 or -32,768), so that")
    builder.note("the bars' sides make the runs and the system is nearly singular. A product of the back")
    builder.note("substitution exceeds 2^47 and saturates, which changes unknowns 0 and 1.")
    saturation = saturation_template()
    builder.next_frame(saturation, saturation_image(builder.rng), start=builder.last_end + 6000)
    frame = model.run(builder.case()).frames[-1]
    wrapped = wrapped_fit(frame.records, saturation)
    assert frame.fit.passes == 1 and wrapped.u != frame.fit.u, (frame.fit, wrapped)
    builder.control(builder.last_end + model.LAUNCH_DELAY + 400, 3)
    return builder


def saturation_template():
    """four rows on line 8 whose directions are nearly parallel or opposite, so the 4 x 4 system is nearly singular"""
    line = 8
    rows = [(-16443, 32763, -2047, 122, 15753, 567), (-16487, 32736, 1113, 23, 7130, 575),
            (16525, -32768, -296, 20, 4579, 3), (-16396, 32767, 467, 127, 3265, 575)]
    rows = tuple(Row(x_min=2, x_max=572, lead_count=64, y_min=line, y_max=line, k0=k0, cos=cos, sin=sin,
                     origin_x=origin, origin_y=line, a=a, h=h) for cos, sin, h, k0, a, origin in rows)
    return Config(width=576, height=16, pass_limit=1, high=1500, low=1000, pitch=64, outlier=32, pitch_inverse=3837,
                  rows=rows)


def saturation_image(rng):
    image = np.full((16, 576), float(DARK))
    for x in (11, 63, 79, 133, 187, 197, 205, 231, 243, 269, 299, 316, 337, 363, 475, 501, 541, 565):
        image[3:13, x:x + 4] = BRIGHT
    image += rng.integers(-NOISE, NOISE + 1, size=image.shape)
    return np.clip(np.rint(image), 0, 255).astype(np.int64)


def wrapped_fit(records, config):
    """the fit with products that wrap at 48 bits instead of saturating"""
    saturating = model.mul
    model.mul = lambda f, v: model.signed((f * v) >> 16, 48)
    try:
        return model.run_fit(records, config, 0, 10 ** 6)
    finally:
        model.mul = saturating


def write_queue():
    builder = Builder("queue", 22)
    plan, small = small_template()
    last_row = replace(small, rows=(Row(), Row(), Row(), small.rows[0]))
    image = lambda: small_image(plan, builder.rng)  # noqa: E731
    builder.note("Launch queue, back-end slots and status counters, on 64 x 16 frames whose one row is row 3.")
    builder.note("Frame 1 is followed at once by frame 2 (tag 2), whose row 3 updates meet the profile that")
    builder.note("frame 1 still holds: they are dropped, with cause 4 on row 3 alone.")
    builder.cycle = builder.stage(last_row, 600)
    builder.next_frame(last_row, image())
    builder.next_frame(last_row, image(), start=builder.last_end + 4000)
    builder.next_frame(last_row, image())
    frame = model.run(builder.case()).frames[-1]
    assert frame.number == 2 and 4 in frame.causes, frame.causes
    builder.note("Frame 3 is normal.")
    builder.next_frame(last_row, image(), start=builder.last_end + 9000)

    builder.note("Frames of one beat, each cut by the next s_axis_tuser: H and G take both back-end slots, N1 to")
    builder.note("N5 get none, and H's launch frees its slot while N5 is open. W then starts with that slot and")
    builder.note("ends one cycle later, when six launches are waiting, so its end gets no packet and W frees")
    builder.note("the slot at its tracking end (W is frame 11, tag 3). Two normal frames close together then show")
    builder.note("both slots free.")
    first = builder.last_end + 9000
    starts = [first, first + 1] + [first + 101 + index for index in range(5)]
    for cycle in starts:
        builder.beats.append([cycle, 1, 0, 0x1414])
    cut = first + 1 + model.LAUNCH_DELAY + 8
    builder.beats.append([cut, 1, 0, 0x1414])
    builder.last_tuser = cut
    builder.frame(last_row, image(), start=cut + 1)
    frames = model.run(builder.case()).frames
    window = frames[-2]
    assert window.start == cut and window.slot and not window.queued and window.number % 8 == 3, window
    builder.next_frame(last_row, image(), start=builder.last_end + 9000)
    builder.next_frame(last_row, image(), start=builder.last_end + 100)
    frames = model.run(builder.case()).frames
    assert frames[-1].slot and frames[-2].slot

    count = 140
    builder.note(f"{count} frames of one beat, 470 cycles apart, each cut by the next, and a last normal frame:")
    builder.note("the invalid-frame count in the status passes 128.")
    first = builder.last_end + 9000
    for index in range(count):
        builder.beats.append([first + 470 * index, 1, 0, 0x1414])
    builder.last_tuser = first + 470 * (count - 1)
    builder.frame(last_row, image(), start=first + 470 * count)
    builder.control(builder.last_end + model.LAUNCH_DELAY + 400, 3)
    result = model.run(builder.case())
    assert (result.snapshots[-1][1] >> 40) & 0xFF >= 128
    return builder


def drop_timing_template(width=232):
    plan, config = row_template(width, 6)
    drop = Row(x_min=2, x_max=width - 4, lead_count=0, y_min=13, y_max=14, k0=0, cos=ONE, sin=0,
               origin_x=0, origin_y=14, a=0, h=0)
    return plan, replace(config, rows=(config.rows[0], drop, drop, drop))


def bottom_bars(image, rng, first_line=14):
    bars = image.copy()
    columns = np.arange(image.shape[1]) % 4 < 2
    noise = rng.integers(-NOISE, NOISE + 1, size=(image.shape[0] - first_line, int(columns.sum())))
    bars[first_line:, columns] = BRIGHT + noise
    return bars


def write_drop_timing():
    builder = Builder("drop_timing", 23)
    plan, config = drop_timing_template()
    width = config.width
    image = lambda: render(width, 16, plan.leads(), builder.rng)  # noqa: E731
    builder.note(f"Counts of dropped runs at a launch that falls inside a walk, on {width} x 16 frames. Row 0 holds")
    builder.note("six leads, and rows 1 to 3 take lines 13 and 14 with a lead count of 0, so every run they find")
    builder.note("is dropped.")
    builder.note("Frame 0 is normal and finds no run in rows 1 to 3.")
    builder.cycle = builder.stage(config, 600)
    builder.next_frame(config, image())

    builder.note("Frame 1 follows at once with bars two pixels wide and two apart on its last two lines, one")
    builder.note("run every second bin in rows 1 to 3. It waits for the packet end of frame 0 before tracking,")
    builder.note("and its launch falls early in the walk of row 3 (cause 5, with cause 2). The header counts")
    builder.note("the runs of rows 1 and 2 only, and so does the status snapshot taken at that launch.")
    builder.next_frame(config, bottom_bars(image(), builder.rng))
    result = model.run(builder.case())
    frame = result.frames[-1]
    assert frame.causes == {2, 5}, frame.causes
    walks = [(start, row, walk_end, dropped)
             for (start, row), (walk_end, dropped) in zip(frame.walk_starts, frame.walks)]
    straddling = [walk for walk in walks if walk[0] < frame.launch < walk[2] and walk[3] > 0]
    assert len(straddling) == 1, (frame.launch, walks)
    start, row, walk_end, dropped = straddling[0]
    assert config.leads(row) == 0
    reached = 2 * (frame.launch - start)
    ends = [last for first, last, peak in model.find_runs(frame.profiles[row], config.high, config.low)]
    assert len(ends) == dropped
    assert sum(1 for end in ends if end < reached - 32) >= 8 and sum(1 for end in ends if end > reached + 32) >= 8, \
        (reached, ends)
    counted = sum(d for end, d in frame.walks if end <= frame.launch)
    assert 0 < counted < frame.dropped_runs and (frame.header >> 28) & 0x3FF == counted
    offset = frame.launch - start
    builder.note(f"Its launch at cycle {frame.launch} comes {offset} cycles after the walk of row {row} starts, near")
    builder.note(f"bin {reached} at two bins a clock, while the {dropped} runs of that row end in bins {ends[0]} to "
                 f"{ends[-1]}.")

    builder.note("A status capture follows that launch, before the next one.")
    capture = settle(frame.launch + 400)
    builder.control(capture, 3)
    builder.note("A last normal frame starts after everything has drained, and a capture after its launch shows")
    builder.note("the totals.")
    builder.next_frame(config, image(), start=max(walk_end, capture + 400))
    builder.control(builder.last_end + model.LAUNCH_DELAY + 400, 3)

    result = model.run(builder.case())
    frames = result.frames
    assert [sorted(f.causes) for f in frames] == [[], [2, 5], []], [f.causes for f in frames]
    assert frames[0].full and frames[2].full and frames[1].sent
    launch, value, _ = [s for s in result.snapshots if s[0] <= capture][-1]
    assert launch == frame.launch
    assert (value >> 24) & 0xFF == counted
    assert (result.snapshots[-1][1] >> 24) & 0xFF == sum(f.dropped_runs for f in frames) < 255

    builder.note("Once everything has drained, frame 3 repeats the bars of frame 1 and its walks and fit end well")
    builder.note("before its launch. Eight one-beat frames then start a few hundred cycles before that launch, so")
    builder.note("the last of them, frame 11, takes the tag of frame 3 while frame 3 waits for its launch. The")
    builder.note("header of frame 3 must still count its dropped runs and its fit beat must still give its finish")
    builder.note("cycle.")
    builder.next_frame(config, bottom_bars(image(), builder.rng), start=builder.last_end + 2 * model.LAUNCH_DELAY)
    pending = model.run(builder.case()).frames[-1]
    burst = pending.launch - 200
    for index in range(8):
        builder.beats.append([burst + index, 1, 0, 0x1414])
    builder.last_tuser = burst + 7
    builder.note("A normal frame 12 starts later and cuts frame 11, and a capture after its launch shows the totals.")
    builder.next_frame(config, image(), start=burst + 6000)
    builder.control(settle(builder.last_end + model.LAUNCH_DELAY + 400), 3)

    frames = model.run(builder.case()).frames
    assert len(frames) == 13
    pending, reuse = frames[3], frames[11]
    assert pending.number % 8 == reuse.number % 8 and pending.causes == set()
    assert max(end for end, dropped in pending.walks) < reuse.start and 0 < pending.fit.stop < reuse.start
    assert reuse.start < pending.launch, (reuse.start, pending.launch)
    assert (pending.header >> 28) & 0x3FF == pending.dropped_runs > 0
    assert pending.fit.stop - pending.end > 0
    builder.note(f"Frame 3 ends its last walk at cycle {max(end for end, dropped in pending.walks)}, stops its fit "
                 f"at cycle {pending.fit.stop} and launches at cycle {pending.launch}, with {pending.dropped_runs} "
                 f"dropped runs.")
    builder.note(f"Frame 11 starts at cycle {reuse.start}.")
    return builder


def row_template(width, count, outlier=32):
    plan = RowPlan(origin=(8, 5), direction=(1, 0), tip_offset=9.5 + (count - 1) * 4.0, count=count, lead_length=6)
    return plan, template(width, 16, [plan.row((width / 2, 8), 4, 5, (4, width - 8))], outlier=outlier)


def small_template(count=6, high=1500, low=1000, outlier=32, passes=4):
    plan = RowPlan(origin=(4, 5), direction=(1, 0), tip_offset=9.5 + (count - 1) * 4.0, count=count, lead_length=6)
    return plan, template(64, 16, [plan.row((32, 8), 4, 5, (8, 58))], high=high, low=low, outlier=outlier,
                          passes=passes)


def small_image(plan, rng, **options):
    return render(64, 16, plan.leads(**options), rng)


def narrow_rows():
    left = RowPlan(origin=(8, 5), direction=(1, 0), tip_offset=9.5 + 4 * 8, count=9, lead_length=11)
    middle = RowPlan(origin=(167, 11), direction=(-1, 0), tip_offset=9.5 + 4 * 8, count=9, lead_length=12)
    right = RowPlan(origin=(168, 5), direction=(1, 0), tip_offset=9.5 + 4.5 * 8, count=10, lead_length=11)
    early = RowPlan(origin=(91, 3), direction=(-1, 0), tip_offset=41.5, count=8, lead_length=4)
    return left, middle, right, early


def narrow_template(outlier, early_high=13):
    left, middle, right, early = narrow_rows()
    centre = (128, 8)
    rows = [left.row(centre, 4, 14, (8, 86)), middle.row(centre, 11, 14, (88, 166)),
            right.row(centre, 4, 14, (168, 250)), early.row(centre, 3, early_high, (20, 80))]
    return template(256, 16, rows, outlier=outlier)


def narrow_image(displacement, seed):
    leads = []
    for index, plan in enumerate(narrow_rows()):
        leads += plan.leads(displacement=displacement.get(index, {}))
    return render(256, 16, leads, np.random.default_rng(seed))


def last_walk(builder, frame_index, row):
    frame = model.run(builder.case()).frames[frame_index]
    return dict((r, s) for s, r in frame.walk_starts)[row], frame


def write_sequencing():
    builder = Builder("sequencing", 16)
    plan, small = small_template()
    builder.note("Smallest frames (64 x 16) ending exactly 3,300 cycles apart (rule 1 met, DR-3), then one")
    builder.note("ending 3,299 cycles after its predecessor (cause 2).")
    builder.cycle = builder.stage(small, 600)
    first, end = builder.next_frame(small, small_image(plan, builder.rng))
    for spacing in (3300, 3300, 3299):
        builder.next_frame(small, small_image(plan, builder.rng), start=end + spacing - 511)
        end = builder.last_end

    narrow, shift = four_pass_pattern(narrow_template, narrow_image, 21)
    builder.note("A 256 x 16 template with rows 0 to 2 closing at the frame end and row 3 closing earlier,")
    builder.note(f"with displaced leads that make the fit run four passes (threshold {narrow.outlier}, {shift}).")
    builder.note("Row 3 closes 520 and 519 cycles before the last pixel (rule 2 at its limit and one past it,")
    builder.note("the same outcome), 211 cycles before (the fourth pass ends exactly at 2,799) and 210 cycles")
    builder.note("before (the fit is stopped by the launch, cause 6), and one line before the end (DR-2, cause 6).")
    seed = 21
    for distance in (520, 519, 211, 210, 108):
        gap = distance - 108
        start = max(builder.cycle, builder.last_end + 4000 - 2047 - gap)
        builder.next_frame(narrow, narrow_image(shift, seed), start=start, gaps={(15, 0): gap} if gap else None)
    frames = len(model.run(builder.case()).frames)

    builder.note("The next frame's first update of row 2 lands one cycle before the previous frame's row 2")
    builder.note("profile is clear again (cause 4), then a frame whose first row 2 update lands exactly in")
    builder.note("that cycle (taken), then a frame whose first update of any row is 1,900 cycles after the")
    builder.note("previous frame's end (rule 3 met).")
    for late in (-1, 0):
        walk, previous = last_walk(builder, frames - 1, 2)
        clear = walk + model.PROFILE_CLEAR_AFTER_START
        start = previous.end + 400
        beat = start + 5 * 128 + 85
        gap = clear + late - model.UPDATE_DELAY - beat
        assert gap > 0
        builder.next_frame(narrow, narrow_image(shift, seed), start=start, gaps={(5, 85): gap, (15, 0): 412})
        frames += 1
    start = builder.last_end + 1900 - (4 * 128 + 11 + model.UPDATE_DELAY)
    builder.next_frame(narrow, narrow_image(shift, seed), start=start, gaps={(15, 0): 412})
    builder.control(builder.last_end + model.LAUNCH_DELAY + 400, 3)
    return builder


def write_template():
    builder = Builder("template", 17)
    builder.note("Gapless 576 x 16 frames, each with its own template, transferred during the frame before")
    builder.note("(DR-4). The tips sit on the last lines, so the last beats of a frame decide its result, and")
    builder.note("the templates differ in origin, centre position, lead count, thresholds and pass limit.")
    plans = []
    configs = []
    for index in range(5):
        shift = 4 * (index % 2)
        plan = RowPlan(origin=(32 - shift, 14), direction=(1, 0), tip_offset=9.5 + 31.5 * 8 + shift, count=64,
                       lead_length=4)
        row = plan.row((288, 8), 13, 14, (24, 560))
        row = replace(row, lead_count=(64, 60, 64, 62, 64)[index])
        config = template(576, 16, [row], high=(1500, 1400, 1600, 1500, 1450)[index],
                          low=(1000, 900, 1100, 1000, 950)[index], outlier=(32, 8, 20, 6, 12)[index],
                          passes=(4, 2, 3, 1, 4)[index])
        plans.append(plan)
        configs.append(config)
    base = RowPlan(origin=(32, 14), direction=(1, 0), tip_offset=9.5 + 31.5 * 8, count=64, lead_length=4)
    images = [render(576, 16, base.leads(displacement={5 + 7 * j: (2, -2, 1)[j % 3] for j in range(index + 1)}),
                     builder.rng) for index in range(5)]
    builder.cycle = builder.stage(configs[0], 600)
    starts = []
    for index in range(5):
        first, last = builder.next_frame(configs[index], images[index], gapless=True)
        starts.append(builder.last_transfer)
    update = builder.update_edge(starts[2])
    builder.ring_control(update + 1, 4)
    builder.note("The transfer for frame 2 gets a second ring_update one ring edge after the first, inside the")
    builder.note("open handshake: it is ignored and counted (status [7:4]).")
    same = builder.stage(configs[4], builder.cycle + 4000)
    update = builder.update_edge(builder.last_transfer)
    builder.ring_control(update + 3, 5)
    builder.note("A later transfer of the same template gets a ring_shift three ring edges after its update,")
    builder.note("inside the hold window: counted (status [3:0]), and the template is the same either way.")
    builder.next_frame(configs[4], images[0], start=same)
    builder.control(builder.last_end + model.LAUNCH_DELAY + 400, 3)
    builder.note("Two status captures, one between packets and one at the end.")
    probe = model.run(builder.case())
    launches = [frame.launch for frame in probe.frames]
    busy = [(start, start + model.TRANSFER_EFFECT) for start, _ in builder.transfers]
    for cycle in range(starts[1], builder.last_transfer):
        if any(low - 400 <= cycle <= high for low, high in busy):
            continue
        if any(launch - 400 <= cycle <= launch + model.SNAPSHOT_GUARD for launch in launches):
            continue
        if cycle > launches[0] + 400:
            capture = settle(cycle + 20)
            builder.control(capture, 3)
            break
    else:
        raise RuntimeError("no room for a capture between the transfers")
    if capture > starts[4]:
        builder.move(f"The transfers of the gapless frames leave no room for a status capture between them, so the "
                     f"capture between packets is taken after the last of them, at cycle {capture}.")
    return builder


def write_protocol():
    builder = Builder("protocol", 15)
    plan, config = row_template(128, 12)
    leads = plan.leads()
    width = 64
    builder.note("Protocol errors on a 128 x 16 template with one row of 12 leads, frames at least 3,300")
    builder.note("cycles apart unless they are cut. A beat before any frame is ignored.")
    builder.beats.append([700, 0, 1, 0x1414])
    builder.cycle = builder.stage(config, 800)

    def image():
        return render(128, 16, leads, builder.rng)

    builder.next_frame(config, image())
    builder.beats.append([builder.cycle + 5, 0, 0, 0x1414])
    builder.note("Frame 0 is normal, and a beat after its end without s_axis_tuser is ignored.")

    def short_line(beats):
        kept = []
        for position, beat in enumerate(beats):
            line, index = divmod(position, width)
            if line == 9 and index > 20:
                continue
            if line == 9 and index == 20:
                beat[2] = 1
            kept.append(beat)
        return kept
    builder.note("Frame 1 has line 9 ended by s_axis_tlast at beat 20 (short line, cause 0).")
    builder.next_frame(config, image(), start=builder.last_end + 3300 - 1023, edit=short_line)

    def long_line(beats):
        for position, beat in enumerate(beats):
            line, index = divmod(position, width)
            if line == 8 and index == width - 1:
                beat[2] = 0
                last = beat[0]
        extra = [[last + 1 + j, 0, int(j == 4), 0x1414] for j in range(5)]
        return beats + extra
    builder.note("Frame 2 has line 8 without s_axis_tlast on its last beat, followed by five extra beats up to")
    builder.note("an s_axis_tlast, which are ignored (long line, cause 0).")
    builder.next_frame(config, image(), start=builder.last_end + 3300 - 1023, gaps={(9, 0): 8}, edit=long_line)

    def single_beat_line(beats):
        kept = [beat for position, beat in enumerate(beats) if position == 0 or position >= width]
        kept[0][2] = 1
        return kept
    builder.note("Frame 3 starts with s_axis_tuser and s_axis_tlast on one beat, so its line 0 is one beat")
    builder.note("long (cause 0).")
    builder.next_frame(config, image(), start=builder.last_end + 3300 - 1023, edit=single_beat_line)

    builder.note("Frame 4 is cut at line 10 beat 30 by the s_axis_tuser of frame 5 (cause 1), and frame 5")
    builder.note("proceeds normally, with 160 idle cycles between lines.")
    cut = 10 * width + 30
    builder.next_frame(config, image(), start=builder.last_end + 3400 - cut, edit=lambda beats: beats[:cut])
    builder.next_frame(config, image(), line_gap=160)

    builder.note("Frame 6 stops after line 7 and is cut 1,500 cycles later by the start of frame 7 (cause 1).")
    builder.next_frame(config, image(), start=builder.last_end + 3400 - 2012, edit=lambda beats: beats[:8 * width])
    builder.next_frame(config, image(), start=builder.cycle + 1500, line_gap=160)
    builder.control(builder.last_end + model.LAUNCH_DELAY + 400, 3)
    return builder


def write_late():
    builder = Builder("late", 19)

    def late_template(outlier):
        config = narrow_template(outlier)
        rows = list(config.rows)
        rows[3] = replace(rows[3], y_max=14)
        return replace(config, rows=tuple(rows))
    config, shift = four_pass_pattern(late_template, narrow_image, 7)
    builder.note("DR-10: a 256 x 16 frame with all four rows closing at the frame end. The fit would need")
    builder.note(f"four passes (threshold {config.outlier}, {shift}), so the launch stops it after three,")
    builder.note("with cause 6 and the third pass's inlier flags.")
    builder.cycle = builder.stage(config, 600)
    builder.next_frame(config, narrow_image(shift, 7))

    plan, small = small_template()
    builder.note("Seven gapless 64 x 16 frames back to back: six answers pending at once, frames without a")
    builder.note("back-end slot (cause 3), rule 1 broken (cause 2) and launches that fall while a full")
    builder.note("packet is on the port (not sent, status [8]).")
    start = builder.stage(small, builder.last_end + 3400)
    for index in range(7):
        builder.next_frame(small, small_image(plan, builder.rng), start=start if index == 0 else None, gapless=True)

    builder.note("A normal 64 x 16 frame followed by eight frames of one beat each (each cut by the next")
    builder.note("s_axis_tuser) and a full frame: the launch queue overflows, and the last frames get no packet.")
    builder.next_frame(small, small_image(plan, builder.rng), start=builder.last_end + 6500)
    base = builder.cycle
    for index in range(7):
        builder.beats.append([base + index, 1, 0, 0x1414])
    builder.next_frame(small, small_image(plan, builder.rng), start=base + 7)

    narrow = narrow_template(32, early_high=12)
    bottom_rows = tuple(replace(row, y_min=14, y_max=14) for row in narrow.rows)
    bottom = replace(narrow, rows=bottom_rows)
    builder.note("A 256 x 16 frame followed at once by one whose four rows only take the last lines, so no")
    builder.note("update meets a held profile. The second frame waits for the first packet's end before")
    builder.note("tracking, and its four walks are not finished at its launch (cause 5, with cause 2).")
    target = builder.last_end + 3400
    first = builder.stage(narrow, target + 2059 - model.TRANSFER_EFFECT)
    ahead = builder.last_transfer
    second = builder.stage(bottom, target + 2048)
    assert second - 2048 >= first
    builder.move(f"The two templates of the frames that follow each other at once are transferred "
                 f"{builder.last_transfer - ahead} cycles apart instead of 3,700, since a transfer takes longer, so the "
                 f"first starts {second - 2048 - ahead} cycles before its frame instead of 5,414.")
    builder.frame(narrow, narrow_image({}, 3), start=second - 2048)
    builder.frame(bottom, narrow_image({}, 4), start=second)
    builder.note("A last 64 x 16 frame after everything has drained is answered normally.")
    builder.next_frame(small, small_image(plan, builder.rng), start=builder.last_end + 9000)
    builder.control(builder.last_end + model.LAUNCH_DELAY + 400, 3)
    return builder


def default_image(rng):
    return render(64, 16, [], rng)


def minimum_moved(builder, what):
    shortest = model.core_reset_minimum()
    if shortest != 3:
        builder.move(f"{what} {shortest} cycles instead of 3, the minimum at {model.CLK_PERIOD_NS:.2f} ns. With the "
                     f"two edges of the reset synchronizer, {shortest} cycles hold the status request low for at least "
                     f"{(shortest + 2) * model.CLK_PERIOD_NS:.1f} ns, more than a ring period and 2 ns, where "
                     f"{shortest - 1} would give {(shortest + 1) * model.CLK_PERIOD_NS:.1f} ns.")


def write_reset_core():
    builder = Builder("reset_core", 13)
    plan, config = small_template()
    image = lambda: small_image(plan, builder.rng)  # noqa: E731
    shortest = model.core_reset_minimum()
    builder.note(f"Frame 0 is normal. A core reset of {shortest} cycles in the middle of frame 1 drops that frame.")
    minimum_moved(builder, "Both short core resets last")
    builder.cycle = builder.stage(config, 600)
    builder.next_frame(config, image())
    first, last = builder.next_frame(config, image(), start=builder.last_end + model.LAUNCH_DELAY + 400)
    reset = first + 300
    builder.control(reset, 1, shortest)
    builder.beats = [beat for beat in builder.beats if beat[0] < reset or beat[0] >= reset + shortest]
    ready = reset + shortest + model.READY_CYCLE - 1
    builder.note("The configuration is back to its defaults after the reset. A beat with s_axis_tuser one")
    builder.note(f"cycle before the block is ready (cycle {ready - 1}) is ignored, and a 64 x 16 frame starts")
    builder.note(f"exactly in the first cycle that is accepted ({ready}); its frame number restarts at 0.")
    builder.beats = [beat for beat in builder.beats if beat[0] < ready - 1]
    builder.beats.append([ready - 1, 1, 0, 0x1414])
    builder.staged = model.DEFAULT
    builder.last_tuser = ready
    builder.frame(model.DEFAULT, default_image(builder.rng), start=ready)
    launch = builder.last_end + model.LAUNCH_DELAY

    builder.note("The template is transferred again, and a core reset of 80 cycles covers the transfer's")
    builder.note("ring_update: the ring refuses the update, so the frame that starts in the first accepted cycle")
    builder.note("after the reset (a beat one cycle earlier is ignored) keeps the default configuration.")
    # the reset starts at the same time after the transfer's start at every period, about 40 cycles before the update
    ahead = model.ring_cycles(3570, -1)
    start = settle(max(launch + 20 - ahead, builder.transfer_free, builder.last_tuser - model.TRANSFER_GUARD[0] + 1))
    start = builder.transfer(config, start)
    builder.transfer_free = start + model.TRANSFER_EFFECT
    reset = start + ahead
    builder.control(reset, 1, 80)
    update = model.cycle_of_ring_edge(builder.update_edge(start))
    assert reset < update < reset + 80, (reset, update)
    builder.move(f"The core reset of 80 cycles that covers the ring_update starts {ahead} cycles after the transfer's "
                 f"start instead of 3,570, the same time, because the update edge comes {update - start} cycles after "
                 f"the start instead of about 3,612.")
    ready = reset + 80 + model.READY_CYCLE - 1
    builder.beats.append([ready - 1, 1, 0, 0x1414])
    builder.last_tuser = ready
    builder.staged = model.DEFAULT
    builder.frame(model.DEFAULT, default_image(builder.rng), start=ready)

    builder.note("The template is transferred once more, after the reset, and the next frame uses it.")
    builder.next_frame(config, image(), start=builder.last_end + model.FRAME_SPACING)
    launch = builder.last_end + model.LAUNCH_DELAY

    builder.note(f"A core reset of {shortest} cycles in the middle of that frame's packet cuts it without "
                 "m_axis_tlast, and")
    builder.note("cuts the crossing of the status snapshot taken at its launch. A status capture after the reset")
    builder.note("and before the next frame start shows the core fields cleared.")
    reset = launch + 9
    builder.control(reset, 1, shortest)
    ready = reset + shortest + model.READY_CYCLE - 1
    capture = settle(reset + shortest + model.SNAPSHOT_GUARD + 50)
    assert capture < ready
    builder.control(capture, 3)
    builder.note("A last 64 x 16 frame with the default configuration starts in the first accepted cycle.")
    builder.frame(model.DEFAULT, default_image(builder.rng), start=ready)
    builder.control(builder.last_end + model.LAUNCH_DELAY + 400, 3)
    return builder


def write_scan_mode():
    builder = Builder("scan_mode", 21)
    config = narrow_template(32)
    builder.note("scan_mode is raised with scan_en low while only u_records is in use, so every SRAM is disabled")
    builder.note("and a record read returns the macro's last output. Two 256 x 16 frames with four rows use the")
    builder.note("records at addresses 0 to 8, 64 to 72, 128 to 137 and 192 to 199.")
    builder.cycle = builder.stage(config, 600)
    builder.next_frame(config, narrow_image({}, 3))
    frame = model.run(builder.case()).frames[-1]
    first_read = frame.launch + model.RECORD_READ_LEAD
    assert 8 in frame.records and 196 in frame.records and 199 in frame.records
    builder.note("In the first packet scan_mode is high while addresses 9 to 69 are read, so records 64 to 69")
    builder.note("carry the fields of record 8.")
    builder.control(first_read + 9, 7, 61)
    quiet = frame.launch + model.PACKET_CYCLES + 200
    builder.note("It is high again for 400 cycles while the block is idle, which changes nothing.")
    builder.control(quiet, 7, 400)
    builder.next_frame(config, narrow_image({}, 4), start=max(quiet + 600, frame.end + model.FRAME_SPACING))
    frame = model.run(builder.case()).frames[-1]
    first_read = frame.launch + model.RECORD_READ_LEAD
    builder.note("In the second packet it rises at the read of address 197 and stays high past the packet end,")
    builder.note("so records 197 to 199 carry the fields of record 196. A status capture follows.")
    builder.control(first_read + 197, 7, 70)
    builder.control(settle(frame.launch + model.PACKET_CYCLES + 400), 3)
    return builder


def write_reset_ring():
    builder = Builder("reset_ring", 14)
    plan, first = small_template()
    other_plan, other = small_template(count=6, high=1800, low=1200, passes=1)
    other = replace(other, rows=(replace(other.rows[0], lead_count=4),) + other.rows[1:])
    builder.note("Template A (six leads) is staged, and every later transfer is cut by a ring reset of three")
    builder.note("ring cycles that starts at a different ring edge relative to the edge U that takes")
    builder.note("ring_update. A 64 x 16 frame after each transfer shows which template is staged.")
    builder.note("U-2 and U-1: the update is never taken, the transfer carries template B and nothing changes.")
    builder.note("U to U+3: the outcome depends on the synchronizers, so the transfer carries template A.")
    builder.note("U+4: the handshake has committed, template B becomes staged. U+6: template A again.")
    builder.cycle = builder.stage(first, 600)
    builder.next_frame(first, small_image(plan, builder.rng))
    staged = first
    for offset, config in ((-2, other), (-1, other), (0, first), (1, first), (2, first), (3, first),
                           (4, other), (6, first)):
        start = settle(max(builder.transfer_free, builder.last_tuser - model.TRANSFER_GUARD[0] + 1))
        builder.transfer(config, start)
        builder.transfer_free = start + model.TRANSFER_EFFECT
        builder.ring_control(builder.update_edge(start) + offset, 2, 3)
        if offset >= 4:
            staged = config
        tuser = start + model.TRANSFER_GUARD[1] + 12
        image = small_image(plan if staged is first else other_plan, builder.rng)
        builder.frame(staged, image, start=tuser)
    builder.note("U again, for an update edge with a clk edge less than 1 ns after it: the core sees the")
    builder.note("request for one cycle, copies the ring and drops the copy at its check (template A stays).")
    start = settle(max(builder.transfer_free, builder.last_tuser - model.TRANSFER_GUARD[0] + 1))
    while not request_glimpsed(builder.update_edge(start)):
        start = settle(start + 1)
    builder.transfer(first, start)
    builder.transfer_free = start + model.TRANSFER_EFFECT
    builder.ring_control(builder.update_edge(start), 2, 3)
    builder.frame(staged, small_image(plan if staged is first else other_plan, builder.rng),
                  start=start + model.TRANSFER_GUARD[1] + 12)
    builder.staged = staged
    builder.note("A last transfer of template A gets an extra ring_update one edge after U (ignored, counted),")
    builder.note("a capture shows the count, a ring reset alone in the middle of a frame clears the ring")
    builder.note("counters without touching the results, and a second capture shows the cleared count.")
    start = settle(max(builder.transfer_free, builder.last_tuser - model.TRANSFER_GUARD[0] + 1))
    builder.transfer(first, start)
    builder.transfer_free = start + model.TRANSFER_EFFECT
    builder.ring_control(builder.update_edge(start) + 1, 4)
    tuser = start + model.TRANSFER_GUARD[1] + 12
    builder.frame(first, small_image(plan, builder.rng), start=tuser)
    capture = builder.last_end + model.LAUNCH_DELAY + 400
    builder.control(settle(capture), 3)
    first_beat, last = builder.frame(first, small_image(plan, builder.rng), start=capture + 600)
    builder.ring_control(model.first_ring_edge_after(first_beat + 200), 2, 3)
    builder.control(settle(builder.last_end + model.LAUNCH_DELAY + 400), 3)
    return builder


def request_glimpsed(edge):
    ring = model.ring_time(edge)
    cycle = math.ceil(ring / model.CLK_PERIOD_NS + 0.5)
    return model.clk_time(cycle) - ring <= 0.8


def write_reset_random():
    builder = Builder("reset_random", 18)
    plan, config = small_template()
    shortest = model.core_reset_minimum()
    builder.note("Both resets start held from a random state (the testbench randomizes every flop and memory).")
    builder.note(f"Two 64 x 16 frames follow, then both resets at their minimum length ({shortest} clk and 3 ring_clk")
    builder.note("cycles) together in the middle of a frame, which is dropped.")
    minimum_moved(builder, "The core reset lasts")
    builder.cycle = builder.stage(config, 600)
    builder.next_frame(config, small_image(plan, builder.rng))
    builder.next_frame(config, small_image(plan, builder.rng), start=builder.last_end + 3300 - 511)
    first, last = builder.next_frame(config, small_image(plan, builder.rng),
                                     start=builder.last_end + model.LAUNCH_DELAY + 400)
    reset = settle(first + 200)
    builder.control(reset, 1, shortest)
    builder.control(reset, 2, 3)
    builder.beats = [beat for beat in builder.beats if beat[0] < reset]
    ready = reset + shortest + model.READY_CYCLE - 1
    builder.note("After the resets a default 64 x 16 frame starts in the first accepted cycle, the template")
    builder.note("is transferred again, and two more frames use it.")
    builder.staged = model.DEFAULT
    builder.last_tuser = ready
    builder.frame(model.DEFAULT, default_image(builder.rng), start=ready)
    # the transfer waits until the ring is out of reset
    builder.transfer_free = max(builder.transfer_free, reset + model.ring_cycles(100, 1))
    start = builder.last_end + 3300
    builder.next_frame(config, small_image(plan, builder.rng), start=start)
    if builder.last_end - 511 > start:
        builder.move(f"The transfer after the resets would begin while the ring is still in reset, so it starts at "
                     f"cycle {builder.last_transfer}, {builder.last_transfer - reset} cycles after them, and the frame "
                     f"that first uses it starts {builder.last_end - 511 - start} cycles later than 3,300 cycles after "
                     f"the frame before.")
    builder.next_frame(config, small_image(plan, builder.rng), start=builder.last_end + 3300)
    builder.control(builder.last_end + model.LAUNCH_DELAY + 400, 3)
    return builder


# status crossing as the RTL times it
# the request rises at the clk edge after the launch's, the ring takes the snapshot at its third edge after that and
# raises the acknowledge, and the core drops the request at its third edge after the take
DRIVE_DELAY_NS = 1.0


def status_take_edge(launch):
    return model.first_ring_edge_after(launch + 1) + 2


def request_drop_edge(take):
    return model.cycle_of_ring_edge(take) + 2


def reset_fall(cycle):
    """the testbench drives a cycle's inputs 1 ns after the clk edge before it"""
    return model.clk_time(cycle - 1) + DRIVE_DELAY_NS


def request_low(cycle, length):
    """a core reset clears the request at once, and the core raises it again two edges after the port is released"""
    return reset_fall(cycle), model.clk_time(cycle + length + 2)


def ring_edges_between(low, high):
    edge = int((low - model.RING_FIRST_EDGE_NS) // model.RING_PERIOD_NS) + 1
    edges = []
    while model.ring_time(edge) < high:
        if model.ring_time(edge) > low:
            edges.append(edge)
        edge += 1
    return edges


def reset_after_take(launch):
    """first cycle whose reset falls after the take edge of the launch's snapshot, and by how much"""
    take = status_take_edge(launch)
    cycle = model.cycle_of_ring_edge(take) - 1
    while reset_fall(cycle) <= model.ring_time(take):
        cycle += 1
    return cycle, reset_fall(cycle) - model.ring_time(take)


def write_reset_status():
    builder = Builder("reset_status", 25)
    builder.twin = False
    plan, config = small_template()
    shortest = model.core_reset_minimum()
    builder.cycle = builder.stage(config, 600)

    # the frame starts at the clk phase against the ring edges that puts the fall of rst_n closest after the take edge
    phases = [(reset_after_take(builder.cycle + offset + 511 + model.LAUNCH_DELAY)[1], offset) for offset in range(400)]
    offset = min(phases)[1]
    builder.frame(config, small_image(plan, builder.rng), start=builder.cycle + offset)
    frame = model.run(builder.case()).frames[-1]
    launch = frame.launch
    take = status_take_edge(launch)
    reset, after = reset_after_take(launch)
    low, high = request_low(reset, shortest)
    assert reset <= request_drop_edge(take), (reset, take)
    assert ring_edges_between(low, high) == [take + 1]
    builder.control(reset, 1, shortest)
    release = reset + shortest

    # the ring drops the acknowledge two edges after it sees the request low, and the core drops a request at its
    # third edge after the acknowledge has reached it
    drop = release + 4
    assert model.ring_time(take + 3) > model.clk_time(release + 3)
    assert ring_edges_between(high, model.clk_time(drop)) == []
    capture = settle(release + model.SNAPSHOT_GUARD)
    builder.control(capture, 3)

    finish = frame.fit.stop - frame.end
    text = (f"A 64 x 16 frame with six leads starts at cycle {builder.last_end - 511} and launches at cycle {launch}, "
            f"and its status snapshot (one frame ended, passes {frame.fit.passes}, finish {finish}) starts to cross. "
            f"The core raises the request at clk edge {launch + 1} ({model.clk_time(launch + 1):.1f} ns), and ring "
            f"edge {take} ({model.ring_time(take):.1f} ns) takes the snapshot and raises the acknowledge. A core "
            f"reset of {shortest} cycles, the minimum at {model.CLK_PERIOD_NS:.2f} ns, starts at cycle {reset}, "
            f"before the core has seen the acknowledge. rst_n falls {after:.1f} ns after that ring edge, the phase "
            f"that leaves the ring's synchronizer the least time to see the request low. The request is low from "
            f"{low:.1f} to {high:.1f} ns ({high - low:.1f} ns), and ring edge {take + 1} "
            f"({model.ring_time(take + 1):.1f} ns) is the only one to see it low, "
            f"{high - model.ring_time(take + 1):.1f} ns before the core raises it again for the cleared status. That "
            f"request meets the acknowledge of the cut crossing, which falls only at ring edge {take + 3} "
            f"({model.ring_time(take + 3):.1f} ns), so the core drops it at clk edge {drop} "
            f"({model.clk_time(drop):.1f} ns) before any ring edge has seen it, and the cleared status crosses with "
            f"the request that follows. The reset also cuts the frame's packet without m_axis_tlast. A status capture "
            f"at cycle {capture}, {capture - release} cycles after the reset ends and with no launch since, shows the "
            f"core fields cleared.")
    builder.notes.extend(textwrap.wrap(text, 100))
    return builder


# J-lead shoulders
# summed down a window's columns, the gradient leaves only the window's two top lines against its two bottom lines, so
# with the last lines dark each row sees just the bars that cross the top of its own window, and the rows share columns

JLEAD_PITCH_BINS = 12
JLEAD_FIRST_BIN = 8
JLEAD_BANDS = {3: (0, 2, 2, 3), 0: (5, 7, 6, 14), 1: (8, 10, 9, 14), 2: (11, 12, 12, 14)}

# shoulders as bins after the lead's first bin, with the lead two bins wide
SHOULDERS = {
    "none": (),
    "close": ((3, 3),),
    "quarter": ((3, 4),),
    "beyond": ((4, 4),),
    "far": ((4, 5),),
    "double": ((3, 3), (5, 5)),
}


def jlead_feature(origin_x, row, first, last):
    top, bottom, low, high = JLEAD_BANDS[row]
    along = first + last - 0.5
    return Lead((origin_x - along, bottom), (-1, 0), width=2.0 * (last - first + 1), length=bottom - top + 1)


def jlead_row(row, origin_x, count, k_offset=0):
    top, bottom, low, high = JLEAD_BANDS[row]
    centre2 = 2 * JLEAD_FIRST_BIN + 1 + JLEAD_PITCH_BINS * (count - 1)
    return Row(x_min=4, x_max=origin_x, lead_count=count + k_offset, y_min=low, y_max=high,
               k0=count - 1 + 2 * k_offset, cos=-ONE, sin=0, origin_x=origin_x, origin_y=bottom, a=8 * centre2 - 1,
               h=round((bottom - 8) / 2))


def jlead_leads(origin_x, row, kinds, displacement=None):
    """lead k is kinds[k]; crossing moves the lead 4 bins on, stray moves it 4 bins back behind a stray edge"""
    displacement = displacement or {}
    leads = []
    for k, kind in enumerate(kinds):
        first = JLEAD_FIRST_BIN + JLEAD_PITCH_BINS * k + displacement.get(k, 0) // 2
        if kind == "crossing":
            first += 4
            kind = "close"
        elif kind == "stray":
            first -= 4
            leads.append(jlead_feature(origin_x, row, first - 2, first - 2))
            kind = "none"
        leads.append(jlead_feature(origin_x, row, first, first + 1))
        for begin, end in SHOULDERS[kind]:
            leads.append(jlead_feature(origin_x, row, first + begin, first + end))
    return leads


SHOULDER_ROWS = {
    0: ["none", "close", "quarter", "beyond", "double", "none", "crossing", "none", "far", "close", "quarter", "none"],
    1: ["quarter", "close", "double", "far", "beyond", "none", "close", "crossing", "none", "quarter", "close", "none"],
    2: ["stray", "beyond", "close", "quarter", "none", "double", "far", "close", "crossing", "beyond", "quarter",
        "close"],
    3: ["close", "quarter", "none", "double", "beyond", "close", "far", "none", "quarter", "close", "beyond",
        "crossing"],
}


# a shoulder frame outlasts a transfer, so that the template of the next frame can be sent during it
def shoulder_width():
    return 32 * -(-model.TRANSFER_EFFECT // 256)


def shoulder_template(control):
    width = shoulder_width()
    rows = [jlead_row(row, width - 12, 12, k_offset=11 if row == 1 else 0) for row in range(4)]
    config = template(width, 16, rows, pitch_bins=JLEAD_PITCH_BINS)
    return replace(config, control=control)


def shoulder_image(rng):
    width = shoulder_width()
    leads = []
    for row, kinds in SHOULDER_ROWS.items():
        leads += jlead_leads(width - 12, row, kinds)
    return render(width, 16, leads, rng)


def jlead_worst_kinds(row):
    cycle = ["close", "none", "quarter", "close", "double", "beyond"]
    return [cycle[(k + 2 * row) % len(cycle)] for k in range(64)]


JLEAD_WORST_WIDTH = 1600


def jlead_worst_template(outlier):
    rows = [jlead_row(row, JLEAD_WORST_WIDTH - 12, 64) for row in range(3)]
    config = template(JLEAD_WORST_WIDTH, 16, rows, pitch_bins=JLEAD_PITCH_BINS, outlier=outlier)
    return replace(config, control=model.JLEAD_FILTER)


def jlead_worst_image(displacement, seed):
    leads = []
    for row in range(3):
        leads += jlead_leads(JLEAD_WORST_WIDTH - 12, row, jlead_worst_kinds(row), displacement.get(row, {}))
    return render(JLEAD_WORST_WIDTH, 16, leads, np.random.default_rng(seed))


def close_runs(frame):
    """runs within half a pitch of the last record, counted by row"""
    counts = {}
    for walk in frame.row_walks:
        row = counts.setdefault(walk.row, [0, 0, 0])
        for run in walk.runs:
            if run.outcome == "filtered":
                row[0] += 1
            elif run.distance == model.QUARTER_PITCH:
                row[1] += 1
            elif run.distance is not None and model.QUARTER_PITCH < run.distance < 2 * model.QUARTER_PITCH:
                row[2] += 1
    return counts


# edge cases of the filter, each on a template of its own
# the last bin of a row lies on the line's first two pixels and takes only half of its bar's gradient, so the
# thresholds of the 2048-pixel frame are lowered to keep it above the high one

FILTER_WIDTH = 2048
FILTER_PITCH_BINS = 17
FILTER_HIGH = 950
FILTER_LOW = 850
GUARD_WIDTH = 1072
GUARD_HEIGHT = 8
GUARD_PITCH_BINS = 4


def filter_row(row, origin_x, count, k0, a):
    top, bottom, low, high = JLEAD_BANDS[row]
    # the line's last pair is left out, so that no run depends on the last-pair timing
    return Row(x_min=0, x_max=origin_x - 2, lead_count=count, y_min=low, y_max=high, k0=k0, cos=-ONE, sin=0,
               origin_x=origin_x, origin_y=bottom, a=a, h=round((bottom - 8) / 2))


def filter_template():
    origin_x = FILTER_WIDTH - 2
    rows = [filter_row(0, origin_x, 64, 0, 64), filter_row(1, origin_x, 64, 0, 0),
            filter_row(2, origin_x, 64, 126, 200), filter_row(3, origin_x, 64, 0, 80)]
    config = template(FILTER_WIDTH, 16, rows, pitch_bins=FILTER_PITCH_BINS, high=FILTER_HIGH, low=FILTER_LOW)
    return replace(config, control=model.JLEAD_FILTER)


def filter_image(rng):
    origin_x = FILTER_WIDTH - 2
    bars = [(0, b, b) for b in range(1, 1024, 2)] + [(3, b, b) for b in range(2, 1023, 2)]
    bars += [(1, 8, 9), (1, 12, 13), (2, 20, 21), (2, 24, 24), (2, 30, 31)]
    leads = [jlead_feature(origin_x, row, first, last) for row, first, last in bars]
    return render(FILTER_WIDTH, 16, leads, rng)


def guard_template():
    origin_x = GUARD_WIDTH - 2
    rows = [Row(), Row(), Row(), filter_row(3, origin_x, 4, 0, 160)]
    config = template(GUARD_WIDTH, GUARD_HEIGHT, rows, pitch_bins=GUARD_PITCH_BINS)
    return replace(config, control=model.JLEAD_FILTER)


def guard_image(rng):
    leads = [jlead_feature(GUARD_WIDTH - 2, 3, first, first + 1) for first in (8, 12, 16, 20, 276, 532)]
    return render(GUARD_WIDTH, GUARD_HEIGHT, leads, rng)


def run_clock(run):
    """the walk's read of this word ends the run; 512 stands for the walk's end"""
    return (run.last + 1) // 2


def outcomes(walk):
    return [(run.first, run.last, run.position, run.lead, run.outcome) for run in walk.runs]


def shortened(frame, head, tail):
    walks = []
    for walk in frame.row_walks:
        runs = walk.runs if len(walk.runs) <= head + tail else walk.runs[:head] + walk.runs[-tail:]
        walks.append(replace(walk, runs=runs))
    return model.walk_table(replace(frame, row_walks=walks))


def write_jlead():
    builder = Builder("jlead", 24)
    builder.revision = model.JLEAD
    low = shoulder_template(0)
    high = shoulder_template(model.JLEAD_FILTER)
    worst, displacement = four_pass_pattern(jlead_worst_template, jlead_worst_image, 9, revision=model.JLEAD,
                                            moves=(2, -2, 4, -4))
    filtering = filter_template()
    guarded = guard_template()
    builder.note("J-lead edge filter, played on the J-lead revision. The template pitch is 12 bins (pitch inverse")
    builder.note("10,923), so one half bin of centre2 is 2.67/64 lead and a quarter pitch is 6 half bins. Every row")
    builder.note("runs with cos = -1. The first line of its window and the line above it cross only its own bars, and")
    builder.note("the window ends on the dark last lines, so each profile sees only its own row's bars. Leads are two")
    builder.note("bins wide, and a shoulder is a bar one or two bins wide that follows its lead by one or two empty")
    builder.note("bins: close 13/64 lead after it (filtered), quarter exactly 16/64 (kept, then a duplicate), beyond")
    builder.note("18/64 and far 21/64 (kept, then duplicates), and double, a close shoulder followed by one 24/64")
    builder.note("after the lead and 10/64 after the first shoulder (the filtered run is not the reference). A")
    builder.note("crossing lead is moved 4 bins on, so that its close shoulder falls in the next lead's range (on the")
    builder.note("last lead of row 3, beyond the lead count). Row 1 numbers its leads from 11, so its first run lies")
    builder.note("where row 0's last record was, and row 2 starts with a stray edge at k = -1 that is dropped by the")
    builder.note("range rule 13/64 before its first lead, which is moved 4 bins back.")
    builder.note("")
    builder.note("Six gapless frames, each template transferred during the frame before its use, so that every")
    builder.note("transfer commits while the frame before is still arriving and before its rows 0 to 2 are walked:")
    builder.note(f"frame 0 is a {shoulder_width()} x 16 shoulder frame with the enable low, frame 1 the same with it high, "
                 "frame 2")
    builder.note("the same with it low again, and frame 3 the worst case with it high: rows 0 to 2 hold 64 leads")
    builder.note("each and close at the frame end, five leads in six have shoulders, and displaced leads make the")
    builder.note(f"fit run four passes (outlier threshold {worst.outlier}, pixels by row and lead {displacement}).")
    builder.note("Frames 4 and 5, with the enable high, hold edge cases of the filter's arithmetic and of its check")
    builder.note("stage, described below.")

    builder.move(f"The shoulder frames are {shoulder_width()} pixels wide instead of 480, so that each lasts "
                 f"{8 * shoulder_width()} cycles, longer than the {model.TRANSFER_EFFECT} cycles of a transfer, and the "
                 "template of the next frame is still transferred during it. The bars keep their places from the right "
                 "edge of the frame, so every run keeps its position and outcome, and only the noise and the peaks "
                 "differ.")
    builder.cycle = builder.stage(low, 600)
    starts = []
    for config, image in ((low, shoulder_image(builder.rng)), (high, shoulder_image(builder.rng)),
                          (low, shoulder_image(builder.rng)), (worst, jlead_worst_image(displacement, 9)),
                          (filtering, filter_image(builder.rng)), (guarded, guard_image(builder.rng))):
        first, last = builder.next_frame(config, image, gapless=True)
        starts.append((first, last, builder.last_transfer))
    shoulder_end = starts[3][1]
    builder.control(shoulder_end + model.LAUNCH_DELAY + 400, 3)
    builder.control(builder.last_end + model.LAUNCH_DELAY + 400, 3)
    builder.note("A status capture after the packet of frame 3 checks the dropped-run count of the shoulder frames,")
    builder.note("which leaves out the filtered runs. A second one after the last packet finds the count saturated,")
    builder.note("so the headers of frames 4 and 5 check their own counts.")

    result = model.run(builder.case(), model.JLEAD)
    frames = result.frames
    assert len(frames) == 6 and all(not frame.causes and frame.full for frame in frames), \
        [frame.causes for frame in frames]
    assert all(later[0] == earlier[1] + 1 for earlier, later in zip(starts, starts[1:])), starts
    builder.note("")
    for index in range(1, 6):
        transfer = starts[index][2]
        commit = transfer + model.TRANSFER_EFFECT
        previous = frames[index - 1]
        later = [walk.start for walk in previous.row_walks if walk.start > commit]
        assert previous.start < commit < starts[index][0] and len(later) >= 3, (commit, previous.row_walks)
        builder.note(f"The transfer for frame {index} starts at cycle {transfer} and commits by cycle {commit}, inside")
        builder.note(f"frame {index - 1} (cycles {previous.start} to {previous.end}), whose walks of rows 0 to 2 start "
                     f"later, at {', '.join(str(start) for start in later)}.")
    for frame in frames:
        filtered = sum(run.outcome == "filtered" for walk in frame.row_walks for run in walk.runs)
        assert (filtered > 0) == (frame.config.jlead_filter() and frame.config != guarded), (frame.number, filtered)
    worst_frame = frames[3]
    assert worst_frame.fit.passes == 4 and len(worst_frame.records) == 192, worst_frame.fit
    assert 0 < worst_frame.fit.stop - worst_frame.end < model.LAUNCH_DELAY
    shoulder_drops = sum(frame.dropped_runs for frame in frames[:4])
    assert [(value >> 24) & 0xFF for value in result.status] == [shoulder_drops, 255], result.status
    for frame in frames[4:]:
        assert (frame.header >> 28) & 0x3FF == frame.dropped_runs < 1023, frame.dropped_runs

    builder.note("")
    builder.note("Runs within half a pitch of the row's last record, in the shoulder frames with the enable high:")
    builder.note("")
    builder.note("frame  row  filtered  kept at 16  kept at 17 to 31")
    totals = [0, 0, 0]
    for frame in frames[:4]:
        if not frame.config.jlead_filter():
            continue
        for row, values in sorted(close_runs(frame).items()):
            assert all(values), (frame.number, row, values)
            totals = [total + value for total, value in zip(totals, values)]
            builder.note(f"{frame.number:5d}  {row:3d}  {values[0]:8d}  {values[1]:10d}  {values[2]:16d}")
    builder.note(f"total       {totals[0]:8d}  {totals[1]:10d}  {totals[2]:16d}")

    # exact comparison, full-rate walks and the index guard
    walks = {walk.row: walk for walk in frames[4].row_walks}
    assert filtering.pitch == 272 and filtering.pitch_inverse == 7710
    close_pair = outcomes(walks[1])
    assert close_pair == [(8, 9, 63, 0, "record"), (12, 13, 79, 1, "filtered")], close_pair
    assert 4 * 4 < FILTER_PITCH_BINS and walks[1].runs[1].distance == model.QUARTER_PITCH
    assert walks[1].runs[1].gap < model.QUARTER_PITCH_SUM
    past_last = outcomes(walks[2])
    assert [(run[3], run[4]) for run in past_last] == [(63, "record"), (64, "filtered"), (64, "range")], past_last
    assert filtering.leads(2) == 64 and walks[2].runs[2].distance >= model.QUARTER_PITCH
    full_rate = {}
    for row in (0, 3):
        runs = walks[row].runs
        clocks = [run_clock(run) for run in runs]
        assert all(run.first == run.last for run in runs)
        assert all(later == earlier + 1 for earlier, later in zip(clocks, clocks[1:])), clocks
        pairs = sum(1 for earlier, later in zip(runs, runs[1:])
                    if (earlier.outcome == "filtered") != (later.outcome == "filtered"))
        counts = {kind: sum(run.outcome == kind for run in runs) for kind in ("record", "filtered", "duplicate")}
        assert sum(counts.values()) == len(runs) and pairs > 100, (counts, pairs)
        full_rate[row] = (len(runs), clocks[0], clocks[-1], counts, pairs)
    assert [run_clock(run) for run in walks[0].runs[-2:]] == [511, 512]
    assert [run.outcome for run in walks[0].runs[-2:]] == ["filtered", "duplicate"]
    assert run_clock(walks[3].runs[-1]) == 511 and walks[3].runs[-1].outcome == "filtered"
    edge_peak = walks[0].runs[-1].peak
    assert FILTER_HIGH <= edge_peak < 2 * FILTER_HIGH

    guard_walk = frames[5].row_walks[0]
    guard_runs = outcomes(guard_walk)
    assert [(run[3], run[4]) for run in guard_runs] == [(0, "record"), (1, "record"), (2, "record"), (3, "record"),
                                                      (67, "range"), (131, "range")], guard_runs
    last_position = guard_walk.runs[3].position
    short = (guard_walk.runs[4].position - last_position) % (1 << 12)
    wrapped = ((guard_walk.runs[5].position & ((1 << 13) - 1)) - last_position) % (1 << 13)
    assert short < model.QUARTER_PITCH and wrapped < model.QUARTER_PITCH
    assert frames[5].dropped_runs == 2

    p_record, p_close, p_far = (run[2] for run in past_last)
    rows_count, rows_first, _, rows_kinds, rows_pairs = full_rate[0]
    even_count, even_first, even_last, even_kinds, even_pairs = full_rate[3]
    paragraphs = [
        f"Frame 4 is {FILTER_WIDTH} x 16 on a template of pitch {FILTER_PITCH_BINS} bins ({filtering.pitch}, pitch "
        f"inverse {filtering.pitch_inverse:,}), so one half bin of centre2 is 1.88/64 lead and a quarter pitch is 4.25 "
        f"bins. Its thresholds are {FILTER_HIGH} and {FILTER_LOW}, because the last bin of a row lies on the line's "
        f"first two pixels, where the gradient is half as large (peak {edge_peak}).",
        f"Row 0 has a one-bin bar on every odd bin, so the reads of words {rows_first} to 511 each end one run and the "
        f"walk's end closes one more ({rows_count} runs: {rows_kinds['record']} records, {rows_kinds['filtered']} "
        f"filtered, {rows_kinds['duplicate']} duplicates). Row 3 has one on every even bin from bin 2, so the reads of "
        f"words {even_first} to {even_last} each end one run ({even_count} runs: {even_kinds['record']} records, "
        f"{even_kinds['filtered']} filtered, {even_kinds['duplicate']} duplicates). Runs lie 7.5/64 lead apart, so "
        f"the two runs after each record are filtered and the next ones are duplicates, and a filtered run and a kept "
        f"one follow each other in consecutive clocks {rows_pairs} times in row 0 and {even_pairs} times in row 3. In "
        f"row 0 the last read clock (bins 1022 and 1023) ends the run at bin 1021, which is filtered, and starts the "
        f"run at bin 1023, which the walk's end closes one clock later and which is counted as a duplicate. In row 3 "
        f"that clock ends the filtered run at bin 1022.",
        "Row 1 has a = 0, k0 = 0 and bars at bins 8 to 9 (centre2 17, P 63, k 0) and 12 to 13 (centre2 25, P 79). "
        "They are 4 bins apart, closer than the quarter pitch of 4.25 bins, and their lead sums differ by "
        f"{walks[1].runs[1].gap:,}, less than 2^19, so the second run is filtered although the floored positions "
        "differ by exactly 16.",
        f"Row 2 has k0 = 126 and a lead count of 64. Its record at bins 20 to 21 is lead 63 (P {p_record}), the run at "
        f"bin 24 has k = 64 and lies {p_close - p_record}/64 after it, so it is filtered and not counted, and the run "
        f"at bins 30 to 31, also k = 64 but {p_far - p_record}/64 after the record, is dropped by the range rule.",
        f"Frame 5 is {GUARD_WIDTH} x {GUARD_HEIGHT} on a template of pitch {GUARD_PITCH_BINS} bins ({guarded.pitch}, "
        f"pitch inverse {guarded.pitch_inverse:,}), with row 3 alone and a lead count of {guarded.leads(3)}. The "
        f"records of leads 0 to 3 are followed by runs at k = 67 and k = 131, both with the fraction of the last "
        f"record. Their differences to it are {short} in 12 bits for the first and {wrapped} in 13 bits, from k[6:0], "
        f"for the second, so only the 13th bit and the guard that k lies in 0 to 127 keep them from being filtered. "
        f"Both must be dropped by the range rule and counted.",
        f"The headers count {frames[4].dropped_runs} and {frames[5].dropped_runs} dropped runs for frames 4 and 5.",
    ]
    for paragraph in paragraphs:
        builder.note("")
        builder.notes.extend(textwrap.wrap(paragraph, 100))

    base = model.run(builder.case(), model.BASE)
    differing = sum(1 for ours, theirs in zip(result.beats, base.beats) if ours != theirs)
    status_differing = sum(1 for ours, theirs in zip(result.status, base.status) if ours != theirs)
    assert differing > 0 and status_differing > 0 and len(base.status) == len(result.status)
    builder.note("")
    builder.notes.extend(textwrap.wrap(f"On the base revision {len(base.beats)} result beats come instead of "
                                       f"{len(result.beats)}, {differing} of the first {len(result.beats)} differ, and "
                                       f"{status_differing} of the {len(result.status)} status words differ, so the "
                                       f"case fails there.", 100))
    builder.note("")
    builder.note("Row walks of frame 1:")
    builder.note("")
    builder.notes.extend(model.walk_table(frames[1]))
    builder.note("")
    builder.note("Row walks of frame 4, rows 0 and 3 cut to their first eight and last four runs:")
    builder.note("")
    builder.notes.extend(shortened(frames[4], 8, 4))
    builder.note("")
    builder.note("Row walk of frame 5:")
    builder.note("")
    builder.notes.extend(model.walk_table(frames[5]))
    return builder


WRITERS = ["workload", "reset_core", "reset_ring", "reset_random", "protocol", "sequencing", "template", "leads",
           "late", "fit", "queue", "drop_timing", "scan_mode", "jlead"]

# cases with no 8.51 ns case beside them
NEW_GRADE_WRITERS = ["reset_status"]


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES, help="folder that receives one folder a case")
    parser.add_argument("--period", type=float, default=model.CLK_PERIOD_NS, help="core clock period in ns")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    options = parser.parse_args(arguments)
    unknown = [name for name in options.names if name not in WRITERS + NEW_GRADE_WRITERS]
    if unknown:
        parser.error(f"no such case: {' '.join(unknown)}")
    model.set_period(options.period)
    if first_grade():
        unknown = [name for name in options.names if name in NEW_GRADE_WRITERS]
        if unknown:
            parser.error(f"no case at {model.FIRST_PERIOD_NS:.2f} ns: {' '.join(unknown)}")
    for name in options.names or WRITERS + ([] if first_grade() else NEW_GRADE_WRITERS):
        builder = globals()["write_" + name]()
        result, last = builder.write(options.out)
        folder = os.path.join(options.out, builder.name)
        size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
        print(f"{builder.name:17s} {last:7d} cycles {len(builder.beats):6d} beats {len(result.beats):5d} results "
              f"{len(result.status):2d} captures {size / 1024:7.1f} KiB")


if __name__ == "__main__":
    main(sys.argv[1:])

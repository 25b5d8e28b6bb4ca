#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = ["tech_lef", "cell_lef", "macro_lefs", "macros", "scan_twins", "utilization", "utilization_growth", "aspect",
            "aspect_tolerance", "utilization_tolerance", "pin_edge_halo", "records_halo", "west_pins", "east_pins",
            "north_pins", "scan_chains", "min_routing_layer", "max_routing_layer", "horizontal_pin_layer",
            "vertical_pin_layer", "scan_port_buffer"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def read_settings(path):
    script = f"source {path}\n" + "".join(f'puts "{name}\\t[join [set {name}] {{ }}]"\n' for name in SETTINGS)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = dict(line.split("\t", 1) for line in text.splitlines())
    return {name: value.split() if " " in value else value for name, value in values.items()}


def read_lef(paths):
    sizes, pins = {}, {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^SITE\s+(\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes["site " + name] = (float(width), float(height))
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
            sizes[name] = (float(width), float(height))
            for pin, pin_body in re.findall(r"PIN (\S+)\n(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                boxes = [tuple(map(float, box)) for box in re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin_body)]
                pins[name, pin] = (direction.group(1) if direction else "INOUT", "USE SIGNAL" in pin_body, boxes)
    return sizes, pins


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    return found.group(1) if found else ""


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M)
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.search(r"- (\S+) (\S+)(?:.*?\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+))?", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            place = (float(x) / scale, float(y) / scale, orient) if status else None
            components[unescape(name)] = (master, place)
    pins, inputs = {}, set()
    for entry in section(text, "PINS").split(";"):
        found = re.search(r"- (\S+) .*?LAYER (\S+) .*?(?:PLACED|FIXED) \( (\S+) (\S+) \)", entry, re.S)
        if found:
            name, layer, x, y = found.groups()
            pins[unescape(name)] = (layer, float(x) / scale, float(y) / scale)
            if "DIRECTION INPUT" in entry:
                inputs.add(unescape(name))
    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        found = re.search(r"- (\S+)(.*)", entry, re.S)
        if found:
            members = re.split(r"\s\+\s", found.group(2), maxsplit=1)[0]
            nets[unescape(found.group(1))] = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", members)]
    special_layers = set(re.findall(r"(?:ROUTED|NEW|LAYER) (\w+)", section(text, "SPECIALNETS")))
    return {"die": die, "rows": rows, "scale": scale, "components": components, "pins": pins, "inputs": inputs, "nets": nets,
            "special_layers": special_layers | {layer for layer, _, _ in pins.values()}}


class Report:
    def __init__(self):
        self.failed = []

    def item(self, check, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {check}: {text}")
        if not ok:
            self.failed.append(check)


def box_of(master, place, sizes):
    width, height = sizes[master]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_of(design):
    boxes = []
    for site, x, y, across, along, step_x, step_y in design["rows"]:
        x, y = float(x) / design["scale"], float(y) / design["scale"]
        boxes.append((x, y, x + int(across) * float(step_x) / design["scale"], y + int(along) * design["row_height"]))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def utilization(design, sizes, macros):
    core = core_of(design)
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in design["components"].values()
               if master in sizes and not master.startswith(("sg13g2_fill", "sg13g2_decap")))
    return area / ((core[2] - core[0]) * (core[3] - core[1])), core


def expand(patterns, names):
    ordered = []
    for pattern in patterns:
        found = sorted((name for name in names if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        ordered += found
    return ordered


def check_outline(report, settings, start, placed, sizes, macros):
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["aspect"])
    report.item("aspect", abs(width / height - aspect) <= float(settings["aspect_tolerance"]) * aspect,
                f"die {width:.2f} x {height:.2f} um, aspect {width / height:.4f} against {aspect}")
    target = float(settings["utilization"])
    first, _ = utilization(start, sizes, macros)
    report.item("start_utilization", abs(first - target) <= float(settings["utilization_tolerance"]),
                f"{100 * first:.2f} % with scan flops and macros before placement, against {100 * target:.0f} %")
    last, _ = utilization(placed, sizes, macros)
    limit = target + float(settings["utilization_growth"])
    report.item("placed_utilization", target <= last <= limit, f"{100 * last:.2f} % placed, within {100 * target:.0f} to {100 * limit:.0f} %")


def check_macros(report, settings, placed, sizes, pins):
    core = core_of(placed)
    middle = (core[1] + core[3]) / 2
    found = {name: (master, place) for name, (master, place) in placed["components"].items() if master in settings["macros"]}
    counts = {master: sum(1 for entry, _ in found.values() if entry == master) for master in settings["macros"]}
    report.item("macro_count", list(counts.values()) == [4, 4, 1], f"{counts}")
    rows = {"north": [], "south": []}
    for name, (master, place) in sorted(found.items()):
        if place is None:
            report.item("macro_placed", False, f"{name} is not placed")
            continue
        box = box_of(master, place, sizes)
        signal = [rect for (cell, _), (_, is_signal, rects) in pins.items() if cell == master and is_signal for rect in rects]
        low_edge = max(rect[3] for rect in signal) < sizes[master][1] / 2
        pins_down = low_edge == (place[2] in ("N", "FN"))
        pin_y = box[1] if pins_down else box[3]
        if master == settings["macros"][2]:
            ok = place[2] == "N" and core[1] < box[1] and box[3] < core[3]
            report.item("macro_orientation", ok, f"{name} {place[2]} in the middle band, pins {'down' if pins_down else 'up'}")
            continue
        side = "north" if (box[1] + box[3]) / 2 > middle else "south"
        rows[side].append((box, name))
        wanted = "N" if side == "north" else "FS"
        faces = pin_y < (box[1] + box[3]) / 2 if side == "north" else pin_y > (box[1] + box[3]) / 2
        outer = abs(box[3] - core[3]) < 1.0 if side == "north" else abs(box[1] - core[1]) < 1.0
        report.item("macro_orientation", place[2] == wanted and faces and outer,
                    f"{name} {place[2]} in the {side} row, pin edge {'toward' if faces else 'away from'} the middle band, "
                    f"{'against' if outer else 'off'} the core edge")
    return rows, found


def check_keepouts(report, settings, placed, sizes, rows, found):
    core = core_of(placed)
    zones = []
    for side, members in rows.items():
        members.sort()
        for (west, _), (east, _) in zip(members, members[1:]):
            if side == "north":
                zones.append(("channel", (west[2], min(west[1], east[1]), east[0], core[3])))
            else:
                zones.append(("channel", (west[2], core[1], east[0], max(west[3], east[3]))))
    for name, (master, place) in found.items():
        box = box_of(master, place, sizes)
        halo = float(settings["records_halo"] if master == settings["macros"][2] else settings["pin_edge_halo"])
        zones.append(("halo", (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    intruders = defaultdict(list)
    for name, (master, place) in placed["components"].items():
        if master in settings["macros"] or place is None or master not in sizes:
            continue
        box = box_of(master, place, sizes)
        for kind, zone in zones:
            if overlap(box, zone):
                intruders[kind].append(name)
    for kind in ("channel", "halo"):
        report.item(f"keepout_{kind}", not intruders[kind],
                    f"{len(intruders[kind])} cells in the {kind}s" + (f", such as {intruders[kind][0]}" if intruders[kind] else ""))
    return rows


def check_pins(report, settings, placed, rows):
    die = placed["die"]
    middle = (die[1] + die[3]) / 2
    names = placed["pins"].keys()
    north = sorted(rows["north"])
    channel = (north[1][0][2], north[2][0][0]) if len(north) == 4 else (die[0], die[2])
    sides = {"west": (settings["west_pins"], settings["horizontal_pin_layer"]),
             "east": (settings["east_pins"], settings["horizontal_pin_layer"]),
             "north": (settings["north_pins"], settings["vertical_pin_layer"])}
    placed_ports = set()
    for side, (patterns, layer) in sides.items():
        ports = expand(patterns if isinstance(patterns, list) else [patterns], names)
        placed_ports |= set(ports)
        wrong = []
        for port in ports:
            pin_layer, x, y = placed["pins"][port]
            at_edge = {"west": abs(x - die[0]) < 1, "east": abs(x - die[2]) < 1, "north": abs(y - die[3]) < 1}[side]
            if not at_edge or pin_layer != layer:
                wrong.append(port)
        along = [placed["pins"][port][2 if side != "north" else 1] for port in ports]
        ordered = along == sorted(along)
        centre = (min(along) + max(along)) / 2 if along else 0
        if side == "north":
            placed_well = channel[0] < min(along) and max(along) < channel[1]
            where = f"between x {channel[0]:.0f} and {channel[1]:.0f} um"
        else:
            placed_well = abs(centre - middle) < 10
            where = f"centred at y {centre:.0f} um, mid-height {middle:.0f} um"
        report.item(f"pins_{side}", ports and not wrong and ordered and placed_well,
                    f"{len(ports)} pins on {layer}, {len(wrong)} off the edge or layer, {'in' if ordered else 'out of'} order, {where}")
    stray = sorted(set(names) - placed_ports - {"VDD", "VSS"})
    report.item("pins_listed", not stray, f"{len(stray)} ports on no side" + (f", such as {stray[0]}" if stray else ""))


def driver(placed, pins, net):
    for inst, pin in placed["nets"].get(net, []):
        master = placed["components"].get(inst, ("", None))[0]
        if inst == "PIN" and pin in placed["inputs"] or pins.get((master, pin), ("INOUT",))[0] == "OUTPUT":
            return (inst, pin)
    return None


def check_chains(report, settings, placed, pins, chains_path, added=0):
    net_of = {}
    for net, members in placed["nets"].items():
        for member in members:
            net_of[member] = net
    twins = settings["scan_twins"][1::2]
    # a spare flop joins a chain only when a change gives it a clock, so flops clocked from a tie cell stay out
    flops = set()
    for name, (master, _) in placed["components"].items():
        if master in twins:
            clock = driver(placed, pins, net_of.get((name, "CLK")))
            if not (clock and clock[0] != "PIN" and placed["components"][clock[0]][0].startswith("sg13g2_tie")):
                flops.add(name)
    chains = defaultdict(list)
    for line in open(chains_path):
        index, domain, position, name = line.split()
        chains[int(index)].append((int(position), domain, unescape(name)))

    def upstream(inst, pin, through):
        """The driving instance and pin behind buffers and inverters."""
        for _ in range(64):
            net = net_of.get((inst, pin))
            found = driver(placed, pins, net) if net else None
            if found is None or found[0] == "PIN":
                return found
            master = placed["components"][found[0]][0]
            if not master.startswith(through):
                return found
            inst, pin = found[0], "CLK" if master.startswith("sg13g2_slgcp") else "A"
        return None

    def upstream_even(inst, pin):
        """The source behind buffers, delay cells and inverter pairs, which repair may put on a scan net, or None after an
        odd number of inverters."""
        through = ("sg13g2_buf", "sg13g2_dlygate")
        source, inverters = upstream(inst, pin, through), 0
        while source and source[0] != "PIN" and placed["components"][source[0]][0].startswith("sg13g2_inv"):
            source, inverters = upstream(source[0], "A", through), inverters + 1
        return None if inverters % 2 else source

    report.item("chain_count", sorted(chains) == list(range(int(settings["scan_chains"]))),
                f"{len(chains)} chains against {settings['scan_chains']}")
    listed = [name for chain in chains.values() for _, _, name in chain]
    report.item("chain_cover", set(listed) == flops and len(listed) == len(flops),
                f"{len(set(listed) & flops)} of {len(flops)} scan flops in the chains, {len(listed) - len(set(listed))} listed twice, "
                f"{len(set(listed) - flops)} not in the layout")
    clock_cells = ("sg13g2_buf", "sg13g2_inv", "sg13g2_slgcp")
    domains, broken, crossing, ends, mixed = {}, [], [], [], []
    for index, chain in sorted(chains.items()):
        chain.sort()
        names = {domain for _, domain, _ in chain}
        if len(names) != 1:
            mixed.append(index)
        domains[index] = names.pop() if names else None
        for _, domain, name in chain:
            if name not in flops:
                continue
            source = upstream(name, "CLK", clock_cells)
            if source != ("PIN", domain):
                crossing.append(name)
        if chain and fnmatch.fnmatchcase(chain[-1][2], "*stage1_q*"):
            ends.append(index)
        previous = ("PIN", f"scan_in[{index}]")
        for _, _, name in chain:
            source = upstream_even(name, "SCD")
            if source != previous and source != (previous[0], "Q"):
                broken.append(name)
            previous = (name, "Q")
        gate = upstream("PIN", f"scan_out[{index}]", ("sg13g2_buf",))
        gated = gate and gate[0] != "PIN" and placed["components"][gate[0]][0].startswith("sg13g2_and2")
        if chain and not (gated and upstream_even(gate[0], "A") == (chain[-1][2], "Q")
                          and upstream_even(gate[0], "B") == ("PIN", "scan_mode")):
            broken.append(f"scan_out[{index}]")
    report.item("chain_domains", not mixed and not crossing,
                f"{len(mixed)} chains with two domains, {len(crossing)} flops off their chain's clock" + (f", such as {crossing[0]}" if crossing else ""))
    order = [domains[index] for index in sorted(domains)]
    report.item("chain_split", order == sorted(order, key=lambda domain: domain == "ring_clk") and order.count("ring_clk") >= 1
                and order.count("clk") >= 1, f"domains by chain {order}")
    report.item("chain_ends", not ends, f"{len(ends)} chains end on a synchronizer's first stage {ends}")
    report.item("chain_links", not broken, f"{len(broken)} broken links" + (f", such as {broken[0]}" if broken else ""))
    lengths = defaultdict(list)
    for index, chain in chains.items():
        lengths[domains[index]].append(len(chain))
    # a functional change stitches each new flop into the nearest chain, so the chains may part by that many more
    even = all(max(values) - min(values) <= 1 + added for values in lengths.values())
    report.item("chain_lengths", even, ", ".join(f"{domain} {sorted(set(values))}" for domain, values in sorted(lengths.items(), key=str)))


def check_layers(report, settings, placed):
    allowed = SIGNAL_LAYERS[SIGNAL_LAYERS.index(settings["min_routing_layer"]):SIGNAL_LAYERS.index(settings["max_routing_layer"]) + 1]
    report.item("routing_layers", allowed == SIGNAL_LAYERS, f"signal routing on {settings['min_routing_layer']} to {settings['max_routing_layer']}")
    used = "TopMetal2" in placed["special_layers"]
    report.item("top_metal", not used, f"TopMetal2 {'holds shapes of' if used else 'is left free by'} the grid and the pins")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--start", required=True, help="DEF after scan replacement, before placement")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--chains", required=True, help="chain order written by the scan stitching")
    parser.add_argument("--added", type=int, default=0, help="flops that a functional change added to the chains")
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        sizes, pins = read_lef([settings["tech_lef"], settings["cell_lef"]] + settings["macro_lefs"])
        start, placed = read_def(arguments.start), read_def(arguments.placed)
        for design in (start, placed):
            design["row_height"] = sizes["site " + design["rows"][0][0]][1]
        report = Report()
        check_outline(report, settings, start, placed, sizes, settings["macros"])
        rows, found = check_macros(report, settings, placed, sizes, pins)
        check_keepouts(report, settings, placed, sizes, rows, found)
        check_pins(report, settings, placed, rows)
        check_chains(report, settings, placed, pins, arguments.chains, arguments.added)
        check_layers(report, settings, placed)
    except Exception as error:
        print(f"FAIL check: could not run ({type(error).__name__}: {error})")
        return 2
    print(f"floorplan check: {'FAIL' if report.failed else 'PASS'} ({len(report.failed)} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

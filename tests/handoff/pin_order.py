import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pins", required=True)
parser.add_argument("--notes", required=True)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef-dir", required=True)
arguments = parser.parse_args()

results = []


def item(check, ok, text):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {check}: {text}")


def number(text):
    return float(text.replace(",", ""))


def at(names, index):
    return names[index] if index < len(names) else "nothing"


# integration notes
# the outline from the text, and each edge's layer, centre, steps and order from the table under the pins' heading
notes = open(arguments.notes).read()
section = notes.split("Placement and pins\n", 1)[1]
width, height = map(number, re.search(r"is ([\d,.]+) um wide and ([\d,.]+) um tall", section).groups())
rows = []
for line in section[section.index(".. list-table::"):].splitlines()[1:]:
    if not line.strip() or re.match(r"\s+:", line):
        continue
    if not line.startswith(" "):
        break
    row = re.match(r"\s*\* - (.*)", line)
    cell = re.match(r"\s*- (.*)", line)
    if row:
        rows.append([row.group(1)])
    elif cell:
        rows[-1].append(cell.group(1))
    else:
        rows[-1][-1] += " " + line.strip()
header = [name.lower() for name in rows[0]]
edges = {}
for row in rows[1:]:
    fields = dict(zip(header, row))
    order = []
    listing = fields[next(key for key in header if key.startswith("order"))]
    for name, last in re.findall(r"``([^`]+)``(?:\s+to\s+``\[(\d+)\]``)?", listing):
        if last:
            base, first = re.fullmatch(r"(.*)\[(\d+)\]", name).groups()
            order += [f"{base}[{index}]" for index in range(int(first), int(last) + 1)]
        else:
            order.append(name)
    steps = [number(value) for value in re.findall(r"[\d.]+", fields["step"].split(",")[0])]
    edges[fields["edge"]] = {"layer": fields["layer"], "centre": fields["centre"], "steps": steps, "order": order}

# layout
# the die, and the macros of the instances that the notes name as the ends of a channel
text = open(arguments.layout).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
sizes = {}
macros = {}
for line in text.splitlines():
    fields = line.split()
    if len(fields) < 3 or fields[0] != "-" or fields[1] == "PIN":
        continue
    if fields[2] not in sizes:
        lef = os.path.join(arguments.lef_dir, fields[2] + ".lef")
        found = os.path.exists(lef) and re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef).read())
        sizes[fields[2]] = tuple(map(float, found.groups())) if found else None
    if sizes[fields[2]] is None:
        continue
    x, orientation = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) \S+ \) (\S+)", line).groups()
    across = sizes[fields[2]][0 if orientation in ("N", "S", "FN", "FS") else 1]
    macros[fields[1].replace("\\", "")] = (float(x) / scale, float(x) / scale + across)

# pins as handed off
pins = {}
with open(arguments.pins) as listing:
    for row in csv.DictReader(listing):
        pins[row["port"]] = row

item("outline", abs(die[2] - die[0] - width) < 0.01 and abs(die[3] - die[1] - height) < 0.01,
     f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, notes {width:.2f} x {height:.2f} um")
listed = [port for edge in edges.values() for port in edge["order"]]
stray = sorted(set(pins) - set(listed))
missing = sorted(set(listed) - set(pins))
item("listed", not stray and not missing and len(listed) == len(set(listed)),
     f"{len(pins)} pins, {len(listed)} in the notes, {len(stray)} not in the notes, {len(missing)} not in the layout"
     + (f", such as {(stray + missing)[0]}" if stray or missing else ""))

for edge, expected in edges.items():
    ports = [port for port in expected["order"] if port in pins]
    along = "y_um" if edge in ("west", "east") else "x_um"

    wrong = [port for port in ports if pins[port]["edge"] != edge]
    item(f"edge_{edge}", not wrong, f"{len(ports) - len(wrong)} of {len(ports)} pins on the {edge} edge"
         + (f", not {wrong[0]}" if wrong else ""))

    wrong = [port for port in ports if pins[port]["layer"] != expected["layer"]]
    item(f"layer_{edge}", not wrong, f"{len(ports) - len(wrong)} of {len(ports)} pins on {expected['layer']}"
         + (f", not {wrong[0]} on {pins[wrong[0]]['layer']}" if wrong else ""))

    placed = sorted((port for port in pins if pins[port]["edge"] == edge), key=lambda port: float(pins[port][along]))
    numbered = sorted(placed, key=lambda port: int(pins[port]["order"]))
    if placed == ports and numbered == ports:
        item(f"order_{edge}", True, f"{len(ports)} pins in the notes' order")
    else:
        first = next(index for index in range(len(ports) + 1)
                     if at(placed, index) != at(ports, index) or at(numbered, index) != at(ports, index))
        item(f"order_{edge}", False, f"position {first + 1} holds {at(placed, first)} by place and "
             f"{at(numbered, first)} by number, the notes list {at(ports, first)}")

    steps = [float(pins[second][along]) - float(pins[first][along]) for first, second in zip(ports, ports[1:])]
    wrong = [step for step in steps if min(abs(step - allowed) for allowed in expected["steps"]) > 0.001]
    item(f"step_{edge}", not wrong, f"steps from {min(steps):.3f} to {max(steps):.3f} um, the notes give "
         + " or ".join(f"{allowed:.2f}" for allowed in expected["steps"]) + " um")

    channel = re.fullmatch(r"channel between ``(\S+)`` and ``(\S+)``", expected["centre"])
    if expected["centre"] == "mid-height":
        centre = (die[1] + die[3]) / 2
    elif channel:
        ends = []
        for instance in channel.groups():
            found = [span for name, span in macros.items() if name.startswith(instance + ".")]
            if len(found) != 1:
                sys.exit(f"the layout has {len(found)} macros in {instance}")
            ends.append(found[0])
        west, east = sorted(ends)
        centre = (west[1] + east[0]) / 2
    else:
        sys.exit(f"no rule for the centre '{expected['centre']}' of the {edge} edge")
    middle = (float(pins[ports[0]][along]) + float(pins[ports[-1]][along])) / 2
    item(f"centre_{edge}", abs(middle - centre) <= max(expected["steps"]) / 2,
         f"group centred at {middle:.3f} um, the notes' point ({expected['centre']}) at {centre:.3f} um")

failed = results.count(False)
print(f"PIN ORDER {'FAIL' if failed else 'PASS'}: {failed} of {len(results)} findings failed")
sys.exit(1 if failed else 0)

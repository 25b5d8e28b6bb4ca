import argparse
import re
import sys

# gates that differ in function alone, with the same pins
TWINS = {"nand2": "nor2", "nor2": "nand2", "and2": "or2", "or2": "and2"}
OUTPUTS = {"X", "Y"}

instance = re.compile(r'^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);', re.M | re.S)
pin = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="flip-flop whose input cone holds the gate")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    cells = {}
    driver = {}
    for match in instance.finditer(text):
        kind, name = match.group(1), match.group(2).strip()
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {port: net.strip() for port, net in pin.findall(match.group(3))}
        cells[name] = (kind, pins, match.start(1))
        for port, net in pins.items():
            if port in OUTPUTS:
                driver[net] = name

    flops = [name for name in cells if name.startswith("\\" + arguments.register + "$")]
    if len(flops) != 1:
        sys.exit(f"swap: {len(flops)} flip-flops named {arguments.register}")
    kind, pins, start = cells[flops[0]]

    # the gate nearest to the flip-flop's data input that has a twin
    pending = [(pins["D"], 1)]
    seen = set()
    while pending:
        net, depth = pending.pop(0)
        name = driver.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        kind, pins, start = cells[name]
        family = re.match(r'sg13g2_(\w+?)_(\d+)$', kind)
        if family and family.group(1) in TWINS:
            twin = f"sg13g2_{TWINS[family.group(1)]}_{family.group(2)}"
            break
        pending.extend((net, depth + 1) for port, net in sorted(pins.items()) if port not in OUTPUTS)
    else:
        sys.exit(f"swap: no gate with a twin in the input cone of {arguments.register}")

    with open(arguments.output, "w") as handle:
        handle.write(text[:start] + twin + text[start + len(kind):])
    print(f"swapped {kind} {name} for {twin}, gate {depth} back from the data input of {arguments.register}")


if __name__ == "__main__":
    main()

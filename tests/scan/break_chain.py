import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--positions", type=int, nargs=2, default=(100, 400))
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

names = {}
with open(arguments.chains) as listing:
    for line in listing:
        chain, _, position, name = line.split()
        if int(chain) == arguments.chain and int(position) in arguments.positions:
            names[int(position)] = name.replace("\\", "")
if len(names) != 2:
    sys.exit(f"chain {arguments.chain} has no flops at positions {arguments.positions}")

text = open(arguments.netlist).read()


# scan data pin of one instance, found after its escaped or plain name
def scan_data(name):
    escaped = re.escape("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else re.escape(name) + r"\s"
    instance = re.search(r"\s" + escaped + r"\s*\(", text)
    if instance is None:
        sys.exit(f"no instance {name} in {arguments.netlist}")
    pin = re.compile(r"\.SCD\((.*?)\)\s*[,)]", re.S).search(text, instance.end())
    return pin.start(1), pin.end(1)


first, second = (scan_data(names[position]) for position in sorted(names))
first_net = text[first[0]:first[1]]
second_net = text[second[0]:second[1]]
if first[0] > second[0]:
    first, second = second, first
    first_net, second_net = second_net, first_net
text = text[:first[0]] + second_net + text[first[1]:second[0]] + first_net + text[second[1]:]
open(arguments.output, "w").write(text)
print(f"chain {arguments.chain}: scan inputs of positions {' and '.join(map(str, sorted(names)))} swapped "
      f"({first_net.strip()} and {second_net.strip()})")

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pins", required=True)
parser.add_argument("--swap", nargs=2, required=True)
parser.add_argument("--layer", nargs=2, required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

with open(arguments.pins) as listing:
    reader = csv.DictReader(listing)
    fields = reader.fieldnames
    rows = list(reader)
named = {row["port"]: row for row in rows}
for port in [*arguments.swap, arguments.layer[0]]:
    if port not in named:
        sys.exit(f"no pin {port} in {arguments.pins}")

# the two pins trade places and order numbers, and one pin moves to another layer
first, second = (named[port] for port in arguments.swap)
for key in ("x_um", "y_um", "order"):
    first[key], second[key] = second[key], first[key]
named[arguments.layer[0]]["layer"] = arguments.layer[1]

with open(arguments.output, "w", newline="") as output:
    writer = csv.DictWriter(output, fieldnames=fields, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)

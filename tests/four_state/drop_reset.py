import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True)
parser.add_argument("--register", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

text = open(arguments.source).read()

# a block whose reset branch loads only this register loses its reset and its reset branch
block = re.compile(r"always_ff @\(posedge (\w+) or negedge (\w+)\) begin\n"
                   r"(\s*)if \(!\2\) begin\n\s*" + re.escape(arguments.register) + r" <= [^;]*;\n\s*end else ")
found = list(block.finditer(text))
if len(found) != 1:
    sys.exit(f"{len(found)} blocks reset {arguments.register} alone in {arguments.source}, 1 expected")
match = found[0]
text = text[:match.start()] + f"always_ff @(posedge {match.group(1)}) begin\n{match.group(3)}" + text[match.end():]
open(arguments.output, "w").write(text)
print(f"{arguments.register} in {arguments.source} has no reset")

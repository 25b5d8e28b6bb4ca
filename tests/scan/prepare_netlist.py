import re
import sys

source, target = sys.argv[1:]
text = open(source).read()

identifier = r"(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)"
nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + identifier + r"\s*;", text, re.M))

# filler and decoupling cells have no pins
text, fillers = re.subn(r"^\s*sg13g2_(?:fill|decap)_\d+\s+" + identifier + r"\s*\(\s*\);\n", "", text, flags=re.M)

# an instance named like a net stops the simulator, so it gets a suffix
renamed = 0


def rename(match):
    global renamed
    name = match.group(2)
    if name not in nets:
        return match.group(0)
    renamed += 1
    new_name = name[:-1] + "_cell " if name.startswith("\\") else name + "_cell"
    return match.group(1) + new_name + match.group(3)


text = re.sub(r"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+)" + identifier + r"(\s*\()", rename, text, flags=re.M)
open(target, "w").write(text)
print(f"{fillers} filler cells dropped, {renamed} instances renamed")

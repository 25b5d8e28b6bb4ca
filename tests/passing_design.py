import json
import sys

design_path, misses_path, out_path = sys.argv[1:4]

with open(misses_path) as lines:
    misses = {line.split()[0] for line in lines if line.strip() and not line.startswith("#")}

with open(design_path) as text:
    design = json.load(text)


def tests_of(run):
    for word in run.split():
        if word.startswith("+test="):
            return word[len("+test="):].split("+")
    return []


runs = design["bench"]["plusargs"]
kept = [run for run in runs if not misses & set(tests_of(run))]
left = [run for run in runs if run not in kept]
if not left:
    sys.exit(f"{design_path}: no run holds a case of {misses_path}")
for run in left:
    extra = set(tests_of(run)) - misses
    if extra:
        sys.exit(f"{design_path}: the run {run} holds {' '.join(sorted(extra))} beside the listed cases")
design["bench"]["plusargs"] = kept
with open(out_path, "w") as text:
    json.dump(design, text, indent=2)
    text.write("\n")
print(f"{out_path}: {len(kept)} runs, without {'; '.join(left)}")

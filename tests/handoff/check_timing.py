import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--sdc-dir")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--tolerance", type=float, default=0.005)
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=1200)
arguments = parser.parse_args()
sdc_dir = arguments.sdc_dir or arguments.handoff
os.makedirs(arguments.out, exist_ok=True)
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


# timer sessions
# one a mode and corner, four at a time, each on one thread
sessions = {}
for mode in arguments.modes:
    for corner in ("slow", "fast"):
        environment = dict(os.environ, HANDOFF=arguments.handoff, HANDOFF_MODE=mode, HANDOFF_CORNER=corner,
                           HANDOFF_SDC=os.path.join(sdc_dir, f"ltl_{mode}_{corner}.sdc"))
        log = open(os.path.join(arguments.out, f"{mode}_{corner}.log"), "w")
        command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", "tests/handoff/timing.tcl"]
        sessions[mode, corner] = (subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), log)

measured = {}
for (mode, corner), (process, log) in sessions.items():
    try:
        process.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
    log.close()
    lines = open(log.name).read().splitlines()
    found = [line.split() for line in lines if line.startswith("handoff_timing ")]
    if process.returncode != 0 or len(found) != 1 or any(line.startswith("Error") for line in lines):
        fail(f"{mode} {corner}: the timer did not finish (exit {process.returncode}), see {log.name}")
        continue
    _, _, _, side, worst, outputs, bare = found[0]
    measured[mode, corner] = (float(worst), float(outputs))
    if int(bare):
        fail(f"{mode} {corner}: {bare} nets with loads have no parasitics, see {log.name}")

# sign-off figures of the same layout
# its report names the layout that it judged by the hash of final.def
reference = {}
layout = os.path.join(arguments.build, "final.def")
digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
if not os.path.exists(arguments.signoff):
    fail(f"sign-off report: {arguments.signoff} is missing, so there is nothing to compare with")
else:
    report = json.load(open(arguments.signoff))
    judged = report.get("inputs", {}).get(layout)
    if judged != digest:
        fail(f"sign-off report: {arguments.signoff} judged {layout} with sha256 {judged}, and it now has {digest}")
    else:
        figures = report["figures"]
        items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
        for mode in arguments.modes:
            for corner, side, name in (("slow", "setup", "setup"), ("fast", "hold", "hold")):
                keys = [found for found in (re.fullmatch(f"{side}_slack_{mode}_({corner}(_.+)?)_ns", key) for key in figures)
                        if found]
                if len(keys) != 1:
                    fail(f"sign-off report: no single figure {side}_slack_{mode}_{corner}, found {len(keys)}")
                    continue
                full_corner = keys[0].group(1)
                port = items.get(f"output_{name}/{mode}/{full_corner}", "")
                value = re.match(r"(-?[\d.]+) ns", port)
                if not value:
                    fail(f"sign-off report: no item output_{name}/{mode}/{full_corner}")
                    continue
                reference[mode, corner] = (figures[keys[0].group(0)], float(value.group(1)), full_corner)

# routed figures of the layout step, for the record
# that step times one nominal extraction at both corners with its own margins, so its figures are shown and not compared
flow = {}
log = os.path.join(arguments.build, "8_eco.log")
if os.path.exists(log):
    for line in open(log):
        found = re.match(r"summary 8_eco (\w+)_(slow|fast) setup_wns (\S+) tns \S+ hold_wns (\S+)", line)
        if found:
            mode, corner, setup, hold = found.groups()
            flow[mode, corner] = float(setup if corner == "slow" else hold)

# comparison
compared = 0
for mode in arguments.modes:
    for corner, side in (("slow", "setup"), ("fast", "hold")):
        if (mode, corner) not in measured or (mode, corner) not in reference:
            continue
        worst, outputs = measured[mode, corner]
        signoff_worst, signoff_outputs, full_corner = reference[mode, corner]
        for label, value, expected in ((f"{side} {corner}", worst, signoff_worst),
                                       (f"output {side} {corner}", outputs, signoff_outputs)):
            compared += 1
            difference = value - expected
            text = (f"{mode} {label}: views {value:+.4f} ns, sign-off {expected:+.4f} ns at {full_corner}, "
                    f"difference {difference * 1000:+.1f} ps")
            if abs(difference) > arguments.tolerance:
                fail(text)
            else:
                print(f"PASS {text}")
        if (mode, corner) in flow:
            print(f"NOTE {mode} {side} {corner}: layout step {flow[mode, corner]:+.3f} ns, "
                  f"{(flow[mode, corner] - worst) * 1000:+.0f} ps from the views")

if failures:
    print(f"HANDOFF TIMING FAIL: {len(failures)} findings, {compared} figures compared within "
          f"{arguments.tolerance * 1000:.0f} ps")
    sys.exit(1)
print(f"HANDOFF TIMING PASS: {compared} figures within {arguments.tolerance * 1000:.0f} ps of sign-off, "
      f"final.def sha256 {digest[:12]}")

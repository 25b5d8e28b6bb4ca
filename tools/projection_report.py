import argparse
import json
import re
import sys

# what the job assumes, and nothing more
ASSUMED = ("inputs held at constants: scan_en=0", "control_rule: off")
COUNTS = ("open", "broken", "agreed_open", "one_sided", "cell_mismatch")
ROLES = {"golden": "reference", "candidate": "netlist"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--summary", required=True, help="summary of the cut")
    parser.add_argument("--status", type=int, required=True, help="exit status of the checker")
    arguments = parser.parse_args()
    failures = []

    try:
        with open(arguments.summary) as handle:
            summary = handle.read()
        match = re.search(r"^registers: (\d+) bits in \d+ registers, (\d+) clock gates$", summary, re.M)
        flops, gates = int(match.group(1)), int(match.group(2))
    except (OSError, AttributeError) as error:
        print(f"FAIL cut: no register count in {arguments.summary} ({error})")
        print("PROJECTION PROOF FAIL")
        sys.exit(1)
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL report: {arguments.report} can't be read ({error})")
        print("PROJECTION PROOF FAIL")
        sys.exit(1)
    registers = report.get("registers", {})
    designs = report.get("designs", [])
    comparison = report.get("comparison", {})
    if len(designs) != 2:
        failures.append(f"report: {len(designs)} designs")

    # a difference that the checker found, as against no answer, a refusal or a crash
    if verdict == "NOT-EQUIVALENT" and arguments.status == 1:
        failures.append(f"difference: {report.get('why', '')} ({verdict}, exit {arguments.status})")
    elif arguments.status != 0 or verdict != "EQUIVALENT" or report.get("end") != "pass":
        failures.append(f"verdict: {verdict} (exit {arguments.status}) {report.get('why', '')}".rstrip())
    if report.get("mode", {}).get("strictness") != "strict":
        failures.append(f"mode: {report.get('mode', {}).get('strictness')}, not register by register")
    for assumption in report.get("assumes", []):
        if not assumption.startswith(ASSUMED):
            failures.append(f"assumption: {assumption}")
    if not registers:
        failures.append("registers: the report pairs none")
    elif registers.get("paired") != flops + gates or registers.get("unpaired") != [0, 0] or registers.get("clones") \
            or registers.get("turned_count"):
        failures.append(f"registers: {registers.get('paired')} paired against {flops + gates} in the cut, unpaired "
                        f"{registers.get('unpaired')}, {registers.get('clones')} clones, "
                        f"{registers.get('turned_count')} complements")
    if report.get("counted", {}).get("stores") != [flops + gates] * 2:
        failures.append(f"stores: {report.get('counted', {}).get('stores')} against {flops + gates} in the cut")
    for design in designs:
        points = design["compare_points"]
        left = {key: points.get(key) for key in COUNTS if points.get(key)}
        left.update({key: value for key, value in points.get("skipped", {}).items() if value})
        alone = design["free_variables"].get("one_sided")
        if left or alone:
            failures.append(f"points of the {ROLES[design['role']]}: {left}, {alone} inputs on one side")
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        failures.append(f"points: {comparison.get('compare_points_compared')} of "
                        f"{comparison.get('compare_points_comparable')} compared")
    if report.get("diagnosis", {}).get("undecided"):
        failures.append(f"undecided: {report['diagnosis']['undecided']} points")
    for point in report.get("diagnosis", {}).get("failing", []):
        register, _, pin = point["candidate"].rpartition(":")
        failures.append(f"point: {re.sub(r'[$]_.*$', '', register)} {pin} (reference {point['golden']})")

    for design in designs:
        points = design["compare_points"]
        print(f"{ROLES[design['role']]}: {points['collected']} compare points ({points['top_outputs']} outputs, "
              f"{points['sequential_inputs']} register inputs), {design['free_variables']['collected']} free variables")
    if registers:
        print(f"registers: {registers.get('paired')} paired ({flops} flip-flops and {gates} clock gates of the cut)")
    print(f"run: {report.get('resources', {}).get('wall_s', 0):.1f} s")
    if report.get("claim"):
        print(f"claim: {report['claim']}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"PROJECTION PROOF {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

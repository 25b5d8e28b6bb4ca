#!/usr/bin/env python3
"""Bounded equivalence and induction of one unit of release 1.2 against release 1.3."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPOSITORY = HERE.parent.parent
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
GATE_MODEL = REPOSITORY / "tb/models/sg13g2_slgcp_1.v"

# constants of the package that the bounded check shortens in both versions, so that the intake's ready, its close
# events and the launches come within its reach; the induction reaches every state and keeps the package as it is
PACKAGE_OVERRIDES = {"LAUNCH_CYCLES": 8, "READY_CYCLE": 8, "CLOSE_DELAY": 6}

# the bounded check runs on Yices, which took it several times as far as Z3 in the same time;
# no unit here holds a sum wider than 32 bits, and the induction, which covers every depth, runs on Z3
# the tracker's two copies of its multipliers kept both solvers from closing its induction in several minutes, so its
# proof matches the two versions signal by signal instead, under its relation, which is proved on release 1.3 alone
SOLVERS = {"bmc": "yices", "prove": "z3"}

UNITS = {
    # the bounded check of the result output passed 8 cycles in about 2 minutes and did not reach 24 in 30, so it stops
    # at 8, where a frame end is already launched under the shortened package; its induction covers every depth
    # later repairs change what a unit does, so the older text takes them too, without gates, from the patch made for
    # its commit
    # the intake raises frame_start_slot_ok only with frame_start_valid, which alone opens the gate of the flags by slot
    "ltl_result_out": {"files": ["ltl_pkg.sv", "ltl_clock_gate.sv", "ltl_result_out.sv"], "shift": True, "cycles": 8,
                       "repairs": {"bd668c0": "ltl_result_out.patch"},
                       "inputs": ["!frame_start_slot_ok || frame_start_valid"]},
    # the intake's relation names release 1.2's close line; against a later release every register is paired by name
    "ltl_intake": {"files": ["ltl_pkg.sv", "ltl_clock_gate.sv", "ltl_intake.sv"], "shift": True,
                   "relation_old": "bd668c0",
                   "repairs": {"bd668c0": "ltl_intake.patch", "7da1185": "ltl_intake_release13.patch"}},
    "ltl_profile_accum": {"files": ["ltl_pkg.sv", "ltl_clock_gate.sv", "ltl_profile_accum.sv"], "shift": True,
                          "repairs": {"bd668c0": "ltl_profile_accum.patch"},
                          "unequal": ["stage1_word", "stage1_half", "stage1_value", "stage2_word", "stage2_half",
                                      "stage2_value"]},
    "ltl_tracker": {"files": ["ltl_pkg.sv", "ltl_tracker.sv"], "solver": "yices", "prove": "matched",
                    "repairs": {"bd668c0": "ltl_tracker.patch"}},
    "ltl_sram_line": {
        "files": ["ltl_clock_gate.sv", "ltl_sram_line.sv"],
        "macro": "RM_IHPSG13_1P_512x32_c2_bm_bist",
        "models": ["RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"],
    },
    "ltl_sram_profile": {
        "files": ["ltl_clock_gate.sv", "ltl_sram_profile.sv"],
        "macro": "RM_IHPSG13_2P_512x32_c2_bm_bist",
        "models": ["RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"],
    },
    "ltl_sram_records": {
        "files": ["ltl_clock_gate.sv", "ltl_sram_records.sv"],
        "macro": "RM_IHPSG13_1P_256x48_c2_bm_bist",
        "models": ["RM_IHPSG13_1P_256x48_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"],
    },
}

# units marked shift hold scan_en low: in scan shift their gates are open and registers with a load condition
# take data that release 1.2 holds, which the scan chains then replace

# one gate enable term taken out of the release 1.3 text, for the run that must fail
MUTANTS = {
    "ltl_result_out": ("ltl_result_out.sv", ".enable      (frame_start_valid | intake_cause_valid |",
                       ".enable      (intake_cause_valid |"),
    "ltl_intake": ("ltl_intake.sv", "close_left <= 5'(CLOSE_STAGES - 1);", "close_left <= 5'(CLOSE_STAGES - 2);"),
    "ltl_profile_accum": ("ltl_profile_accum.sv", ".enable      (sum_loaded),", ".enable      (1'b0),"),
    "ltl_tracker": ("ltl_tracker.sv", "word_select <= {4{row_select}};", "word_select <= {{3{row_select}}, 4'b0001};"),
    # release 1.3 left these wrappers' read flops on the free clock, so their copies hold the flop without a read
    "ltl_sram_line": ("ltl_sram_line.sv", "read_data <= macro_data;", "if (enable) read_data <= macro_data;"),
    "ltl_sram_profile": ("ltl_sram_profile.sv", "read_data <= macro_read_data;",
                         "if (read_enable) read_data <= macro_read_data;"),
    "ltl_sram_records": ("ltl_sram_records.sv", "read_taken <= 1'b1;", "read_taken <= 1'b0;"),
}

# cycles held in reset at the start
RESET_CYCLES = 1


def same_commit(first, second):
    names = [subprocess.run(["git", "-C", str(REPOSITORY), "rev-parse", "--verify", f"{name}^{{commit}}"],
                            check=True, capture_output=True, text=True).stdout.strip() for name in (first, second)]
    return names[0] == names[1]


def old_sources(revision, names, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for name in names:
        text = subprocess.run(["git", "-C", str(REPOSITORY), "show", f"{revision}:rtl/{name}"],
                              check=True, capture_output=True, text=True).stdout
        (folder / name).write_text(text)


def repair_sources(patch, folder):
    subprocess.run(["patch", "-d", str(folder), "-p2", "-s", "--no-backup-if-mismatch", "-i", str(HERE / patch)],
                   check=True)


def new_sources(rtl, names, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for name in names:
        shutil.copy(Path(rtl) / name, folder / name)


def shorten_package(folder):
    path = folder / "ltl_pkg.sv"
    if not path.exists():
        return
    text = path.read_text()
    for constant, value in PACKAGE_OVERRIDES.items():
        text, count = re.subn(rf"(localparam\s+int\s+{constant}\s*=\s*)\d+", rf"\g<1>{value}", text)
        if count != 1:
            sys.exit(f"package constant {constant} not found once in {path}")
    path.write_text(text)


def drop_assertions(text):
    # the units' own concurrent assertions speak of their surroundings, so the miter states its own
    return re.sub(r"\n\s*\w+\s*:\s*assert\s+property\s*\((?:[^;]|\n)*?\);", "\n", text)


def prefix_names(folder, prefix):
    names = set()
    for path in folder.glob("*.sv"):
        names |= set(re.findall(r"^\s*(?:module|package)\s+(\w+)", path.read_text(), re.M))
    for path in folder.glob("*.sv"):
        text = drop_assertions(path.read_text())
        for name in names:
            text = re.sub(rf"\b{name}\b", prefix + name, text)
        path.write_text(text)


def apply_mutant(folder, unit):
    name, before, after = MUTANTS[unit]
    path = folder / name
    text = path.read_text()
    if text.count(before) != 1:
        sys.exit(f"mutant text not found once in {name}: {before}")
    path.write_text(text.replace(before, after))


def interface(files, top, work):
    sources = " ".join(str(f) for f in files)
    script = f"read_slang -D FUNCTIONAL {sources} --top {top}; proc; opt_clean; write_json {work}/{top}.json"
    subprocess.run(["yosys", "-q", "-p", script], check=True, cwd=work)
    module = json.loads((work / f"{top}.json").read_text())["modules"][top]
    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
    stored = set()
    for cell in module["cells"].values():
        if cell["type"] in ("$dff", "$adff", "$dffe", "$adffe", "$sdff", "$aldff", "$dffsr"):
            stored |= set(cell["connections"]["Q"])
    registers = {name: len(net["bits"]) for name, net in module["netnames"].items()
                 if re.fullmatch(r"\w+", name) and all(bit in stored for bit in net["bits"])}
    return ports, registers


def macro_pins(macro):
    text = (SRAM_MODELS / f"{macro}.v").read_text()
    header = re.search(rf"module\s+{macro}\s*\((.*?)\);", text, re.S).group(1)
    pins = [p.strip() for p in header.split(",") if p.strip()]
    declarations = re.findall(r"^\s*(input|output)\s+(\[[^\]]+\]\s*)?(\w+)\s*;", text, re.M)
    return pins, declarations


def macro_models(macro, old_folder, new_folder):
    # the memory's contents are abstracted: a read gives any value and the output holds until the next read,
    # which is what the kit's model does with its test inputs off
    # release 1.3 uses release 1.2's instance, and its pins are checked equal in every step, so both see one memory
    pins, declarations = macro_pins(macro)
    widths = {}
    for version, folder in (("r12", old_folder), ("r13", new_folder)):
        lines = [f"module {version}_{macro} ("]
        lines.append(",\n".join(f"  {pin}" for pin in pins))
        lines.append(");")
        body = []
        for direction, width, name in declarations:
            lines.append(f"  {direction} {width or ''}{name};")
            if version == "r13":
                source = f"miter.r12.u_macro.{name}"
                body.append(f"  assign {name} = {source};" if direction == "output"
                            else f"  always @* assert ({name} === {source});")
            elif direction == "output":
                port = name.split("_")[0]
                widths[f"macro_{port.lower()}_value"] = width
                value = f"miter.macro_{port.lower()}_value"
                body += [f"  reg {width or ''}{name}_q;",
                         f"  always @(posedge {port}_CLK) if ({port}_MEN && {port}_REN) {name}_q <= {value};",
                         f"  assign {name} = {name}_q;"]
            elif name.endswith("BIST_EN"):
                body.append(f"  always @* assert (!{name});")
        lines += body
        lines.append("endmodule")
        (folder / f"{version}_{macro}.sv").write_text("\n".join(lines) + "\n")
        for source in folder.glob("*.sv"):
            if source.name != f"{version}_{macro}.sv":
                source.write_text(re.sub(rf"\b{macro}\b", f"{version}_{macro}", source.read_text()))
    return {name: int(re.match(r"\[(\d+)", width).group(1)) + 1 for name, width in widths.items()}


def write_miter(unit, old_ports, new_ports, extra, shared, relation, path, shift, gated, rules):
    for name, (direction, width) in old_ports.items():
        if new_ports.get(name) != (direction, width):
            sys.exit(f"{unit}: port {name} differs between the releases")
    for name, (direction, _) in new_ports.items():
        if name not in old_ports and direction != "input":
            sys.exit(f"{unit}: release 1.3 adds the output {name}")
    inputs = [(n, w) for n, (d, w) in new_ports.items() if d == "input" and n != "clk"] + list(extra.items())
    outputs = [(n, w) for n, (d, w) in new_ports.items() if d == "output"]
    lines = ["module miter ("]
    lines.append(",\n".join(f"  input logic [{w - 1}:0] {n}" for n, w in inputs))
    lines.append(");")
    if gated:
        lines += [
            "",
            "  (* gclk *) logic global_clock;",
            "  logic clk = 1'b0;",
            "  logic [3:0] step = '0;",
            "",
            "  always_ff @(posedge global_clock) begin",
            "    clk <= !clk;",
            "    if (step != '1) step <= step + 4'd1;",
            "  end",
            "",
            f"  always @* if (step < 4'd{2 * RESET_CYCLES}) assume (!rst_n);",
            "",
            "  // the reset is asserted at any time and released only while the clock is low, as the synchronizer",
            "  // releases it after a rising edge, so no edge meets its release",
            "  logic rst_n_before;",
            "",
            "  always_ff @(posedge global_clock) rst_n_before <= rst_n;",
            "",
            "  always @* if (clk && !rst_n_before) assume (!rst_n);",
            "",
        ]
    else:
        # a unit without a clock gate or latch is checked one step a cycle
        lines[1:1] = ["  input logic [0:0] clk,"]
        lines += [
            "",
            "  logic [3:0] step = '0;",
            "",
            "  always_ff @(posedge clk) if (step != '1) step <= step + 4'd1;",
            "",
            f"  always @* if (step < 4'd{RESET_CYCLES}) assume (!rst_n);",
            "",
        ]
    if shift:
        lines += ["  always @* assume (!scan_en);", ""]
    for rule in rules:
        lines += [f"  always @* assume ({rule});", ""]
    lines += [
    ]
    for n, w in outputs:
        lines.append(f"  logic [{w - 1}:0] r12_{n};")
        lines.append(f"  logic [{w - 1}:0] r13_{n};")
    lines.append("")
    for version, available in (("r12", old_ports), ("r13", new_ports)):
        connections = [f".{n}({n})" for n, (d, _) in available.items() if d == "input"]
        connections += [f".{n}({version}_{n})" for n, (d, _) in available.items() if d == "output"]
        lines.append(f"  {version}_{unit} {version} (")
        lines.append(",\n".join(f"    {c}" for c in connections))
        lines.append("  );")
        lines.append("")
    for n, _ in outputs:
        lines.append(f"  always @* assert (r12_{n} == r13_{n});")
    lines.append("")
    lines.append("  // registers that both releases hold alike")
    for n in shared:
        lines.append(f"  always @* assert (r12.{n} == r13.{n});")
    if relation.exists():
        lines += ["", f'  `include "{relation.name}"']
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_wrapper(unit, old_ports, new_ports, path):
    # release 1.2 under the name and ports of release 1.3, whose new inputs it leaves unread
    lines = [f"module {unit} ("]
    lines.append(",\n".join(f"  {d} logic {f'[{w - 1}:0] ' if w > 1 else ''}{n}" for n, (d, w) in new_ports.items()))
    lines.append(");")
    connections = [f".{n}({n})" for n in old_ports]
    lines.append(f"  r12_{unit} r12 (")
    lines.append(",\n".join(f"    {c}" for c in connections))
    lines.append("  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def insert_before_end(path, text):
    source = path.read_text()
    end = source.rindex("endmodule")
    path.write_text(source[:end] + text + "\n" + source[end:])


def prove_matched(unit, relation, old_folder, new_folder, work, limit):
    # the relation speaks of release 1.3 alone: it is proved on it from reset, then assumed while every signal that
    # both versions name alike is proved equal, each from the equality of the named signals in its input cone
    body = relation.read_text().replace("r13.", "")
    alone = work / "alone_sources"
    shutil.copytree(new_folder, alone)
    insert_before_end(alone / f"{unit}.sv", "\n".join([
        "  logic started = 1'b0;",
        "  always_ff @(posedge clk) started <= 1'b1;",
        "  always @* if (!started) assume (!rst_n);",
        body]))
    files = sorted(alone.glob("*.sv"))
    (work / "alone.sby").write_text("\n".join([
        "[options]", "mode prove", "depth 4", f"timeout {limit}", "",
        "[engines]", "smtbmc yices", "",
        "[script]", f"read_slang {' '.join(f.name for f in files)} --top r13_{unit}", f"prep -top r13_{unit}", "",
        "[files]", *[f"alone_sources/{f.name}" for f in files], ""]))
    run = subprocess.run(["sby", "-f", "alone.sby"], cwd=work, capture_output=True, text=True)
    (work / "alone.out").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        return "FAIL" if "DONE (FAIL" in run.stdout else "UNKNOWN"

    assumed = work / "assumed"
    shutil.copytree(new_folder, assumed)
    insert_before_end(assumed / f"{unit}.sv", body.replace("assert", "assume"))
    files = sorted(old_folder.glob("*.sv")) + sorted(assumed.glob("*.sv"))
    script = "\n".join([
        f"read_slang {' '.join(str(f) for f in files)} --top r12_{unit} --top r13_{unit}",
        "proc", "opt_clean", "async2sync",
        f"equiv_make r12_{unit} r13_{unit} equiv", "hierarchy -top equiv",
        "equiv_simple -seq 5 -set-assumes", "equiv_induct -seq 5 -set-assumes", "equiv_status -assert", ""])
    (work / "matched.ys").write_text(script)
    try:
        run = subprocess.run(["yosys", "-q", "-l", "matched.log", "matched.ys"], cwd=work, capture_output=True,
                             text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        return "UNKNOWN"
    return "PASS" if run.returncode == 0 else "FAIL"


def write_sby(path, check, steps, sources, induction, solver, gated, limit):
    mode = "prove" if check == "prove" else "bmc"
    depth = induction if check == "prove" else steps
    template = (HERE / "miter.sby").read_text()
    names = [place for place, _ in sources if not place.endswith(".svh")]
    text = template.format(mode=mode, depth=depth, solver=solver or SOLVERS[check], multiclock="on" if gated else "off",
                           limit=limit, sources=" ".join(names),
                           files="\n".join(f"{place} {origin}" for place, origin in sources))
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", required=True, choices=sorted(UNITS))
    parser.add_argument("--check", choices=["bmc", "prove"], default="bmc")
    parser.add_argument("--cycles", type=int, help="clock cycles after the reset, for bmc; 24 unless the unit sets fewer")
    parser.add_argument("--induction", type=int, default=6, help="steps of the induction, for prove")
    parser.add_argument("--old", default="bd668c0", help="commit of release 1.2")
    parser.add_argument("--rtl", default=str(REPOSITORY / "rtl"), help="folder of release 1.3")
    parser.add_argument("--mutant", action="store_true", help="take one gate enable term out of release 1.3")
    parser.add_argument("--scan-free", action="store_true", help="leave scan_en free also where the unit holds it low")
    parser.add_argument("--limit", type=int, default=1800, help="seconds before the check ends without an answer")
    parser.add_argument("--ports-only", action="store_true",
                        help="compare the output ports alone, so that a counterexample shows a port that differs")
    parser.add_argument("--sources-only", action="store_true",
                        help="write both releases' sources and release 1.2 under release 1.3's ports, and stop")
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()

    unit = arguments.unit
    setup = UNITS[unit]
    if arguments.cycles is None:
        arguments.cycles = setup.get("cycles", 24)
    name = f"{unit}.{arguments.check}"
    name += (".mutant" if arguments.mutant else "") + (".scan" if arguments.scan_free else "")
    if arguments.sources_only:
        name = f"{unit}.sources"
    work = Path(arguments.build).resolve() / name
    shutil.rmtree(work, ignore_errors=True)
    old_folder = work / "r12"
    new_folder = work / "r13"
    old_sources(arguments.old, setup["files"], old_folder)
    if "repairs" in setup:
        patches = [patch for commit, patch in setup["repairs"].items() if same_commit(commit, arguments.old)]
        if not patches:
            sys.exit(f"{unit}: no repair patch for commit {arguments.old}")
        repair_sources(patches[0], old_folder)
    new_sources(arguments.rtl, setup["files"], new_folder)
    if arguments.mutant:
        apply_mutant(new_folder, unit)

    if arguments.check == "bmc" and not arguments.sources_only:
        for folder in (old_folder, new_folder):
            shorten_package(folder)
    models = [SRAM_MODELS / m for m in setup.get("models", [])]
    new_ports, new_registers = interface([*sorted(new_folder.glob("*.sv")), GATE_MODEL, *models], unit, new_folder)
    old_ports, old_registers = interface([*sorted(old_folder.glob("*.sv")), GATE_MODEL, *models], unit, old_folder)
    unequal = setup.get("unequal", [])
    shared = [n for n, w in old_registers.items() if new_registers.get(n) == w and n not in unequal]
    if arguments.ports_only:
        shared = []
    prefix_names(old_folder, "r12_")
    if arguments.sources_only:
        write_wrapper(unit, old_ports, new_ports, old_folder / "release_12.sv")
        return
    prefix_names(new_folder, "r13_")
    extra = macro_models(setup["macro"], old_folder, new_folder) if "macro" in setup else {}
    sources = sorted(old_folder.glob("*.sv")) + sorted(new_folder.glob("*.sv")) + [GATE_MODEL]

    relation = HERE / f"{unit}.svh"
    if arguments.ports_only or not same_commit(setup.get("relation_old", arguments.old), arguments.old):
        relation = work / "none.svh"
    miter = work / "miter.sv"
    shift = setup.get("shift", False) and not arguments.scan_free
    gated = "ltl_clock_gate" in (new_folder / f"{unit}.sv").read_text()
    write_miter(unit, old_ports, new_ports, extra, shared, relation, miter, shift, gated, setup.get("inputs", []))
    sources = [miter] + sources + ([relation] if relation.exists() else [])
    sources = [(str(p.relative_to(work)) if p.is_relative_to(work) else p.name, p) for p in sources]
    steps = (2 if gated else 1) * (RESET_CYCLES + arguments.cycles)
    write_sby(work / "miter.sby", arguments.check, steps, sources, arguments.induction, setup.get("solver"), gated,
              arguments.limit)

    start = time.monotonic()
    if arguments.check == "prove" and setup.get("prove") == "matched":
        status = prove_matched(unit, relation, old_folder, new_folder, work, arguments.limit)
        seconds = time.monotonic() - start
        line = f"{name} matched signals {status} {seconds:.0f} s"
        (work / "result.txt").write_text(line + "\n")
        print(line)
        sys.exit({"PASS": 0, "FAIL": 1}.get(status, 2))
    run = subprocess.run(["sby", "-f", "miter.sby", "check"], cwd=work, capture_output=True, text=True)
    seconds = time.monotonic() - start
    (work / "sby.out").write_text(run.stdout + run.stderr)
    status_file = work / "miter_check" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    depth = f"{arguments.cycles} cycles" if arguments.check == "bmc" else f"induction {arguments.induction} steps"
    line = f"{name} {depth} {status} {seconds:.0f} s"
    (work / "result.txt").write_text(line + "\n")
    print(line)
    for found in re.finditer(r"failed assertion \S+ at (\S+?):(\d+)\.\S* step (\d+)", run.stdout):
        source, number, step = found.groups()
        origin = work / source if (work / source).exists() else HERE / source
        text = origin.read_text().splitlines()[int(number) - 1].strip() if origin.exists() else source
        cycle = (int(step) - 2 * RESET_CYCLES) // 2 if gated else int(step) - RESET_CYCLES
        note = f"  step {step}, cycle {cycle} after the reset: {text}"
        print(note)
        with open(work / "result.txt", "a") as result:
            result.write(note + "\n")
    sys.exit({"PASS": 0, "FAIL": 1}.get(status, 2))


if __name__ == "__main__":
    main()

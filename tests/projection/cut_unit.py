import argparse
import json
import re
import sys

WORD_REGISTERS = {
    "$adff", "$adffe", "$aldff", "$aldffe", "$dff", "$dffe", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce",
    "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2",
}


def groups(text):
    position = 0
    header = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{')
    while True:
        match = header.search(text, position)
        if not match:
            return
        depth = 1
        end = match.end()
        while depth:
            if end == len(text):
                sys.exit(f"cut: unbalanced group {match.group(1)} in a library")
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():end - 1]
        position = end


# a simple attribute of the group itself, with its inner groups taken out
def attribute(body, name):
    flat = body
    while True:
        shorter = re.sub(r'\{[^{}]*\}', '', flat)
        if shorter == flat:
            break
        flat = shorter
    match = re.search(r'(?<![\w])' + name + r'\s*:\s*"?([^";]*)"?\s*;', flat)
    return match.group(1).strip() if match else None


# each cell of the libraries as logic or register, with the reset value and the polarity of each output of a flip-flop
def read_libraries(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S).replace("\\\n", "")
        for _, _, library in groups(text):
            for group, name, cell in groups(library):
                if group == "cell":
                    cells[name] = read_cell(cell)
    return cells


def read_cell(cell):
    info = {"kind": "logic", "reset": None, "outputs": {}}
    state = None
    for group, arguments, content in groups(cell):
        if group in ("ff", "ff_bank", "latch", "latch_bank", "statetable", "memory"):
            info["kind"] = "register"
        if group == "ff":
            state = [variable.strip().strip('"') for variable in arguments.split(",")]
            clear = attribute(content, "clear")
            preset = attribute(content, "preset")
            info["reset"] = 0 if clear and not preset else 1 if preset and not clear else None
    if attribute(cell, "clock_gating_integrated_cell"):
        info["kind"] = "register"
    for group, pin, content in groups(cell):
        if group != "pin" or attribute(content, "direction") != "output":
            continue
        function = attribute(content, "function")
        if function is None:
            info["kind"] = "register"
        elif state and function in state:
            info["outputs"][pin] = state.index(function)
    return info


def bit_names(module):
    names = {}
    for table in (module.get("ports", {}), module.get("netnames", {})):
        for wire, entry in table.items():
            if entry.get("hide_name"):
                continue
            bits = entry["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    names.setdefault(bit, set()).add(wire if len(bits) == 1 else f"{wire}[{index}]")
    return names


class Design:
    def __init__(self, path, top, libraries, prefix):
        with open(path) as handle:
            self.module = json.load(handle)["modules"][top]
        self.cells = self.module["cells"]
        self.libraries = libraries
        self.names = bit_names(self.module)
        self.driver = {}
        self.readers = {}
        self.kind = {}
        for name, cell in self.cells.items():
            cell["type"] = cell["type"].lstrip("\\")
            if "port_directions" not in cell:
                sys.exit(f"cut: cell {name} has no pin directions")
            if cell["type"].startswith("$"):
                self.kind[name] = "register" if cell["type"] in WORD_REGISTERS else "logic"
            elif cell["type"] in libraries:
                self.kind[name] = libraries[cell["type"]]["kind"]
            else:
                sys.exit(f"cut: cell {name} is of type {cell['type']}, which no library describes")
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if cell["port_directions"][port] == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.readers.setdefault(bit, set()).add(name)
        self.inputs = set()
        self.outputs = set()
        for port in self.module["ports"].values():
            bits = [bit for bit in port["bits"] if isinstance(bit, int)]
            (self.inputs if port["direction"] == "input" else self.outputs).update(bits)
        self.seeds = {name for name in self.cells if self.kind[name] == "register" and self.in_unit(name, prefix)}

    def pins(self, name, direction):
        cell = self.cells[name]
        return [bit for port, bits in cell["connections"].items() if (cell["port_directions"][port] == "output") ==
                (direction == "output") for bit in bits if isinstance(bit, int)]

    # a register of the unit is named after it, or drives wires of the unit with every output bit
    def in_unit(self, name, prefix):
        if name.startswith(prefix):
            return True
        bits = self.pins(name, "output")
        return bool(bits) and all(any(alias.startswith(prefix) for alias in self.names.get(bit, ())) for bit in bits)

    # input cone of the unit's registers, cut at every register and input port
    def cut(self):
        self.kept = set(self.seeds)
        self.boundary = set()
        pending = [bit for name in self.seeds for bit in self.pins(name, "input")]
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                if bit not in self.inputs:
                    sys.exit(f"cut: {sorted(self.names.get(bit, ['an unnamed bit']))[0]} has no driver")
                self.boundary.add(bit)
            elif self.kind[source[0]] == "register":
                if source[0] not in self.seeds:
                    self.boundary.add(bit)
            elif source[0] not in self.kept:
                self.kept.add(source[0])
                pending.extend(self.pins(source[0], "input"))
        self.shown = set()
        for name in self.seeds:
            for bit in self.pins(name, "output"):
                if bit in self.outputs or self.readers.get(bit, set()) - self.kept:
                    self.shown.add(bit)

    # the register bit behind a bit at the cut, with the value that a reset gives the bit, or the input port
    def source_of(self, bit):
        if bit not in self.driver:
            return min(self.names[bit]), None
        name, port, index = self.driver[bit]
        cell = self.cells[name]
        if cell["type"].startswith("$"):
            reset = cell["parameters"].get("ARST_VALUE")
            return None, int(reset[len(reset) - 1 - index]) if reset and reset[len(reset) - 1 - index] in "01" else None
        library = self.libraries[cell["type"]]
        polarity = library["outputs"].get(port)
        register = re.sub(r"\$_.*$", "", name)
        if library["reset"] is None or polarity is None:
            return register, None
        return register, library["reset"] ^ polarity

    def write(self, path, module_name, port_names, inverted=()):
        ports = {}
        cells = {}
        top = max(bit for table in (self.module["ports"], self.module["netnames"]) for entry in table.values()
                  for bit in entry["bits"] if isinstance(bit, int))
        top = max([top] + [bit for cell in self.cells.values() for bits in cell["connections"].values() for bit in bits
                           if isinstance(bit, int)])
        for bit in sorted(self.boundary):
            if bit in inverted:
                top += 1
                cells[f"cut_inverter_{bit}"] = {
                    "type": "$not", "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"},
                    "port_directions": {"A": "input", "Y": "output"}, "connections": {"A": [top], "Y": [bit]}}
                ports[port_names[bit]] = {"direction": "input", "bits": [top]}
            else:
                ports[port_names[bit]] = {"direction": "input", "bits": [bit]}
        for bit in sorted(self.shown):
            ports[port_names[bit]] = {"direction": "output", "bits": [bit]}
        inside = set()
        for name in self.kept:
            inside.update(bit for bits in self.cells[name]["connections"].values()
                          for bit in bits if isinstance(bit, int))
        inside -= self.boundary | self.shown
        netnames = {name: {"bits": entry["bits"]} for name, entry in ports.items()}
        for wire, entry in self.module["netnames"].items():
            if wire not in netnames and not entry.get("hide_name") and all(bit in inside for bit in entry["bits"]):
                netnames[wire] = {"bits": entry["bits"]}
        for name in sorted(self.kept):
            cells[name] = {key: self.cells[name][key]
                           for key in ("type", "parameters", "port_directions", "connections")}
        with open(path, "w") as handle:
            json.dump({"modules": {module_name: {"ports": ports, "cells": cells, "netnames": netnames}}}, handle)


def first(names):
    return min(names) if names else "an unnamed bit"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="file that lists the libraries")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--reference-out", required=True)
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    with open(arguments.liberty) as handle:
        libraries = read_libraries([line.strip() for line in handle if line.strip()])
    golden = Design(arguments.reference, arguments.top, libraries, arguments.prefix)
    candidate = Design(arguments.netlist, arguments.top, libraries, arguments.prefix)
    golden.cut()
    candidate.cut()
    findings = []

    # registers of the unit, which the reference names by their wires and the netlist by its flip-flops
    # library cells of the reference, such as clock gates, keep their instance names
    named = {name for name in golden.seeds if not golden.cells[name]["type"].startswith("$")}
    findings += [f"register of the reference alone: {name}" for name in sorted(named - candidate.seeds)]
    registers = {}
    for name in candidate.seeds - named:
        for bit in candidate.pins(name, "output"):
            registers.setdefault(candidate.source_of(bit)[0], []).append(bit)
    unit_bits = 0
    register_of = {}
    for name in golden.seeds - named:
        for bit in golden.pins(name, "output"):
            unit_bits += 1
            partners = [register for register in golden.names.get(bit, ()) if register in registers]
            if len(partners) != 1:
                findings.append(f"register bit of the reference with {len(partners)} partners: "
                                f"{first(golden.names.get(bit))}")
            else:
                registers.pop(partners[0])
                register_of[bit] = partners[0]
    findings += [f"register bit of the netlist alone: {register}" for register in sorted(registers)]
    if findings:
        print("\n".join(findings))
        sys.exit(f"cut: the unit's registers differ between the reference and the netlist ({len(findings)} findings)")

    # bits at the cut, named after their register bits or input ports
    # a flip-flop of the netlist that a reset sets where the text's register is cleared holds the complement
    by_name = {}
    for bit in candidate.boundary:
        register, value = candidate.source_of(bit)
        if register in by_name:
            sys.exit(f"cut: the netlist reads {register} at the cut in both polarities")
        by_name[register] = (bit, value)
    names = ({}, {})
    inverted = set()
    for bit in sorted(golden.boundary):
        partners = [alias for alias in golden.names.get(bit, ()) if alias in by_name]
        if len(partners) > 1:
            sys.exit(f"cut: {first(golden.names.get(bit))} of the reference has several partners: {sorted(partners)}")
        if partners:
            other, value = by_name.pop(partners[0])
            names[0][bit] = names[1][other] = partners[0]
            reset = golden.source_of(bit)[1]
            if value is not None and reset is not None and value != reset:
                inverted.add(bit)
        else:
            names[0][bit] = first(golden.names.get(bit))
            findings.append(f"input of the reference alone: {names[0][bit]}")
    for register, (bit, value) in sorted(by_name.items()):
        names[1][bit] = register
        findings.append(f"input of the netlist alone: {register}")

    # outputs of the unit, the register bits that the rest of the design reads
    for bit in golden.shown:
        names[0][bit] = register_of[bit]
    for bit in candidate.shown:
        names[1][bit] = candidate.source_of(bit)[0]
    for side, design in ((0, golden), (1, candidate)):
        other = (candidate, golden)[side]
        alone = {names[side][bit] for bit in design.shown} - {names[1 - side][bit] for bit in other.shown}
        findings += [f"output of the {('reference', 'netlist')[side]} alone: {name}" for name in sorted(alone)]

    golden.write(arguments.reference_out, arguments.module, names[0], inverted)
    candidate.write(arguments.netlist_out, arguments.module, names[1])

    groups_of_unit = {}
    for name in candidate.seeds - named:
        register = candidate.source_of(candidate.pins(name, "output")[0])[0]
        groups_of_unit.setdefault(re.sub(r"\[\d+\]$", "", register), []).append(register)
    with open(arguments.summary, "w") as handle:
        handle.write(f"registers: {unit_bits} bits in {len(groups_of_unit)} registers, {len(named)} clock gates\n")
        handle.write(f"inputs: {len(golden.boundary)} of the reference, {len(candidate.boundary)} of the netlist, "
                     f"{len(inverted)} held as complements by the netlist\n")
        handle.write(f"outputs: {len(golden.shown)} of the reference, {len(candidate.shown)} of the netlist\n")
        handle.write(f"cells: {len(golden.kept)} of the reference, {len(candidate.kept)} of the netlist\n")
        for group in sorted(groups_of_unit):
            handle.write(f"register {group} {len(groups_of_unit[group])}\n")
        for line in findings:
            handle.write(line + "\n")
    with open(arguments.summary) as handle:
        sys.stdout.write(handle.read())


if __name__ == "__main__":
    main()

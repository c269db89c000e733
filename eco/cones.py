#!/usr/bin/env python3
import json
import re
import sys
from collections import Counter

SEQUENTIAL = re.compile(r"sg13g2_(dfr|sdf|dll|dlh|slgcp|lgcp|sighold)|RM_")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
PREFIX = "rev02_"


class Netlist:
    def __init__(self, path):
        module = json.load(open(path))["modules"]["evm"]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.net_names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not net["hide_name"] or bit not in self.net_names:
                    self.net_names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for bit in bits:
                        self.driver[bit] = ("cell", name, pin)
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name if len(port["bits"]) == 1 else f"{name}[{index}]", None)

    def register(self, name):
        cell = self.cells.get(name)
        return cell is not None and SEQUENTIAL.match(cell["type"]) and not cell["type"].startswith("RM_")

    def source(self, bit):
        # Buffers are looked through, as the flow removes them before placement
        while True:
            if isinstance(bit, str):
                raise SystemExit(f"cones: constant {bit} in a cone; synthesis gives every constant a tie cell")
            kind, name, pin = self.driver[bit]
            if kind == "cell" and BUFFER.match(self.cells[name]["type"]):
                bit = self.cells[name]["connections"]["A"][0]
                continue
            return bit, (kind, name, pin)

    def cone(self, register):
        cells = {}
        leaves = set()
        stack = [self.cells[register]["connections"]["D"][0]]
        while stack:
            bit, (kind, name, pin) = self.source(stack.pop())
            if kind == "port" or SEQUENTIAL.match(self.cells[name]["type"]):
                leaves.add((kind, name, pin))
                continue
            if name in cells:
                continue
            cells[name] = self.cells[name]["type"]
            cell = self.cells[name]
            for input_pin, bits in cell["connections"].items():
                if cell["port_directions"][input_pin] == "input":
                    stack.extend(bits)
        return cells, leaves


def liberty_functions(path):
    # Output functions of the kit's combinational cells, as Python expressions over integers of pattern bits
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1).strip()
            if text == "0":
                text = "ZERO"
            elif text == "1":
                text = "MASK"
            if not re.fullmatch(r"[\w!*+^() ]+", text):
                raise SystemExit(f"cones: function of {cell}/{pin} not understood: {text}")
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            functions[(cell, pin)] = compile(f"({expression}) & MASK", f"{cell}/{pin}", "eval")
    return functions


class Patterns:
    # Random values on the cut points: register and macro outputs and input ports, named alike in both netlists.
    # In each pattern a bus is free, near all ones or near all zeros, so that a wide condition such as a count at
    # its maximum is reached in some patterns while the other signals stay random.
    WIDTH = 8192

    def __init__(self, seed):
        import random
        self.random = random.Random(seed)
        self.values = {}
        self.modes = {}
        self.mask = (1 << self.WIDTH) - 1

    def bits(self, count=1):
        value = self.mask
        for _ in range(count):
            value &= self.random.getrandbits(self.WIDTH)
        return value

    def value(self, key):
        if key not in self.values:
            bus = re.sub(r"\[\d+\]$", "", key[1])
            if bus not in self.modes:
                free = self.bits()
                high = self.bits()
                self.modes[bus] = (free, high & ~free & self.mask, ~high & ~free & self.mask)
            free, ones, zeros = self.modes[bus]
            self.values[key] = (self.bits() & free) | (ones & ~self.bits(6)) | (zeros & self.bits(6))
        return self.values[key]


def evaluate(netlist, functions, patterns, bit, cache):
    stack = [bit]
    while stack:
        current = stack[-1]
        if current in cache:
            stack.pop()
            continue
        if isinstance(current, str):
            cache[current] = {"0": 0, "1": patterns.mask}.get(current)
            if cache[current] is None:
                raise SystemExit(f"cones: undefined bit {current}")
            stack.pop()
            continue
        kind, name, pin = netlist.driver[current]
        if kind == "port":
            cache[current] = patterns.value(("port", name))
            stack.pop()
            continue
        cell = netlist.cells[name]
        if SEQUENTIAL.match(cell["type"]):
            cache[current] = patterns.value(("cell", name, pin))
            stack.pop()
            continue
        inputs = {input_pin: bits[0] for input_pin, bits in cell["connections"].items()
                  if cell["port_directions"][input_pin] == "input"}
        missing = [value for value in inputs.values() if value not in cache]
        if missing:
            stack.extend(missing)
            continue
        function = functions.get((cell["type"], pin))
        if function is None:
            raise SystemExit(f"cones: no function for {cell['type']}/{pin}")
        scope = {input_pin: cache[value] for input_pin, value in inputs.items()}
        scope.update(MASK=patterns.mask, ZERO=0)
        cache[current] = eval(function, {}, scope)
        stack.pop()
    return cache[bit]


def changed_registers(release, revision, functions):
    # The next state of every register, and every output port, is computed in both netlists from the same values
    # on the cut points. Registers whose next state differs in any pattern have changed.
    patterns = Patterns(2)
    release_cache = {}
    revision_cache = {}
    registers = sorted(name for name in revision.cells if revision.register(name))
    if sorted(name for name in release.cells if release.register(name)) != registers:
        raise SystemExit("cones: the two netlists have different registers")
    changed = []
    for name in registers:
        for pin in ("D", "RESET_B", "CLK"):
            if pin not in revision.cells[name]["connections"]:
                continue
            old = evaluate(release, functions, patterns, release.cells[name]["connections"][pin][0], release_cache)
            new = evaluate(revision, functions, patterns, revision.cells[name]["connections"][pin][0], revision_cache)
            if old != new:
                if pin != "D":
                    raise SystemExit(f"cones: the {pin} pin of {name} changed; the patch handles D alone")
                changed.append(name)
    for name, port in revision.ports.items():
        if port["direction"] != "output":
            continue
        for index, bit in enumerate(port["bits"]):
            old = evaluate(release, functions, patterns, release.ports[name]["bits"][index], release_cache)
            new = evaluate(revision, functions, patterns, bit, revision_cache)
            if old != new:
                raise SystemExit(f"cones: output {name}[{index}] changed outside a register")
    return changed, len(registers)


def tcl_word(text):
    return "{" + text + "}"


def main():
    liberty_path, release_path, revision_path, out_tcl, out_report = sys.argv[1:6]
    functions = liberty_functions(liberty_path)
    release = Netlist(release_path)
    revision = Netlist(revision_path)
    registers, compared = changed_registers(release, revision, functions)
    if not registers:
        raise SystemExit("cones: no register changed")
    for name in registers:
        if not release.register(name):
            raise SystemExit(f"cones: register {name} is not in the release netlist")

    # NEW CONES
    cells = {}
    leaves = set()
    roots = {}
    for register in registers:
        cone_cells, cone_leaves = revision.cone(register)
        cells.update(cone_cells)
        leaves |= cone_leaves
        roots[register] = revision.source(revision.cells[register]["connections"]["D"][0])

    numbers = {name: index for index, name in enumerate(sorted(cells))}

    def reference(bit):
        bit, (kind, name, pin) = revision.source(bit)
        if kind == "port":
            return f"port {tcl_word(name)}"
        if name in numbers:
            return f"new {PREFIX}net_{numbers[name]}"
        return f"inst {tcl_word(name)} {pin}"

    lines = ["# Generated by eco/cones.py from the two synthesized netlists; do not edit.",
             f"set eco_registers {{{' '.join(tcl_word(name) for name in registers)}}}",
             "set eco_cells {"]
    for name in sorted(cells, key=numbers.get):
        cell = revision.cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "input":
                pins.append(f"{{{pin} {reference(bits[0])}}}")
            else:
                pins.append(f"{{{pin} new {PREFIX}net_{numbers[name]}}}")
        lines.append(f"  {{{PREFIX}cell_{numbers[name]} {cell['type']} {{{' '.join(pins)}}}}}")
    lines.append("}")
    lines.append("set eco_roots {")
    for register in registers:
        lines.append(f"  {{{tcl_word(register)} {{{reference(revision.cells[register]['connections']['D'][0])}}}}}")
    lines.append("}")
    open(out_tcl, "w").write("\n".join(lines) + "\n")

    # RELEASE CONES OF THE SAME REGISTERS
    old_cells = {}
    for register in registers:
        cone_cells, _ = release.cone(register)
        old_cells.update(cone_cells)

    groups = Counter(re.sub(r"\[\d+\]$", "", name) for name in registers)
    report = ["# Generated by eco/cones.py; do not edit.",
              f"changed registers: {len(registers)}"]
    report += [f"  {name}: {count}" for name, count in sorted(groups.items())]
    report.append(f"registers compared: {compared}, patterns: {Patterns.WIDTH}")
    report.append(f"revision cone cells (buffers looked through): {len(cells)}")
    report += [f"  {master}: {count}" for master, count in sorted(Counter(cells.values()).items())]
    report.append(f"release cone cells of the same registers (buffers looked through): {len(old_cells)}")
    report.append(f"cone leaves: {len(leaves)} ({sum(1 for kind, _, _ in leaves if kind == 'port')} ports)")
    open(out_report, "w").write("\n".join(report) + "\n")
    print(f"cones: {len(registers)} changed registers, {len(cells)} cells in their new cones, "
          f"{len(old_cells)} in the release's")


if __name__ == "__main__":
    main()

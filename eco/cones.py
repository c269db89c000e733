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
    return changed, len(registers), patterns, release_cache, revision_cache


def support(netlist, bit):
    # Cut points that a net depends on, named as Patterns names them
    keys = set()
    stack = [bit]
    seen = set()
    while stack:
        current = stack.pop()
        if isinstance(current, str) or current in seen:
            continue
        seen.add(current)
        kind, name, pin = netlist.driver[current]
        if kind == "port":
            keys.add(("port", name))
            continue
        cell = netlist.cells[name]
        if SEQUENTIAL.match(cell["type"]):
            keys.add(("cell", name, pin))
            continue
        stack.extend(bits[0] for input_pin, bits in cell["connections"].items()
                     if cell["port_directions"][input_pin] == "input")
    return keys


class Exhaustive:
    # Every assignment of a few cut points, one pattern each: equal values on these patterns prove equal functions
    LIMIT = 22

    def __init__(self, keys):
        self.keys = sorted(keys, key=repr)
        width = 1 << len(self.keys)
        self.mask = (1 << width) - 1
        self.values = {}
        for index, key in enumerate(self.keys):
            # Pattern j sets key i where bit i of j is one: blocks of ones and zeros of 2**i patterns each
            half = 1 << index
            repeat = self.mask // ((1 << (2 * half)) - 1)
            self.values[key] = repeat * (((1 << half) - 1) << half)

    def value(self, key):
        if key not in self.values:
            raise SystemExit(f"cones: cut point {key} is outside the support")
        return self.values[key]


class Prover:
    # Two nets are equal if their supports are the same few cut points and they agree on every assignment. Nets of
    # the same support share their patterns and evaluated values.
    def __init__(self, release, revision, functions):
        self.release = release
        self.revision = revision
        self.functions = functions
        self.sessions = {}

    def equal(self, release_bit, revision_bit):
        keys = support(self.release, release_bit)
        if keys != support(self.revision, revision_bit) or len(keys) > Exhaustive.LIMIT:
            return False
        key = frozenset(keys)
        if key not in self.sessions:
            self.sessions[key] = (Exhaustive(keys), {}, {})
        patterns, release_cache, revision_cache = self.sessions[key]
        return (evaluate(self.release, self.functions, patterns, release_bit, release_cache) ==
                evaluate(self.revision, self.functions, patterns, revision_bit, revision_cache))


def release_index(release, functions, patterns, cache):
    # Value of every cell output of the release netlist on the same patterns, buffers left out since they repeat
    # their input. A value that is constant on every pattern is not indexed.
    index = {}
    for name in sorted(release.cells):
        cell = release.cells[name]
        if BUFFER.match(cell["type"]) or cell["type"].startswith("RM_"):
            continue
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] != "output" or isinstance(bits[0], str):
                continue
            value = evaluate(release, functions, patterns, bits[0], cache)
            if value in (0, patterns.mask):
                continue
            index.setdefault(value, []).append((name, pin))
    return index


def tcl_word(text):
    return "{" + text + "}"


def main():
    liberty_path, release_path, revision_path, out_tcl, out_report = sys.argv[1:6]
    functions = liberty_functions(liberty_path)
    release = Netlist(release_path)
    revision = Netlist(revision_path)
    registers, compared, patterns, release_cache, revision_cache = changed_registers(release, revision, functions)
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

    # REUSE
    # A net of the new cones whose value equals, on every pattern, that of a cell output of the release netlist is
    # taken from that cell, and the new cells behind it are left out, once the two are proved equal: the same cut
    # points, at most 22 of them, and the same value on every assignment of them. Random patterns alone took nets
    # that differ (run E17: nine counter bits failed the equivalence check). Sign-off's equivalence check proves the
    # result against the resynthesized netlist. Cells are walked from the registers' D pins, so that only the cells
    # behind an unmatched net are copied. The release cells that match are listed in order of name, and eco/apply.tcl
    # takes the first one that the final database still holds.
    index = release_index(release, functions, patterns, release_cache)
    prover = Prover(release, revision, functions)
    reused = {}
    copied = {}
    rejected = 0
    stack = [roots[register][0] for register in registers]
    seen = set()
    while stack:
        bit, (kind, name, pin) = revision.source(stack.pop())
        if bit in seen or kind == "port" or SEQUENTIAL.match(revision.cells[name]["type"]):
            continue
        seen.add(bit)
        value = evaluate(revision, functions, patterns, bit, revision_cache)
        proved = [(cell, pin) for cell, pin in index.get(value, [])
                  if prover.equal(release.cells[cell]["connections"][pin][0], bit)]
        rejected += len(index.get(value, [])) - len(proved)
        if proved:
            reused[bit] = proved
            continue
        copied[name] = cells[name]
        cell = revision.cells[name]
        for input_pin, bits in cell["connections"].items():
            if cell["port_directions"][input_pin] == "input":
                stack.extend(bits)

    numbers = {name: index for index, name in enumerate(sorted(copied))}

    def reference(bit):
        bit, (kind, name, pin) = revision.source(bit)
        if kind == "port":
            return f"port {tcl_word(name)}"
        if bit in reused:
            return "reuse {" + " ".join(f"{tcl_word(cell)} {cell_pin}" for cell, cell_pin in reused[bit]) + "}"
        if name in numbers:
            return f"new {PREFIX}net_{numbers[name]}"
        return f"inst {tcl_word(name)} {pin}"

    lines = ["# Generated by eco/cones.py from the two synthesized netlists; do not edit.",
             f"set eco_registers {{{' '.join(tcl_word(name) for name in registers)}}}",
             "set eco_cells {"]
    for name in sorted(copied, key=numbers.get):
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
    report.append(f"nets of the new cones taken from release cells proved equal: {len(reused)}")
    report.append(f"release cells of equal value on the random patterns that the proof rejected: {rejected}")
    report.append(f"new cells copied behind the other nets: {len(copied)}")
    report += [f"  {master}: {count}" for master, count in sorted(Counter(copied.values()).items())]
    report.append(f"release cone cells of the same registers (buffers looked through): {len(old_cells)}")
    report.append(f"cone leaves: {len(leaves)} ({sum(1 for kind, _, _ in leaves if kind == 'port')} ports)")
    open(out_report, "w").write("\n".join(report) + "\n")
    print(f"cones: {len(registers)} changed registers, {len(cells)} cells in their new cones, "
          f"{len(old_cells)} in the release's; {len(reused)} nets taken from release cells proved equal ({rejected} candidates rejected), "
          f"{len(copied)} cells copied")


if __name__ == "__main__":
    main()

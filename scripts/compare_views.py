#!/usr/bin/env python3
import csv
import difflib
import os
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

LIMIT_PS = Decimal(1)
CORNERS = ("slow", "fast")
SHOWN = 8                      # lines shown for one difference, the rest are counted
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


class Unreadable(Exception):
    pass


def decimal(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: '{text}' is not a number") from None


def plain(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def listed(lines):
    if len(lines) <= SHOWN:
        return lines
    return lines[:SHOWN] + [f"... and {len(lines) - SHOWN} more"]


# LEF

def lef_tokens(path):
    tokens = []
    comments = 0
    with open(path) as source:
        for line_number, line in enumerate(source, 1):
            quoted = False
            for column, character in enumerate(line):
                if character == '"':
                    quoted = not quoted
                elif character == "#" and not quoted:
                    comments += 1
                    line = line[:column]
                    break
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                tokens.append((word, line_number))
    return tokens, comments


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens, self.comments = lef_tokens(path)
        self.position = 0

    def next(self, inside):
        if self.position >= len(self.tokens):
            raise Unreadable(f"{self.path}: the file ends inside {inside}")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self, first, inside):
        words = [first]
        while True:
            word, line = self.next(inside)
            if word == ";":
                return [plain(Decimal(item)) if NUMBER.fullmatch(item) else item for item in words]
            if word == "END":
                raise Unreadable(f"{self.path} line {line}: END inside the statement '{' '.join(words)}'")
            words.append(word)

    def closing(self, name, inside):
        word, line = self.next(inside)
        if word != name:
            raise Unreadable(f"{self.path} line {line}: END {word} where END {name} was expected")

    def shapes(self, inside):
        found = Counter()
        layer = ""
        while True:
            word, line = self.next(inside)
            if word == "END":
                return found
            words = self.statement(word, inside)
            if word == "LAYER":
                layer = " ".join(words[1:])
                continue

            # Corners of a rectangle may come in either order
            if word == "RECT" and len(words) >= 5:
                coordinates = words[-4:]
                try:
                    x1, y1, x2, y2 = (Decimal(value) for value in coordinates)
                except InvalidOperation:
                    raise Unreadable(f"{self.path} line {line}: RECT {' '.join(coordinates)} is not four numbers") from None
                corners = [plain(min(x1, x2)), plain(min(y1, y2)), plain(max(x1, x2)), plain(max(y1, y2))]
                words = words[:-4] + corners
            found[(layer, " ".join(words))] += 1

    def pin(self, name):
        pin = {"attributes": {}, "shapes": Counter(), "ports": 0}
        while True:
            word, line = self.next(f"PIN {name}")
            if word == "END":
                self.closing(name, f"PIN {name}")
                return pin
            if word == "PORT":
                pin["shapes"] += self.shapes(f"a PORT of PIN {name}")
                pin["ports"] += 1
                continue
            words = self.statement(word, f"PIN {name}")
            pin["attributes"].setdefault(word, []).append(" ".join(words[1:]))

    def macro(self, name):
        macro = {"attributes": {}, "pins": {}, "obstructions": Counter()}
        while True:
            word, line = self.next(f"MACRO {name}")
            if word == "END":
                self.closing(name, f"MACRO {name}")
                return macro
            if word == "PIN":
                pin_name, line = self.next(f"MACRO {name}")
                if pin_name in macro["pins"]:
                    raise Unreadable(f"{self.path} line {line}: PIN {pin_name} appears twice")
                macro["pins"][pin_name] = self.pin(pin_name)
            elif word == "OBS":
                macro["obstructions"] += self.shapes(f"the OBS of MACRO {name}")
            else:
                words = self.statement(word, f"MACRO {name}")
                macro["attributes"].setdefault(word, []).append(" ".join(words[1:]))

    def library(self):
        lef = {"header": {}, "macros": {}, "comments": self.comments}
        while True:
            if self.position >= len(self.tokens):
                raise Unreadable(f"{self.path}: no END LIBRARY, the file is cut short")
            word, line = self.next("the library")
            if word == "END":
                self.closing("LIBRARY", "END LIBRARY")
                break
            if word == "MACRO":
                name, line = self.next("MACRO")
                if name in lef["macros"]:
                    raise Unreadable(f"{self.path} line {line}: MACRO {name} appears twice")
                lef["macros"][name] = self.macro(name)
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                statements = []
                while True:
                    inner, line = self.next(word)
                    if inner == "END":
                        self.closing(word, word)
                        break
                    statements.append(" ".join(self.statement(inner, word)))
                lef["header"].setdefault(word, []).append(", ".join(statements))
            else:
                words = self.statement(word, "the library")
                lef["header"].setdefault(word, []).append(" ".join(words[1:]))
        if self.position < len(self.tokens):
            word, line = self.tokens[self.position]
            raise Unreadable(f"{self.path} line {line}: text after END LIBRARY")
        if not lef["macros"]:
            raise Unreadable(f"{self.path}: no MACRO")
        return lef


def shape_changes(owner, old, new):
    lines = [f"{owner} lost {layer} {shape}" for (layer, shape), count in sorted((old - new).items()) for _ in range(count)]
    lines += [f"{owner} gained {layer} {shape}" for (layer, shape), count in sorted((new - old).items()) for _ in range(count)]
    return lines


def attribute_changes(owner, old, new):
    lines = []
    for key in sorted(set(old) | set(new)):
        before = old.get(key)
        after = new.get(key)
        if before != after:
            lines.append(f"{owner} {key}: {before or 'absent'} in old, {after or 'absent'} in new")
    return lines


def compare_lef(old, new):
    differences = attribute_changes("header", old["header"], new["header"])
    for name in sorted(set(old["macros"]) - set(new["macros"])):
        differences.append(f"MACRO {name} only in old")
    for name in sorted(set(new["macros"]) - set(old["macros"])):
        differences.append(f"MACRO {name} only in new")
    for name in sorted(set(old["macros"]) & set(new["macros"])):
        before = old["macros"][name]
        after = new["macros"][name]
        differences += attribute_changes(f"MACRO {name}", before["attributes"], after["attributes"])
        for pin in sorted(set(before["pins"]) - set(after["pins"])):
            differences.append(f"PIN {pin} only in old")
        for pin in sorted(set(after["pins"]) - set(before["pins"])):
            differences.append(f"PIN {pin} only in new")
        for pin in sorted(set(before["pins"]) & set(after["pins"])):
            old_pin = before["pins"][pin]
            new_pin = after["pins"][pin]
            differences += attribute_changes(f"PIN {pin}", old_pin["attributes"], new_pin["attributes"])
            if old_pin["ports"] != new_pin["ports"]:
                differences.append(f"PIN {pin}: {old_pin['ports']} PORT groups in old, {new_pin['ports']} in new")
            differences += listed(shape_changes(f"PIN {pin}", old_pin["shapes"], new_pin["shapes"]))
        differences += listed(shape_changes("OBS", before["obstructions"], after["obstructions"]))
    return differences


def describe_lef(lef):
    parts = []
    for name, macro in sorted(lef["macros"].items()):
        size = " ".join(macro["attributes"].get("SIZE", ["no size"]))
        kind = " ".join(macro["attributes"].get("CLASS", ["no class"]))
        shapes = sum(sum(pin["shapes"].values()) for pin in macro["pins"].values())
        layers = sorted({layer for layer, shape in macro["obstructions"]})
        parts.append(f"MACRO {name} CLASS {kind}, SIZE {size}, {len(macro['pins'])} pins with {shapes} shapes, "
                     f"obstructions on {len(layers)} layers ({' '.join(layers)})")
    return "; ".join(parts)


# PIN LIST

def read_pin_csv(path):
    with open(path, newline="") as source:
        lines = source.read().splitlines()
    banner = [line for line in lines if line.startswith("#")]
    numbered = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
    if not numbered:
        raise Unreadable(f"{path}: no header row")
    rows = list(csv.reader(line for number, line in numbered))
    header = rows[0]
    records = {}
    order = []
    for (number, line), row in zip(numbered[1:], rows[1:]):
        if len(row) != len(header):
            raise Unreadable(f"{path} line {number}: {len(row)} fields where the header has {len(header)}")
        if row[0] in records:
            raise Unreadable(f"{path} line {number}: pin {row[0]} appears twice")
        records[row[0]] = row
        order.append(row[0])
    if not records:
        raise Unreadable(f"{path}: no pin rows")
    return {"header": header, "records": records, "order": order, "banner": banner}


def compare_pin_csv(old, new):
    if old["header"] != new["header"]:
        return [f"header: {','.join(old['header'])} in old, {','.join(new['header'])} in new"]
    differences = []
    header = old["header"]
    for pin in old["order"]:
        if pin not in new["records"]:
            differences.append(f"{pin} only in old")
            continue
        for field, before, after in zip(header, old["records"][pin], new["records"][pin]):
            if before != after:
                differences.append(f"{pin} {field}: {before} in old, {after} in new")
    differences += [f"{pin} only in new" for pin in new["order"] if pin not in old["records"]]
    common = [pin for pin in old["order"] if pin in new["records"]]
    if common != [pin for pin in new["order"] if pin in old["records"]]:
        differences.append("the rows are in a different order")
    return differences


# A comment line of reStructuredText carries only the generator's note, a directive has two colons
def read_pin_rst(path):
    with open(path) as source:
        lines = [line.rstrip() for line in source]
    kept = [(number, line) for number, line in enumerate(lines, 1) if not (line.startswith("..") and "::" not in line)]
    return {"lines": kept, "banner": len(lines) - len(kept)}


def compare_pin_rst(old, new):
    before = [line for number, line in old["lines"]]
    after = [line for number, line in new["lines"]]
    differences = []
    matcher = difflib.SequenceMatcher(None, before, after, autojunk=False)
    for operation, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if operation == "equal":
            continue
        for number, line in old["lines"][old_start:old_end]:
            differences.append(f"old line {number}: {line.strip()}")
        for number, line in new["lines"][new_start:new_end]:
            differences.append(f"new line {number}: {line.strip()}")
    return differences


# LIBERTY

class Group:
    def __init__(self, kind, arguments, start):
        self.kind = kind
        self.arguments = arguments
        self.start = start
        self.simple = {}
        self.complex = {}
        self.groups = []


class LibertyReader:
    NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_.]*")
    BLANK = re.compile(r"(?:\s+|/\*.*?\*/|\\\n)*", re.S)
    SPACE = re.compile(r"[ \t]*")

    def __init__(self, path):
        self.path = path
        with open(path) as source:
            self.text = source.read()
        self.position = 0

    def where(self, position=None):
        position = self.position if position is None else position
        return f"{self.path} line {self.text.count(chr(10), 0, position) + 1}"

    def blank(self):
        self.position = self.BLANK.match(self.text, self.position).end()
        if self.text.startswith("/*", self.position):
            raise Unreadable(f"{self.where()}: the comment is not closed")

    def arguments(self):
        opening = self.position
        self.position += 1
        arguments = []
        current = ""
        while True:
            if self.position >= len(self.text):
                raise Unreadable(f"{self.where(opening)}: the file ends inside these parentheses")
            character = self.text[self.position]
            if character == '"':
                closing = self.text.find('"', self.position + 1)
                if closing < 0:
                    raise Unreadable(f"{self.where()}: the string is not closed")
                current += self.text[self.position + 1:closing]
                self.position = closing + 1
                continue
            self.position += 1
            if self.text.startswith("\\\n", self.position - 1):
                self.position += 1
            elif character == ",":
                arguments.append(current.strip())
                current = ""
            elif character == ")":
                if current.strip() or arguments:
                    arguments.append(current.strip())
                return arguments
            else:
                current += character

    def value(self):
        self.position = self.SPACE.match(self.text, self.position).end()
        if self.text.startswith('"', self.position):
            closing = self.text.find('"', self.position + 1)
            if closing < 0:
                raise Unreadable(f"{self.where()}: the string is not closed")
            value = self.text[self.position + 1:closing]
            self.position = closing + 1
        else:
            match = re.compile(r"[^;\n}]*").match(self.text, self.position)
            value = match.group().strip()
            self.position = match.end()
            if not value:
                raise Unreadable(f"{self.where()}: the attribute has no value")

        # The model writer leaves the semicolon off the cell area, so a line end also closes a value
        self.position = self.SPACE.match(self.text, self.position).end()
        if self.text.startswith(";", self.position):
            self.position += 1
        return value

    def body(self, group):
        while True:
            self.blank()
            if self.position >= len(self.text):
                if group.start is None:
                    return group
                arguments = ", ".join(group.arguments)
                opening = self.text.count("\n", 0, group.start) + 1
                raise Unreadable(f"{self.path}: the file ends inside {group.kind}({arguments}) opened at line {opening}")
            if self.text[self.position] == "}":
                if group.start is None:
                    raise Unreadable(f"{self.where()}: a closing brace without a group")
                self.position += 1
                return group
            match = self.NAME.match(self.text, self.position)
            if not match:
                raise Unreadable(f"{self.where()}: cannot parse '{self.text[self.position:self.position + 30].splitlines()[0]}'")
            start = self.position
            name = match.group()
            self.position = match.end()
            self.blank()
            if self.text.startswith(":", self.position):
                self.position += 1
                group.simple[name] = self.value()
                continue
            if not self.text.startswith("(", self.position):
                raise Unreadable(f"{self.where()}: '{name}' is followed by neither ':' nor '('")
            arguments = self.arguments()
            self.blank()
            if self.text.startswith("{", self.position):
                self.position += 1
                group.groups.append(self.body(Group(name, arguments, start)))
            elif self.text.startswith(";", self.position):
                self.position += 1
                group.complex.setdefault(name, []).append(arguments)
            else:
                raise Unreadable(f"{self.where()}: '{name}(...)' is followed by neither ';' nor '{{'")

    def read(self):
        return self.body(Group("file", [], None))


def unit_scale(text, units, where):
    match = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise Unreadable(f"{where}: unit '{text}' is not one of {', '.join(units)}")
    return Decimal(match.group(1)) * units[match.group(2).lower()]


TIME_UNITS = {"ps": Decimal(1), "ns": Decimal(1000), "us": Decimal(1000000)}
CAPACITANCE_UNITS = {"ff": Decimal(1), "pf": Decimal(1000)}


def numbers(text, where):
    return [decimal(item.strip(), where) for item in text.split(",") if item.strip()]


def read_liberty(path):
    reader = LibertyReader(path)
    root = reader.read()
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or len(root.groups) != 1 or root.simple or root.complex:
        raise Unreadable(f"{path}: the file must hold exactly one library group and nothing else")
    library = libraries[0]

    # UNITS
    if "time_unit" not in library.simple:
        raise Unreadable(f"{path}: no time_unit")
    if "capacitive_load_unit" not in library.complex:
        raise Unreadable(f"{path}: no capacitive_load_unit")
    time_unit = library.simple["time_unit"]
    time_scale = unit_scale(time_unit, TIME_UNITS, path)
    load = library.complex["capacitive_load_unit"][0]
    if len(load) != 2:
        raise Unreadable(f"{path}: capacitive_load_unit({', '.join(load)}) is not a number and a unit")
    capacitance_unit = "".join(load)
    capacitance_scale = unit_scale(capacitance_unit, CAPACITANCE_UNITS, path)

    def scale(variable):
        if "capacitance" in variable:
            return capacitance_scale
        if "transition" in variable or "time" in variable:
            return time_scale
        return Decimal(1)

    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template") and group.arguments:
            templates[group.arguments[0]] = group

    ignored = Counter()

    # Index values stand in picoseconds and femtofarads, so that files of other units compare
    def table(group, where):
        template = templates.get(group.arguments[0]) if group.arguments else None
        if group.arguments and group.arguments[0] != "scalar" and template is None:
            raise Unreadable(f"{where}: {group.kind} uses the unknown template {group.arguments[0]}")
        indexes = []
        for axis in (1, 2, 3):
            entries = group.complex.get(f"index_{axis}") or (template.complex.get(f"index_{axis}") if template else None)
            if not entries:
                break
            variable = template.simple.get(f"variable_{axis}", "") if template else ""
            values = numbers(",".join(entries[0]), where)
            indexes.append((variable, tuple(value * scale(variable) for value in values), tuple(values)))
        if len(group.complex["values"]) != 1:
            raise Unreadable(f"{where}: {group.kind} has more than one values attribute")
        rows = [numbers(row, where) for row in group.complex["values"][0]]
        if not rows or not all(rows):
            raise Unreadable(f"{where}: {group.kind} has an empty values attribute")
        return {"indexes": indexes, "rows": rows, "scale": time_scale}

    def pin(group, where):
        entry = {"text": {}, "capacitance": {}, "arcs": {}}
        for key, value in group.simple.items():
            if "capacitance" in key:
                entry["capacitance"][key] = decimal(value, where) * capacitance_scale
            else:
                entry["text"][key] = value
        for child in group.groups:
            if child.kind != "timing":
                if child.kind not in ("pin", "bus", "bundle", "pg_pin"):
                    ignored[child.kind] += 1
                continue
            arc_where = reader.where(child.start)
            key = tuple(child.simple.get(name, "") for name in ("related_pin", "timing_type", "timing_sense", "when"))
            if key in entry["arcs"]:
                repeat = 2
                while key + (repeat,) in entry["arcs"]:
                    repeat += 1
                key += (repeat,)
            arc = {"text": {name: value for name, value in child.simple.items()}, "tables": {}}
            for item in child.groups:
                if "values" not in item.complex:
                    ignored[f"{item.kind} in timing"] += 1
                    continue
                if item.kind in arc["tables"]:
                    raise Unreadable(f"{reader.where(item.start)}: a second {item.kind} in one timing group")
                arc["tables"][item.kind] = table(item, reader.where(item.start))
            if not arc["tables"]:
                raise Unreadable(f"{arc_where}: a timing group without a table")
            entry["arcs"][key] = arc
        return entry

    cells = {}
    for cell in library.groups:
        if cell.kind != "cell":
            continue
        name = cell.arguments[0] if cell.arguments else ""
        pins = {}

        def visit(parent):
            for child in parent.groups:
                if child.kind not in ("pin", "bus", "bundle", "pg_pin"):
                    continue
                for pin_name in child.arguments:
                    label = pin_name if child.kind == "pin" else f"{child.kind} {pin_name}"
                    if label in pins:
                        raise Unreadable(f"{reader.where(child.start)}: {label} appears twice in cell {name}")
                    pins[label] = pin(child, reader.where(child.start))
                visit(child)

        visit(cell)
        if not pins:
            raise Unreadable(f"{reader.where(cell.start)}: cell {name} has no pins")
        other = {key: value for key, value in cell.simple.items() if key != "area"}
        area = decimal(cell.simple["area"], reader.where(cell.start)) if "area" in cell.simple else None
        ignored.update(f"{child.kind} in cell" for child in cell.groups if child.kind not in ("pin", "bus", "bundle", "pg_pin"))
        cells[name] = {"pins": pins, "text": other, "area": area}
    if not cells:
        raise Unreadable(f"{path}: no cell")
    return {"cells": cells, "time_unit": time_unit, "time_scale": time_scale, "capacitance_unit": capacitance_unit,
            "ignored": ignored}


def arc_name(pin, key):
    related, kind, sense, when = key[:4]
    parts = [pin]
    if related:
        parts.append(f"from {related}")
    parts.append(kind or "combinational")
    if sense:
        parts.append(sense)
    if when:
        parts.append(f"when {when}")
    if len(key) > 4:
        parts.append(f"(arc {key[4]})")
    return " ".join(parts)


def compare_table(old, new):
    if [axis[1] for axis in old["indexes"]] != [axis[1] for axis in new["indexes"]]:
        return None, "different index values"
    if [len(row) for row in old["rows"]] != [len(row) for row in new["rows"]]:
        return None, "different table shape"
    largest = None
    for row, (before_row, after_row) in enumerate(zip(old["rows"], new["rows"])):
        for column, (before, after) in enumerate(zip(before_row, after_row)):
            change = after * new["scale"] - before * old["scale"]
            if largest is None or abs(change) > abs(largest[0]):
                point = []
                if len(new["rows"]) > 1 and len(new["indexes"]) > 1:
                    point.append((new["indexes"][0][0], new["indexes"][0][2][row]))
                if new["indexes"]:
                    point.append((new["indexes"][-1][0], new["indexes"][-1][2][column]))
                largest = (change, before, after, point)
    return largest, None


def compare_liberty(old, new):
    structure = []
    moves = []
    capacitances = []
    notes = []
    compared = 0
    largest_overall = None
    for name in sorted(set(old["cells"]) ^ set(new["cells"])):
        structure.append(f"cell {name} only in {'old' if name in old['cells'] else 'new'}")
    for name in sorted(set(old["cells"]) & set(new["cells"])):
        before_cell = old["cells"][name]
        after_cell = new["cells"][name]
        structure += attribute_changes(f"cell {name}", before_cell["text"], after_cell["text"])
        if before_cell["area"] != after_cell["area"]:
            notes.append(f"cell {name} area {before_cell['area']} in old, {after_cell['area']} in new")
        for pin in sorted(set(before_cell["pins"]) ^ set(after_cell["pins"])):
            structure.append(f"pin {pin} only in {'old' if pin in before_cell['pins'] else 'new'}")
        for pin in sorted(set(before_cell["pins"]) & set(after_cell["pins"])):
            before = before_cell["pins"][pin]
            after = after_cell["pins"][pin]
            structure += attribute_changes(f"pin {pin}", before["text"], after["text"])
            for key in sorted(set(before["capacitance"]) | set(after["capacitance"])):
                if key not in before["capacitance"] or key not in after["capacitance"]:
                    structure.append(f"pin {pin} {key} only in {'old' if key in before['capacitance'] else 'new'}")
                elif before["capacitance"][key] != after["capacitance"][key]:
                    capacitances.append(f"{pin} {key} {plain(before['capacitance'][key])} fF in old, "
                                        f"{plain(after['capacitance'][key])} fF in new")
            for key in sorted(set(before["arcs"]) ^ set(after["arcs"])):
                structure.append(f"arc {arc_name(pin, key)} only in {'old' if key in before['arcs'] else 'new'}")
            for key in sorted(set(before["arcs"]) & set(after["arcs"])):
                label = arc_name(pin, key)
                old_arc = before["arcs"][key]
                new_arc = after["arcs"][key]
                structure += attribute_changes(f"arc {label}", old_arc["text"], new_arc["text"])
                largest = None
                for table in sorted(set(old_arc["tables"]) | set(new_arc["tables"])):
                    if table not in old_arc["tables"] or table not in new_arc["tables"]:
                        side = "old" if table in old_arc["tables"] else "new"
                        structure.append(f"arc {label} {table} only in {side}")
                        continue
                    result, problem = compare_table(old_arc["tables"][table], new_arc["tables"][table])
                    if problem:
                        structure.append(f"arc {label} {table}: {problem}")
                    elif largest is None or abs(result[0]) > abs(largest[0]):
                        largest = result + (table,)
                if largest is None:
                    continue
                compared += 1
                if largest_overall is None or abs(largest[0]) > abs(largest_overall[0]):
                    largest_overall = largest + (label,)
                if abs(largest[0]) > LIMIT_PS:
                    moves.append((label,) + largest)
    moves.sort(key=lambda move: -abs(move[1]))
    return {"structure": structure, "moves": moves, "capacitances": capacitances, "notes": notes,
            "compared": compared, "largest": largest_overall}


def unit_label(unit):
    return unit[1:] if unit.startswith("1") and unit[1:].isalpha() else f"x {unit}"


def move_line(move, old_library, library):
    label, change, before, after, point, table = move
    places = []
    for variable, value in point:
        if "capacitance" in variable:
            places.append(f"{plain(value)} {unit_label(library['capacitance_unit'])}")
        elif "transition" in variable or "time" in variable:
            places.append(f"{plain(value)} {unit_label(library['time_unit'])}")
        else:
            places.append(f"{variable} {plain(value)}")
    at = f" at {', '.join(places)}" if places else ""
    old_unit = unit_label(old_library["time_unit"])
    unit = unit_label(library["time_unit"])
    return f"{label}: {table}{at}, {before} {old_unit} in old, {after} {unit} in new, {float(change):+.2f} ps"


# REPORT

def main(arguments):
    if len(arguments) != 3:
        print("usage: compare_views.py OLD_VIEWS_DIR NEW_VIEWS_DIR REPORT_FILE", file=sys.stderr)
        return 2
    old_dir, new_dir, report_path = arguments
    report = [f"View comparison of {new_dir} (new) against {old_dir} (old)", ""]
    failing = []

    def write(summary, status):
        report.append("")
        report.append(summary)
        try:
            with open(report_path, "w") as output:
                output.write("\n".join(report) + "\n")
        except OSError as error:
            print(f"compare views: ERROR cannot write {report_path}: {error}")
            return 2
        print("\n".join(report))
        return status

    try:
        for folder in (old_dir, new_dir):
            for name in ["evm.lef", "evm_pins.csv"] + [f"evm_{corner}.lib" for corner in CORNERS]:
                if not os.path.isfile(os.path.join(folder, name)):
                    raise Unreadable(f"{os.path.join(folder, name)} is missing")

        # ABSTRACT
        old_lef = LefReader(os.path.join(old_dir, "evm.lef")).library()
        new_lef = LefReader(os.path.join(new_dir, "evm.lef")).library()
        differences = compare_lef(old_lef, new_lef)
        if differences:
            report.append(f"evm.lef: {counted(len(differences), 'difference')}")
            report += [f"  {line}" for line in differences]
            failing.append(f"LEF {counted(len(differences), 'difference')}")
        else:
            report.append(f"evm.lef: match, {describe_lef(new_lef)}")
        report.append(f"  Not counted: comment lines, where a date or tool banner would stand ({old_lef['comments']} in old, "
                      f"{new_lef['comments']} in new), the order of pins and shapes, the order of rectangle corners "
                      "and the form of numbers (2137.50 equals 2137.5)")

        # PIN LIST
        old_pins = read_pin_csv(os.path.join(old_dir, "evm_pins.csv"))
        new_pins = read_pin_csv(os.path.join(new_dir, "evm_pins.csv"))
        differences = compare_pin_csv(old_pins, new_pins)
        if differences:
            report.append(f"evm_pins.csv: {counted(len(differences), 'difference')}")
            report += [f"  {line}" for line in differences]
            failing.append(f"pin list {counted(len(differences), 'difference')}")
        else:
            report.append(f"evm_pins.csv: match, {len(new_pins['order'])} rows")
        report.append(f"  Not counted: lines beginning with '#', the generator's note ({len(old_pins['banner'])} in old, "
                      f"{len(new_pins['banner'])} in new)")

        old_rst = os.path.join(old_dir, "evm_pins.rst")
        new_rst = os.path.join(new_dir, "evm_pins.rst")
        present = [os.path.isfile(old_rst), os.path.isfile(new_rst)]
        if all(present):
            differences = compare_pin_rst(read_pin_rst(old_rst), read_pin_rst(new_rst))
            if differences:
                report.append(f"evm_pins.rst: {counted(len(differences), 'differing line')}")
                report += [f"  {line}" for line in listed(differences)]
                failing.append(f"pin table {counted(len(differences), 'differing line')}")
            else:
                report.append("evm_pins.rst: match, line by line without its comment lines (the generator's note)")
        elif any(present):
            report.append(f"evm_pins.rst: only in {'old' if present[0] else 'new'}")
            failing.append("pin table in one folder only")
        else:
            report.append("evm_pins.rst: in neither folder, not compared")

        # TIMING MODELS
        moved = {}
        largest = None
        structure = 0
        for corner in CORNERS:
            name = f"evm_{corner}.lib"
            old_library = read_liberty(os.path.join(old_dir, name))
            new_library = read_liberty(os.path.join(new_dir, name))
            result = compare_liberty(old_library, new_library)
            units = f"time unit {new_library['time_unit']}, capacitance unit {new_library['capacitance_unit']}"
            if (old_library["time_unit"], old_library["capacitance_unit"]) != (new_library["time_unit"], new_library["capacitance_unit"]):
                units += f", old file {old_library['time_unit']} and {old_library['capacitance_unit']}"
            report.append("")
            report.append(f"{name} ({units}): {result['compared']} arcs compared, "
                          f"{len(result['moves'])} moved by more than {LIMIT_PS} ps")
            if result["largest"] and not result["moves"]:
                change, before, after, point, table, label = result["largest"]
                report.append(f"  largest change {float(change):+.2f} ps, {label} {table}")
            report += [f"  {move_line(move, old_library, new_library)}" for move in result["moves"]]
            if result["capacitances"]:
                report.append(f"  pin capacitance changed on {counted(len(result['capacitances']), 'pin')}:")
                report += [f"    {line}" for line in result["capacitances"]]
            report += [f"  {line}" for line in result["notes"]]
            if result["structure"]:
                report.append(f"  {counted(len(result['structure']), 'difference')} of pins, arcs or indexes:")
                report += [f"    {line}" for line in listed(result["structure"])]
                structure += len(result["structure"])
            ignored = old_library["ignored"] + new_library["ignored"]
            if ignored:
                report.append("  Not compared: " + ", ".join(f"{kind} ({count})" for kind, count in sorted(ignored.items())))
            moved[corner] = len(result["moves"])
            if result["largest"] and (largest is None or abs(result["largest"][0]) > abs(largest)):
                largest = result["largest"][0]
        if structure:
            failing.append(f"Liberty {counted(structure, 'difference')} of pins, arcs or indexes")
    except Unreadable as error:
        return write(f"compare views: ERROR {error}", 2)

    # Any other failure is a fault of this script or of the files, and must not read as a difference
    except Exception as error:
        return write(f"compare views: ERROR {type(error).__name__}: {error}", 2)

    arcs = ", ".join(f"{corner} {moved[corner]}" for corner in CORNERS)
    extent = f", largest change {float(largest):+.2f} ps" if largest is not None else ""
    liberty = f"Liberty arcs moved by more than {LIMIT_PS} ps: {arcs}{extent}"
    if failing:
        return write(f"compare views: FAIL {', '.join(failing)}. {liberty}", 1)
    return write(f"compare views: LEF and pin list match. {liberty}", 0)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

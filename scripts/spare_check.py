#!/usr/bin/env python3
"""Spare islands of a final layout against their plan and the spare mix."""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

import numpy

LVT = "_ASAP7_75t_L"
FLAVOUR = re.compile(r"^(.*)_ASAP7_75t_(L|R|SL)$")
DRIVE = re.compile(r"^(.*?)x(p?\d.*)$")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)")
SPARE = re.compile(r"^spare_([^_]+)_(.+)$")
ISLAND_NAMES = {"island": re.compile(r"^i\d{2,}$"), "edge": re.compile(r"^e\d+(in|out)$")}
OWN_ROLES = ("flop", "hold", "tiehi", "tielo")
DEF_ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
DB_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
PLAN_COLUMNS = ["island", "kind", "role", "instance", "cell", "x_um", "y_um", "orient"]
PORT = ""
NEWLINE = "\n"


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Library views

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]

    def bus(self, name):
        indices = []
        for pin in self.pins:
            found = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)
            if found:
                indices.append(int(found.group(1)))
        return sorted(indices, reverse=True)


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = Macro(words[1]), None
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "END" and words[1:2] == [macro.name]:
                    macro = pin = None
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro.pins[pin] = ["", ""]
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif pin and words[0] == "DIRECTION":
                    macro.pins[pin][0] = words[1]
                elif pin and words[0] == "USE":
                    macro.pins[pin][1] = words[1]
                elif not pin and words[0] == "CLASS":
                    macro.kind = " ".join(words[1:])
                elif not pin and words[0] == "SIZE" and len(words) >= 4:
                    macro.size = (float(words[1]), float(words[3]))
    if not macros:
        raise InputError(f"no MACRO in {' '.join(paths)}")
    return macros


# Layout

class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.declared = None
        self.components = {}


DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES", "BLOCKAGES",
                "SPECIALNETS", "NETS", "GROUPS", "SCANCHAINS", "FILLS", "SLOTS", "STYLES"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}
PLACEMENTS = {"PLACED", "FIXED", "FIRM", "COVER"}


def component(words, where):
    """(name, master, status, x, y, orient) of one COMPONENTS statement, in database units."""
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"{where}: unparsed line")
    name, master = plain(words[1]), words[2]
    status, x, y, orient = "UNPLACED", None, None, None
    position = 3
    while position < len(words):
        if words[position] != "+" or position + 1 >= len(words):
            raise InputError(f"{where}: unparsed line")
        keyword = words[position + 1]
        position += 2
        if keyword in PLACEMENTS:
            point = words[position:position + 5]
            if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in DEF_ORIENTS:
                raise InputError(f"{where}: unparsed placement")
            try:
                x, y = int(point[1]), int(point[2])
            except ValueError:
                raise InputError(f"{where}: unparsed placement") from None
            status, orient = keyword, point[4]
            position += 5
        elif keyword == "UNPLACED":
            pass
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            position += 1
        elif keyword == "HALO":
            position += 5 if words[position:position + 1] == ["SOFT"] else 4
        else:
            raise InputError(f"{where}: unparsed keyword {keyword}")
    if position != len(words):
        raise InputError(f"{where}: unparsed line")
    return name, master, status, x, y, orient


def read_def(path):
    layout = Layout()
    section = None
    statement, start = [], 0
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section not in (None, "COMPONENTS"):
                if line.startswith("END ") and line.split()[1:2] == [section]:
                    section = None
                continue
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if not statement:
                start = number
            statement += text.split()
            if statement[-1] == ";":
                statement.pop()
            elif statement[-1].endswith(";"):
                statement[-1] = statement[-1][:-1]
            elif statement[0] != "END":
                continue
            words, statement = statement, []
            where = f"{path}:{start}"
            if section == "COMPONENTS":
                if words == ["END", "COMPONENTS"]:
                    section = None
                    continue
                name, master, status, x, y, orient = component(words, where)
                if name in layout.components:
                    raise InputError(f"{where}: component {name} given twice")
                layout.components[name] = (master, status, x, y, orient)
            elif words[0] == "COMPONENTS" and len(words) == 2 and words[1].isdigit():
                section, layout.declared = "COMPONENTS", int(words[1])
            elif words[0] in DEF_SECTIONS:
                section = words[0]
            elif words == ["END", "DESIGN"]:
                ended = True
                break
            elif words[0] == "DESIGN" and len(words) == 2:
                layout.design = plain(words[1])
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 4:
                layout.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise InputError(f"{where}: unparsed DIEAREA")
                layout.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in DEF_STATEMENTS:
                pass
            else:
                raise InputError(f"{where}: unparsed line")
    if section or statement:
        raise InputError(f"{path}: ends inside {section or 'a statement'}")
    if not ended:
        raise InputError(f"{path}: no END DESIGN")
    if layout.units is None or layout.die is None or layout.declared is None:
        raise InputError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    return layout


# Netlist

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[.(){}\[\],:])")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", re.S)
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []


def tokens_of(text, where):
    found, position = [], 0
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"{where}: unparsed text at '{text[position:position + 40]}'")
        found.append(match.group(1))
        position = match.end()
    return found


def constant_bits(token):
    width, value = token.split("'")
    radix = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if radix == 2:
        bits = digits
    elif re.fullmatch(r"[0-9a-fA-F]+", digits):
        bits = bin(int(digits, radix))[2:]
    else:
        bits = "x" * int(width)
    bits = bits.zfill(int(width))[-int(width):]
    return [f"1'b{bit}" for bit in bits]


class Expression:
    """Bits of a port expression, most significant first."""

    def __init__(self, tokens, module, where):
        self.tokens, self.module, self.where = tokens, module, where
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise InputError(f"{self.where}: unparsed connection near '{' '.join(self.tokens[self.position:][:6])}'")
        self.position += 1
        return token

    def bits(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            found = self.bits()
            while self.peek() == ",":
                self.take(",")
                found += self.bits()
            self.take("}")
            return found
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if not IDENTIFIER.fullmatch(token):
            raise InputError(f"{self.where}: unparsed net '{token}'")
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.module.widths:
            high, low = self.module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def connections(text, module, where):
    """{pin: [bits]} of an instance's named connections; an empty list is an open pin."""
    parser = Expression(tokens_of(text, where), module, where)
    pins = {}
    while parser.peek() is not None:
        parser.take(".")
        pin = plain(parser.take())
        parser.take("(")
        pins[pin] = [] if parser.peek() == ")" else parser.bits()
        parser.take(")")
        if parser.peek() is not None:
            parser.take(",")
    return pins


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    module = None
    line = 1
    pieces = text.split(";")
    for index, piece in enumerate(pieces):
        leading = len(piece) - len(piece.lstrip())
        where = f"{path}:{line + piece.count(NEWLINE, 0, leading)}"
        line += piece.count(NEWLINE)
        statement = " ".join(piece.split())
        while statement.startswith("endmodule"):
            if module is None:
                raise InputError(f"{where}: endmodule outside a module")
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if index == len(pieces) - 1:
            raise InputError(f"{where}: unparsed text after the last statement")
        if statement.startswith("module "):
            if module is not None:
                raise InputError(f"{where}: module inside module {module.name}")
            header = re.fullmatch(r"module\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\(.*\))?", statement)
            if not header:
                raise InputError(f"{where}: unparsed module header")
            module = Module(plain(header.group(1)))
            modules[module.name] = module
            continue
        if module is None:
            raise InputError(f"{where}: statement outside a module")
        declared = DECLARATION.match(statement)
        if declared:
            kind, high, low, names = declared.groups()
            for name in names.split(","):
                name = name.strip()
                if not IDENTIFIER.fullmatch(name):
                    raise InputError(f"{where}: unparsed declaration of '{name}'")
                name = plain(name)
                if high is not None:
                    module.widths[name] = (int(high), int(low))
                if kind != "wire":
                    module.ports[name] = kind
            continue
        if statement.startswith("assign "):
            left, equals, right = statement[len("assign "):].partition("=")
            if not equals:
                raise InputError(f"{where}: unparsed assign")
            left_bits = Expression(tokens_of(left, where), module, where).bits()
            right_bits = Expression(tokens_of(right, where), module, where).bits()
            if len(left_bits) != len(right_bits):
                raise InputError(f"{where}: assign of {len(right_bits)} bits to {len(left_bits)}")
            module.aliases += list(zip(left_bits, right_bits))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise InputError(f"{where}: unparsed statement '{statement[:80]}'")
        cell, name, text_pins = instance.groups()
        name = plain(name)
        if name in module.instances:
            raise InputError(f"{where}: instance {name} given twice")
        module.instances[name] = (plain(cell), connections(text_pins, module, where))
    if module is not None:
        raise InputError(f"{path}: no endmodule for {module.name}")
    return modules


class Circuit:
    """Drivers and loads of every net of one flat module, cell pins named as in the LEF."""

    def __init__(self, module, macros, path):
        self.module = module
        self.macros = macros
        self.cells = {}
        self.pins = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.outputs = set()
        for name, kind in module.ports.items():
            for bit in self.bits(name):
                net = self.find(bit)
                if kind == "input":
                    self.drivers[net].append((PORT, bit))
                elif kind == "output":
                    self.loads[net].append((PORT, bit))
                    self.outputs.add(net)
        for name, (cell, pins) in module.instances.items():
            macro = macros.get(cell)
            if macro is None:
                raise InputError(f"{path}: cell {cell} of {name} is in no LEF")
            self.cells[name] = cell
            bound = {}
            for pin, bits in pins.items():
                if pin in macro.pins and len(bits) <= 1:
                    names = [pin]
                elif macro.bus(pin) and len(macro.bus(pin)) == len(bits or macro.bus(pin)):
                    names = [f"{pin}[{index}]" for index in macro.bus(pin)]
                elif pin in macro.pins or macro.bus(pin):
                    raise InputError(f"{path}: {name}: {len(bits)} bits on pin {pin} of {cell}")
                else:
                    raise InputError(f"{path}: {name}: no pin {pin} on {cell}")
                for pin_name, bit in zip(names, bits or [None] * len(names)):
                    direction, use = macro.pins[pin_name]
                    if use in ("POWER", "GROUND"):
                        continue
                    net = self.find(bit) if bit is not None else None
                    bound[pin_name] = net
                    if net is None:
                        continue
                    if direction == "OUTPUT":
                        self.drivers[net].append((name, pin_name))
                    elif direction == "INPUT":
                        self.loads[net].append((name, pin_name))
            self.pins[name] = bound

    def bits(self, name):
        if name in self.module.widths:
            high, low = self.module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def macro(self, name):
        return self.macros[self.cells[name]]

    def net(self, name, pin):
        return self.pins.get(name, {}).get(pin)

    def repeater(self, name):
        macro = self.macro(name)
        return bool(REPEATER.match(macro.name)) and len(macro.inputs()) == 1 and len(macro.outputs()) == 1

    def scan_flop(self, name):
        macro = self.macro(name)
        return macro.kind.startswith("CORE") and "SI" in macro.pins and "SE" in macro.pins

    def block(self, name):
        return self.macro(name).kind.startswith("BLOCK")

    def describe(self, name, pin):
        if name == PORT:
            return f"port {pin}"
        return f"{name}/{pin} ({self.cells[name]})"

    def back(self, net):
        """Follows a net back through buffers and inverters: (driver or None, inversions, note)."""
        inversions = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inversions, f"net {net} has {len(drivers)} drivers"
            name, pin = drivers[0]
            if name == PORT or not self.repeater(name):
                return (name, pin), inversions, ""
            inversions += bool(INVERTER.match(self.cells[name]))
            net = self.net(name, self.macro(name).inputs()[0])
        if net is None:
            return None, inversions, "an open buffer input"
        return None, inversions, f"a loop at net {net}"


# Plan and mix

def read_mix(path):
    mix = defaultdict(dict)
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["kind", "role", "cell"]:
        raise InputError(f"{path}:1: unparsed header, expected kind,role,cell")
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) != 3 or row[0] not in ISLAND_NAMES or not all(row):
            raise InputError(f"{path}:{number}: unparsed line")
        if row[1] in mix[row[0]]:
            raise InputError(f"{path}:{number}: role {row[1]} given twice for {row[0]}")
        mix[row[0]][row[1]] = row[2]
    if "island" not in mix:
        raise InputError(f"{path}: no island rows")
    return mix


class Spare:
    def __init__(self, row):
        self.island, self.kind, self.role, self.instance, self.cell = row[:5]
        self.x, self.y = float(row[5]), float(row[6])
        self.orient = DB_ORIENTS.get(row[7], row[7])


def read_plan(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != PLAN_COLUMNS:
        raise InputError(f"{path}:1: unparsed header, expected {','.join(PLAN_COLUMNS)}")
    spares = []
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) != len(PLAN_COLUMNS) or not all(row) or row[7] not in DEF_ORIENTS + tuple(DB_ORIENTS):
            raise InputError(f"{path}:{number}: unparsed line")
        try:
            spares.append(Spare([plain(value) for value in row]))
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed coordinates") from None
    if not spares:
        raise InputError(f"{path}: no spares")
    return spares


# Report

class Results:
    def __init__(self):
        self.rows = []
        self.faults = []

    def add(self, check, figure, faults, note=""):
        self.rows.append((check, figure, "FAIL" if faults else "PASS", note))
        self.faults += [(check, fault) for fault in faults]

    def info(self, check, figure, note=""):
        self.rows.append((check, figure, "INFO", note))

    def failed(self):
        return sum(1 for row in self.rows if row[2] == "FAIL")

    def lines(self, shown=20):
        header = ("Check", "Figure", "Result", "Note")
        widths = [max(len(str(row[column])) for row in self.rows + [header]) for column in range(3)]
        lines = ["  ".join(str(value).ljust(width) for value, width in zip(row[:3], widths)) + "  " + row[3]
                 for row in [header] + self.rows]
        counts = defaultdict(int)
        details = []
        for check, fault in self.faults:
            counts[check] += 1
            if counts[check] <= shown:
                details.append(f"FAIL {check}: {fault}")
            elif counts[check] == shown + 1:
                details.append(f"FAIL {check}: ... {sum(1 for entry in self.faults if entry[0] == check) - shown} more")
        return lines, details


def cell_centre(layout, macros, name):
    master, status, x, y, orient = layout.components[name]
    width, height = macros[master].size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout.units + width / 2, y / layout.units + height / 2


def logic_cell(name, master, macros):
    macro = macros.get(master)
    return macro is not None and macro.kind == "CORE" and not PHYSICAL.match(master) and not name.startswith("spare_")


def compare_cell(found, planned):
    if found == planned:
        return ""
    found_match, planned_match = FLAVOUR.match(found), FLAVOUR.match(planned)
    if not found_match or not planned_match:
        return "another cell"
    found_base, found_vt = found_match.groups()
    planned_base, planned_vt = planned_match.groups()
    found_drive, planned_drive = DRIVE.match(found_base), DRIVE.match(planned_base)
    same_function = found_drive and planned_drive and found_drive.group(1) == planned_drive.group(1)
    if found_base == planned_base:
        return f"another Vt, {found_vt} for {planned_vt}"
    if same_function:
        return "resized" + ("" if found_vt == planned_vt else f" and another Vt, {found_vt} for {planned_vt}")
    return "another cell"


# Checks

def check_counts(results, args, islands):
    for kind, wanted, label in (("island", args.islands, "full islands"), ("edge", args.edge_islands, "edge islands")):
        found = sorted(name for name, entry in islands.items() if entry["kind"] == kind)
        faults = [] if len(found) == wanted else [f"the plan has {len(found)} {label}, the specification {wanted}"]
        results.add(label, f"{len(found)} of {wanted}", faults)


def check_plan(results, mix, islands):
    faults = []
    for island, entry in sorted(islands.items()):
        kind = entry["kind"]
        if kind not in mix:
            faults.append(f"island {island}: kind {kind} is not in the mix")
            continue
        if not ISLAND_NAMES[kind].match(island):
            faults.append(f"island {island}: not a name for a {kind} island")
        roles = entry["roles"]
        for role, cell in mix[kind].items():
            if role not in roles:
                faults.append(f"island {island}: no {role} in the plan")
            elif roles[role].cell != cell:
                faults.append(f"island {island}: {role} is {roles[role].cell} in the plan, {cell} in the mix")
        for role, spare in roles.items():
            if role not in mix[kind]:
                faults.append(f"island {island}: {role} is not in the mix")
            if spare.instance != f"spare_{island}_{role}":
                faults.append(f"island {island}: {role} is named {spare.instance}")
    results.add("plan against the mix", f"{len(islands)} islands", faults)


def check_present(results, layout, circuit, spares):
    faults = []
    present = 0
    for spare in spares:
        wrong = len(faults)
        entry = layout.components.get(spare.instance)
        if entry is None:
            faults.append(f"{spare.instance} ({spare.cell}) missing from the DEF")
        else:
            problem = compare_cell(entry[0], spare.cell)
            if problem:
                faults.append(f"{spare.instance} is {entry[0]} in the DEF, planned {spare.cell} ({problem})")
            if entry[1] not in PLACEMENTS:
                faults.append(f"{spare.instance} is not placed in the DEF")
        cell = circuit.cells.get(spare.instance)
        if cell is None:
            faults.append(f"{spare.instance} ({spare.cell}) missing from the netlist")
        else:
            problem = compare_cell(cell, spare.cell)
            if problem:
                faults.append(f"{spare.instance} is {cell} in the netlist, planned {spare.cell} ({problem})")
        present += len(faults) == wrong
    results.add("planned spares present", f"{present} of {len(spares)}", faults)


def check_unplanned(results, layout, circuit, spares):
    planned = {spare.instance for spare in spares}
    faults = []
    for source, names in (("DEF", layout.components), ("netlist", circuit.cells)):
        for name in sorted(names):
            if name.startswith("spare_") and name not in planned:
                faults.append(f"{name} in the {source} is not in the plan")
    results.add("no spares outside the plan", f"{len(faults)} found", faults)


def check_layout_mix(results, layout, circuit, mix, islands):
    faults = []
    whole = 0
    found_roles = defaultdict(dict)
    for name, entry in list(layout.components.items()) + [(name, (cell,)) for name, cell in circuit.cells.items()]:
        match = SPARE.match(name)
        if match and match.group(1) in islands:
            found_roles[match.group(1)].setdefault(name, set()).add(entry[0])
    for island, entry in sorted(islands.items()):
        wrong = len(faults)
        expected = mix.get(entry["kind"], {})
        for role, cell in expected.items():
            masters = found_roles[island].get(f"spare_{island}_{role}", set())
            if not masters:
                faults.append(f"island {island}: no {role}")
            elif masters != {cell}:
                faults.append(f"island {island}: {role} is {', '.join(sorted(masters))}, the mix has {cell}")
        for name in sorted(found_roles[island]):
            if SPARE.match(name).group(2) not in expected:
                faults.append(f"island {island}: {name} is not in the mix")
        whole += len(faults) == wrong
    results.add("island mix in the layout", f"{whole} of {len(islands)} islands", faults)


def check_lvt(results, layout, circuit):
    faults = []
    spares = set()
    other = set()
    placed = {name: entry[0] for name, entry in layout.components.items()}
    for source, cells in (("DEF", placed), ("netlist", circuit.cells)):
        for name, cell in sorted(cells.items()):
            if not name.startswith("spare_"):
                continue
            spares.add(name)
            if not cell.endswith(LVT):
                other.add(name)
                faults.append(f"{name} is {cell} in the {source}, not LVT")
    results.add("spares LVT", f"{len(spares) - len(other)} of {len(spares)}", faults)


def output_net(circuit, instance):
    outputs = circuit.macro(instance).outputs()
    return circuit.net(instance, outputs[0]) if outputs else None


def check_ties(results, circuit, islands):
    faults = []
    inputs = 0
    for island, entry in sorted(islands.items()):
        roles = entry["roles"]
        nets = {}
        allowed = {}
        for tie, suffix in (("tiehi", "hi"), ("tielo", "lo")):
            spare = roles.get(tie)
            want = f"spare_{island}_{suffix}"
            if spare is None or spare.instance not in circuit.cells:
                faults.append(f"island {island}: no {tie} in the netlist")
                continue
            net = output_net(circuit, spare.instance)
            if net is None:
                faults.append(f"{spare.instance} drives nothing")
                continue
            if net != want:
                faults.append(f"{spare.instance} drives net {net}, not {want}")
            if net in circuit.outputs:
                faults.append(f"{spare.instance} drives the port {net}")
            nets[suffix] = net
            allowed[net] = set()
        for role, spare in sorted(roles.items()):
            if role in OWN_ROLES or spare.instance not in circuit.cells:
                continue
            suffix = "hi" if role == "buf" else "lo"
            want = nets.get(suffix)
            for pin in circuit.macro(spare.instance).inputs():
                inputs += 1
                net = circuit.net(spare.instance, pin)
                if net is None:
                    faults.append(f"{spare.instance}/{pin} is unconnected, not on spare_{island}_{suffix}")
                elif net != want:
                    faults.append(f"{spare.instance}/{pin} is on {net}, not on spare_{island}_{suffix}")
                elif want is not None:
                    allowed[want].add((spare.instance, pin))
        for net, pins in allowed.items():
            for load in circuit.loads.get(net, []):
                if load not in pins:
                    faults.append(f"{net} also drives {circuit.describe(*load)}")
    results.add("ties", f"{inputs} inputs, {len(faults)} faults", faults)


def check_outputs(results, circuit, islands):
    faults = []
    outputs = 0
    for island, entry in sorted(islands.items()):
        for role, spare in sorted(entry["roles"].items()):
            if role in OWN_ROLES or spare.instance not in circuit.cells:
                continue
            for pin in circuit.macro(spare.instance).outputs():
                outputs += 1
                net = circuit.net(spare.instance, pin)
                if net is None:
                    continue
                loads = circuit.loads.get(net, [])
                if loads:
                    first = circuit.describe(*loads[0])
                    faults.append(f"{spare.instance}/{pin} drives {len(loads)} loads on {net}, {first} first")
    results.add("outputs open", f"{outputs} outputs, {len(faults)} driving", faults)


def full_flops(circuit, islands, faults):
    for island, entry in sorted(islands.items()):
        if entry["kind"] != "island":
            continue
        flop, hold = entry["roles"].get("flop"), entry["roles"].get("hold")
        if flop is None or flop.instance not in circuit.cells:
            faults.append(f"island {island}: no flop in the netlist")
            continue
        yield island, flop.instance, hold.instance if hold and hold.instance in circuit.cells else None


def check_hold_loop(results, circuit, islands):
    faults = []
    loops = 0
    flops = list(full_flops(circuit, islands, faults))
    for island, flop, hold in flops:
        wrong = len(faults)
        data, output = circuit.net(flop, "D"), output_net(circuit, flop)
        if output != f"spare_{island}_q":
            faults.append(f"{flop} output is on {output}, not on spare_{island}_q")
        if data != f"spare_{island}_d":
            faults.append(f"{flop}/D is on {data}, not on spare_{island}_d")
        if hold is None:
            faults.append(f"island {island}: no holder in the netlist")
        else:
            if data is None or circuit.drivers.get(data) != [(hold, "Y")]:
                drivers = ", ".join(circuit.describe(*driver) for driver in circuit.drivers.get(data, [])) or "nothing"
                faults.append(f"{flop}/D is driven by {drivers}, not by {hold}/Y")
            # Repair may buffer the output net, which also carries the scan link; the holder
            # must then still see the flop's output through buffers or inverter pairs
            driver, inversions, note = circuit.back(circuit.net(hold, "A"))
            if output is None or driver != (flop, "QN") or inversions % 2:
                faults.append(f"{hold}/A is on {circuit.net(hold, 'A')}, not on the flop's output {output}"
                              f" through buffers{': ' + note if note else ''}")
        loops += len(faults) == wrong
    results.add("flop hold loop", f"{loops} of {len(flops)} flops hold", faults)


def check_traced(results, circuit, islands, pin, port, label, even):
    faults = []
    good = 0
    flops = list(full_flops(circuit, islands, faults))
    for island, flop, hold in flops:
        driver, inversions, note = circuit.back(circuit.net(flop, pin))
        if driver is None:
            faults.append(f"{flop}/{pin} traces back to {note}, not to port {port}")
        elif driver != (PORT, port):
            faults.append(f"{flop}/{pin} comes from {circuit.describe(*driver)}, not from port {port}")
        elif even and inversions % 2:
            faults.append(f"{flop}/{pin} comes from port {port} through {inversions} inverters")
        else:
            good += 1
    results.add(label, f"{good} of {len(flops)} flops", faults)


class Chains:
    """Scan links through buffers, inverters, scan flops and blocks that carry chains through."""

    def __init__(self, circuit, scan_in, scan_out):
        self.circuit = circuit
        self.scan_in, self.scan_out = scan_in, scan_out

    def index(self, bus, bit):
        found = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", bit)
        if found:
            return int(found.group(1))
        return 0 if bit == bus else None

    def back(self, flop):
        """(chain, flops ahead, fault) from a flop's SI back to a scan_in port."""
        circuit = self.circuit
        net = circuit.net(flop, "SI")
        ahead = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = circuit.drivers.get(net, [])
            if len(drivers) != 1:
                return None, ahead, f"SI path meets net {net} with {len(drivers)} drivers"
            name, pin = drivers[0]
            if name == PORT:
                chain = self.index(self.scan_in, pin)
                if chain is None:
                    return None, ahead, f"SI comes from port {pin}, not from {self.scan_in}"
                return chain, ahead, ""
            if circuit.repeater(name):
                net = circuit.net(name, circuit.macro(name).inputs()[0])
            elif circuit.scan_flop(name):
                ahead += 1
                net = circuit.net(name, "SI")
            elif circuit.block(name) and self.index(self.scan_out, pin) is not None:
                net = circuit.net(name, f"{self.scan_in}[{self.index(self.scan_out, pin)}]")
            else:
                source = circuit.describe(name, pin) + (f" after {ahead} flops" if ahead else "")
                return None, ahead, f"SI comes from {source}, not from a {self.scan_in} port"
        if net is None:
            return None, ahead, "SI path ends at an open input"
        return None, ahead, f"SI path loops at net {net}"

    def forward(self, flop):
        """scan_out ports reached from the flop's output along scan links."""
        circuit = self.circuit
        queue = [circuit.net(flop, pin) for pin in circuit.macro(flop).outputs()]
        seen = set()
        ends = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for name, pin in circuit.loads.get(net, []):
                if name == PORT:
                    chain = self.index(self.scan_out, pin)
                    if chain is not None:
                        ends.add(chain)
                elif circuit.repeater(name):
                    queue.append(output_net(circuit, name))
                elif pin == "SI" and circuit.scan_flop(name):
                    queue += [circuit.net(name, output) for output in circuit.macro(name).outputs()]
                elif circuit.block(name) and self.index(self.scan_in, pin) is not None:
                    queue.append(circuit.net(name, f"{self.scan_out}[{self.index(self.scan_in, pin)}]"))
        return ends


def check_chains(results, circuit, islands, args):
    faults = []
    chained = 0
    places = []
    chains = Chains(circuit, args.scan_in, args.scan_out)
    flops = list(full_flops(circuit, islands, faults))
    for island, flop, hold in flops:
        chain, ahead, fault = chains.back(flop)
        if fault:
            faults.append(f"{flop} {fault}")
            continue
        ends = chains.forward(flop)
        if ends != {chain}:
            reached = ", ".join(f"{args.scan_out}[{end}]" for end in sorted(ends)) or "no scan_out port"
            faults.append(f"{flop} comes from {args.scan_in}[{chain}] but reaches {reached}")
            continue
        chained += 1
        places.append(f"{island} {chain}:{ahead}")
    results.add("scan chain", f"{chained} of {len(flops)} flops", faults)
    return places


def island_centres(layout, macros, islands, kinds):
    centres = {}
    for island, entry in islands.items():
        if entry["kind"] not in kinds:
            continue
        names = [spare.instance for spare in entry["roles"].values()]
        if not all(name in layout.components and layout.components[name][1] in PLACEMENTS for name in names):
            continue
        points = [cell_centre(layout, macros, name) for name in names]
        centres[island] = tuple(sum(axis) / len(points) for axis in zip(*points))
    return centres


def nearest(points, centres):
    names = sorted(centres)
    islands = numpy.array([centres[name] for name in names])
    cells = numpy.array(points)
    distances = numpy.sqrt(((cells[:, None, :] - islands[None, :, :]) ** 2).sum(axis=2))
    closest = distances.argmin(axis=1)
    return distances[numpy.arange(len(points)), closest], [names[index] for index in closest]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def check_reach(results, layout, macros, islands, args, cells):
    centres = island_centres(layout, macros, islands, ("island",))
    areas = args.area or [tuple(value / layout.units for value in layout.die)]
    names = [name for name, point in cells.items() if any(inside(point, area) for area in areas)]
    label = f"reach, {args.reach:g} um"
    full = sum(1 for entry in islands.values() if entry["kind"] == "island")
    if not names or not centres:
        reason = "no logic cells in the areas" if not names else "no complete island"
        results.add(label, "not measured", [reason])
        return
    distances, closest = nearest([cells[name] for name in names], centres)
    order = numpy.argsort(-distances)
    beyond = int((distances > args.reach).sum())
    faults = []
    if beyond:
        faults.append(f"{beyond} of {len(names)} logic cells are farther than {args.reach:g} um "
                      f"from a complete island, largest {distances[order[0]]:.1f} um")
        for index in order[:beyond][:10]:
            x, y = cells[names[index]]
            faults.append(f"{names[index]} at ({x:.2f}, {y:.2f}) is {distances[index]:.1f} um from {closest[index]}")
    results.add(label, f"largest {distances[order[0]]:.1f} um", faults,
                f"{len(names)} logic cells, {len(centres)} of {full} full islands complete")


def edge_groups(circuit, cells, band, pattern):
    """Logic cells of the edge bands, grouped by the ports they reach inside the bands."""
    members = {name for name in cells if name in circuit.cells and band(cells[name])}
    groups = defaultdict(set)
    for name, kind in circuit.module.ports.items():
        match = re.match(pattern, name)
        if not match:
            continue
        group = match.group(1) + match.group(2)
        for bit in circuit.bits(name):
            net = circuit.find(bit)
            seen = set()
            queue = [net]
            while queue:
                net = queue.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                ends = circuit.loads.get(net, []) if kind == "input" else circuit.drivers.get(net, [])
                for instance, _ in ends:
                    if instance not in members or instance in groups[group]:
                        continue
                    groups[group].add(instance)
                    macro = circuit.macro(instance)
                    if kind == "input":
                        queue += [circuit.net(instance, output) for output in macro.outputs()]
                    else:
                        queue += [circuit.net(instance, data) for data in macro.inputs()
                                  if macro.pins[data][1] != "CLOCK" and data not in ("SE", "SI")]
    claimed = set().union(*groups.values()) if groups else set()
    if members - claimed:
        groups["other"] = members - claimed
    return groups


def report_edges(results, layout, macros, circuit, islands, args, cells):
    if not args.edge_band:
        return
    centres = island_centres(layout, macros, islands, ("island", "edge"))

    def band(point):
        return any(low <= point[1] <= high for low, high in args.edge_band)

    groups = edge_groups(circuit, cells, band, args.edge_group)
    if not groups or not centres:
        reason = "no logic cells in the edge bands" if not groups else "no complete island"
        results.add("edge bands", "not measured", [reason])
        return
    for group in sorted(groups, key=lambda name: (name == "other", name)):
        names = sorted(groups[group])
        distances, closest = nearest([cells[name] for name in names], centres)
        worst = int(distances.argmax())
        x, y = cells[names[worst]]
        results.info(f"edge band, {group}", f"largest {distances[worst]:.1f} um",
                     f"{len(names)} cells, {names[worst]} at ({x:.2f}, {y:.2f}) to {closest[worst]}")


def check_positions(results, layout, spares):
    moved = []
    for spare in spares:
        entry = layout.components.get(spare.instance)
        if entry is None or entry[1] not in PLACEMENTS:
            continue
        shift = math.hypot(entry[2] / layout.units - spare.x, entry[3] / layout.units - spare.y)
        if shift > 0.0005 or entry[4] != spare.orient:
            moved.append((shift, spare.instance))
    largest = max(moved)[0] if moved else 0.0
    note = f"{max(moved)[1]} the most" if moved else ""
    results.info("spares moved since insertion", f"{len(moved)}, largest {largest:.3f} um", note)


def area_line(layout, macros, cells):
    spare_count = spare_area = 0.0
    for name, entry in layout.components.items():
        if name.startswith("spare_"):
            spare_count += 1
            spare_area += math.prod(macros[entry[0]].size)
    design_area = sum(math.prod(macros[layout.components[name][0]].size) for name in cells)
    share = 100.0 * spare_area / design_area if design_area else 0.0
    return (f"spares {spare_count:.0f} instances, {spare_area:.1f} um2; design cells {len(cells)} instances, "
            f"{design_area:.1f} um2; spares {share:.2f}% of the design cells' area")


def box(text, size):
    try:
        values = tuple(float(value) for value in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"not {size} numbers: {text}") from None
    if len(values) != size:
        raise argparse.ArgumentTypeError(f"not {size} numbers: {text}")
    return values


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="design name, as in the DEF and the netlist's module")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and block LEFs")
    parser.add_argument("--reach", type=float, required=True, help="um from a logic cell to a full island")
    parser.add_argument("--area", type=lambda text: box(text, 4), action="append", help="x0,y0,x1,y1 in um")
    parser.add_argument("--edge-band", type=lambda text: box(text, 2), action="append", help="y0,y1 in um")
    parser.add_argument("--edge-group", default=r"^(ingress|egress)(\d+)_", help="port name to port buffer group")
    parser.add_argument("--islands", type=int, required=True)
    parser.add_argument("--edge-islands", type=int, default=0)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = arguments()
    inputs = [args.def_path, args.netlist, args.plan, args.mix] + args.lef
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"spare_check: missing file {' '.join(missing)}")
    try:
        macros = read_lefs(args.lef)
        mix = read_mix(args.mix)
        spares = read_plan(args.plan)
        layout = read_def(args.def_path)
        modules = read_netlist(args.netlist)
        if args.level not in modules:
            raise InputError(f"{args.netlist}: no module {args.level}")
        circuit = Circuit(modules[args.level], macros, args.netlist)
        unknown = sorted({entry[0] for entry in layout.components.values() if entry[0] not in macros})
        if unknown:
            raise InputError(f"{args.def_path}: cells in no LEF: {' '.join(unknown[:5])}")
        unsized = sorted({entry[0] for entry in layout.components.values() if macros[entry[0]].size is None})
        if unsized:
            raise InputError(f"no SIZE in the LEF for {' '.join(unsized[:5])}")
    except InputError as error:
        sys.exit(f"spare_check: {error}")

    results = Results()
    if layout.design != args.level:
        results.add("design", layout.design, [f"the DEF is of {layout.design}, not {args.level}"])
    count = len(layout.components)
    results.add("DEF component count", f"{count} of {layout.declared}",
                [] if count == layout.declared else [f"COMPONENTS declares {layout.declared}, the DEF has {count}"])

    islands = {}
    duplicates = []
    seen = set()
    for spare in spares:
        entry = islands.setdefault(spare.island, {"kind": spare.kind, "roles": {}})
        if spare.kind != entry["kind"] or spare.role in entry["roles"] or spare.instance in seen:
            duplicates.append(f"{spare.instance} of island {spare.island} clashes with an earlier row")
        entry["roles"][spare.role] = spare
        seen.add(spare.instance)
    check_counts(results, args, islands)
    check_plan(results, mix, islands)
    if duplicates:
        results.add("plan rows", f"{len(duplicates)} clashes", duplicates)
    check_present(results, layout, circuit, spares)
    check_unplanned(results, layout, circuit, spares)
    check_layout_mix(results, layout, circuit, mix, islands)
    check_lvt(results, layout, circuit)
    check_ties(results, circuit, islands)
    check_outputs(results, circuit, islands)
    check_hold_loop(results, circuit, islands)
    check_traced(results, circuit, islands, "SE", args.scan_enable, "scan enable", even=True)
    check_traced(results, circuit, islands, "CLK", args.clock, "flop clock", even=False)
    places = check_chains(results, circuit, islands, args)

    cells = {name: cell_centre(layout, macros, name) for name, entry in layout.components.items()
             if entry[1] in PLACEMENTS and logic_cell(name, entry[0], macros)}
    check_reach(results, layout, macros, islands, args, cells)
    report_edges(results, layout, macros, circuit, islands, args, cells)
    check_positions(results, layout, spares)

    lines, details = results.lines()
    failed = results.failed()
    text = [f"Spare cells of {args.level}: {args.def_path}, {args.netlist}, plan {args.plan}", ""] + lines + [""]
    text.append(area_line(layout, macros, cells))
    text.append("Logic cells are the placed cells of LEF class CORE other than spares, taps, fillers, decaps and ties.")
    if places:
        text.append("Spare flops on chains (island chain:flops ahead): " + ", ".join(places))
    text += [""] + details + [f"{len(results.rows) - failed} passed or informative, {failed} failed"]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

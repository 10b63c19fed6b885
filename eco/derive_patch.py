#!/usr/bin/env python3
"""Cell-level patch of a functional ECO, taken from a synthesis of the patched RTL.

Every point at which the patched synthesis differs from the released one (a
register's next state, an output port, or a register that is new) gets the
fan-in cone that the patched synthesis has for it, copied gate for gate. A cone
ends at registers, macros and input ports, which the database already holds
under the same names, and at new registers, whose cones are copied too. The
result is a Tcl file that the layout ECO script reads.
"""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bB][01]|[().,;\[\]:]")


def read_directions(lef_files):
    """Pin directions of every cell and macro, from the LEF views."""
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path):
    """Instances of a flat netlist as {name: (master, {pin: net})}, and its ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if not module:
        sys.exit(f"derive_patch: no module in {path}")
    body = module.group(1).split(";", 1)[1]
    inputs, outputs = set(), set()
    instances = {}
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] in ("input", "output"):
            names = [t for t in tokens[1:] if t not in "[]:," and not t.isdigit()]
            target = inputs if tokens[0] == "input" else outputs
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            for name in names:
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        target.add(f"{name}[{bit}]")
                else:
                    target.add(name)
            continue
        if tokens[0] in ("wire", "module", "assign"):
            if tokens[0] == "assign":
                sys.exit(f"derive_patch: assign statements are not handled: {statement.strip()}")
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            sys.exit(f"derive_patch: unparsed statement: {statement.strip()[:120]}")
        master, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", statement):
            if value.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in value.strip("{} ").split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            else:
                pins[pin] = value.strip().lstrip("\\")
        instances[name] = (master, pins)
    return instances, inputs, outputs


def read_points(path):
    points = []
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words:
                continue
            if len(words) != 2 or words[0] not in ("register", "port", "new"):
                sys.exit(f"derive_patch: unparsed point line: {line.rstrip()}")
            points.append((words[0], words[1].strip()))
    if not points:
        sys.exit("derive_patch: no points to patch")
    return points


def tcl(word):
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--points", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    instances, inputs, outputs = read_netlist(args.netlist)
    released, _, _ = read_netlist(args.released)
    points = read_points(args.points)

    def is_output(master, pin):
        if pin not in directions.get(master, {}):
            sys.exit(f"derive_patch: no direction for {master}/{pin}")
        return directions[master][pin] == "OUTPUT"

    def is_boundary(master):
        # Registers, clock gates and macros end a cone
        pins = directions.get(master, {})
        return any(p in pins for p in ("CLK", "clk")) or master not in directions or master.startswith("fakeram")

    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                if net in drivers:
                    sys.exit(f"derive_patch: net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    new_registers = [name for kind, name in points if kind == "new"]
    for name in new_registers:
        if name not in instances:
            sys.exit(f"derive_patch: new register {name} is not in the patched netlist")
        if name in released:
            sys.exit(f"derive_patch: new register {name} is already in the released netlist")

    # Cone roots: the net at each changed register's data pin, each output port's
    # net, and every input of each new register
    roots = []
    rewires = []
    for kind, name in points:
        if kind == "register":
            register, _, pin = name.partition(":")
            pin = {"data": "D"}.get(pin, pin)
            if register not in instances or register not in released:
                sys.exit(f"derive_patch: register {register} is missing from a netlist")
            net = instances[register][1].get(pin)
            if net is None:
                sys.exit(f"derive_patch: {register} has no pin {pin}")
            roots.append(net)
            rewires.append(("pin", register, pin, net))
        elif kind == "port":
            if name not in outputs:
                sys.exit(f"derive_patch: {name} is not an output port")
            roots.append(name)
            rewires.append(("port", name, "", name))
        else:
            master, pins = instances[name]
            for pin, net in pins.items():
                if not is_output(master, pin) and pin != "CLK":
                    roots.append(net)

    # Walk each cone back to its sources
    cone = {}
    sources = {}
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"\d+'[bB][01]", net):
            sys.exit(f"derive_patch: constant {net} in a cone is not handled")
        if net in inputs:
            sources[net] = ("port", net)
            continue
        if net not in drivers:
            sys.exit(f"derive_patch: net {net} has no driver")
        name, pin = drivers[net]
        master, pins = instances[name]
        if name in new_registers:
            sources[net] = ("new", name, pin)
            continue
        if is_boundary(master):
            if name not in released:
                sys.exit(f"derive_patch: source {name} of a cone is not in the released netlist")
            sources[net] = ("instance", name, pin)
            continue
        cone[name] = (master, pins)
        for in_pin, in_net in pins.items():
            if not is_output(master, in_pin):
                stack.append(in_net)

    # Names in the database
    def cell_name(name):
        return args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")

    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/derive_patch.py from {args.netlist} and {args.points}; do not edit\n")
        out.write(f"# {len(cone)} gates in the cones of {len(points)} points\n")
        out.write("set patch_cells {\n")
        for name in sorted(cone):
            out.write(f"  {{{cell_name(name)} {cone[name][0]} {tcl(name)}}}\n")
        out.write("}\n")
        out.write("set patch_registers {\n")
        for name in new_registers:
            out.write(f"  {{{tcl(name)} {instances[name][0]}}}\n")
        out.write("}\n")

        # Every pin of a copied gate or new register, with where its net comes from:
        # a new net, or the net on a source's pin in the database
        def net_ref(net):
            if net in sources:
                source = sources[net]
                if source[0] == "port":
                    return f"port {tcl(net)}"
                if source[0] == "new":
                    return f"new {tcl('net_' + cell_name(source[1]))}"
                return f"instance {tcl(source[1])} {source[2]}"
            return f"new {tcl('net_' + cell_name(net))}"

        out.write("set patch_pins {\n")
        for name in sorted(cone):
            master, pins = cone[name]
            for pin in sorted(pins):
                out.write(f"  {{{cell_name(name)} {pin} {net_ref(pins[pin])}}}\n")
        for name in new_registers:
            master, pins = instances[name]
            for pin in sorted(pins):
                if pin == "CLK":
                    # Registers on the same clock net, nearest first in the unit of the new one
                    unit = name.split(".")[0]
                    peers = sorted(other for other, (other_master, other_pins) in instances.items()
                                   if other_pins.get("CLK") == pins[pin] and other in released
                                   and other.split(".")[0] == unit)
                    if not peers:
                        sys.exit(f"derive_patch: no released register shares the clock of {name}")
                    out.write(f"  {{{tcl(name)} CLK clock {tcl(pins[pin])} {{{' '.join(tcl(p) for p in peers)}}}}}\n")
                elif is_output(master, pin):
                    out.write(f"  {{{tcl(name)} {pin} new {tcl('net_' + cell_name(name))}}}\n")
                else:
                    out.write(f"  {{{tcl(name)} {pin} {net_ref(pins[pin])}}}\n")
        out.write("}\n")

        out.write("set patch_rewires {\n")
        for kind, owner, pin, net in rewires:
            if kind == "pin":
                out.write(f"  {{pin {tcl(owner)} {pin} {net_ref(net)}}}\n")
            else:
                out.write(f"  {{port {tcl(owner)} {{}} {net_ref(net)}}}\n")
        out.write("}\n")

    print(f"derive_patch: {len(points)} points, {len(cone)} gates, {len(new_registers)} new registers, "
          f"{len(sources)} sources, written to {args.out}")


if __name__ == "__main__":
    main()

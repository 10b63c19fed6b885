#!/usr/bin/env python3
"""Hold a placed tile and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^SDF[HL]x\d_ASAP7")
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")


def read_settings(path):
    """Settings are Tcl: let tclsh evaluate them and print each variable."""
    script = (
        "source {%s}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || [string match tcl* $name]} continue\n"
        "  if {$name in {argv argv0 argc env auto_path errorInfo errorCode}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "}\n" % path
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode:
        sys.exit(f"check_floorplan: the settings do not load: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    """Split a Tcl list one level deep, keeping braced items whole."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                items.append(word)
                word = ""
                continue
        if depth == 0 and char.isspace():
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist_masters(path):
    """Masters of the cell instances in a flat gate-level netlist."""
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    masters = []
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                masters.append(match.group(1))
    return masters


def def_statements(path):
    """Yields (section, statement words) for each ';'-ended statement."""
    section = None
    words = []
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            head = stripped.split()[0]
            if section is None and head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
                continue
            if section and stripped.startswith("END " + section):
                section = None
                continue
            for word in stripped.split():
                if word == ";":
                    yield section, words
                    words = []
                else:
                    words.append(word)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "supply_layers": set()}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[-2], numbers[-1])
            elif line.startswith("COMPONENTS"):
                break
    for section, words in def_statements(path):
        if not words or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            design["components"][name] = (words[2], place)
        elif section == "PINS":
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    place = (int(words[index + 2]), int(words[index + 3]))
            design["pins"][name] = (layer, place, words[words.index("NET") + 1].replace("\\", ""))
        elif section == "NETS":
            pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
            design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED"):
                    design["supply_layers"].add(words[index + 1])
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, what):
        print(("PASS  " if condition else "FAIL  ") + what)
        if not condition:
            self.failures += 1


def layer_number(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer or "") else 99


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="the frozen (synthesized) netlist")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    check = Check()

    die = [value / dbu for value in design["die"]]
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    check.expect(abs(die[2] - float(settings["die_width"])) < 0.01 and abs(die[3] - float(settings["die_height"])) < 0.01,
                 f"die {die[2]:.3f} x {die[3]:.3f} um as set")

    # Utilization at RTL freeze: the frozen netlist's cells and macros, with the
    # layout's taps, over the core. The placed figure, with scan flops and
    # repair buffers, is printed beside it.
    missing = sorted({master for master, _ in design["components"].values() if master not in sizes})
    netlist = read_netlist_masters(args.netlist)
    missing += sorted({master for master in netlist if master not in sizes})
    check.expect(not missing, f"every master has a LEF size {missing[:3] if missing else ''}")
    taps = [master for master, _ in design["components"].values() if master == settings["tap_cell"]]
    check.expect(len(netlist) > 0 and len(taps) > 0, f"{len(netlist)} netlist instances and {len(taps)} taps read")
    frozen = sum(sizes[master][0] * sizes[master][1] for master in netlist + taps if master in sizes)
    placed = sum(sizes[master][0] * sizes[master][1] for master, _ in design["components"].values() if master in sizes)
    # Spare cells are counted apart, so the placed figure says what they add
    spare_area = sum(sizes[master][0] * sizes[master][1] for name, (master, _) in design["components"].items()
                     if name.replace("\\", "").startswith("spare_") and master in sizes)
    spare_count = sum(1 for name in design["components"] if name.replace("\\", "").startswith("spare_"))
    utilization = 100.0 * frozen / core_area
    target = float(settings["utilization_target"])
    tolerance = float(settings["utilization_tolerance"])
    check.expect(abs(utilization - target) <= tolerance,
                 f"utilization {utilization:.2f}% within {target:g} +- {tolerance:g}% "
                 f"({frozen:.0f} um2 frozen netlist and taps, {core_area:.0f} um2 core; placed {100.0 * placed / core_area:.1f}%, "
                 f"of which {spare_count} spare cells {100.0 * spare_area / core_area:.1f}%)")
    unplaced = [name for name, (_, place) in design["components"].items() if place is None]
    check.expect(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

    # Macros: orientation, flush with the core top, keep-outs
    macros = {name: entry for name, entry in design["components"].items()
              if entry[0].startswith("fakeram")}
    boxes = {}
    for entry in tcl_list(settings["macros"]):
        pattern, _, orientation = tcl_list(entry)
        found = [name for name in macros if fnmatch.fnmatchcase(name, pattern)]
        check.expect(len(found) == 1, f"macro {pattern} matches one instance")
        if len(found) != 1:
            continue
        master, (x, y, placed_orientation) = macros[found[0]]
        width, height = sizes[master]
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        boxes[found[0]] = box
        def_orientation = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}[orientation]
        check.expect(placed_orientation == def_orientation and orientation in tcl_list(settings["macro_orientations"]),
                     f"{found[0]} is {orientation}")
        check.expect(core[3] - box[3] < 0.27 and box[0] >= core[0] - 1e-3 and box[2] <= core[2] + 1e-3,
                     f"{found[0]} lies in the core, flush with its top")
    check.expect(len(boxes) == len(macros), f"all {len(macros)} macros are in the settings")

    halo = float(settings["macro_halo"])
    intruders = 0
    for name, (master, place) in design["components"].items():
        if name in boxes or place is None or master not in sizes:
            continue
        x, y = place[0] / dbu, place[1] / dbu
        width, height = sizes[master]
        for box in boxes.values():
            if x < box[2] + halo and x + width > box[0] - halo and y < box[3] + halo and y + height > box[1] - halo:
                intruders += 1
    check.expect(intruders == 0, f"no cell within the {halo} um keep-out of a macro ({intruders} found)")

    # A macro's neighbour on either side, or the core edge, is either close
    # enough that the halo leaves no row between them, or far enough that
    # the rows between them get taps.
    channel = float(settings["macro_min_channel"])
    narrow = []
    for name, box in boxes.items():
        beside = [other for other in boxes.values() if other is not box and other[1] < box[3] and box[1] < other[3]]
        west = max([other[2] for other in beside if other[2] <= box[0] + 1e-3] + [core[0]])
        east = min([other[0] for other in beside if other[0] >= box[2] - 1e-3] + [core[2]])
        for gap in (box[0] - west, east - box[2]):
            if 2 * halo < gap < channel:
                narrow.append(f"{name} {gap:.2f}")
    check.expect(not narrow, f"gaps beside macros are under {2 * halo} um or at least {channel} um {narrow}")

    # Pins: sides, spans and layer
    def pin_patterns(name):
        return tcl_list(settings[name])

    def pins_matching(patterns):
        return [pin for pin in design["pins"] if any(fnmatch.fnmatchcase(pin, pattern + "*") or pin == pattern
                                                     for pattern in patterns)]

    sides = [("ingress_pins", die[3], "ingress_span"), ("egress_pins", die[3], "egress_span"),
             ("network_pins", die[1], "network_span"), ("config_pins", die[1], "network_span"),
             ("control_pins", die[1], "control_span")]
    for group, edge_y, span_name in sides:
        low, high = (float(value) for value in tcl_list(settings[span_name]))
        pins = pins_matching(pin_patterns(group))
        wrong = [pin for pin in pins
                 if abs(design["pins"][pin][1][1] / dbu - edge_y) > 0.5
                 or not low <= design["pins"][pin][1][0] / dbu <= high]
        check.expect(pins and not wrong, f"{len(pins)} {group.replace('_', ' ')} on their edge within {low}-{high} um {wrong[:3]}")
    clock = design["pins"].get("clk")
    check.expect(clock is not None and abs(clock[1][0] / dbu - die[2] / 2) < 0.001 and clock[1][1] / dbu < 0.5,
                 "clk at the middle of the bottom edge")
    wrong_layer = [pin for pin, (layer, _, _) in design["pins"].items()
                   if pin not in ("VDD", "VSS") and layer != settings["pin_layer"]]
    check.expect(not wrong_layer, f"signal pins on {settings['pin_layer']} {wrong_layer[:3]}")

    # Layers
    top = layer_number(settings["max_routing_layer"])
    check.expect(layer_number(settings["supply_pin_layer"]) <= top and layer_number(settings["pin_layer"]) <= top,
                 f"pins at or below {settings['max_routing_layer']}")
    high_supply = [layer for layer in design["supply_layers"] if layer_number(layer) > top]
    check.expect(not high_supply, f"supply wires at or below {settings['max_routing_layer']} {high_supply}")
    supply_pins = [pin for pin, (layer, _, _) in design["pins"].items() if pin in ("VDD", "VSS")]
    check.expect(supply_pins and all(design["pins"][pin][0] == settings["supply_pin_layer"] for pin in supply_pins),
                 f"supply pins on {settings['supply_pin_layer']}")

    # Scan chains, traced from each scan_in through SI and QN
    by_net = design["nets"]
    pin_net = {}
    for net, pins in by_net.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    scan_flops = {name for name, (master, _) in design["components"].items() if SEQUENTIAL.match(master)}
    chained = set()
    lengths = []
    def next_in_chain(net):
        """The scan flop whose SI the net reaches, through repair buffers and inverters."""
        frontier, visited = [net], set()
        while frontier:
            current = frontier.pop()
            visited.add(current)
            loads = by_net.get(current, [])
            flops = [inst for inst, pin in loads if pin == "SI" and inst in scan_flops]
            if flops:
                return flops
            for inst, pin in loads:
                master = design["components"].get(inst, ("", None))[0]
                if pin == "A" and REPEATER.match(master):
                    output = pin_net.get((inst, "Y"))
                    if output and output not in visited:
                        frontier.append(output)
        return []

    def reaches_port(net, port):
        frontier, visited = [net], set()
        while frontier:
            current = frontier.pop()
            visited.add(current)
            for inst, pin in by_net.get(current, []):
                if inst == "PIN" and pin == port:
                    return True
                master = design["components"].get(inst, ("", None))[0]
                if pin == "A" and REPEATER.match(master):
                    output = pin_net.get((inst, "Y"))
                    if output and output not in visited:
                        frontier.append(output)
        return False

    for chain in range(int(settings["scan_chains"])):
        port = design["pins"].get(f"scan_in[{chain}]")
        net = port[2] if port else None
        length = 0
        seen = set()
        while net is not None:
            flops = next_in_chain(net)
            if len(flops) != 1 or flops[0] in seen:
                break
            seen.add(flops[0])
            length += 1
            net = pin_net.get((flops[0], "QN"))
        ends_at_port = net is not None and reaches_port(net, f"scan_out[{chain}]")
        check.expect(length > 0 and ends_at_port, f"chain {chain}: {length} flops from scan_in to scan_out")
        chained |= seen
        lengths.append(length)
    spare_flops = {name for name in scan_flops if name.replace("\\", "").startswith("spare_")}
    check.expect(chained == scan_flops and len(scan_flops) > 0,
                 f"every scan flop on a chain ({len(chained)} of {len(scan_flops)}: "
                 f"{len(scan_flops - spare_flops)} design flops, {len(spare_flops)} spare flops)")
    check.expect(lengths and min(lengths) > 0 and max(lengths) - min(lengths) <= 0.1 * max(lengths),
                 f"chains balanced {lengths}")

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Split one level's sign-off power by unit, by category and by register group."""

# Every instance lands in one category, its leakage apart, so the categories
# add up to the instance table's total. The clock network is traced in the
# netlist from the clock ports through buffers, inverters and clock gates, and
# is held against sign-off's own clock group where power/clocks.log is there.
# The script fails on a table that it cannot read whole or whose splits miss
# its total by 0.1% or more.

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE = 1e-3  # 0.1%

STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
PASS_THROUGH = {  # cell prefix: (clock input pin, output pin)
    "BUF": ("A", "Y"), "INV": ("A", "Y"), "HB": ("A", "Y"), "CKINV": ("A", "Y"), "ICG": ("CLK", "GCLK"),
}
CLOCK_SINK_PINS = {"CLK", "clk", "CK", "CLKIN"}

UNITS_TILE = [
    ("u_ingress_port", r"u_ingress_port\."),
    ("u_input_queue", r"u_input_queue\."),
    ("u_group_table", r"u_group_table\."),
    ("u_head_of_line", r"u_head_of_line\."),
    ("u_uplink_serializer", r"u_uplink_serializer\."),
    ("g_lane[{0}].u_lane_receiver", r"g_lane\[(\d+)\]\.u_lane_receiver\."),
    ("g_lane[{0}] (other)", r"g_lane\[(\d+)\]\."),
    ("u_output_queue", r"u_output_queue\."),
    ("u_egress_port", r"u_egress_port\."),
    ("u_port_counters", r"u_port_counters\."),
    ("u_config_target", r"u_config_target\."),
    ("u_reset_synchronizer", r"u_reset_synchronizer\."),
]
UNITS_TOP = [
    ("network S0 (expansion, g_s0)", r"u_network\.g_s0\["),
    ("network S1 (expansion, g_s1)", r"u_network\.g_s1\["),
    ("network S2 (switch, g_s2)", r"u_network\.g_s2\["),
    ("network S3 (switch, g_s3)", r"u_network\.g_s3\["),
    ("network S4 (switch, g_s4)", r"u_network\.g_s4\["),
    ("network (own registers, glue)", r"u_network\."),
    ("stations: tile bus (g_port[*].g_tile_station)", r"g_port\[\d+\]\.g_tile_station\["),
    ("stations: spine bus (g_port[*].g_spine_station)", r"g_port\[\d+\]\.g_spine_station\["),
    ("stations: config request (g_request_station)", r"g_request_station\["),
    ("stations: config answer (g_answer_station)", r"g_answer_station\["),
    ("u_slot_timer", r"u_slot_timer\."),
    ("u_ahb_slave", r"u_ahb_slave\."),
    ("tile g_port[{0}].u_tile", r"g_port\[(\d+)\]\.u_tile$"),
    ("g_port[*] reset pipes, glue", r"g_port\[\d+\]\."),
    ("spine reset pipe", r"spine_reset_pipe"),
]


class Bad(Exception):
    pass


def read_table(path):
    """[(instance, cell, internal, switching, leakage, total)], in W."""
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise Bad(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Bad(f"{path}: the header lacks the column(s) {', '.join(missing)} (it has: {', '.join(header)})")
    where = [header.index(column) for column in COLUMNS]
    rows, seen = [], set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Bad(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}: {line[:100]!r}")
        name, cell, *numbers = (fields[index] for index in where)
        try:
            internal, switching, leakage, total = (float(text) for text in numbers)
        except ValueError:
            raise Bad(f"{path} line {number}: a power that is not a number: {line[:100]!r}") from None
        if not name or not cell or not all(map(math.isfinite, (internal, switching, leakage, total))):
            raise Bad(f"{path} line {number}: an empty name or a power that is not finite: {line[:100]!r}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise Bad(f"{path} line {number}: internal + switching + leakage = {internal + switching + leakage:.6g} W, "
                      f"not the row's total {total:.6g} W")
        if name in seen:
            raise Bad(f"{path} line {number}: instance {name} appears twice")
        seen.add(name)
        rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        raise Bad(f"{path} has a header and no instance")
    return rows


def read_netlist(path):
    """The flat netlist's ({instance: (cell, {pin: [nets]})}, input ports)."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    ident = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    inputs = set()
    for names in re.findall(r"\binput\s+(?:\[[^\]]*\]\s*)?([^;]*);", text):
        inputs |= {name.strip().lstrip("\\") for name in names.split(",")}
    instances = {}
    statement = re.compile(rf"^\s*({ident})\s+({ident})\s*\((.*?)\)\s*;", re.S | re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    for cell, name, body in statement.findall(text):
        if cell in keywords:
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\}|[^()])*?)\s*\)", body, re.S):
            pins[pin] = [net.strip().lstrip("\\") for net in nets.strip("{} \n").split(",") if net.strip()]
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise Bad(f"{path}: no cell instance found")
    return instances, inputs


def clock_network(instances, roots):
    """(instances that drive a clock net, sinks by kind, notes) by tracing from the root nets."""
    on_net = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                on_net[net].append((name, cell, pin))
    clock_nets, network, sinks, notes = set(roots), set(), defaultdict(int), []
    todo = list(roots)
    while todo:
        net = todo.pop()
        for name, cell, pin in on_net.get(net, []):
            prefix = next((prefix for prefix in PASS_THROUGH if cell.startswith(prefix)), None)
            if prefix and STD_CELL.search(cell):
                clock_in, out = PASS_THROUGH[prefix]
                if pin == clock_in:
                    network.add(name)
                    for driven in instances[name][1].get(out, []):
                        if driven not in clock_nets:
                            clock_nets.add(driven)
                            todo.append(driven)
                elif pin != out:
                    notes.append(f"clock net {net} reaches {name} ({cell}) at its pin {pin}")
            elif pin in CLOCK_SINK_PINS:
                sinks["register" if SEQUENTIAL.match(cell) else "macro" if not STD_CELL.search(cell) else "other"] += 1
            else:
                notes.append(f"clock net {net} reaches {name} ({cell}) at its pin {pin}, not traced through")
    return network, sinks, notes


def register_group(name):
    """u_output_queue.labels[0][369]$_DFFE_PP_ -> u_output_queue.labels; g_lane[2].x.word[7] -> g_lane*.x.word."""
    base = name.split("$", 1)[0]
    parts = base.split(".")
    parts[-1] = re.sub(r"(\[\d+\])+$", "", parts[-1])
    parts[:-1] = [re.sub(r"\[\d+\]", "*", part) for part in parts[:-1]]
    return ".".join(parts)


def rest_stem(name):
    """A name outside every unit, by its stem: rebuffer123 -> rebuffer*, clkbuf_1_0_0_clk -> clkbuf_*."""
    if "." in name:
        return name.split(".", 1)[0] + ".*"
    stem = re.sub(r"[\d\[].*$", "", name.split("$", 1)[0]) or name
    return stem + "*"


def unit_of(name, rules):
    for label, pattern in rules:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return "rest"


def mw(watts):
    return f"{watts * 1e3:10.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("folder", nargs="?", help="a sign-off output folder (with power/instances.tsv, layout/final.v)")
    parser.add_argument("--tsv", help="instance table (default FOLDER/power/instances.tsv)")
    parser.add_argument("--netlist", help="flat final netlist (default FOLDER/layout/final.v)")
    parser.add_argument("--level", choices=("tile", "top", "auto"), default="auto")
    parser.add_argument("--clock", action="append", help="clock root net (default: clocks.log's CLOCK lines, else clk)")
    parser.add_argument("--groups", type=int, default=40, help="register groups to list (default 40)")
    parser.add_argument("--title", default="")
    parser.add_argument("--leakage-vs", metavar="TSV", help="another corner's instance table (same instances): "
                        "print each unit's leakage in both, standard cells and macros apart")
    parser.add_argument("--labels", default="this,other", help="names of the two tables for --leakage-vs (default this,other)")
    args = parser.parse_args()
    if not args.folder and not args.tsv:
        parser.error("give a sign-off folder or --tsv")
    folder = Path(args.folder) if args.folder else None
    tsv = Path(args.tsv) if args.tsv else folder / "power" / "instances.tsv"
    try:
        rows = read_table(tsv)
        split(rows, tsv, folder, args)
    except (Bad, OSError) as error:
        print(f"power_split: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


def split(rows, tsv, folder, args):
    names = {row[0] for row in rows}
    level = args.level
    if level == "auto":
        level = "top" if any(name.startswith("u_network.") for name in names) else "tile"
    rules = UNITS_TOP if level == "top" else UNITS_TILE

    clocks_log = folder / "power" / "clocks.log" if folder else None
    roots = args.clock
    tool_groups = {}
    if clocks_log and clocks_log.is_file():
        log = clocks_log.read_text()
        tool_groups = dict((name, group) for group, name in re.findall(r"^GROUP (\w+) (\S+)$", log, re.M))
        roots = roots or sorted(set(re.findall(r"^CLOCK (\S+) \S+ \d+$", log, re.M)))
    roots = roots or ["clk"]

    netlist = Path(args.netlist) if args.netlist else (folder / "layout" / "final.v" if folder else None)
    notes = []
    clock_cells, sinks, physical = set(), {}, set()
    if netlist and netlist.is_file():
        instances, _ = read_netlist(netlist)
        clock_cells, sinks, trace_notes = clock_network(instances, roots)
        notes += trace_notes[:10]
        if len(trace_notes) > 10:
            notes.append(f"... and {len(trace_notes) - 10} more clock notes")
        wrong = [(row[0], row[1], instances[row[0]][0]) for row in rows if row[0] in instances and instances[row[0]][0] != row[1]]
        if wrong:
            raise Bad(f"the table and {netlist} give different cells, e.g. {wrong[0]}")
        absent = [row for row in rows if row[0] not in instances]
        physical = {row[0] for row in absent}
        if absent:
            notes.append(f"{len(absent)} instance(s) of the table are not in the netlist (physical-only cells), "
                         f"{sum(row[5] for row in absent) * 1e3:.4f} mW; categorised by cell")
    else:
        # Without a netlist, fall back on the names that this project's flows give clock cells: the tree
        # builder's clkbuf_*, the top's trunk and padding buffers (flow/fabric_plane/clock.tcl), and ICG cells.
        clock_cells = {row[0] for row in rows if re.match(r"(clkbuf_|clock_pad|clock_trunk_)", row[0]) or row[1].startswith("ICG")}
        notes.append(f"no netlist ({netlist}): clock network told by name (clkbuf_*, clock_pad*, clock_trunk_*) and cell (ICG*) only")

    def category(name, cell):
        if not STD_CELL.search(cell):
            return "macro"
        if name in clock_cells:
            return "clock"
        if SEQUENTIAL.match(cell):
            return "sequential"
        return "combinational"

    CATS = ("clock", "sequential", "combinational", "macro")
    total = sum(row[5] for row in rows)
    dyn = defaultdict(float)                      # category -> dynamic W
    cat_all = defaultdict(float)                  # category -> total W incl. leakage (the sign-off's grouping)
    cat_count = defaultdict(int)
    unit = defaultdict(lambda: defaultdict(float))  # unit -> column -> W
    rest = defaultdict(lambda: [0, 0.0, 0.0])
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    parts = defaultdict(float)
    macros = []
    agree = defaultdict(int)
    for name, cell, internal, switching, leakage, row_total in rows:
        kind = category(name, cell)
        # Cells that write_verilog leaves out (fill, taps, decaps) are a unit of their own.
        where = "physical-only cells (fill, taps, decaps)" if name in physical else unit_of(name, rules)
        dyn[kind] += internal + switching
        cat_all[kind] += row_total
        cat_count[kind] += 1
        unit[where][kind] += internal + switching
        unit[where]["leakage"] += leakage
        unit[where]["total"] += row_total
        unit[where]["cells"] += 1
        parts["internal"] += internal
        parts["switching"] += switching
        parts["leakage"] += leakage
        if where == "rest":
            stem = rest_stem(name)
            rest[stem][0] += 1
            rest[stem][1] += row_total
            rest[stem][2] += leakage
        if kind == "sequential":
            group = groups[register_group(name)]
            group[0] += 1
            group[1] += internal
            group[2] += switching
            group[3] += leakage
        if kind == "macro":
            macros.append((name, cell, internal, switching, leakage, row_total))
        if tool_groups:
            # As the sign-off does: a macro's GROUP line (all_registers lists the SRAMs) gives way to "macro".
            theirs = "macro" if kind == "macro" else tool_groups.get(name, "combinational")
            agree["same" if theirs == kind else f"{theirs} here {kind}"] += 1

    # The splits must each give the file's total.
    def check(label, value):
        if abs(value - total) > TOLERANCE * abs(total):
            raise Bad(f"{label} add up to {value * 1e3:.6f} mW, the file's total is {total * 1e3:.6f} mW")
    check("the categories with leakage", sum(dyn.values()) + parts["leakage"])
    check("the units", sum(columns["total"] for columns in unit.values()))
    check("internal, switching and leakage", parts["internal"] + parts["switching"] + parts["leakage"])
    if abs(sum(sum(group[1:]) for group in groups.values()) - cat_all["sequential"]) > TOLERANCE * max(cat_all["sequential"], 1e-12):
        raise Bad("the register groups do not add up to the flip-flops' power")
    if sum(cat_count.values()) != len(rows):
        raise Bad("an instance was counted twice or not at all")

    out = []
    say = out.append
    say(f"== power split: {args.title or tsv} (level {level}) ==")
    say(f"instance table: {tsv} ({len(rows)} instances)")
    say(f"netlist: {netlist if netlist and netlist.is_file() else 'none'}; clock roots: {', '.join(roots)}")
    say(f"total of the table (sum of total_w): {total * 1e3:.4f} mW = internal {parts['internal'] * 1e3:.4f}"
        f" + switching {parts['switching'] * 1e3:.4f} + leakage {parts['leakage'] * 1e3:.4f} mW")
    say("")
    say("Categories (dynamic = internal + switching; leakage of every instance apart)")
    say(f"  {'category':<34}{'cells':>8}{'mW':>11}{'share':>8}")
    labels = {"clock": "clock network (tree bufs, ICGs)", "sequential": "registers (flip-flops)",
              "combinational": "other logic (combinational)", "macro": "SRAM macros" if level == "tile" else "macros (tile copies)"}
    for kind in CATS:
        say(f"  {labels[kind]:<34}{cat_count[kind]:>8}{mw(dyn[kind])}{100 * dyn[kind] / total:7.2f}%")
    say(f"  {'leakage (all instances)':<34}{len(rows):>8}{mw(parts['leakage'])}{100 * parts['leakage'] / total:7.2f}%")
    macro_leak = sum(row[4] for row in macros)
    say(f"  {'  of it macros / standard cells':<34}{'':>8}{mw(macro_leak)} / {parts['leakage'] * 1e3 - macro_leak * 1e3:.4f}")
    say(f"  {'total':<34}{len(rows):>8}{mw(total)}")
    say("")
    say("Same groups with their leakage inside (the sign-off's own grouping; compare report.json *_power_mw)")
    for kind in CATS:
        say(f"  {kind:<34}{mw(cat_all[kind])}")
    if tool_groups:
        say(f"  agreement with power/clocks.log GROUP lines: " + ", ".join(f"{key} {count}" for key, count in sorted(agree.items())))
    if sinks:
        say(f"  clock network: {len(clock_cells)} cells; clock pins reached: " + ", ".join(f"{kind} {count}" for kind, count in sorted(sinks.items())))
    say("")
    say("By unit, mW (dynamic by category, then leakage)")
    header = f"  {'unit':<48}{'cells':>7}{'clock':>10}{'regs':>10}{'logic':>10}{'macro':>10}{'leakage':>10}{'total':>10}{'share':>8}"
    say(header)
    order = [label for label, _ in rules]
    def rank(name):
        for index, label in enumerate(order):
            if re.fullmatch(re.escape(label).replace(r"\{0\}", r"\d+"), name):
                return (index, name)
        return (len(order), name)
    for where in sorted(unit, key=rank):
        columns = unit[where]
        say(f"  {where:<48}{int(columns['cells']):>7}" + "".join(mw(columns[kind]) for kind in (*CATS, "leakage", "total"))
            + f"{100 * columns['total'] / total:7.2f}%")
    say(f"  {'total':<48}{len(rows):>7}" + "".join(mw(dyn[kind]) for kind in CATS) + mw(parts["leakage"]) + mw(total))
    if rest:
        say("")
        say("  rest, by name stem (top 15 by power)")
        for stem, (count, watts, leak) in sorted(rest.items(), key=lambda item: -item[1][1])[:15]:
            say(f"    {stem:<46}{count:>7}{mw(watts)} mW  (leakage {leak * 1e3:.4f})")
    if macros:
        say("")
        say("Macros (from the table; adders of power.macro_mw or a block's own run are not in it)")
        for name, cell, internal, switching, leakage, row_total in sorted(macros):
            say(f"  {name:<48}{cell:<18} internal {internal * 1e3:8.4f}  switching {switching * 1e3:8.4f}"
                f"  leakage {leakage * 1e3:8.4f}  total {row_total * 1e3:8.4f} mW")
    say("")
    flops = cat_count["sequential"]
    say(f"Register groups: {len(groups)} groups, {flops} flip-flops, {cat_all['sequential'] * 1e3:.4f} mW with leakage; "
        f"top {args.groups} by power")
    say(f"  {'group':<52}{'flops':>7}{'mW':>10}{'internal':>10}{'switch':>10}{'leakage':>10}{'uW/flop':>9}{'share':>8}")
    for group, (count, internal, switching, leakage) in sorted(groups.items(), key=lambda item: -sum(item[1][1:]))[:args.groups]:
        watts = internal + switching + leakage
        say(f"  {group:<52}{count:>7}{mw(watts)}{mw(internal)}{mw(switching)}{mw(leakage)}{watts / count * 1e6:9.2f}"
            f"{100 * watts / total:7.2f}%")

    report = folder / "report.json" if folder else None
    if report and report.is_file() and not args.tsv:
        figures = figures_of(json.loads(report.read_text()))
        say("")
        say("Reconciliation with report.json's figures")
        for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                    "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
            if key in figures:
                say(f"  {key:<26}{figures[key]:12.4f}")
        if "power_mw" in figures:
            adders = figures["power_mw"] - total * 1e3
            say(f"  power_mw - table total = {adders:.4f} mW: what power.macro_mw, or each hardened block's own run, adds to the macros")
    if args.leakage_vs:
        other = {row[0]: row for row in read_table(args.leakage_vs)}
        if other.keys() != names:
            raise Bad(f"{args.leakage_vs} and {tsv} hold different instances")
        mine, theirs = (args.labels.split(",") + ["other"])[:2]
        table = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])  # unit -> cells here, cells there, macros here, macros there
        for name, cell, _, _, leakage, _ in rows:
            where = "physical-only cells (fill, taps, decaps)" if name in physical else unit_of(name, rules)
            offset = 2 if not STD_CELL.search(cell) else 0
            table[where][offset] += leakage
            table[where][offset + 1] += other[name][4]
        say("")
        say(f"Leakage by unit, mW: {mine} against {theirs} ({args.leakage_vs})")
        say(f"  {'unit':<48}{'cells ' + mine:>12}{'cells ' + theirs:>12}{'ratio':>7}{'macro ' + mine:>12}{'macro ' + theirs:>12}{'all ' + theirs:>12}")
        sums = [0.0] * 4
        for where in sorted(table, key=rank):
            values = table[where]
            sums = [a + b for a, b in zip(sums, values)]
            ratio = f"{values[1] / values[0]:7.2f}" if values[0] > 0 else f"{'-':>7}"
            say(f"  {where:<48}{values[0] * 1e3:12.4f}{values[1] * 1e3:12.4f}{ratio}{values[2] * 1e3:12.4f}{values[3] * 1e3:12.4f}"
                f"{(values[1] + values[3]) * 1e3:12.4f}")
        ratio = f"{sums[1] / sums[0]:7.2f}" if sums[0] > 0 else f"{'-':>7}"
        say(f"  {'total':<48}{sums[0] * 1e3:12.4f}{sums[1] * 1e3:12.4f}{ratio}{sums[2] * 1e3:12.4f}{sums[3] * 1e3:12.4f}"
            f"{(sums[1] + sums[3]) * 1e3:12.4f}")
        say(f"  all leakage: {mine} {(sums[0] + sums[2]) * 1e3:.4f} mW, {theirs} {(sums[1] + sums[3]) * 1e3:.4f} mW, "
            f"ratio {(sums[1] + sums[3]) / (sums[0] + sums[2]):.2f}")
    if notes:
        say("")
        say("Notes")
        for note in notes:
            say(f"  {note}")
    print("\n".join(out))


def figures_of(report):
    """{figure: value} from a report.json, wherever it keeps them."""
    found = {}
    def walk(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key == "figures" and isinstance(value, dict):
                    found.update({name: (item.get("value") if isinstance(item, dict) else item) for name, item in value.items()})
                else:
                    walk(value)
        elif isinstance(node, list):
            for item in node:
                walk(item)
    walk(report)
    return {key: float(value) for key, value in found.items() if isinstance(value, (int, float))}


if __name__ == "__main__":
    sys.exit(main())

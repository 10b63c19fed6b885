#!/usr/bin/env python3
"""Design targets that sign-off does not measure: utilization, Vt mix, clock arrival and bus stations."""

import argparse
import csv
import gzip
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_arrivals import group_of, read_arrivals, read_ports  # noqa: E402
from scan_shift import read_netlist  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC)")


class Results:
    def __init__(self):
        self.rows = []

    def add(self, target, limit, figure, passed, note=""):
        self.rows.append((target, limit, figure, "PASS" if passed else "FAIL", note))

    def fail(self, target, limit, reason):
        self.rows.append((target, limit, "not measured", "FAIL", reason))


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE") and not line.startswith(" "):
                    macro = words[1] + (":site" if words[0] == "SITE" else "")
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    sizes[macro] = size if macro.endswith(":site") else size[0] * size[1]
    return sizes


def def_components(path, sizes):
    """(core area in um2, {master: count}) of a DEF, the core being the box of its rows."""
    box = None
    masters = Counter()
    units = 1000.0
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                if words[2] + ":site" not in sizes:
                    raise ValueError(f"{path}: no LEF site {words[2]}")
                width, height = (value * units for value in sizes[words[2] + ":site"])
                x, y, count = float(words[3]), float(words[4]), int(words[7])
                corners = (x, y, x + count * width, y + height)
                box = corners if box is None else (min(box[0], corners[0]), min(box[1], corners[1]),
                                                   max(box[2], corners[2]), max(box[3], corners[3]))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters[line.split()[2]] += 1
    if box is None:
        raise ValueError(f"{path}: no rows")
    return (box[2] - box[0]) * (box[3] - box[1]) / units / units, masters


# Spare cells are counted apart from the design's in every figure here
SPARE = re.compile(r"(^|[/.])spare_")


def netlist_cells(path, skip_modules=()):
    """{master: count} of the leaf cells of one module file, physical cells, spares and the named modules left out."""
    masters = Counter()
    for module in read_netlist([path]).values():
        if module.name in skip_modules:
            continue
        for name, (cell, _) in module.instances.items():
            if not SPARE.search(name):
                masters[cell] += 1
    return masters


def design_arrivals(path):
    """Arrivals of the design's clock pins, spare flops left out, their mean, and the number of spares."""
    arrivals, _, _ = read_arrivals(path, "")
    design = {name: value for name, value in arrivals.items() if not SPARE.search(name)}
    if not design:
        raise ValueError(f"{path}: no clock pin but spares")
    return design, sum(design.values()) / len(design), len(arrivals) - len(design)


def logic_cells(masters):
    return Counter({cell: count for cell, count in masters.items() if FLAVOUR.search(cell) and not PHYSICAL.match(cell)})


def vt_mix(masters):
    counts = Counter()
    for cell, count in logic_cells(masters).items():
        counts[FLAVOUR.search(cell).group(1)] += count
    return counts


def flow_setting(path, name):
    with open(path) as handle:
        found = re.search(rf"^set {name} ([0-9.]+)", handle.read(), re.M)
    if not found:
        raise ValueError(f"{path}: no setting {name}")
    return float(found.group(1))


def utilization(results, args, sizes):
    """Cells, taps and macros over the core, as the floorplan check counts them."""
    target = flow_setting(args.tile_settings, "utilization_target")
    tolerance = flow_setting(args.tile_settings, "utilization_tolerance")
    limit = f"{target:g}% +/- {tolerance:g}"
    if not (args.tile_def and os.path.isfile(args.tile_def)):
        results.fail("tile utilization", limit, f"missing DEF {args.tile_def}")
        return
    core, masters = def_components(args.tile_def, sizes)
    missing = [cell for cell in masters if not isinstance(sizes.get(cell), float)]
    if missing:
        results.fail("tile utilization", limit, f"no LEF size for {missing[0]}")
        return
    placed = sum(sizes[cell] * count for cell, count in masters.items() if not FILL.match(cell))
    taps = sum(sizes[cell] * count for cell, count in masters.items() if cell.startswith("TAPCELL"))
    if not (args.tile_synth and os.path.isfile(args.tile_synth)):
        results.fail("tile utilization at RTL freeze", limit, f"missing netlist {args.tile_synth}")
        return
    synthesized = netlist_cells(args.tile_synth)
    missing = [cell for cell in synthesized if cell not in sizes]
    if missing:
        results.fail("tile utilization at RTL freeze", limit, f"no LEF size for {missing[0]}")
        return
    frozen = 100 * (sum(sizes[cell] * count for cell, count in synthesized.items()) + taps) / core
    final = 100 * placed / core
    results.add("tile utilization at RTL freeze", limit, f"{frozen:.2f}% of {core:,.0f} um2",
                abs(frozen - target) <= tolerance, "synthesized netlist and the taps, over the core")
    results.add("tile utilization, routed", "reported", f"{final:.1f}%", True,
                f"{placed:,.0f} um2 of cells, taps and macros, growth {final - frozen:+.1f} points")


def vt_targets(results, args):
    levels = {}
    if args.tile_netlist and os.path.isfile(args.tile_netlist):
        levels["port_tile"] = logic_cells(netlist_cells(args.tile_netlist))
    else:
        results.fail("SLVT share, port_tile", f"at most {args.slvt}%", f"missing netlist {args.tile_netlist}")
    if args.top_netlist and os.path.isfile(args.top_netlist):
        levels["fabric_plane"] = logic_cells(netlist_cells(args.top_netlist, skip_modules=("port_tile",)))
    else:
        results.fail("SLVT share, fabric_plane", f"at most {args.slvt}%", f"missing netlist {args.top_netlist}")
    if len(levels) == 2:
        flat = Counter()
        for cell, count in levels["port_tile"].items():
            flat[cell] += args.copies * count
        for cell, count in levels["fabric_plane"].items():
            flat[cell] += count
        levels["flat"] = flat
    for level, cells in levels.items():
        mix = vt_mix(cells)
        total = sum(mix.values())
        if total == 0:
            results.fail(f"SLVT share, {level}", f"at most {args.slvt}%", "no cells counted")
            continue
        share = 100 * mix["SL"] / total
        results.add(f"SLVT share, {level}", f"at most {args.slvt}%", f"{share:.1f}% of {total:,} cells",
                    share <= args.slvt, f"LVT {100 * mix['L'] / total:.1f}%, RVT {100 * mix['R'] / total:.1f}%")


def clock_targets(results, args):
    limit = f"within {args.skew_ps:.0f} ps of the tile mean"
    for entry in args.arrivals:
        corner, _, path = entry.partition("=")
        if not os.path.isfile(path):
            results.fail(f"top register arrival, {corner}", limit, f"missing arrival report {path}")
            continue
        tile, top, spares = [], [], 0
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 3:
                    results.fail(f"top register arrival, {corner}", limit, f"{path}:{number}: unparsed line")
                    return
                if SPARE.search(words[0]):
                    spares += 1
                    continue
                arrival = (float(words[1]) + float(words[2])) / 2
                (tile if re.match(args.tile_pattern, words[0]) else top).append((arrival, words[0]))
        if not tile or not top:
            results.fail(f"top register arrival, {corner}", limit, f"{len(tile)} tile and {len(top)} top registers in {path}")
            continue
        scale = 1000.0 if args.arrival_unit == "ns" else 1.0
        mean = sum(arrival for arrival, _ in tile) / len(tile) * scale
        worst_value, worst_pin = max((abs(arrival * scale - mean), pin) for arrival, pin in top)
        top_mean = sum(arrival for arrival, _ in top) / len(top) * scale
        spread = (max(arrival for arrival, _ in top) - min(arrival for arrival, _ in top)) * scale
        results.add(f"top register arrival, {corner}", limit,
                    f"worst {worst_value:.1f} ps off", worst_value <= args.skew_ps,
                    f"tile mean insertion {mean:.1f} ps over {len(tile):,} registers, top mean {top_mean:.1f} ps, "
                    f"top skew {spread:.1f} ps over {len(top):,}, worst at {worst_pin}, {spares} spare flops apart")


def mean_arrival_targets(results, args):
    limits = dict(entry.partition("=")[::2] for entry in args.mean_arrival_ps)
    given = dict(entry.partition("=")[::2] for entry in args.arrivals)
    for corner in list(given) + [corner for corner in limits if corner not in given]:
        target = f"plane mean register arrival, {corner}"
        if corner not in limits:
            results.fail(target, "none given", f"no --mean-arrival-ps for corner {corner}")
            continue
        limit = f"at most {float(limits[corner]):g} ps"
        if corner not in given:
            results.fail(target, limit, f"no arrival report for corner {corner}")
            continue
        try:
            arrivals, mean, spares = design_arrivals(given[corner])
        except (OSError, ValueError) as error:
            results.fail(target, limit, str(error) if given[corner] in str(error) else f"{given[corner]}: {error}")
            continue
        mean *= 1000.0 if args.arrival_unit == "ns" else 1.0
        results.add(target, limit, f"{mean:.1f} ps", mean <= float(limits[corner]),
                    f"mean of early and late over {len(arrivals):,} flop and SRAM clock pins, tile copies included, "
                    f"{spares} spare flops apart")


def port_offsets(folder, pattern):
    """{register: (group, side, offset in ps from the tile's mean arrival)} of the stream port registers."""
    arrivals, mean, _ = design_arrivals(os.path.join(folder, "arrivals.txt"))
    ports = read_ports(os.path.join(folder, "port_registers.txt"))
    missing = [name for name in ports if name not in arrivals]
    if missing:
        raise ValueError(f"{folder}: {len(missing)} port registers without an arrival, such as {missing[0]}")
    offsets = {name: (group_of(name), "/".join(sorted(sides)), arrivals[name] - mean)
               for name, sides in ports.items() if re.match(pattern, name)}
    if not offsets:
        raise ValueError(f"{folder}: no port register matches {pattern}")
    return offsets


def write_offsets(args):
    if not args.tile_arrivals:
        sys.exit("no --tile-arrivals to write the reference from")
    layout = []
    for name in ("final.v", "final.spef"):
        with open(os.path.join(args.offsets_layout, name), "rb") as handle:
            layout.append(f"{name} {hashlib.sha256(handle.read()).hexdigest()[:16]}")
    rows = []
    for corner, folder in (entry.partition("=")[::2] for entry in args.tile_arrivals):
        try:
            offsets = port_offsets(folder, args.stream_pattern)
        except (OSError, ValueError) as error:
            sys.exit(f"FAIL  {error}")
        rows += [[corner, group, side, name, f"{offset:.3f}"] for name, (group, side, offset) in sorted(offsets.items())]
    with open(args.write_offsets, "w", newline="") as handle:
        handle.write(f"# make port-offsets-reference after make tile-arrivals, release {args.offsets_release}'s "
                     f"port_tile ({', '.join(layout)})\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["corner", "group", "side", "register", "offset_ps"])
        writer.writerows(rows)
    print(f"{len(rows)} stream port registers written to {args.write_offsets}")


def read_offsets(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reference = defaultdict(dict)
    for row in csv.DictReader(lines):
        try:
            reference[row["corner"]][row["register"]] = (row["group"], row["side"], float(row["offset_ps"]))
        except (KeyError, TypeError, ValueError):
            raise ValueError(f"{path}: unparsed row {row}")
    if not reference:
        raise ValueError(f"{path}: no register")
    return reference


def group_means(offsets):
    groups = defaultdict(list)
    for group, side, offset in offsets.values():
        groups[group, side].append(offset)
    return {key: sum(values) / len(values) for key, values in groups.items()}


# The port budgets count from the tile's mean arrival, so a stream port register that moves away
# from it spends budget and one that moves toward it gives budget back. Per register group and
# side, the magnitude of the group's mean offset may grow by the limit at most; single registers
# are reported but not judged.
def offset_targets(results, args):
    title = f"tile stream port offsets against {args.offsets_release}"
    limit = "reported" if args.offsets_report_only else f"group mean |offset| +{args.offset_growth_ps:g} ps"
    try:
        reference = read_offsets(args.offsets_reference) if args.offsets_reference else None
    except (OSError, ValueError) as error:
        results.fail(title, limit, str(error))
        return
    if reference is None:
        results.fail(title, limit, "no reference file given")
        return
    given = dict(entry.partition("=")[::2] for entry in args.tile_arrivals)
    details = [["corner", "group", "side", "registers", "reference_ps", "offset_ps", "growth_ps",
                "worst_register_change_ps", "worst_register"]]
    for corner in list(given) + [corner for corner in reference if corner not in given]:
        target = f"{title}, {corner}"
        if corner not in reference:
            results.fail(target, limit, f"no corner {corner} in {args.offsets_reference}")
            continue
        if corner not in given:
            results.fail(target, limit, f"no tile arrivals for corner {corner}")
            continue
        try:
            current = port_offsets(given[corner], args.stream_pattern)
        except (OSError, ValueError) as error:
            results.fail(target, limit, str(error))
            continue
        before, after = group_means(reference[corner]), group_means(current)
        unmatched = sorted(set(before) ^ set(after))
        if unmatched:
            group, side = unmatched[0]
            results.fail(target, limit, f"{len(unmatched)} register groups in one layout only, such as {group} ({side})")
            continue

        growth = {key: abs(after[key]) - abs(before[key]) for key in before}
        changes = {name: offset - reference[corner][name][2] for name, (_, _, offset) in current.items()
                   if name in reference[corner]}
        if not changes:
            results.fail(target, limit, "no stream port register in both layouts")
            continue
        for key in sorted(before):
            names = [name for name in changes if current[name][:2] == key]
            name = max(names, key=lambda name: abs(changes[name]), default="")
            count = sum(1 for entry in current.values() if entry[:2] == key)
            details.append([corner, *key, count, f"{before[key]:.3f}", f"{after[key]:.3f}", f"{growth[key]:.3f}",
                            f"{changes[name]:.3f}" if name else "", name])
        name = max(changes, key=lambda name: abs(changes[name]))
        change = changes[name]
        largest = max(growth, key=growth.get)
        over = [f"{group} ({side}) {growth[group, side]:+.1f}" for group, side in sorted(growth)
                if growth[group, side] > args.offset_growth_ps]
        note = (f"largest at {largest[0]} ({largest[1]}), {before[largest]:+.1f} to {after[largest]:+.1f} ps; "
                f"worst register {name} {change:+.1f} ps; {len(before)} groups, {len(changes)} of {len(current)} "
                f"registers in both")
        if over and not args.offsets_report_only:
            note += f"; over the limit: {', '.join(over)}"
        results.add(target, limit, f"largest growth {growth[largest]:+.2f} ps", not over or args.offsets_report_only, note)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(os.path.join(os.path.dirname(os.path.abspath(args.out)), "port_offsets.csv"), "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(details)


def plan_counts(path):
    """Station counts of the buses table in the bus plan, by the first name in each row."""
    counts = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = next((number for number, line in enumerate(lines) if re.match(r"^Bus\s+Bits\s+Direction\s+Stations", line)), None)
    if header is None:
        raise ValueError(f"{path}: no table with a Stations column")
    columns = [match.start() for match in re.finditer(r"=+", lines[header - 1])]
    for line in lines[header + 2:]:
        if re.match(r"^=+\s", line):
            break
        if not line[columns[0]:columns[1]].strip():
            continue
        name = re.sub(r"\(.*?\)", "", line[columns[0]:columns[1]]).replace("`", "").strip()
        stations = line[columns[3]:columns[4]].strip()
        if not stations.isdigit():
            raise ValueError(f"{path}: unparsed station count in: {line}")
        counts[name] = int(stations)
    return counts


def station_targets(results, args):
    if not os.path.isfile(args.stations):
        results.fail("bus stations", "as the bus plan", f"missing table {args.stations}")
        return
    with open(args.stations) as handle:
        table = list(csv.DictReader(handle))
    try:
        plan = plan_counts(args.bus_plan)
    except (OSError, ValueError) as error:
        results.fail("bus stations", "as the bus plan", str(error))
        return
    covered = set()
    for row in table:
        for name in row["plan_rows"].split(";"):
            covered.add(name)
            if name not in plan:
                results.fail(f"stations, {row['bus']}", "as the bus plan", f"no row {name} in {args.bus_plan}")
            elif plan[name] != int(row["stations"]):
                results.add(f"stations, {row['bus']}", f"bus plan: {plan[name]}", f"table: {row['stations']}", False,
                            f"{args.stations} disagrees with the bus plan's row {name}")
    for name in plan:
        if name not in covered:
            results.fail("bus stations", "as the bus plan", f"the bus plan's row {name} is not in {args.stations}")

    for label, path in args.station_netlists:
        if not os.path.isfile(path):
            results.fail(f"stations in the {label} netlist", "as the bus plan", f"missing netlist {path}")
            continue
        registers = [name for module in read_netlist([path]).values() if module.name == "fabric_plane"
                     for name, (cell, _) in module.instances.items() if REGISTER.match(cell)]
        for row in table:
            if not row["pattern"]:
                continue
            pattern = re.compile(row["pattern"])
            bits = defaultdict(Counter)
            for name in registers:
                found = pattern.match(name)
                if found:
                    copy = found.groupdict().get("copy") or "0"
                    bits[copy][found.group("station")] += 1
            stations = {copy: len(indices) for copy, indices in bits.items()}
            widths = sorted({width for indices in bits.values() for width in indices.values()})
            expected = int(row["stations"])
            copies = int(row["copies"])
            passed = (len(stations) == copies and all(count == expected for count in stations.values())
                      and widths == [int(row["bits"])]) if expected else not stations
            counts = sorted(set(stations.values())) or [0]
            results.add(f"stations, {row['bus']}, {label}", f"{expected} x {copies} copies",
                        f"{'/'.join(map(str, counts))} in {len(stations)} copies", passed,
                        f"{'/'.join(map(str, widths)) or 0} registers a station, {row['bits']} planned")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-synth")
    parser.add_argument("--top-netlist")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--arrivals", nargs="*", default=[], help="CORNER=FILE from the flat timing")
    parser.add_argument("--arrival-unit", default="ps")
    parser.add_argument("--mean-arrival-ps", nargs="*", default=["slow=600", "fast=377"],
                        help="CORNER=PS, the most the plane's mean register arrival may be")
    parser.add_argument("--tile-pattern", default=r"g_port\[\d\]\.u_tile/")
    parser.add_argument("--tile-arrivals", nargs="*", default=[], help="CORNER=FOLDER of the tile's arrivals")
    parser.add_argument("--stream-pattern", default=r"u_(ingress|egress)_port\.", help="the tile's stream port registers")
    parser.add_argument("--offsets-reference", help="stream port register offsets of the earlier release")
    parser.add_argument("--offsets-release", default="1.2")
    parser.add_argument("--offset-growth-ps", type=float, default=2.0)
    parser.add_argument("--offsets-report-only", action="store_true",
                        help="report the growth without a limit; missing or unread inputs still fail")
    parser.add_argument("--offsets-layout", default="build/port_tile", help="tile layout that the reference is written from")
    parser.add_argument("--write-offsets", help="write the reference file from --tile-arrivals and stop")
    parser.add_argument("--bus-plan", default="doc/bus_plan.rst")
    parser.add_argument("--stations", default="tests/cases/bus_plan_stations.csv")
    parser.add_argument("--station-netlist", nargs="*", default=[], dest="station_netlists_raw",
                        help="LABEL=NETLIST of the top")
    parser.add_argument("--tile-settings", default="flow/port_tile/setup.tcl")
    parser.add_argument("--slvt", type=float, default=28.0)
    parser.add_argument("--skew-ps", type=float, default=30.0)
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--only", choices=["utilization", "vt", "clock", "mean", "offsets", "stations"], nargs="*")
    parser.add_argument("--out")
    args = parser.parse_args()
    args.station_netlists = [entry.partition("=")[::2] for entry in args.station_netlists_raw]
    if args.write_offsets:
        write_offsets(args)
        return
    if not args.out:
        parser.error("--out is required")

    results = Results()
    only = set(args.only or ["utilization", "vt", "clock", "mean", "offsets", "stations"])
    if "utilization" in only:
        utilization(results, args, lef_sizes(args.lef))
    if "vt" in only:
        vt_targets(results, args)
    if "clock" in only:
        if not args.arrivals:
            results.fail("top register arrival", f"within {args.skew_ps:.0f} ps", "no arrival report given")
        clock_targets(results, args)
    if "mean" in only:
        mean_arrival_targets(results, args)
    if "offsets" in only:
        offset_targets(results, args)
    if "stations" in only:
        station_targets(results, args)

    widths = [max(len(str(row[column])) for row in results.rows + [("Target", "Limit", "Figure", "Result", "")])
              for column in range(4)]
    lines = []
    for row in [("Target", "Limit", "Figure", "Result", "Note")] + results.rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row[:4], widths)) + "  " + row[4])
    failed = sum(1 for row in results.rows if row[3] == "FAIL")
    lines.append(f"{len(results.rows) - failed} passed, {failed} failed")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""The flow's timing of a level against sign-off's: worst slack by check and end, and clock arrivals."""

import argparse
import re
import statistics
import sys
from pathlib import Path

CORNERS = (("slow", "SS"), ("fast", "FF"))
CLASSES = ("register", "sram", "tile", "port")
SETUP_CHECKS = ("setup", "recovery", "output_setup")
TILE_MASTER = "port_tile"


class Failure(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number") from None


def read_facts(path):
    """Sign-off's clock sinks {pin: ps} and worst slacks {(check, end class): (ps, endpoints)} of one corner."""
    if not path.is_file():
        raise Failure(f"missing file {path}")
    sinks, slacks, ports, macros, masters = {}, [], set(), set(), {}
    ended = False
    for row, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{row}"
        fields = line.split("\t")
        kind = fields[0]
        if not re.fullmatch(r"[a-z_]+", kind):
            raise Failure(f"{where}: unparsed line {line[:80]!r}")
        if kind == "sink":
            if len(fields) != 4:
                raise Failure(f"{where}: unparsed line {line[:80]!r}")
            sinks[fields[2]] = number(fields[3], where) * 1000
        elif kind == "slack":
            if len(fields) != 7 or fields[3] not in ("0", "1"):
                raise Failure(f"{where}: unparsed line {line[:80]!r}")
            slacks.append((fields[2].replace(" ", "_"), fields[5], number(fields[4], where) * 1000))
        elif kind in ("port", "macro_pin", "cell") and len(fields) < 2:
            raise Failure(f"{where}: unparsed line {line[:80]!r}")
        elif kind == "port":
            ports.add(fields[1])
        elif kind == "macro_pin":
            macros.add(fields[1].rpartition("/")[0])
        elif kind == "cell":
            for instance in fields[3:]:
                masters[instance] = fields[1]
        elif kind == "end":
            ended = True
    if not ended:
        raise Failure(f"{path} has no end row, so sign-off's session did not finish")
    if not sinks:
        raise Failure(f"{path} has no sink rows")
    if not slacks:
        raise Failure(f"{path} has no slack rows")

    def pin_class(name):
        if name in ports:
            return "port"
        instance = name.rpartition("/")[0]
        if instance in macros:
            return "tile" if masters.get(instance) == TILE_MASTER else "sram"
        return "register"

    groups = {}
    for check, end, slack in slacks:
        key = (check, pin_class(end))
        worst, endpoints = groups.get(key, (slack, 0))
        groups[key] = (min(worst, slack), endpoints + 1)
    return sinks, groups


def read_dump(folder, level, corner):
    """Clock sinks {pin: (ps, region, kind)} and worst slacks {(check, end class): (ps, endpoints)} of one session."""
    summary = folder / "summary.txt"
    if not summary.is_file():
        raise Failure(f"missing file {summary}")
    settings = {}
    for line in summary.read_text().splitlines():
        key, _, value = line.partition(" ")
        settings[key] = value
    for key, wanted in (("level", level), ("corner", corner)):
        if settings.get(key) != wanted:
            raise Failure(f"{summary}: {key} is {settings.get(key)!r}, not {wanted}")

    sinks = {}
    path = folder / "sinks.txt"
    if not path.is_file():
        raise Failure(f"missing file {path}")
    for row, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[3] not in CLASSES[:3]:
            raise Failure(f"{path}:{row}: unparsed line {line!r}")
        sinks[fields[0]] = (number(fields[1], f"{path}:{row}"), fields[2], fields[3])
    if not sinks:
        raise Failure(f"{path} lists no clock sinks")

    groups = {}
    path = folder / "slack.txt"
    if not path.is_file():
        raise Failure(f"missing file {path}")
    for row, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in CLASSES or not fields[3].isdigit():
            raise Failure(f"{path}:{row}: unparsed line {line!r}")
        groups[tuple(fields[:2])] = (number(fields[2], f"{path}:{row}"), int(fields[3]))
    if not groups:
        raise Failure(f"{path} lists no slack groups")
    return sinks, groups


def folders(pairs, option):
    """{corner: Path} from slow=DIR fast=DIR."""
    found = {}
    for pair in pairs or []:
        corner, _, folder = pair.partition("=")
        if corner not in dict(CORNERS) or not folder:
            raise Failure(f"{option} takes slow=DIR fast=DIR, not {pair!r}")
        found[corner] = Path(folder)
    missing = [corner for corner, _ in CORNERS if corner not in found]
    if pairs and missing:
        raise Failure(f"{option} names no folder for {' and '.join(missing)}")
    return found


def unmatched(first, second, first_name, second_name):
    """Lines for the clock pins that either side has and the other has not, naming a few."""
    lines = []
    for names, here, there in ((sorted(set(first) - set(second)), first_name, second_name),
                               (sorted(set(second) - set(first)), second_name, first_name)):
        if names:
            lines.append(f"{len(names)} clock pins in {here} and not in {there}: "
                         f"{' '.join(names[:10])}{' ...' if len(names) > 10 else ''}")
    return lines


# At output delays with a reference pin the two timers differ by the common-path credit
# (sign-off takes it, the flow's timer does not), so those groups are judged against the
# flow's timer on sign-off's own parasitics: the parasitics alone.
TIMER_CHECKS = ("output_setup", "output_hold")


def slack_table(flow_groups, facts, limit, references=None):
    """Rows of worst slack by corner, check and end class, judged against the limit where there is one."""
    rows = [f"{'corner':6}  {'check':12}  {'end':8}  {'flow':>9}  {'sign-off':>9}  {'difference':>10}  "
            f"{'endpoints':>13}" + ("  result" if limit is not None else "")]
    for corner, signoff_corner in CORNERS:
        flow = flow_groups[corner]
        signoff = facts[corner][1]
        for key in sorted(set(flow) | set(signoff), key=lambda key: (key[0] not in SETUP_CHECKS, key)):
            check, end = key
            if key not in flow or key not in signoff:
                side = "the flow" if key not in flow else "sign-off"
                rows.append(f"{signoff_corner:6}  {check:12}  {end:8}  {'no endpoints in ' + side:>45}"
                            + ("  FAIL" if limit is not None else ""))
                continue
            difference = flow[key][0] - signoff[key][0]
            counted = f"{flow[key][1]}/{signoff[key][1]}"
            row = (f"{signoff_corner:6}  {check:12}  {end:8}  {flow[key][0]:9.2f}  {signoff[key][0]:9.2f}  "
                   f"{difference:+10.2f}  {counted:>13}")
            if limit is not None:
                # Unequal counts mean the two sides group other endpoints, so the figures can't be compared
                judged = difference
                if check in TIMER_CHECKS:
                    reference = (references or {}).get(corner, {}).get(key)
                    if reference is None:
                        rows.append(row + "  (no session on sign-off's parasitics to judge it by)  FAIL")
                        continue
                    judged = flow[key][0] - reference[0]
                    row += f"  ({judged:+.2f} against the flow's timer on sign-off's parasitics)"
                passed = abs(judged) <= limit and flow[key][1] == signoff[key][1]
                row += "  PASS" if passed else "  FAIL"
            rows.append(row)
    return rows


def arrival_row(stage, corner, limit, label, flow, signoff):
    difference = flow - signoff
    result = "PASS" if abs(difference) <= limit else "FAIL"
    return (f"{stage:14}  {corner:6}  {label:40}  {flow:8.2f}  {signoff:8.2f}  {difference:+10.2f}  "
            f"{limit:5g}  {result}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("port_tile", "fabric_plane"))
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's folder of the level")
    parser.add_argument("--routed", nargs="+", required=True, metavar="CORNER=DIR")
    parser.add_argument("--global-routing", nargs="+", metavar="CORNER=DIR")
    parser.add_argument("--signoff-parasitics", nargs="+", metavar="CORNER=DIR",
                        help="sessions on the final layout with sign-off's own SPEF, for the tile clock pins")
    parser.add_argument("--slack-limit", type=float, default=5.0)
    parser.add_argument("--arrival-limit", type=float, default=3.0)
    parser.add_argument("--global-routing-limit", type=float, default=10.0)
    parser.add_argument("--reference-limit", type=float, default=0.5,
                        help="largest register arrival difference of the sign-off parasitics sessions against sign-off")
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    lines, problems = [], []
    try:
        report(arguments, lines, problems)
    except Failure as failure:
        problems.append(str(failure))
    for problem in problems:
        lines.append(f"CORRELATION FAIL {problem}")
    failed = bool(problems) or any(line.endswith(" FAIL") for line in lines)
    lines.append("FAIL" if failed else "PASS")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


def report(arguments, lines, problems):
    level = arguments.level
    stages = {"routed": folders(arguments.routed, "--routed")}
    if arguments.global_routing:
        stages["global routing"] = folders(arguments.global_routing, "--global-routing")
    references = folders(arguments.signoff_parasitics, "--signoff-parasitics")
    limits = {"routed": arguments.arrival_limit, "global routing": arguments.global_routing_limit}

    facts, dumps, stand_ins = {}, {}, {}
    for corner, signoff_corner in CORNERS:
        facts[corner] = read_facts(arguments.signoff / "timing" / "func" / signoff_corner / "sta.tsv")
        for stage, found in stages.items():
            dumps[(stage, corner)] = read_dump(found[corner], level, corner)
        if references:
            stand_ins[corner] = read_dump(references[corner], level, corner)

    lines.append(f"Flow timing against sign-off, {level}")
    lines.append(f"sign-off: {arguments.signoff}")
    for stage, found in stages.items():
        lines.append(f"{stage}: " + ", ".join(f"{corner} {folder}" for corner, folder in found.items()))
    if references:
        lines.append("sign-off parasitics: " + ", ".join(f"{corner} {folder}" for corner, folder in references.items()))
    lines.append("The flow's slow corner is sign-off's SS and fast is FF. Differences are flow minus sign-off.")

    # Worst slack
    lines += ["", f"Routed worst slack by check and end, ps (limit {arguments.slack_limit:g})"]
    lines += slack_table({corner: dumps[("routed", corner)][1] for corner, _ in CORNERS}, facts, arguments.slack_limit,
                         {corner: stand_ins[corner][1] for corner in stand_ins})
    if stand_ins:
        lines += ["", "The same with sign-off's own parasitics, for information: the two timers alone on one layout"]
        lines += slack_table({corner: stand_ins[corner][1] for corner, _ in CORNERS}, facts, None)

    # Sign-off's facts leave out the macros' clock pins. The sessions on sign-off's own
    # SPEF give them, once their registers are seen to match sign-off's figures.
    reference_arrivals = {}
    for corner, signoff_corner in CORNERS:
        signoff_sinks = facts[corner][0]
        routed_sinks = dumps[("routed", corner)][0]
        macro_pins = {pin for pin, (_, _, kind) in routed_sinks.items() if kind != "register"}
        if corner not in stand_ins:
            if any(routed_sinks[pin][2] == "tile" for pin in macro_pins):
                raise Failure("sign-off's facts give no arrival at a tile's clock pin: --signoff-parasitics is needed")
            continue
        sinks = stand_ins[corner][0]
        registers = {pin: arrival for pin, (arrival, _, kind) in sinks.items() if kind == "register"}
        problems += unmatched(registers, signoff_sinks, f"the registers of {references[corner]}",
                              f"sign-off's {signoff_corner} sinks")
        problems += unmatched({pin for pin, (_, _, kind) in sinks.items() if kind != "register"}, macro_pins,
                              f"the macros of {references[corner]}", f"those of {stages['routed'][corner]}")
        common = [pin for pin in registers if pin in signoff_sinks]
        if not common:
            raise Failure(f"no register of {references[corner]} is among sign-off's {signoff_corner} sinks")
        largest = max(common, key=lambda pin: abs(registers[pin] - signoff_sinks[pin]))
        offset = registers[largest] - signoff_sinks[largest]
        result = "PASS" if abs(offset) <= arguments.reference_limit else "FAIL"
        lines += ["", f"sign-off parasitics {signoff_corner}: register arrivals within {abs(offset):.2f} ps of "
                      f"sign-off's (limit {arguments.reference_limit:g}), largest at {largest}  {result}"]
        reference_arrivals[corner] = {pin: sinks[pin][0] for pin in macro_pins if pin in sinks}

    # Clock arrival
    lines += ["", "Clock arrival, ps"]
    if any(kind == "tile" for _, _, kind in dumps[("routed", "slow")][0].values()):
        lines.append("Sign-off's figures at the tile clock pins are those of the sign-off parasitics sessions.")
    lines.append(f"{'stage':14}  {'corner':6}  {'sink':40}  {'flow':>8}  {'sign-off':>8}  {'difference':>10}  "
                 f"{'limit':>5}  result")
    largest_lines = []
    for stage in stages:
        for corner, signoff_corner in CORNERS:
            signoff_sinks = facts[corner][0]
            routed_sinks = dumps[("routed", corner)][0]
            sinks = dumps[(stage, corner)][0]
            registers = {pin: arrival for pin, (arrival, _, kind) in sinks.items() if kind == "register"}
            problems += unmatched(registers, signoff_sinks, f"the registers of {stages[stage][corner]}",
                                  f"sign-off's {signoff_corner} sinks")
            if stage != "routed":
                problems += unmatched(sinks, routed_sinks, str(stages[stage][corner]), str(stages["routed"][corner]))
            references_here = reference_arrivals.get(corner, {})
            known = {**{pin: signoff_sinks[pin] for pin in registers if pin in signoff_sinks},
                     **{pin: references_here[pin] for pin in sinks if pin in references_here}}
            head = (stage, signoff_corner, limits[stage])

            tiles = sorted(pin for pin, (_, _, kind) in routed_sinks.items() if kind == "tile")
            for pin in tiles:
                if pin in sinks and pin in known:
                    lines.append(arrival_row(*head, pin, sinks[pin][0], known[pin]))
            # Regions follow the routed tree, so both stages average the same registers
            regions = {}
            for pin in registers:
                if pin in known and pin in routed_sinks:
                    regions.setdefault(routed_sinks[pin][1], []).append(pin)
            if level == "fabric_plane":
                for region in sorted(regions):
                    pins = regions[region]
                    lines.append(arrival_row(*head, f"{region} registers, mean of {len(pins)}",
                                             statistics.fmean(sinks[pin][0] for pin in pins),
                                             statistics.fmean(known[pin] for pin in pins)))
            pins = [pin for group in regions.values() for pin in group]
            if not pins:
                raise Failure(f"no register sink of {stage} {corner} has a sign-off arrival")
            lines.append(arrival_row(*head, f"registers, mean of {len(pins)}",
                                     statistics.fmean(sinks[pin][0] for pin in pins),
                                     statistics.fmean(known[pin] for pin in pins)))
            pins = [pin for pin in tiles if pin in sinks and pin in known]
            if pins:
                lines.append(arrival_row(*head, f"tile clock pins, mean of {len(pins)}",
                                         statistics.fmean(sinks[pin][0] for pin in pins),
                                         statistics.fmean(known[pin] for pin in pins)))

            compared = [pin for pin in sinks if pin in known]
            largest = max(compared, key=lambda pin: abs(sinks[pin][0] - known[pin]))
            largest_lines.append(f"{stage:14}  {signoff_corner:6}  {sinks[largest][0] - known[largest]:+8.2f} ps at "
                                 f"{largest} ({len(compared)} sinks)")
            moved = sum(1 for pin in registers if pin in routed_sinks and routed_sinks[pin][1] != sinks[pin][1])
            if moved:
                largest_lines.append(f"{stage:14}  {signoff_corner:6}  {moved} registers hang from another tap "
                                     "than in the routed tree")

    lines += ["", "Largest difference at one sink, for information"] + largest_lines


if __name__ == "__main__":
    sys.exit(main())

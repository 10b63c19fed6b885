#!/usr/bin/env python3
"""Port group slacks of the plane without common-path credit, as routed and through its Liberty view."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from plane_view_compare import CHECKS, GROUPS, UNTIMED, Failure, read_groups  # noqa: E402

FIGURES = (("routed", "plane/groups.txt"), ("view", "view/groups.txt"), ("credit", "plane/groups_credit.txt"))
WORDING = {"routed": "routed without credit", "view": "through the view", "credit": "routed with credit"}
# A chip times the plane through its view, which carries no credit, so only these two are judged.
JUDGED = ("routed", "view")
PORT_GROUPS = ((r"^(ingress|egress)[0-7](?=_)", None), (r"^ahb_", "ahb"), (r"^scan_", "scan"), (r"^rst_n$", "reset"))
CLOCK = "clk"


def port_sides(path):
    """(group, side) of every port of the routed plane but the clock."""
    if not path.is_file():
        raise Failure(f"missing file {path}")
    sides = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or words[1] not in ("input", "output"):
            raise Failure(f"{path}:{number} could not be read: {line!r}")
        name = re.sub(r"\[\d+\]$", "", words[0])
        if name == CLOCK:
            continue
        for pattern, group in PORT_GROUPS:
            found = re.match(pattern, name)
            if found:
                sides.add((group or found.group(0), "in" if words[1] == "input" else "out"))
                break
        else:
            raise Failure(f"{path}:{number}: port {words[0]} belongs to no port group")
    missing = [group for group in GROUPS if group not in {group for group, _ in sides}]
    if missing:
        raise Failure(f"{path}: no port of the groups {', '.join(missing)}")
    return sides


def judge_session(folder, mode, corner):
    """CSV rows, the worst figures of each group, and the failures of one mode and corner."""
    session = folder / mode / corner
    sides = port_sides(session / "plane" / "ports.txt")
    figures = {name: read_groups(session / path) for name, path in FIGURES}
    expected = {(group, side, check) for group, side in sides for check in CHECKS}
    for name, path in FIGURES:
        missing = sorted(expected - set(figures[name]))
        if missing:
            raise Failure(f"{session / path}: {len(missing)} figures missing, such as {' '.join(missing[0])}")
        extra = sorted(set(figures[name]) - expected)
        if extra:
            raise Failure(f"{session / path}: {len(extra)} figures of a side without ports, such as {' '.join(extra[0])}")

    rows, worst, failures = [], {}, []
    for group, side, check in sorted(expected, key=lambda key: (GROUPS.index(key[0]), key[1], key[2])):
        key = (group, side, check)
        slacks = {name: figures[name][key][0] for name, _ in FIGURES}
        pin = figures["routed"][key][1]
        label = f"{mode} {corner} {group} {side} {check}"
        if (mode, group, side, check) in UNTIMED:
            timed = [name for name, slack in slacks.items() if slack is not None]
            result = "untimed"
            if timed:
                result = "FAIL"
                failures.append(f"{label}: a path {' and '.join(WORDING[name] for name in timed)} where the constraints leave none")
        elif None in slacks.values():
            result = "FAIL"
            failures.append(f"{label}: no path {' and '.join(WORDING[name] for name, slack in slacks.items() if slack is None)}")
        else:
            negative = [name for name in JUDGED if slacks[name] < 0]
            result = "FAIL" if negative else "ok"
            if negative:
                failures.append(f"{label}: {slacks['routed']:+.1f} ps routed without credit, "
                                f"{slacks['view']:+.1f} ps through the view ({slacks['credit']:+.1f} ps with credit)")
            for name, slack in slacks.items():
                if slack < worst.get((group, name), float("inf")):
                    worst[group, name] = slack
        rows.append([mode, corner, group, side, check]
                    + ["" if slacks[name] is None else f"{slacks[name]:.3f}" for name, _ in FIGURES] + [result, pin])
    return rows, worst, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder of plane-view-timing")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE/CORNER")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    table = ["mode,corner,group,side,check,routed_ps,view_ps,routed_with_credit_ps,result,pin"]
    worst, failures = {}, []
    if not args.dir.is_dir():
        failures.append(f"no plane view timing in {args.dir}; make plane-view-timing first")
    else:
        for session in args.sessions:
            mode, _, corner = session.partition("/")
            try:
                rows, worst[session], session_failures = judge_session(args.dir, mode, corner)
            except Failure as failure:
                failures.append(f"{mode} {corner}: {failure}")
                continue
            table += [",".join(row) for row in rows]
            failures += session_failures

    # Worst of each group
    width = 22
    output = ["worst slack in ps of each port group over its sides and checks:",
              "routed without common-path credit / through the view / routed with credit", "",
              (f"{'group':9}" + "".join(f"{session.replace('/', ' '):{width}}" for session in args.sessions)).rstrip()]
    for group in GROUPS:
        cells = []
        for session in args.sessions:
            figures = worst.get(session)
            if figures is None:
                cells.append("not read")
            elif (group, "routed") not in figures:
                cells.append("untimed")
            else:
                cells.append("/".join(f"{figures[group, name]:+.1f}" for name, _ in FIGURES))
        output.append((f"{group:9}" + "".join(f"{cell:{width}}" for cell in cells)).rstrip())
    output.append("")
    output += [f"FAIL {failure}" for failure in failures]
    output.append("FAIL" if failures else "PASS")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "summary.txt").write_text("\n".join(output) + "\n")
    (args.out / "groups.csv").write_text("\n".join(table) + "\n")
    print("\n".join(output))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

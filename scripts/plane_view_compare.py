#!/usr/bin/env python3
"""Port group slacks of the routed plane against those through its Liberty view."""

import argparse
import re
import sys
from pathlib import Path

# Derived in the integration notes, Timing through the plane's views
TOLERANCE_PS = 6.0

GROUPS = [f"{stream}{port}" for stream in ("ingress", "egress") for port in range(8)] + ["ahb", "scan", "reset"]
SIDES = ("in", "out")
CHECKS = ("setup", "hold")

# The scan ports are held by case analysis or false paths in func mode, and rst_n has no
# hold check in either mode.
UNTIMED = {("func", "scan", side, check) for side in SIDES for check in CHECKS}
UNTIMED |= {(mode, "reset", "in", "hold") for mode in ("func", "shift")}

LINE = re.compile(r"^(\w+) (in|out) (setup|hold) (-?\d+\.\d+|none) (\S+|\{[^{}]*\})$")


class Failure(Exception):
    pass


def read_groups(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            raise Failure(f"{path}:{number} could not be read: {line!r}")
        group, side, check, slack, pin = match.groups()
        if (group, side, check) in figures:
            raise Failure(f"{path}:{number} repeats {group} {side} {check}")
        figures[group, side, check] = (None if slack == "none" else float(slack), pin.strip("{}"))
    if not figures:
        raise Failure(f"{path} is empty")
    return figures


def compare_session(folder, mode, corner):
    """Lines of one mode and corner, the rows for the table, and the failures."""
    session = folder / mode / corner
    for side in ("plane", "view"):
        if not (session / side / "ports.txt").is_file():
            raise Failure(f"missing file {session / side / 'ports.txt'}")
    if (session / "plane" / "ports.txt").read_text() != (session / "view" / "ports.txt").read_text():
        raise Failure(f"{mode} {corner}: the view's ports differ from the routed plane's")
    plane = read_groups(session / "plane" / "groups.txt")
    credit = read_groups(session / "plane" / "groups_credit.txt")
    view = read_groups(session / "view" / "groups.txt")
    known = {(group, side, check) for group in GROUPS for side in SIDES for check in CHECKS}
    for name, figures in (("plane", plane), ("plane with credit", credit), ("view", view)):
        if set(figures) - known:
            raise Failure(f"{mode} {corner}: unknown groups in the {name} figures: {sorted(set(figures) - known)}")

    lines, rows, failures = [], [], []
    for group in GROUPS:
        cells, largest, faults = [], None, []
        present = [key for key in known if key[0] == group and (key in plane or key in view)]
        if not present:
            failures.append(f"{mode} {corner} {group}: the group has no port")
            lines.append(f"{mode:5} {corner:4} {group:8}  no port")
            continue
        for check in CHECKS:
            for side in SIDES:
                key = (group, side, check)
                if key not in plane and key not in view:
                    continue
                if key not in plane or key not in view:
                    faults.append(f"{side} {check} is timed on one side only")
                    continue
                routed, pin = plane[key]
                modelled, _ = view[key]
                if (mode, group, side, check) in UNTIMED:
                    if routed is not None or modelled is not None:
                        faults.append(f"{side} {check} has a path where the constraints leave none")
                    cells.append(f"{side} {check} -")
                    continue
                if routed is None or modelled is None:
                    where = " and ".join(name for name, slack in (("as routed", routed), ("through the view", modelled))
                                         if slack is None)
                    faults.append(f"{side} {check} has no path {where}")
                    cells.append(f"{side} {check} -")
                    continue
                difference = modelled - routed
                if largest is None or abs(difference) > abs(largest):
                    largest = difference
                if abs(difference) > TOLERANCE_PS:
                    faults.append(f"{side} {check} differs by {difference:+.1f} ps")
                cells.append(f"{side} {check} {routed:+.1f}/{modelled:+.1f}")
                rows.append((mode, corner, group, side, check, routed, credit[key][0], modelled, difference, pin))
        verdict = "; ".join(faults) if faults else "ok"
        spread = "-" if largest is None else f"{largest:+.1f} ps"
        lines.append(f"{mode:5} {corner:4} {group:8}  {', '.join(cells)}  largest {spread}  {verdict}")
        failures += [f"{mode} {corner} {group} {fault}" for fault in faults]
    return lines, rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder of the timing sessions")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE/CORNER")
    args = parser.parse_args()

    output = [f"slack in ps as routed / through the view, without common-path credit; tolerance {TOLERANCE_PS:.1f} ps"]
    table = ["mode,corner,group,side,check,routed_ps,routed_with_credit_ps,view_ps,difference_ps,pin"]
    failed = False
    for session in args.sessions:
        mode, _, corner = session.partition("/")
        try:
            lines, rows, failures = compare_session(args.dir, mode, corner)
        except Failure as failure:
            output.append(f"{mode} {corner}: {failure}")
            failed = True
            continue
        output += lines
        table += [",".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row) for row in rows]
        failed = failed or bool(failures)
    output.append("FAIL" if failed else "PASS")

    (args.dir / "summary.txt").write_text("\n".join(output) + "\n")
    (args.dir / "groups.csv").write_text("\n".join(table) + "\n")
    print("\n".join(output))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

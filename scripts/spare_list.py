#!/usr/bin/env python3
"""Hand-off list of a level's spare cells, placed as in its final DEF."""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_check import PLACEMENTS, InputError, read_def, read_plan  # noqa: E402

COLUMNS = ["level", "island", "instance", "cell", "x_um", "y_um", "orient"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    missing = [path for path in (args.def_path, args.plan) if not os.path.isfile(path)]
    if missing:
        sys.exit(f"spare_list: missing file {' '.join(missing)}")
    try:
        spares = read_plan(args.plan)
        layout = read_def(args.def_path)
    except InputError as error:
        sys.exit(f"spare_list: {error}")
    if layout.design != args.level:
        sys.exit(f"spare_list: {args.def_path} is of {layout.design}, not {args.level}")

    rows = []
    faults = []
    for spare in spares:
        entry = layout.components.get(spare.instance)
        if entry is None:
            faults.append(f"{spare.instance} of the plan is missing from the DEF")
            continue
        master, status, x, y, orient = entry
        if status not in PLACEMENTS:
            faults.append(f"{spare.instance} is not placed in the DEF")
            continue
        if master != spare.cell:
            print(f"spare_list: note: {spare.instance} is {master} in the DEF, planned {spare.cell}", file=sys.stderr)
        rows.append([args.level, spare.island, spare.instance, master,
                     f"{x / layout.units:.3f}", f"{y / layout.units:.3f}", orient])
    if faults:
        for fault in faults:
            print(f"spare_list: {fault}", file=sys.stderr)
        sys.exit(f"spare_list: {len(faults)} of {len(spares)} planned spares missing, no list written")

    # Written whole or not at all, so an old list never passes for a new one
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    partial = args.out + ".partial"
    with open(partial, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    os.replace(partial, args.out)
    islands = len({row[1] for row in rows})
    print(f"{args.level}: {len(rows)} spares in {islands} islands listed in {args.out}")


if __name__ == "__main__":
    main()

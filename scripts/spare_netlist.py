#!/usr/bin/env python3
"""The synthesized netlist with the placed spare islands added, for sign-off's equivalence proof."""
import argparse
import csv
import re
import sys


def fail(message):
    sys.exit(f"spare_netlist: {message}")


def pin_directions(lefs):
    cells = {}
    for path in lefs:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {}
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                cells[cell][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = pin_directions(args.lef)
    islands = {}
    with open(args.plan) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"{args.plan} lists no spares")
    for row in rows:
        islands.setdefault(row["island"], {})[row["role"]] = row
    lines = []
    for island, roles in islands.items():
        for suffix in ("hi", "lo") + (("q", "d") if "flop" in roles else ()):
            lines.append(f"  wire spare_{island}_{suffix};")
        for role, row in roles.items():
            cell = row["cell"]
            if cell not in pins:
                fail(f"no LEF view of {cell}")
            connections = []
            for pin, direction in pins[cell].items():
                if direction != "INPUT" and role not in ("tiehi", "tielo", "flop", "hold"):
                    continue
                if role == "tiehi" and pin == "H":
                    net = f"spare_{island}_hi"
                elif role == "tielo" and pin == "L":
                    net = f"spare_{island}_lo"
                elif role == "flop":
                    net = {"CLK": args.clock, "D": f"spare_{island}_d", "SE": args.scan_enable,
                           "SI": f"spare_{island}_lo", "QN": f"spare_{island}_q"}.get(pin)
                elif role == "hold":
                    net = {"A": f"spare_{island}_q", "Y": f"spare_{island}_d"}.get(pin)
                elif role == "buf":
                    net = f"spare_{island}_hi"
                elif direction == "INPUT":
                    net = f"spare_{island}_lo"
                else:
                    net = None
                if net is None:
                    if direction == "INPUT":
                        fail(f"{row['instance']}: input {pin} of {cell} has no connection in the plan")
                    continue
                connections.append(f".{pin}({net})")
            lines.append(f"  {cell} {row['instance']} ({', '.join(connections)});")

    text = open(args.netlist).read()
    start = re.search(rf"^module\s+{re.escape(args.top)}\b", text, re.M)
    if not start:
        fail(f"no module {args.top} in {args.netlist}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"module {args.top} has no end")
    with open(args.out, "w") as handle:
        handle.write(text[:end] + "\n".join(lines) + "\n" + text[end:])
    print(f"spare_netlist: {len(rows)} spare cells in {len(islands)} islands added to {args.top}")


if __name__ == "__main__":
    main()

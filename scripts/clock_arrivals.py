#!/usr/bin/env python3
"""Mean clock arrival and port register offsets of two layouts, from flat timing's arrival files."""

import argparse
import re
import sys


def read_arrivals(path, tile_pattern):
    """Arrival (ps, mean of early and late) of every register, and the mean over the level's own."""
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            name = re.sub(r"/CLK$", "", words[0])
            arrivals[name] = (float(words[1]) + float(words[2])) / 2
    if not arrivals:
        raise ValueError(f"{path}: no register")
    own = [value for name, value in arrivals.items() if not tile_pattern or not re.match(tile_pattern, name)]
    return arrivals, sum(arrivals.values()) / len(arrivals), sum(own) / len(own) if own else None


def read_ports(path):
    registers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2 or words[0] not in ("in", "out"):
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            registers.setdefault(words[1], set()).add(words[0])
    if not registers:
        raise ValueError(f"{path}: no port register")
    return registers


def group_of(name):
    """Register group: the name without bit and generate indices and the synthesis suffix."""
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\\?\[\d+\\?\]", "*", name)
    return re.sub(r"\*+$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs=2, metavar=("ARRIVALS", "PORTS"), required=True)
    parser.add_argument("--after", nargs=2, metavar=("ARRIVALS", "PORTS"), required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--tile-pattern", default="", help="registers of hardened blocks, left out of the own mean")
    parser.add_argument("--limit-ps", type=float, help="fail when the mean or an offset moves by more")
    args = parser.parse_args()

    try:
        before, before_mean, before_own = read_arrivals(args.before[0], args.tile_pattern)
        after, after_mean, after_own = read_arrivals(args.after[0], args.tile_pattern)
        ports = read_ports(args.after[1])
        read_ports(args.before[1])
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    print(args.title)
    print(f"{'':40} {'before':>9} {'after':>9} {'change':>8}")
    print(f"{'mean arrival, all registers (ps)':40} {before_mean:9.1f} {after_mean:9.1f} {after_mean - before_mean:+8.1f}")
    if before_own is not None and after_own is not None and args.tile_pattern:
        print(f"{'mean arrival, own registers (ps)':40} {before_own:9.1f} {after_own:9.1f} {after_own - before_own:+8.1f}")
    print(f"{'registers':40} {len(before):9d} {len(after):9d}")

    # Offsets from each layout's own mean, by group, over the registers that both have
    groups = {}
    missing = []
    for name, sides in sorted(ports.items()):
        if name not in after:
            missing.append(name)
            continue
        if name not in before:
            continue
        entry = groups.setdefault((group_of(name), "/".join(sorted(sides))), [])
        entry.append((before[name] - before_mean, after[name] - after_mean))
    if missing:
        print(f"FAIL  {len(missing)} port registers without an arrival, such as {missing[0]}")
        return 1
    print()
    print(f"{'port register group':52} {'side':>6} {'count':>5} {'before':>8} {'after':>8} {'change':>7} {'worst':>7}")
    worst_change = 0.0
    for (group, side), offsets in sorted(groups.items()):
        old = sum(value for value, _ in offsets) / len(offsets)
        new = sum(value for _, value in offsets) / len(offsets)
        worst = max((abs(new_value - old_value) for old_value, new_value in offsets))
        worst_change = max(worst_change, worst)
        print(f"{group[-52:]:52} {side:>6} {len(offsets):5d} {old:+8.1f} {new:+8.1f} {new - old:+7.1f} {worst:7.1f}")
    mean_change = abs(after_mean - before_mean)
    print()
    print(f"port registers compared: {sum(len(offsets) for offsets in groups.values())} of {len(ports)}; "
          f"mean moved {after_mean - before_mean:+.1f} ps, largest offset change {worst_change:.1f} ps")
    if args.limit_ps is not None:
        passed = mean_change <= args.limit_ps and worst_change <= args.limit_ps
        print(f"{'PASS' if passed else 'FAIL'}  within {args.limit_ps:g} ps of the earlier layout")
        return 0 if passed else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write the bump source lists of the top's sign-off configuration from the floorplan.

The floorplan step writes one line a net, 'sources.NET = [[layer, x, y], ...]', in
build/fabric_plane/power_sources.txt. This script puts those lists into the [power] table
of signoff/fabric_plane.common.toml, six points a line, or with --check fails if the
configuration's lists differ from the floorplan's.
"""

import argparse
import json
import re
import sys

BLOCK = re.compile(r"^sources\.(\w+) = \[\n(.*?)^\]\n", re.S | re.M)


def floorplan_sources(path):
    sources = {}
    with open(path) as text:
        for line in text:
            match = re.fullmatch(r"sources\.(\w+) = (\[.*\])\s*", line)
            if not match:
                sys.exit(f"power_sources: unreadable line in {path}: {line.strip()[:60]}")
            sources[match.group(1)] = json.loads(match.group(2))
    if sorted(sources) != ["VDD", "VSS"]:
        sys.exit(f"power_sources: {path} gives nets {sorted(sources)}, not VDD and VSS")
    return sources


def config_sources(text):
    return {net: json.loads("[" + body.rstrip().rstrip(",") + "]") for net, body in BLOCK.findall(text)}


def format_block(net, points):
    items = [json.dumps(point) for point in points]
    lines = ["  " + " ".join(item + "," for item in items[start:start + 6])
             for start in range(0, len(items), 6)]
    return f"sources.{net} = [\n" + "\n".join(lines) + "\n]\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="power_sources.txt of the floorplan step")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--check", action="store_true", help="compare only")
    args = parser.parse_args()

    sources = floorplan_sources(args.floorplan)
    with open(args.config) as config:
        text = config.read()
    present = config_sources(text)
    if sorted(present) != ["VDD", "VSS"]:
        sys.exit(f"power_sources: {args.config} holds source lists for {sorted(present)}, not VDD and VSS")
    same = all(len(present[net]) == len(sources[net]) and
               all(a[0] == b[0] and abs(a[1] - b[1]) < 1e-6 and abs(a[2] - b[2]) < 1e-6
                   for a, b in zip(present[net], sources[net])) for net in sources)
    if args.check:
        counts = ", ".join(f"{net} {len(sources[net])} points" for net in sorted(sources))
        if not same:
            sys.exit(f"power_sources: {args.config} differs from {args.floorplan}; run make power-sources-fabric_plane")
        print(f"power_sources: {args.config} agrees with the floorplan ({counts})")
        return
    text = BLOCK.sub(lambda match: format_block(match.group(1), sources[match.group(1)]), text)
    with open(args.config, "w") as config:
        config.write(text)
    print(f"power_sources: {args.config} {'unchanged' if same else 'rewritten'}")


if __name__ == "__main__":
    main()

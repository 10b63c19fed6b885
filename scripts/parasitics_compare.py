#!/usr/bin/env python3
"""Two extractions of one routed layout compared net by net, by class and by layer."""
import argparse
import collections
import csv
import math
import re
import statistics
import sys

import numpy


def fail(message):
    sys.exit(f"parasitics_compare: {message}")


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------ DEF

def read_def(path):
    """Per net: class, wire length per layer (um), vias per cut layer (count of cut arrays and cuts)."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS DISTANCE")
    dbu = float(units.group(1))
    vias = {}
    block = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if block:
        for entry in block.group(1).split(";"):
            entry = " ".join(entry.split())
            if not entry.startswith("- "):
                continue
            name = entry.split()[1]
            rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            if rule:
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
                cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                vias[name] = (rule.group(2), cuts)
                continue
            rects = re.findall(r"\+ RECT (V\d) ", entry)
            if not rects:
                fail(f"{path}: via {name} has no cut layer")
            vias[name] = (rects[0], len(rects))
    for lower in range(1, 9):
        # The kit's fixed vias: VIA12 joins M1 and M2 through V1, and so on
        vias.setdefault(f"VIA{lower}{lower + 1}", (f"V{lower}", 1))
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not body:
        fail(f"{path}: no NETS section")
    nets = {}
    for statement in body.group(1).split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = plain(words[1])
        use = "SIGNAL"
        ndr = None
        layers = collections.Counter()
        cut_arrays = collections.Counter()
        cuts = collections.Counter()
        for key, value in re.findall(r"\+ (USE|NONDEFAULTRULE) (\S+)", statement):
            if key == "USE":
                use = value
            else:
                ndr = value
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*)", statement, re.S)
        if routed:
            for piece in re.split(r"\bNEW\b", routed.group(1)):
                tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = []
                rest = []
                i = 1
                while i < len(tokens):
                    if tokens[i] == "RECT":
                        # A patch of metal at the last point: ( dx1 dy1 dx2 dy2 ), no wire length
                        close = tokens.index(")", i)
                        i = close + 1
                    elif tokens[i] == "MASK":
                        i += 2
                    elif tokens[i] == "(":
                        close = tokens.index(")", i)
                        points.append(tokens[i + 1:close])
                        i = close + 1
                    else:
                        rest.append(tokens[i])
                        i += 1
                coords = []
                for point in points:
                    if len(point) < 2:
                        fail(f"{path}: net {name}: point {point}")
                    x = coords[-1][0] if point[0] == "*" else float(point[0])
                    y = coords[-1][1] if point[1] == "*" else float(point[1])
                    coords.append((x, y))
                for (x1, y1), (x2, y2) in zip(coords, coords[1:]):
                    layers[layer] += (abs(x2 - x1) + abs(y2 - y1)) / dbu
                names = [word for word in rest if word not in ("RECT", "MASK", "+", "VIRTUAL", "TAPER", "SHAPE")
                         and not re.fullmatch(r"-?\d+", word)]
                for word in names:
                    if word in vias:
                        cut_layer, count = vias[word]
                        cut_arrays[cut_layer] += 1
                        cuts[cut_layer] += count
                    elif word in ("STRIPE", "IOWIRE", "CORE", "FOLLOWPIN"):
                        continue
                    else:
                        fail(f"{path}: net {name}: unknown word {word} in its wiring")
        pins = len(re.findall(r"\( (?!PIN\b)\S+ \S+ \)", statement.split("+")[0]))
        nets[name] = {"use": use, "ndr": ndr, "layers": layers, "cut_arrays": cut_arrays,
                      "cuts": cuts, "pins": pins}
    return nets


# ------------------------------------------------------------------ SPEF

def read_spef(path):
    """Per net: total C (pF), ground C, coupling C, total R (ohm), Elmore (ps) to each load."""
    names = {}
    nets = {}
    section = None
    net = None
    ports = {}

    def resolve(token):
        token = token.lstrip("*") if token.startswith("*") and token[1:2].isdigit() else token
        if ":" in token:
            head, tail = token.split(":", 1)
            head = names.get(head, head) if head.isdigit() else plain(head)
            return f"{head}:{tail}"
        return names.get(token, plain(token)) if token.isdigit() else plain(token)

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section == "map" and head.startswith("*") and head[1:].isdigit():
                names[head[1:]] = plain(words[1])
                continue
            if head == "*NAME_MAP":
                section = "map"
                continue
            if head in ("*PORTS",):
                section = "ports"
                continue
            if section == "ports" and head.startswith("*") and head[1:].isdigit() or (section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B")):
                ports[resolve(head)] = words[1]
                continue
            if head == "*D_NET":
                section = "net"
                name = resolve(words[1])
                net = {"total": float(words[2]), "ground": collections.defaultdict(float), "coupling": 0.0,
                       "res": [], "driver": None, "loads": [], "line": number}
                nets[name] = net
                continue
            if head == "*CONN":
                section = "conn"
                continue
            if head == "*CAP":
                section = "cap"
                continue
            if head == "*RES":
                section = "res"
                continue
            if head == "*END":
                section = "between"
                net = None
                continue
            if head.startswith("*") and not head[1:].isdigit() and section in ("map", "ports", "between", None):
                section = "header" if section in (None, "header") else section
                continue
            if section == "header" or section is None:
                continue
            if section == "conn":
                if head not in ("*I", "*P") or len(words) < 3:
                    fail(f"{path}:{number}: unparsed line in *CONN: {line.strip()}")
                pin = resolve(words[1])
                direction = words[2]
                if head == "*P":
                    direction = {"I": "O", "O": "I"}.get(direction, direction)
                if direction == "O" and net["driver"] is None:
                    net["driver"] = pin
                else:
                    net["loads"].append(pin)
                continue
            if section == "cap":
                if len(words) == 3:
                    net["ground"][resolve(words[1])] += float(words[2])
                elif len(words) == 4:
                    value = float(words[3])
                    net["coupling"] += value
                    net["ground"][resolve(words[1])] += value
                else:
                    fail(f"{path}:{number}: unparsed line in *CAP: {line.strip()}")
                continue
            if section == "res":
                if len(words) != 4:
                    fail(f"{path}:{number}: unparsed line in *RES: {line.strip()}")
                net["res"].append((resolve(words[1]), resolve(words[2]), float(words[3])))
                continue
            if section in ("map", "ports", "between"):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    return nets


def elmore(net):
    """Elmore delay in ps from the driver to each load, as {load: ps}; R in ohm, C in pF."""
    graph = collections.defaultdict(list)
    for a, b, ohms in net["res"]:
        graph[a].append((b, ohms))
        graph[b].append((a, ohms))
    root = net["driver"]
    if root is None or root not in graph:
        return {}
    parent = {root: (None, 0.0)}
    order = [root]
    stack = [root]
    while stack:
        node = stack.pop()
        for other, ohms in graph[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
                stack.append(other)
    down = {node: net["ground"].get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        down[parent[node][0]] += down[node]
    delay = {root: 0.0}
    for node in order[1:]:
        up, ohms = parent[node]
        delay[node] = delay[up] + ohms * down[node]  # ohm times pF is ps
    return {load: delay[load] for load in net["loads"] if load in delay}


# ------------------------------------------------------------------ report

def net_class(name, info, long_um):
    length = sum(info["layers"].values())
    if info["use"] == "CLOCK" or name.startswith(("clk", "clknet", "clock_")):
        return "clock structure" if info["ndr"] in ("clock_trunk", "clock_branch") else "clock tree"
    return "long net" if length >= long_um else "local net"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow", required=True, help="the flow's SPEF")
    parser.add_argument("--signoff", required=True, help="sign-off's SPEF")
    parser.add_argument("--title", default="")
    parser.add_argument("--long-um", type=float, default=100.0)
    parser.add_argument("--layer-share", type=float, default=0.9)
    parser.add_argument("--min-layer-um", type=float, default=20.0)
    parser.add_argument("--max-unmatched", type=int, default=20,
                        help="nets in one file only that are named and passed over")
    parser.add_argument("--nets", help="CSV of every net")
    parser.add_argument("--out", required=True, help="summary")
    args = parser.parse_args()

    layout = read_def(args.def_path)
    flow = read_spef(args.flow)
    signoff = read_spef(args.signoff)
    only_flow = set(flow) - set(signoff)
    only_signoff = set(signoff) - set(flow)
    # A net in one file only is compared to nothing; each is named in the summary
    unmatched = [f"only in the flow's file: {name}" for name in sorted(only_flow)] + \
                [f"only in sign-off's file: {name}" for name in sorted(only_signoff)]
    if len(unmatched) > args.max_unmatched:
        fail(f"{len(unmatched)} nets are in one file only, such as {unmatched[:3]}")
    # A net of an earlier stage that the final layout no longer has is passed over too
    unmatched += [f"not in the final layout: {name}" for name in sorted(set(flow) & set(signoff)) if name not in layout]
    if len(unmatched) > args.max_unmatched:
        fail(f"{len(unmatched)} nets are in one file only or not in the layout, such as {unmatched[:3]}")

    layer_names = sorted({layer for info in layout.values() for layer in info["layers"]},
                         key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
    cut_names = sorted({layer for info in layout.values() for layer in info["cuts"]})
    rows = []
    for name in sorted(name for name in set(flow) & set(signoff) if name in layout):
        info = layout[name]
        a, b = flow[name], signoff[name]
        ea, eb = elmore(a), elmore(b)
        common = [load for load in ea if load in eb]
        worst_a = max((ea[load] for load in common), default=0.0)
        worst_b = max((eb[load] for load in common), default=0.0)
        rows.append({
            "net": name, "class": net_class(name, info, args.long_um), "ndr": info["ndr"] or "",
            "length_um": sum(info["layers"].values()),
            **{f"{layer}_um": info["layers"].get(layer, 0.0) for layer in layer_names},
            **{f"{cut}_cuts": info["cuts"].get(cut, 0) for cut in cut_names},
            **{f"{cut}_arrays": info["cut_arrays"].get(cut, 0) for cut in cut_names},
            "flow_r": sum(r for _, _, r in a["res"]), "signoff_r": sum(r for _, _, r in b["res"]),
            "flow_c_ff": a["total"] * 1e3, "signoff_c_ff": b["total"] * 1e3,
            "flow_cc_ff": a["coupling"] * 1e3, "signoff_cc_ff": b["coupling"] * 1e3,
            "flow_elmore_ps": worst_a, "signoff_elmore_ps": worst_b,
        })
    if args.nets:
        with open(args.nets, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            for row in rows:
                writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value)
                                 for key, value in row.items()})

    out = []
    out.append(f"Extraction against sign-off's, net by net{': ' + args.title if args.title else ''}")
    out.append(f"layout {args.def_path}; flow {args.flow}; sign-off {args.signoff}")
    out.append(f"{len(rows)} nets in both files")
    out.extend(f"  {line}" for line in unmatched[:20])
    if len(unmatched) > 20:
        out.append(f"  and {len(unmatched) - 20} more in one file only")
    out.append("")
    out.append("By class (sums over the class; Elmore: median ratio flow/sign-off of the worst load, nets over 0.5 ps)")
    out.append(f"{'class':16} {'nets':>6} {'wire um':>10} {'R flow':>10} {'R s/o':>10} {'R ratio':>8} "
               f"{'C flow fF':>10} {'C s/o fF':>10} {'C ratio':>8} {'Elmore ratio':>12}")
    for klass in ("clock structure", "clock tree", "long net", "local net"):
        chosen = [row for row in rows if row["class"] == klass]
        if not chosen:
            continue
        sums = {key: sum(row[key] for row in chosen) for key in ("length_um", "flow_r", "signoff_r", "flow_c_ff", "signoff_c_ff")}
        ratios = [row["flow_elmore_ps"] / row["signoff_elmore_ps"] for row in chosen if row["signoff_elmore_ps"] > 0.5]
        out.append(f"{klass:16} {len(chosen):>6} {sums['length_um']:>10.0f} {sums['flow_r']:>10.0f} {sums['signoff_r']:>10.0f} "
                   f"{sums['flow_r'] / max(sums['signoff_r'], 1e-9):>8.3f} {sums['flow_c_ff']:>10.1f} {sums['signoff_c_ff']:>10.1f} "
                   f"{sums['flow_c_ff'] / max(sums['signoff_c_ff'], 1e-9):>8.3f} "
                   f"{(statistics.median(ratios) if ratios else float('nan')):>12.3f}")
    out.append("")
    out.append(f"By layer (nets with {args.layer_share:.0%} of their wire and {args.min_layer_um:.0f} um or more on it; "
               "per micron of that wire, whole net's R and C; width: default or the net's rule)")
    out.append(f"{'layer':6} {'width':14} {'nets':>6} {'R/um flow':>10} {'R/um s/o':>10} {'ratio':>7} "
               f"{'C/um flow':>10} {'C/um s/o':>10} {'ratio':>7}")
    for layer in layer_names:
        groups = collections.defaultdict(list)
        for row in rows:
            length = row["length_um"]
            on = row[f"{layer}_um"]
            if length > 0 and on >= args.min_layer_um and on / length >= args.layer_share:
                groups[row["ndr"] or "default"].append(row)
        for width, chosen in sorted(groups.items()):
            length = sum(row["length_um"] for row in chosen)
            values = [sum(row[key] for row in chosen) / length for key in ("flow_r", "signoff_r", "flow_c_ff", "signoff_c_ff")]
            out.append(f"{layer:6} {width:14} {len(chosen):>6} {values[0]:>10.3f} {values[1]:>10.3f} "
                       f"{values[0] / max(values[1], 1e-12):>7.3f} {values[2] * 1e3:>9.1f}a {values[3] * 1e3:>9.1f}a "
                       f"{values[2] / max(values[3], 1e-12):>7.3f}")
    out.append("  (C per micron in aF)")
    out.append("")
    out.append("Fit of each extraction's resistance, R = sum over layers of r * um + sum over cut layers of v * cut arrays")
    plain_rows = [row for row in rows if not row["ndr"] and row["length_um"] > 0]
    columns = [f"{layer}_um" for layer in layer_names] + [f"{cut}_arrays" for cut in cut_names]
    matrix = numpy.array([[row[column] for column in columns] for row in plain_rows])
    used = matrix.sum(axis=0) > 0
    for label, key in (("flow", "flow_r"), ("sign-off", "signoff_r")):
        target = numpy.array([row[key] for row in plain_rows])
        solution, *_ = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)
        fitted = dict(zip([column for column, keep in zip(columns, used) if keep], solution))
        out.append(f"  {label:9}" + " ".join(f"{column.split('_')[0]}={fitted[column]:.3f}"
                                              for column in fitted))
    out.append("  (wire in ohm/um, vias in ohm per array, nets without a rule)")
    text = "\n".join(out) + "\n"
    open(args.out, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()

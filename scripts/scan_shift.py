#!/usr/bin/env python3
"""Scan shift check: traces every chain in a gate-level netlist, then shifts a pattern through all of them."""

import argparse
import json
import os
import re
import subprocess
import sys

STATEMENT = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^assign\s+(.*?)\s*=\s*(.*)$", re.S)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def split_nets(module, text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        nets = []
        for part in text[1:-1].split(","):
            nets += split_nets(module, part)
        return nets
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", text):
        width, value = text.split("'")
        radix = 2 if value[0] in "bB" else 16
        digits = bin(int(value[1:], radix))[2:].zfill(int(width)) if radix == 16 else value[1:].zfill(int(width))
        return [f"1'b{digit}" for digit in digits[-int(width):]]
    name = clean(text)
    if name in module.widths and not name.endswith("]"):
        return module.bits(name)
    return [name]


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            statements = body.split(";")
            header = statements[0].strip()
            module = Module(header.split("(")[0].strip())
            for statement in statements[1:]:
                statement = " ".join(statement.split())
                if not statement:
                    continue
                declared = DECLARATION.match(statement)
                if declared:
                    kind, _, high, low, names = declared.groups()
                    for name in names.split(","):
                        name = clean(name)
                        if high is not None:
                            module.widths[name] = (int(high), int(low))
                        if kind != "wire":
                            module.ports[name] = kind
                    continue
                assigned = ASSIGN.match(statement)
                if assigned:
                    left = split_nets(module, assigned.group(1))
                    right = split_nets(module, assigned.group(2))
                    module.aliases += list(zip(left, right))
                    continue
                instance = STATEMENT.match(statement)
                if not instance:
                    raise ValueError(f"{path}: unparsed statement in {module.name}: {statement[:120]}")
                cell, name, connections = instance.groups()
                pins = {}
                for pin, net in CONNECTION.findall(connections.strip()):
                    pins[pin] = split_nets(module, net) if net else []
                module.instances[clean(name)] = (clean(cell), pins)
            modules[module.name] = module
    return modules


class Nets:
    """Net name resolution of one module, with assign aliases merged."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def scan_out_pin(pin):
    return pin in ("QN", "Q")


def pin_bits(modules, cell, pin, nets):
    """Names of the bits that a list of nets binds on a pin of a child module."""
    if cell in modules and pin in modules[cell].widths:
        return modules[cell].bits(pin)
    if len(nets) == 1:
        return [pin]
    return [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]


class Tracer:
    """Follows scan links from an input bit: SI pins, buffers, inverters and child modules."""

    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.nets = {}
        self.chains = {}

    def index(self, name):
        if name in self.loads:
            return
        module = self.modules[name]
        nets = Nets(module)
        loads = {}
        for instance, (cell, pins) in module.instances.items():
            for pin, bound in pins.items():
                for bit, net in zip(pin_bits(self.modules, cell, pin, bound), bound):
                    loads.setdefault(nets.find(net), []).append((instance, cell, bit))
        self.loads[name] = loads
        self.nets[name] = nets

    def output_net(self, module, instance, pin):
        cell, pins = module.instances[instance]
        bound = pins.get(pin.split("[")[0], [])
        bits = pin_bits(self.modules, cell, pin.split("[")[0], bound)
        for bit, net in zip(bits, bound):
            if bit == pin:
                return net
        return None

    def trace(self, module_name, start, prefix=""):
        """Returns (flops, inversions, end port or a reason) from an input bit of a module."""
        key = (module_name, start)
        if key not in self.chains:
            self.chains[key] = self.follow(module_name, start)
        flops, inversions, end = self.chains[key]
        return [prefix + flop for flop in flops], inversions, end

    def follow(self, module_name, start):
        self.index(module_name)
        module = self.modules[module_name]
        nets = self.nets[module_name]
        loads = self.loads[module_name]
        outputs = {nets.find(port_bit): port_bit
                   for port, kind in module.ports.items() if kind == "output" for port_bit in module.bits(port)}
        flops, inversions, net, seen = [], 0, nets.find(start), set()
        end = None
        while end is None:
            if net in seen:
                end = "loop"
                break
            seen.add(net)
            links, ports = self.sinks(module, loads, outputs, net, 0, 0)
            if len(links) != 1:
                scan_ports = [port for port, _ in ports if port.startswith("scan_out")]
                if not links and len(scan_ports) == 1:
                    port, parity = next(item for item in ports if item[0] == scan_ports[0])
                    inversions += parity
                    end = port
                else:
                    end = f"{len(links)} scan loads behind net {net}"
                break
            kind, instance, cell, pin, parity = links[0]
            inversions += parity
            if kind == "flop":
                flops.append(instance)
                inversions += 1 if self.modules_cell_inverts(cell) else 0
                net = self.output_net(module, instance, "QN") or self.output_net(module, instance, "Q")
            else:
                inner, inner_inversions, inner_end = self.trace(cell, pin, f"{instance}/")
                flops += inner
                inversions += inner_inversions
                if not inner_end.startswith("scan_out"):
                    end = f"{instance}: {inner_end}"
                    break
                net = self.output_net(module, instance, inner_end)
            if net is None:
                end = "open output"
                break
            net = nets.find(net)
        return flops, inversions, end

    def sinks(self, module, loads, outputs, net, parity, depth):
        """Scan inputs and output ports behind a net, through buffers and inverters."""
        links, ports = [], []
        if net in outputs:
            ports.append((outputs[net], parity))
        if depth > 200:
            return links, ports
        for instance, cell, pin in loads.get(net, []):
            if cell.startswith("SDF") and pin == "SI":
                links.append(("flop", instance, cell, pin, parity))
            elif cell in self.modules and pin.startswith("scan_in"):
                links.append(("child", instance, cell, pin, parity))
            elif re.match(r"(BUF|HB\d|INV)", cell) and pin == "A":
                after = self.output_net(module, instance, "Y")
                if after is not None:
                    more_links, more_ports = self.sinks(module, loads, outputs, self.nets[module.name].find(after),
                                                        parity + (1 if cell.startswith("INV") else 0), depth + 1)
                    links += more_links
                    ports += more_ports
        return links, ports

    @staticmethod
    def modules_cell_inverts(cell):
        return cell.startswith("SDFH") or cell.startswith("SDFL")


def flops_of(modules, name, prefix=""):
    """Every register in a module and below it, as (path, cell)."""
    found = []
    for instance, (cell, _) in modules[name].instances.items():
        if cell in modules and not cell.startswith("fakeram"):
            found += flops_of(modules, cell, f"{prefix}{instance}/")
        elif re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
            found.append((prefix + instance, cell))
    return found


def apply_fault(paths, fault, folder):
    """Writes copies of the netlists with one pin of one chain flop moved to another net."""
    with open(fault) as handle:
        change = json.load(handle)
    modules = read_netlist(paths)
    module = modules[change["module"]]
    tracer = Tracer(modules)
    flops, _, _ = tracer.trace(module.name, f"scan_in[{change['chain']}]")
    target = flops[change["position"]]
    written = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        escaped = re.escape("\\" + target if not re.fullmatch(r"[A-Za-z_]\w*", target) else target)
        pattern = re.compile(escaped + r"(\s*\((?:[^;])*?\.)" + change["pin"] + r"\(([^)]*)\)", re.S)
        text, count = pattern.subn(lambda found: target_text(found, target, change), text, count=1)
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        written.append(copy)
        if count:
            print(f"fault: {target} pin {change['pin']} now on {change['net']} in {copy}")
            change["applied"] = True
    if not change.get("applied"):
        sys.exit(f"fault: no pin {change['pin']} found on {target}")
    return written


def target_text(found, target, change):
    prefix = "\\" + target if not re.fullmatch(r"[A-Za-z_]\w*", target) else target
    return f"{prefix}{found.group(1)}{change['pin']}({change['net']})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell, clock gate and SRAM models")
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--simulate", default=os.environ.get("CHECK_SIM_LIST", ""),
                        help="command that runs a file list: LIST TOP LOG")
    parser.add_argument("--fault", help="JSON description of one broken link")
    parser.add_argument("--exempt", nargs="*", default=["DFFASRHQN*"],
                        help="register cells that are left off the chains by design")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for path in args.netlist + args.models + [args.bench]:
        if not os.path.isfile(path):
            sys.exit(f"scan: missing file {path}")
    netlists = args.netlist
    if args.fault:
        netlists = apply_fault(netlists, args.fault, args.out)

    # Structure
    modules = read_netlist(netlists)
    if args.top not in modules:
        sys.exit(f"scan: no module {args.top} in {' '.join(netlists)}")
    tracer = Tracer(modules)
    failures = []
    chains = []
    on_chain = set()
    for chain in range(args.chains):
        flops, inversions, end = tracer.trace(args.top, f"scan_in[{chain}]")
        top_flops = sum(1 for flop in flops if "/" not in flop)
        chains.append({"chain": chain, "length": len(flops), "spine": top_flops,
                       "inversions": inversions, "end": end})
        on_chain.update(flops)
        if end != f"scan_out[{chain}]":
            failures.append(f"chain {chain} ends at {end}, not at scan_out[{chain}]")
        if len(flops) == 0:
            failures.append(f"chain {chain} has no flops")
    registers = flops_of(modules, args.top)
    exempt = [flop for flop, cell in registers
              if any(re.fullmatch(pattern.replace("*", ".*"), cell) for pattern in args.exempt)]
    missing = [flop for flop, cell in registers if flop not in on_chain and flop not in exempt]
    if missing:
        failures.append(f"{len(missing)} of {len(registers)} registers are on no chain, for example {missing[0]}")
    duplicates = sum(chain["length"] for chain in chains) - len(on_chain)
    if duplicates:
        failures.append(f"{duplicates} registers sit on two chains")

    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"chains": chains, "registers": len(registers), "exempt": exempt,
                   "off_chain": missing[:50], "off_chain_count": len(missing)}, handle, indent=1)
    with open(os.path.join(args.out, "chains.hex"), "w") as handle:
        for chain in chains:
            handle.write(f"{chain['length'] * 2 + chain['inversions'] % 2:x}\n")
    for chain in chains:
        print(f"chain {chain['chain']:2}: {chain['length']} flops ({chain['spine']} in {args.top} itself), "
              f"{chain['inversions']} inversions, ends at {chain['end']}")
    print(f"{len(registers)} registers, {len(on_chain)} on chains, {len(exempt)} exempt, {len(missing)} on no chain")

    # Shift simulation
    longest = max(chain["length"] for chain in chains)
    file_list = os.path.join(args.out, "shift.f")
    with open(file_list, "w") as handle:
        handle.write(f"+define+SCAN_DUT={args.top}\n+define+SCAN_CHAINS={args.chains}\n")
        handle.write(f"+define+SCAN_LONGEST={longest}\n")
        for path in args.models + netlists + [args.bench]:
            handle.write(os.path.abspath(path) + "\n")
    if not args.simulate:
        sys.exit("scan: no simulator command (CHECK_SIM_LIST)")
    log = os.path.join(args.out, "shift.log")
    status = subprocess.call(args.simulate.split() + [file_list, "scan_shift_tb", log,
                                                      f"+chain_table={os.path.abspath(os.path.join(args.out, 'chains.hex'))}"])
    with open(log) as handle:
        text = handle.read()
    results = re.findall(r"^SCAN chain (\d+): (\d+) bits compared, (\d+) mismatches", text, re.M)
    for line in re.findall(r"^SCAN .*$", text, re.M):
        print(line)
    if status != 0 or "SCAN PASS" not in text:
        failures.append(f"shift simulation failed (exit {status}), see {log}")
    if len(results) != args.chains:
        failures.append(f"shift simulation reported {len(results)} of {args.chains} chains")

    summary = os.path.join(args.out, "summary.txt")
    with open(summary, "w") as handle:
        handle.write(f"{args.top}: {args.chains} chains, longest {longest} flops, "
                     f"{len(on_chain)} of {len(registers)} registers on chains\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
        handle.write("PASS\n" if not failures else "FAIL\n")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"scan shift of {args.top} passes")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chain lengths traced through netlists
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
# Repair and hold buffers that a chain may pass between two flops
PASS_CELLS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


# A bus pin joined to a concatenation gives one entry a bit, msb first
def expand(pin, net):
    net = net.strip()
    if not net.startswith("{"):
        return [(pin, clean(net))]
    parts = [part for part in net.strip("{}").split(",")]
    width = len(parts)
    return [(f"{pin}[{width - 1 - index}]", clean(part)) for index, part in enumerate(parts)]


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.cells = {}
        self.loads = defaultdict(list)
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", text, re.S):
            module = Module(clean(match.group(1)))
            body = match.group(2)
            for statement in body.split(";"):
                statement = statement.strip()
                if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
                    continue
                if statement.startswith("assign"):
                    left, right = statement[6:].split("=", 1)
                    module.aliases[clean(right)] = clean(left)
                    continue
                found = INSTANCE.match(statement + ";")
                if not found:
                    continue
                master, name, pins = found.groups()
                pins = dict(entry for pin, net in CONNECTION.findall(pins) if net for entry in expand(pin, net))
                module.cells[clean(name)] = (master, pins)
            modules[module.name] = module
    for module in modules.values():
        for name, (master, pins) in module.cells.items():
            for pin, net in pins.items():
                if pin != output_pin(master):
                    module.loads[module.net(net)].append((name, pin))
    return modules


def output_pin(master):
    return "QN" if SCAN_FLOP.match(master) else "Y"


# Follow the chain from one net to its output port, counting flops and
# inversions. A partition instance adds its own chain.
def trace(modules, module, net, out_port, lengths_of):
    length = 0
    inversions = 0
    own = 0
    seen = set()
    while True:
        net = module.net(net)
        if net == out_port:
            return length, inversions, own
        if net in seen:
            raise ValueError(f"{module.name}: loop at {net}")
        seen.add(net)
        steps = []
        for name, pin in module.loads.get(net, ()):
            master, pins = module.cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                steps.append(("flop", name, pins["QN"]))
            elif master in modules and pin.startswith("scan_in["):
                index = int(pin[8:-1])
                steps.append(("block", name, pins[f"scan_out[{index}]"], master, index))
            elif passes(name, master):
                steps.append(("cell", name, pins[output_pin(master)], master))
        chain_steps = [step for step in steps if step[0] != "cell"]
        if len(chain_steps) > 1:
            raise ValueError(f"{module.name}: chain forks at {net}")
        if chain_steps:
            step = chain_steps[0]
        else:
            # Through a buffer only if the chain continues behind it
            onward = [step for step in steps if reaches_chain(modules, module, step[2], out_port)]
            if len(onward) != 1:
                raise ValueError(f"{module.name}: chain ends at {net} ({len(onward)} ways on)")
            step = onward[0]
        if step[0] == "flop":
            length += 1
            own += 1
            inversions += 1
        elif step[0] == "block":
            inner_length, inner_inversions, _ = lengths_of(step[3])[step[4]]
            length += inner_length
            inversions += inner_inversions
        elif INVERTER.match(step[3]):
            inversions += 1
        net = step[2]


# The scan_mode gate in front of each scan_out port passes the chain too
def passes(name, master):
    if master.startswith("AND2"):
        return "u_scan_out" in name
    return bool(PASS_CELLS.match(master) or INVERTER.match(master))


def reaches_chain(modules, module, net, out_port):
    pending = [module.net(net)]
    seen = set(pending)
    while pending:
        net = pending.pop()
        if net == out_port:
            return True
        for name, pin in module.loads.get(net, ()):
            master, pins = module.cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                return True
            if master in modules and pin.startswith("scan_in["):
                return True
            if passes(name, master):
                onward = module.net(pins[output_pin(master)])
                if onward not in seen:
                    seen.add(onward)
                    pending.append(onward)
    return False


def chain_lengths(modules, top, chains):
    cache = {}

    def lengths_of(name):
        if name not in cache:
            module = modules[name]
            width = chains if name == top else block_widths[name]
            cache[name] = [trace(modules, module, f"scan_in[{index}]", f"scan_out[{index}]", lengths_of)
                           for index in range(width)]
        return cache[name]

    block_widths = {}
    for module in modules.values():
        indices = [int(net[8:-1]) for net in module.loads if re.fullmatch(r"scan_in\[\d+\]", net)]
        block_widths[module.name] = max(indices) + 1 if indices else 0
    return lengths_of(top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", help="write +chain_length and +chain_invert arguments to this file")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = read_netlists(options.netlists)
    if options.top not in modules:
        raise SystemExit(f"no module {options.top}")
    try:
        lengths = chain_lengths(modules, options.top, options.chains)
    except (ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    top = modules[options.top]
    flops = sum(1 for master, _ in top.cells.values() if SCAN_FLOP.match(master))
    on_chains = sum(own for _, _, own in lengths)
    for index, (length, inversions, _) in enumerate(lengths):
        print(f"chain {index:2d}  length {length:6d}  inverted {inversions % 2}")
    print(f"scan flops of {options.top}: {flops}, on its chains: {on_chains}")
    if options.plusargs:
        with open(options.plusargs, "w") as handle:
            for index, (length, inversions, _) in enumerate(lengths):
                handle.write(f"+chain_length{index}={length}\n+chain_invert{index}={inversions % 2}\n")
    if on_chains != flops:
        print(f"FAIL: {flops - on_chains} scan flops of {options.top} are on no chain")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

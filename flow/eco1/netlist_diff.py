#!/usr/bin/env python3
# =============================================================================
# netlist_diff.py : structural difference of two synthesized netlists
# =============================================================================
"""Structural difference of two synthesized netlists of one design.

Reads two flat structural netlists of the partition, pairs their registers, macros and named cells by
instance name and their ports by name, then pairs every gate whose cell
function and paired inputs are the same in both, from the registers and
ports forward. What stays unpaired is the change: gates to add and gates to remove. It measures how far a full
synthesis of the patched RTL moves from the release netlist.
"""
import re
import sys
from collections import defaultdict

INST_RE = re.compile(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);', re.S | re.M)
PIN_RE = re.compile(r'\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)')
PORT_RE = re.compile(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;', re.M)


def unescape(name):
    return name[1:] if name.startswith('\\') else name


def base_function(cell):
    """Cell function without drive strength and threshold voltage."""
    m = re.match(r'^(.*?)x[0-9p]+_ASAP7_75t_[A-Z]+$', cell)
    return m.group(1) if m else cell


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(');') + 2:]
        self.ports = {}
        for m in PORT_RE.finditer(body):
            direction, msb, lsb, name = m.group(1), m.group(3), m.group(4), m.group(5)
            if msb is None:
                self.ports[name] = direction
            else:
                for bit in range(int(lsb), int(msb) + 1):
                    self.ports[f'{name}[{bit}]'] = direction
        if 'assign ' in body:
            raise SystemExit(f'netlist_diff: {path} has assign statements, which this reader does not take')
        self.insts = {}
        for m in INST_RE.finditer(body):
            cell, name, pins = m.group(1), unescape(m.group(2)), m.group(3)
            if cell in ('input', 'output', 'wire', 'module'):
                continue
            conns = {}
            for p in PIN_RE.finditer(pins):
                pin, net = p.group(1), p.group(2).strip()
                if net.startswith('{'):
                    bits = [unescape(b.strip()) for b in net.strip('{} ').split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        conns[f'{pin}[{index}]'] = bit
                elif net:
                    conns[pin] = unescape(net)
            self.insts[name] = (cell, conns)
        if not self.insts:
            raise SystemExit(f'netlist_diff: no cells read from {path}')


def register_key(name):
    """Register instances keep their RTL name before the synthesis suffix after '$'."""
    return name.split('$')[0]


def is_numbered(name):
    return re.fullmatch(r'_\d+_', name) is not None


OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith('rdata_out')


def anchored(name, cell):
    """Cells paired by name: registers, macros, clock gates and named cells."""
    return cell.startswith('DFF') or not is_numbered(name)


def pair(old, new):
    """Returns the net pairing new -> old and the gate pairing new -> old."""
    net_map = {}
    gate_map = {}
    for port in new.ports:
        if port in old.ports:
            net_map[port] = port
    old_by_key = {}
    for name, (cell, conns) in old.insts.items():
        if anchored(name, cell):
            old_by_key[register_key(name)] = name
    for name, (cell, conns) in new.insts.items():
        if not anchored(name, cell):
            continue
        other = old_by_key.get(register_key(name))
        if other is None or base_function(old.insts[other][0]) != base_function(cell):
            continue
        gate_map[name] = other
        ocell, oconns = old.insts[other]
        for pin, net in conns.items():
            if is_output(pin) and pin in oconns:
                net_map[net] = oconns[pin]
    # Constant drivers pair by cell.
    for kind in ('TIEHI', 'TIELO'):
        olds = [n for n, (c, _) in old.insts.items() if c.startswith(kind)]
        news = [n for n, (c, _) in new.insts.items() if c.startswith(kind)]
        for n, o in zip(news, olds):
            gate_map[n] = o
            net_map[new.insts[n][1]['H' if kind == 'TIEHI' else 'L']] = old.insts[o][1]['H' if kind == 'TIEHI' else 'L']

    # Gates of the old netlist by function and input nets.
    index = defaultdict(list)
    for name, (cell, conns) in old.insts.items():
        if anchored(name, cell):
            continue
        ins = tuple(sorted((p, n) for p, n in conns.items() if not is_output(p)))
        index[(base_function(cell), ins)].append(name)
    used = set(gate_map.values())
    pending = [n for n, (c, _) in new.insts.items() if n not in gate_map]
    changed = True
    while changed:
        changed = False
        rest = []
        for name in pending:
            cell, conns = new.insts[name]
            ins = []
            ok = True
            for p, n in conns.items():
                if is_output(p):
                    continue
                if n not in net_map:
                    ok = False
                    break
                ins.append((p, net_map[n]))
            if not ok:
                rest.append(name)
                continue
            key = (base_function(cell), tuple(sorted(ins)))
            found = [o for o in index.get(key, []) if o not in used]
            if not found:
                rest.append(name)
                continue
            other = found[0]
            used.add(other)
            gate_map[name] = other
            for p, n in conns.items():
                if is_output(p):
                    net_map[n] = old.insts[other][1][p]
            changed = True
        pending = rest
    return net_map, gate_map


if __name__ == '__main__':
    old = Netlist(sys.argv[1])
    new = Netlist(sys.argv[2])
    net_map, gate_map = pair(old, new)
    added = [n for n in new.insts if n not in gate_map]
    removed = [o for o in old.insts if o not in set(gate_map.values())]
    print(f'cells: {len(old.insts)} in {sys.argv[1]}, {len(new.insts)} in {sys.argv[2]}')
    print(f'paired {len(gate_map)}, to add {len(added)}, to remove {len(removed)}')
    for name in added:
        if anchored(name, new.insts[name][0]):
            print(f'new register or named cell: {name}')

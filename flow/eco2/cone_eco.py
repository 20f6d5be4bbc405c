#!/usr/bin/env python3
# =============================================================================
# cone_eco.py : functional ECO by replacement of changed logic cones
# =============================================================================
"""Joins the logic that a patched RTL changes to a routed netlist.

The routed netlist (--routed) is the start database's, and the patched
netlist (--patched) is a full synthesis of the patched RTL, whose registers
keep the names of the routed netlist's. Both are simulated with the same
random values on every register and input port, in rounds of different bias.
Every register, clock-gate and macro input, and every output port, whose
values differ, and every input of a register that only the patched netlist
holds, is a changed end. The logic cone of each changed end is taken from
the patched netlist back to registers and ports, and back to any net whose
values equal a net of the routed netlist, which is then used instead. The
routed netlist's cells that are left without loads are removed.

The change is written as database edits for the layout tool (--tcl) and as
the edited netlist (--verilog), which equivalence compares with the patched
RTL before any layout is made.
"""
import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit('/', 1)[0] + '/../eco1')
from netlist_diff import Netlist  # noqa: E402

ROUNDS = ((0.5, 3), (0.125, 1), (0.875, 1), (0.25, 1), (0.75, 1), (0.5, 1))
ROUND_BITS = 8192
SCAN_PINS = {'SI', 'SE'}
HELD_PORTS = {'scan_en': 0, 'scan_mode': 0}


# =============================================================================
# Liberty
# =============================================================================
def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for m in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = m.group(1)
            depth = 1
            i = m.end()
            while depth:
                c = text[i]
                if c == '{':
                    depth += 1
                elif c == '}':
                    depth -= 1
                i += 1
            body = text[m.end():i]
            if name in cells:
                continue
            sequential = bool(re.search(r'\b(ff|latch|statetable|ff_bank)\s*\(', body)) \
                or 'clock_gating_integrated_cell' in body
            pins = {}
            for p in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)\s*\{', body):
                depth = 1
                j = p.end()
                while depth:
                    c = body[j]
                    if c == '{':
                        depth += 1
                    elif c == '}':
                        depth -= 1
                    j += 1
                pin_body = body[p.end():j]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                clock = re.search(r'\bclock\s*:\s*true', pin_body)
                pins[p.group(1)] = (direction.group(1) if direction else 'input',
                                    function.group(1) if function else None, bool(clock))
            for bus in re.finditer(r'\bbus\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                sequential = True
                direction = re.search(r'direction\s*:\s*"?(\w+)', body[bus.end():])
                pins.setdefault(bus.group(1), (direction.group(1) if direction else 'input', None, False))
            cells[name] = {'pins': pins, 'sequential': sequential}
    return cells


def python_function(function):
    """Liberty function as a Python expression on bit vectors."""
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    if re.search(r'\^', expression) and re.search(r'[&|]', expression) and '(' not in expression:
        raise SystemExit(f'cone_eco: function {function} mixes operators without brackets')
    expression = re.sub(r'\b1\b', '(-1)', expression)
    return compile(expression, function, 'eval')


class Library:
    def __init__(self, paths):
        self.cells = liberty_cells(paths)
        self.compiled = {}

    def cell(self, name):
        if name not in self.cells:
            raise SystemExit(f'cone_eco: no Liberty cell {name}')
        return self.cells[name]

    def outputs(self, name):
        return [p for p, (d, f, c) in self.cell(name)['pins'].items() if d == 'output']

    def is_output(self, name, pin):
        entry = self.cell(name)['pins'].get(pin.split('[')[0]) or self.cell(name)['pins'].get(pin)
        return entry is not None and entry[0] == 'output'

    def function(self, name, pin):
        key = (name, pin)
        if key not in self.compiled:
            function = self.cell(name)['pins'][pin][1]
            if function is None:
                raise SystemExit(f'cone_eco: {name}/{pin} has no function')
            self.compiled[key] = python_function(function)
        return self.compiled[key]

    def is_clock(self, name, pin):
        entry = self.cell(name)['pins'].get(pin)
        return entry is not None and entry[2]


# =============================================================================
# Simulation
# =============================================================================
class Design:
    """A flat netlist with its Liberty view, simulated on random vectors."""

    def __init__(self, path, library, physical=('FILLER', 'DECAP', 'TAPCELL')):
        self.path = path
        self.netlist = Netlist(path)
        self.library = library
        self.insts = {n: v for n, v in self.netlist.insts.items() if not v[0].startswith(physical)}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, conns) in self.insts.items():
            for pin, net in conns.items():
                if net in ("1'b0", "1'b1"):
                    continue
                if library.is_output(cell, pin):
                    if net in self.driver:
                        raise SystemExit(f'cone_eco: {path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        return self.library.cell(self.insts[name][0])['sequential']

    def ends(self):
        """Functional inputs of sequential cells and macros, and output ports."""
        ends = {}
        for name, (cell, conns) in self.insts.items():
            if not self.sequential(name):
                continue
            for pin, net in conns.items():
                if self.library.is_output(cell, pin) or pin in SCAN_PINS or self.library.is_clock(cell, pin):
                    continue
                ends[(name, pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == 'output':
                ends[('port', port)] = port
        return ends

    def simulate(self, sources):
        """Values of every net, from source values keyed as sources() names them."""
        values = {"1'b0": 0, "1'b1": -1}
        for port, direction in self.netlist.ports.items():
            if direction == 'input':
                values[port] = sources[('port', port)]
        for name, (cell, conns) in self.insts.items():
            if not self.sequential(name):
                continue
            for pin, net in conns.items():
                if self.library.is_output(cell, pin):
                    values[net] = sources[(name, pin)]
        order = []
        state = {}
        for name in self.insts:
            if self.sequential(name) or name in state:
                continue
            stack = [(name, False)]
            while stack:
                inst, done = stack.pop()
                if done:
                    state[inst] = 2
                    order.append(inst)
                    continue
                if state.get(inst) == 2:
                    continue
                if state.get(inst) == 1:
                    raise SystemExit(f'cone_eco: {self.path}: combinational loop at {inst}')
                state[inst] = 1
                stack.append((inst, True))
                cell, conns = self.insts[inst]
                for pin, net in conns.items():
                    if self.library.is_output(cell, pin) or net in values:
                        continue
                    source = self.driver.get(net)
                    if source is None:
                        raise SystemExit(f'cone_eco: {self.path}: net {net} at {inst}/{pin} has no driver')
                    if not self.sequential(source[0]) and state.get(source[0]) != 2:
                        stack.append((source[0], False))
        for inst in order:
            cell, conns = self.insts[inst]
            arguments = {pin: values[net] for pin, net in conns.items() if not self.library.is_output(cell, pin)}
            for pin, net in conns.items():
                if self.library.is_output(cell, pin):
                    values[net] = eval(self.library.function(cell, pin), {}, arguments)
        return values

    def source_keys(self):
        keys = []
        for port, direction in self.netlist.ports.items():
            if direction == 'input':
                keys.append(('port', port))
        for name, (cell, conns) in self.insts.items():
            if self.sequential(name):
                for pin in conns:
                    if self.library.is_output(cell, pin):
                        keys.append((name, pin))
        return keys


def random_sources(keys, width, seed):
    """Random source values; a register's QN is the complement of its Q."""
    generator = random.Random(seed)
    mask = (1 << width) - 1
    state = {}
    values = {}
    for key in sorted(set(keys)):
        name, pin = key
        if name == 'port' and pin in HELD_PORTS:
            values[key] = -1 if HELD_PORTS[pin] else 0
            continue
        if pin in ('Q', 'QN'):
            if name not in state:
                state[name] = biased_bits(generator)
            values[key] = state[name] if pin == 'Q' else ~state[name] & mask
        else:
            values[key] = biased_bits(generator)
    return values


def biased_bits(generator):
    value = 0
    for bias, rounds in ROUNDS:
        for _ in range(rounds):
            if bias == 0.5:
                word = generator.getrandbits(ROUND_BITS)
            elif bias < 0.5:
                word = -1
                for _ in range({0.25: 2, 0.125: 3}[bias]):
                    word &= generator.getrandbits(ROUND_BITS)
            else:
                word = 0
                for _ in range({0.75: 2, 0.875: 3}[bias]):
                    word |= generator.getrandbits(ROUND_BITS)
            value = (value << ROUND_BITS) | (word & ((1 << ROUND_BITS) - 1))
    return value


# =============================================================================
# Change
# =============================================================================
def safe(name):
    return re.sub(r'[^A-Za-z0-9_]', '_', name).strip('_')


EXACT_LIMIT = 14


class ExactCompare:
    """Exact comparison of a routed net with a patched net by exhaustive
    simulation of their cones over the registers and ports that they read."""

    def __init__(self, routed, patched, sat, work):
        self.designs = (routed, patched)
        self.supports = ({}, {})
        self.results = {}
        self.solver = Miter(routed, patched, sat, work)

    def support(self, side, net):
        design = self.designs[side]
        cache = self.supports[side]
        if net in cache:
            return cache[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            key = source_key(design, current)
            if key is not None:
                cache[current] = frozenset([key]) if key != 'constant' else frozenset()
                stack.pop()
                continue
            name, pin = design.driver[current]
            cell, conns = design.insts[name]
            inputs = [n for p, n in conns.items() if not design.library.is_output(cell, p)]
            waiting = [n for n in inputs if n not in cache]
            if waiting:
                stack.extend(waiting)
                continue
            merged = set()
            for n in inputs:
                merged |= cache[n]
                if len(merged) > 64:
                    break
            cache[current] = frozenset(merged)
            stack.pop()
        return cache[net]

    def evaluate(self, side, net, variables, width):
        design = self.designs[side]
        values = {}
        stack = [net]
        mask = (1 << width) - 1
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = source_key(design, current)
            if key == 'constant':
                values[current] = constant_value(design, current, mask)
                stack.pop()
                continue
            if key is not None:
                name, pin = key
                values[current] = variables[name] ^ (mask if pin == 'QN' else 0)
                stack.pop()
                continue
            name, pin = design.driver[current]
            cell, conns = design.insts[name]
            inputs = {p: n for p, n in conns.items() if not design.library.is_output(cell, p)}
            waiting = [n for n in inputs.values() if n not in values]
            if waiting:
                stack.extend(waiting)
                continue
            arguments = {p: values[n] for p, n in inputs.items()}
            values[current] = eval(design.library.function(cell, pin), {}, arguments) & mask
            stack.pop()
        return values[net]

    def equal(self, routed_net, patched_net):
        key = (routed_net, patched_net)
        if key in self.results:
            return self.results[key]
        support = set(self.support(0, routed_net)) | set(self.support(1, patched_net))
        if len(support) > EXACT_LIMIT:
            result = self.solver.equal(routed_net, patched_net)
            self.results[key] = result
            return result
        names = sorted({name for name, pin in support})
        width = 1 << len(names)
        variables = {}
        for index, name in enumerate(names):
            block = 1 << index
            pattern = 0
            for start in range(block, width, 2 * block):
                pattern |= ((1 << block) - 1) << start
            variables[name] = pattern
        result = self.evaluate(0, routed_net, variables, width) == self.evaluate(1, patched_net, variables, width)
        self.results[key] = result
        return result


class Miter:
    """Equality of a routed and a patched net by a SAT solver on the two
    cones, with registers and ports shared."""

    def __init__(self, routed, patched, command, work='.'):
        self.designs = (routed, patched)
        self.command = command
        self.work = work
        self.tables = {}
        self.calls = 0

    def table(self, cell, pin, inputs):
        key = (cell, pin)
        if key not in self.tables:
            width = 1 << len(inputs)
            arguments = {}
            for index, name in enumerate(inputs):
                block = 1 << index
                pattern = 0
                for start in range(block, width, 2 * block):
                    pattern |= ((1 << block) - 1) << start
                arguments[name] = pattern
            library = self.designs[0].library
            self.tables[key] = eval(library.function(cell, pin), {}, arguments) & ((1 << width) - 1)
        return self.tables[key]

    def equal(self, routed_net, patched_net):
        self.calls += 1
        clauses = []
        variables = {}

        def variable(key):
            if key not in variables:
                variables[key] = len(variables) + 1
            return variables[key]

        def literal(side, net):
            design = self.designs[side]
            key = source_key(design, net)
            if key == 'constant':
                value = constant_value(design, net, 1)
                true = variable('true')
                return true if value else -true
            if key is not None:
                name, pin = key
                base = variable(('source', name))
                return -base if pin == 'QN' else base
            return variable((side, net))

        for side, top in ((0, routed_net), (1, patched_net)):
            design = self.designs[side]
            seen = set()
            stack = [top]
            while stack:
                net = stack.pop()
                if net in seen or source_key(design, net) is not None:
                    continue
                seen.add(net)
                name, pin = design.driver[net]
                cell, conns = design.insts[name]
                inputs = sorted(p for p in conns if not design.library.is_output(cell, p))
                table = self.table(cell, pin, inputs)
                out = literal(side, net)
                ins = [literal(side, conns[p]) for p in inputs]
                for row in range(1 << len(inputs)):
                    clause = [(-lit if (row >> index) & 1 else lit) for index, lit in enumerate(ins)]
                    clause.append(out if (table >> row) & 1 else -out)
                    clauses.append(clause)
                stack.extend(conns[p] for p in inputs)
        left = literal(0, routed_net)
        right = literal(1, patched_net)
        differ = variable('differ')
        clauses += [[-differ, left, right], [-differ, -left, -right], [differ, -left, right], [differ, left, -right], [differ]]
        if 'true' in variables:
            clauses.append([variables['true']])
        path = f'{self.work}/miter.cnf'
        with open(path, 'w') as out:
            out.write(f'p cnf {len(variables)} {len(clauses)}\n')
            for clause in clauses:
                out.write(' '.join(map(str, clause)) + ' 0\n')
        result = subprocess.run(self.command + [path, f'{self.work}/miter.lrat'],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        if result.returncode == 20:
            return True
        if result.returncode == 10:
            return False
        raise SystemExit(f'cone_eco: the solver gave exit {result.returncode} on {routed_net} against {patched_net}')



def source_key(design, net):
    """(register or port, pin) for a net that a sequential cell, a port or a
    tie cell drives, 'constant' for a tie, None for a gate's output."""
    if net in ("1'b0", "1'b1"):
        return 'constant'
    if net in HELD_PORTS:
        return 'constant'
    if net in design.netlist.ports:
        return ('port:' + net, 'Q')
    name, pin = design.driver[net]
    cell = design.insts[name][0]
    if cell.startswith(('TIEHI', 'TIELO')):
        return 'constant'
    if design.sequential(name):
        if pin in ('Q', 'QN'):
            return (name, pin)
        return (name + '/' + pin, 'Q')
    return None


def constant_value(design, net, mask):
    if net == "1'b1":
        return mask
    if net == "1'b0" or net in HELD_PORTS:
        return mask if HELD_PORTS.get(net) else 0
    cell = design.insts[design.driver[net][0]][0]
    return mask if cell.startswith('TIEHI') else 0



def plan(routed, patched, seed, sat, work):
    width = ROUND_BITS * sum(r for _, r in ROUNDS)
    mask = (1 << width) - 1
    keys = routed.source_keys() + patched.source_keys()
    sources = random_sources(keys, width, seed)
    routed_values = routed.simulate(sources)
    patched_values = patched.simulate(sources)
    for values in (routed_values, patched_values):
        for net in values:
            values[net] &= mask

    # Changed and new ends
    routed_ends = routed.ends()
    patched_ends = patched.ends()
    changed = []
    for key, net in sorted(patched_ends.items()):
        if key in routed_ends:
            if routed_values[routed_ends[key]] != patched_values[net]:
                changed.append(key)
        elif key[0] == 'port':
            raise SystemExit(f'cone_eco: output port {key[1]} is not in the routed netlist')
        elif key[0] not in routed.insts:
            changed.append(key)
        else:
            raise SystemExit(f'cone_eco: {key[0]} has pin {key[1]} only in the patched netlist')
    missing = [k for k in routed_ends if k not in patched_ends and k[0] in patched.insts]
    if missing:
        raise SystemExit(f'cone_eco: ends only in the routed netlist: {missing[:5]}')
    gone = sorted({k[0] for k in routed_ends if k[0] != 'port' and k[0] not in patched.insts})
    for key in changed:
        if key[0] == 'port':
            raise SystemExit(f'cone_eco: output port {key[1]} changes, which this stage does not take')

    # Routed nets by value, for reuse
    by_value = {}
    for net, value in routed_values.items():
        if net in ("1'b0", "1'b1") or net not in routed.driver and net not in routed.netlist.ports:
            continue
        if value == 0 or value == mask:
            continue
        if net in routed.driver:
            source = routed.driver[net]
            if routed.sequential(source[0]) and routed.library.is_clock(routed.insts[source[0]][0], source[1]):
                continue
        by_value.setdefault(value, net)

    # Random values agree on a rare difference too (one flag of 256 written
    # by a changed write enable), so every end and every reused net is also
    # compared exactly, over all values of the registers and ports that its
    # two cones read, where they read EXACT_LIMIT or fewer.
    exact = ExactCompare(routed, patched, sat, work)
    for key, net in sorted(patched_ends.items()):
        if key in routed_ends and key not in changed and not exact.equal(routed_ends[key], net):
            changed.append(key)
    changed.sort()

    new_registers = sorted({k[0] for k in changed if k[0] not in routed.insts})
    new_cells = {}
    new_nets = set()
    resolved = {}

    def resolve(net):
        if net in resolved:
            return resolved[net]
        if net in ("1'b0", "1'b1"):
            resolved[net] = net
            return net
        if net in patched.netlist.ports:
            resolved[net] = net
            return net
        source = patched.driver[net]
        name, pin = source
        if patched.sequential(name):
            if name in routed.insts:
                target = routed.insts[name][1].get(pin)
                if target is None:
                    raise SystemExit(f'cone_eco: routed {name} has no pin {pin}')
            else:
                target = 'eco2_' + safe(net)
                new_nets.add(target)
            resolved[net] = target
            return target
        value = patched_values[net]
        if value in by_value and exact.equal(by_value[value], net):
            resolved[net] = by_value[value]
            return resolved[net]
        # A cell with two outputs (a full adder) is copied once, and each
        # output that no routed net stands for takes the copy's.
        cell, conns = patched.insts[name]
        inst = 'eco2_' + safe(name)
        entry = {}
        for p, n in conns.items():
            if patched.library.is_output(cell, p):
                entry[p] = 'eco2_' + safe(n)
                new_nets.add(entry[p])
                if n not in resolved:
                    resolved[n] = entry[p]
            else:
                entry[p] = None
        new_cells[inst] = [cell, entry]
        for p, n in conns.items():
            if not patched.library.is_output(cell, p):
                entry[p] = resolve(n)
        return resolved[net]

    sys.setrecursionlimit(100000)
    reconnect = []
    for key in changed:
        name, pin = key
        net = patched_ends[key]
        reconnect.append((name, pin, resolve(net)))
    registers = []
    for name in new_registers:
        cell, conns = patched.insts[name]
        clocks = [n for p, n in conns.items() if patched.library.is_clock(cell, p)]
        if clocks != ['core_clk']:
            raise SystemExit(f'cone_eco: new register {name} is clocked by {clocks}, not by core_clk alone')
        outputs = {p: resolved.get(n) or 'eco2_' + safe(n) for p, n in conns.items() if patched.library.is_output(cell, p)}
        for net in outputs.values():
            new_nets.add(net)
        registers.append((name, cell, outputs))

    # Routed cells left without loads
    loads = defaultdict(int)
    for inst, (cell, conns) in routed.insts.items():
        for p, n in conns.items():
            if not routed.library.is_output(cell, p):
                loads[n] += 1
    for name, pin, net in reconnect:
        if name in routed.insts:
            loads[routed.insts[name][1][pin]] -= 1
    for inst, (cell, entry) in new_cells.items():
        for p, n in entry.items():
            if not patched.library.is_output(cell, p):
                loads[n] += 1
    for name, pin, net in reconnect:
        loads[net] += 1
    removed = set()
    work = list(routed.insts)
    while work:
        again = []
        for inst in work:
            if inst in removed:
                continue
            cell, conns = routed.insts[inst]
            if routed.sequential(inst):
                continue
            outs = [n for p, n in conns.items() if routed.library.is_output(cell, p)]
            if not outs or any(loads[n] > 0 or n in routed.netlist.ports for n in outs):
                continue
            removed.add(inst)
            for p, n in conns.items():
                if not routed.library.is_output(cell, p):
                    loads[n] -= 1
                    if n in routed.driver:
                        again.append(routed.driver[n][0])
        work = again
    return {
        'changed': changed, 'new_registers': registers, 'new_cells': new_cells, 'new_nets': sorted(new_nets),
        'reconnect': reconnect, 'removed': sorted(removed), 'gone': gone, 'unproved': exact.solver.calls,
    }


# =============================================================================
# Outputs
# =============================================================================
def write_tcl(path, change, scan_flop):
    with open(path, 'w') as out:
        out.write('# Generated by flow/eco2/cone_eco.py; database edits of the ECO\n')
        out.write('set eco2_new_cells {}\nset eco2_new_flops {}\nset eco2_removed 0\n')
        for net in change['new_nets']:
            out.write(f'eco2_net {net}\n')
        for inst, (cell, entry) in sorted(change['new_cells'].items()):
            pins = ' '.join(f'{p} {n}' for p, n in sorted(entry.items()))
            out.write(f'lappend eco2_new_cells [eco2_cell {cell} {inst} {{{pins}}}]\n')
        for name, cell, outputs in change['new_registers']:
            pins = ' '.join(f'{p} {n}' for p, n in sorted(outputs.items()))
            out.write(f'lappend eco2_new_flops [eco2_flop {scan_flop} {{{name}}} {{{pins}}}]\n')
        for name, pin, net in change['reconnect']:
            out.write(f'eco2_reconnect {{{name}}} {pin} {{{net}}}\n')
        for inst in change['removed']:
            out.write(f'eco2_remove {{{inst}}}\n')


def verilog_name(name):
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else '\\' + name + ' '


def net_text(net):
    return net if net in ("1'b0", "1'b1") else verilog_name(net)


def clock_net(routed, patched, net):
    """The routed netlist's net for a clock of the patched one: a port, or
    the output of a clock gate of the same name."""
    if net in patched.netlist.ports:
        return net
    name, pin = patched.driver[net]
    if name not in routed.insts:
        raise SystemExit(f'cone_eco: clock {net} comes from {name}, which the routed netlist lacks')
    return routed.insts[name][1][pin]


def write_verilog(path, routed, patched, change):
    """The routed netlist with the change, for equivalence before layout."""
    netlist = routed.netlist
    insts = {n: (c, dict(p)) for n, (c, p) in netlist.insts.items()}
    for name, pin, net in change['reconnect']:
        if name in insts:
            insts[name][1][pin] = net
    for name in change['removed']:
        del insts[name]
    for inst, (cell, entry) in change['new_cells'].items():
        insts[inst] = (cell, dict(entry))
    for name, cell, outputs in change['new_registers']:
        conns = dict(outputs)
        for p, n in patched.insts[name][1].items():
            if patched.library.is_clock(cell, p):
                conns[p] = clock_net(routed, patched, n)
            elif not patched.library.is_output(cell, p):
                conns[p] = None
        insts[name] = (cell, conns)
    for name, pin, net in change['reconnect']:
        if insts[name][1].get(pin) is None or name not in netlist.insts:
            insts[name][1][pin] = net
    nets = set()
    for cell, conns in insts.values():
        nets.update(n for n in conns.values() if n and n not in ("1'b0", "1'b1"))
    ports = netlist.ports
    buses = defaultdict(list)
    for port in ports:
        m = re.fullmatch(r'(\w+)\[(\d+)\]', port)
        if m:
            buses[m.group(1)].append(int(m.group(2)))
        else:
            buses[port] = None
    with open(path, 'w') as out:
        out.write('// Generated by flow/eco2/cone_eco.py: the start netlist with the ECO\n')
        out.write(f'module cfe_part ({", ".join(buses)});\n')
        for base, bits in buses.items():
            direction = ports[base] if bits is None else ports[f'{base}[{bits[0]}]']
            width = '' if bits is None else f' [{max(bits)}:{min(bits)}]'
            out.write(f'  {direction}{width} {base};\n')
        port_bits = set(ports)
        for net in sorted(nets - port_bits):
            out.write(f'  wire {verilog_name(net)};\n')
        def text(net):
            return net if net in port_bits else net_text(net)

        for name, (cell, conns) in insts.items():
            single = []
            grouped = defaultdict(dict)
            for p, n in conns.items():
                if not n:
                    continue
                m = re.fullmatch(r'(\w+)\[(\d+)\]', p)
                if m:
                    grouped[m.group(1)][int(m.group(2))] = n
                else:
                    single.append(f'.{p}({text(n)})')
            for base, bits in grouped.items():
                if sorted(bits) != list(range(len(bits))):
                    raise SystemExit(f'cone_eco: {name} has gaps in bus pin {base}')
                single.append(f'.{base}({{' + ', '.join(text(bits[i]) for i in reversed(range(len(bits)))) + '})')
            pins = ', '.join(single)
            out.write(f'  {cell} {verilog_name(name)} ({pins});\n')
        out.write('endmodule\n')


def match_register_names(routed, patched):
    """Gives a patched register the routed one's name where only the
    synthesis suffix after '$' differs (an enable that moved into the D
    logic), so that both are one register."""
    by_key = defaultdict(list)
    for name in routed.insts:
        if routed.sequential(name):
            by_key[name.split('$')[0]].append(name)
    renamed = 0
    for name in list(patched.insts):
        if name in routed.insts or not patched.sequential(name):
            continue
        others = [o for o in by_key.get(name.split('$')[0], []) if o not in patched.insts]
        if len(others) != 1:
            continue
        other = others[0]
        patched.insts[other] = patched.insts.pop(name)
        for net, source in list(patched.driver.items()):
            if source[0] == name:
                patched.driver[net] = (other, source[1])
        for net, loads in patched.loads.items():
            patched.loads[net] = [(other if inst == name else inst, pin) for inst, pin in loads]
        renamed += 1
    return renamed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--tcl')
    parser.add_argument('--verilog')
    parser.add_argument('--report')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--sat', required=True, help='command of a DIMACS solver: exit 10 SAT, 20 UNSAT')
    parser.add_argument('--work', default='.')
    parser.add_argument('--scan-flop', default='SDFHx1_ASAP7_75t_L')
    args = parser.parse_args()
    library = Library(args.lib)
    routed = Design(args.routed, library)
    patched = Design(args.patched, library)
    renamed = match_register_names(routed, patched)
    change = plan(routed, patched, args.seed, args.sat.split(), args.work)
    lines = [
        f'changed ends        {len(change["changed"])}',
        f'proved by SAT       {change["unproved"]}',
        f'new registers       {len(change["new_registers"])}',
        f'cells added         {len(change["new_cells"]) + len(change["new_registers"])}',
        f'cells removed       {len(change["removed"])}',
        f'registers gone      {len(change["gone"])}',
        f'patched cells       {len(patched.insts)}',
        f'routed cells        {len(routed.insts)}',
        f'registers renamed   {renamed}',
    ]
    if change['new_registers']:
        lines.append(f'first new register  {change["new_registers"][0][0]}')
    kinds = defaultdict(int)
    for name, pin in change['changed']:
        kinds[re.sub(r'\[\d+\]', '[*]', name.split('$')[0]) + '/' + pin] += 1
    lines.append('changed ends by register')
    lines += [f'  {count:5d}  {kind}' for kind, count in sorted(kinds.items())]
    text = '\n'.join(lines) + '\n'
    print(text, end='')
    if args.report:
        open(args.report, 'w').write(text)
    if change['gone']:
        print('registers only in the routed netlist: ' + ' '.join(change['gone'][:20]), file=sys.stderr)
    if args.tcl:
        write_tcl(args.tcl, change, args.scan_flop)
    if args.verilog:
        write_verilog(args.verilog, routed, patched, change)


if __name__ == '__main__':
    main()

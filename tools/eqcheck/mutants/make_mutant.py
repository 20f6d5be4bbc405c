#!/usr/bin/env python3
# =============================================================================
# make_mutant.py : partition sources with one mutated instance
# =============================================================================
"""Usage: make_mutant.py NAME OUT.sv

Writes the modules that differ from the RTL for mutant NAME: the mutated
module and a copy of each module above it, down from cfe_part_mutant. The
other instances keep the original modules."""

import re
import sys

# name: (file, module, text, replacement, instance path below cfe_part)
MUTANTS = {
    'flags_gate_enable': (
        'rtl/cfe_block_buffer.sv', 'cfe_block_buffer',
        '.enable      (write | ~reset_n),', '.enable      (write),',
        ['u_port1', 'u_buffer']),
    'block_gate_enable': (
        'rtl/cfe_gearbox.sv', 'cfe_gearbox',
        '.enable      (emit | ~reset_n),', '.enable      (emit),',
        ['u_port0', 'u_gearbox']),
    'bank1_read_enable': (
        'rtl/cfe_block_buffer.sv', 'cfe_block_buffer',
        '.read_enable   (read & read_address[0]),', '.read_enable   (read),',
        ['u_port0', 'u_buffer']),
    'descrambler_load': (
        'rtl/cfe_descrambler.sv', 'cfe_descrambler',
        'end else if (block_valid) begin\n      previous <=', 'end else begin\n      previous <=',
        ['u_port1', 'u_descrambler']),
}

# Module of each instance on the way down
PARENTS = {
    'u_port0': ('rtl/cfe_part.sv', 'cfe_part', 'cfe_port'),
    'u_port1': ('rtl/cfe_part.sv', 'cfe_part', 'cfe_port'),
    'u_buffer': ('rtl/cfe_port.sv', 'cfe_port', 'cfe_block_buffer'),
    'u_gearbox': ('rtl/cfe_port.sv', 'cfe_port', 'cfe_gearbox'),
    'u_descrambler': ('rtl/cfe_port.sv', 'cfe_port', 'cfe_descrambler'),
}


def module_text(path, module):
    with open(path) as source:
        text = source.read()
    found = re.search(r'^module\s+' + module + r'\b.*?^endmodule\b', text, re.S | re.M)
    if not found:
        sys.exit('make_mutant: no module %s in %s' % (module, path))
    return found.group(0)


def renamed(text, module):
    return re.sub(r'^module\s+' + module + r'\b', 'module %s_mutant' % module, text, count=1, flags=re.M)


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit('make_mutant: %s found %d times in %s' % (old, text.count(old), what))
    return text.replace(old, new)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
        sys.exit('usage: make_mutant.py {%s} OUT.sv' % ','.join(sorted(MUTANTS)))
    path, module, old, new, instances = MUTANTS[sys.argv[1]]

    # Mutated module
    parts = [replace_once(renamed(module_text(path, module), module), old, new, module)]

    # Parents, each pointing its one instance at the copy below
    for instance in reversed(instances):
        parent_path, parent, child = PARENTS[instance]
        text = renamed(module_text(parent_path, parent), parent)
        text = replace_once(text, '%s %s (' % (child, instance), '%s_mutant %s (' % (child, instance), parent)
        parts.append(text)

    with open(sys.argv[2], 'w') as output:
        output.write('// mutant %s\n\n' % sys.argv[1])
        output.write('\n\n'.join(parts) + '\n')


if __name__ == '__main__':
    main()

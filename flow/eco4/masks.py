# =============================================================================
# masks.py : GDS layers whose shapes differ between two layouts
# =============================================================================
# Usage: masks.py BEFORE_GDS AFTER_GDS LAYER_PROPERTIES OUT
#
# Each layer is flattened from the top cell of both files and compared by
# XOR. Metal and via layers from M1 and V1 up are metal masks; the layers
# below them (wells, fins, gates, active, selects, local interconnect and V0)
# are base layers.

import re
import sys

import klayout.db as db

before_path, after_path, properties_path, out_path = sys.argv[1:5]

names = {}
for name, source in re.findall(r'<name>([^<]*)</name>\s*<source>([^<@]*)@', open(properties_path).read()):
    layer, datatype = (int(value) for value in source.split('/'))
    names[(layer, datatype)] = ' '.join(name.split()[3:]) or name.strip()

# Base layers of the kit's layer properties: well, fin, gate, dummy, gate
# cut, active, N and P select, LIG, LISD and V0
base_layers = {1, 2, 7, 8, 10, 11, 12, 13, 16, 17, 18}


def layers(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f'masks: {path} has {len(top)} top cells')
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top[0].begin_shapes_rec(index))
        region.merge()
        shapes[(info.layer, info.datatype)] = region
    return layout.top_cells()[0].name, shapes, layout.dbu


before_top, before, dbu = layers(before_path)
after_top, after, _ = layers(after_path)
if before_top != after_top:
    sys.exit(f'masks: top cells differ ({before_top}, {after_top})')

rows = []
for key in sorted(set(before) | set(after)):
    first = before.get(key, db.Region())
    second = after.get(key, db.Region())
    difference = first ^ second
    if difference.is_empty():
        continue
    kind = 'base' if key[0] in base_layers else 'metal'
    rows.append((key, names.get(key, '-'), kind, first.count(), second.count(), difference.area() * dbu * dbu))

with open(out_path, 'w') as out:
    out.write(f'Layers of {before_top} whose shapes differ between {before_path} and {after_path}.\n')
    out.write('Areas are of the XOR, in square um.\n\n')
    out.write(f'{"layer":8s} {"name":16s} {"kind":8s} {"shapes_before":>13s} {"shapes_after":>12s} {"xor_um2":>10s}\n')
    for key, name, kind, count_before, count_after, area in rows:
        out.write(f'{key[0]:>3d}/{key[1]:<4d} {name:16s} {kind:8s} {count_before:13d} {count_after:12d} {area:10.4f}\n')
    base = [row for row in rows if row[2] == 'base']
    out.write(f'\n{len(rows)} layers changed, {len(base)} of them base layers.\n')

print(f'masks: {len(rows)} layers changed, {sum(1 for row in rows if row[2] == "base")} base layers')
if any(row[2] == 'base' for row in rows):
    sys.exit('masks: a base layer changed')

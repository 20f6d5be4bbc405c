#!/usr/bin/env python3
# =============================================================================
# gds_notch.py : no shape of the top in the notch
# =============================================================================

import argparse
import re
import sys

import klayout.db as db


class CheckError(Exception):
    pass


def count_of(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def def_outline(path):
    # Only the header is read, because DIEAREA comes before the components.
    units = None
    text = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                break
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[:1] == ["DIEAREA"] or text:
                text += line
                if ";" in line:
                    break
    if units is None or not text:
        raise CheckError("%s has no UNITS or no DIEAREA ahead of its components" % path)
    points = [db.DPoint(float(x) / units, float(y) / units)
              for x, y in re.findall(r"\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)", text)]
    if len(points) == 2:
        return [db.DPolygon(db.DBox(points[0], points[1]))]
    if len(points) < 4:
        raise CheckError("DIEAREA of %s has %d points" % (path, len(points)))
    return [db.DPolygon(points)]


def lef_outline(path, macro):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    tokens = text.replace(";", " ; ").split()
    if macro is None:
        names = [tokens[index + 1] for index, token in enumerate(tokens[:-1]) if token == "MACRO"]
        if len(names) != 1:
            raise CheckError("%s holds %d macros, name one with --cell" % (path, len(names)))
        macro = names[0]
    polygons = []
    in_macro = False
    layer = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "MACRO":
            in_macro = tokens[position] == macro
            position += 1
        elif not in_macro:
            continue
        elif token == "END":
            if position < len(tokens) and tokens[position] == macro:
                in_macro = False
            layer = None
        elif token == "LAYER":
            layer = tokens[position]
            position += 1
        elif token in ("RECT", "POLYGON") and layer == "OVERLAP":
            end = tokens.index(";", position)
            words = tokens[position:end]
            position = end + 1
            if words[:1] == ["MASK"]:
                words = words[2:]
            values = [float(word) for word in words]
            points = [db.DPoint(values[index], values[index + 1])
                      for index in range(0, len(values) - 1, 2)]
            if token == "RECT":
                polygons.append(db.DPolygon(db.DBox(points[0], points[1])))
            else:
                polygons.append(db.DPolygon(points))
    if not polygons:
        raise CheckError("%s has no OVERLAP shape of %s" % (path, macro))
    return polygons


def to_region(polygons, dbu):
    region = db.Region()
    for polygon in polygons:
        region.insert(polygon.to_itype(dbu))
    region.merge()
    return region


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CheckError("no cell %s in the GDS" % name)
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError("the GDS has %d top cells, name one with --cell" % len(tops))
    return tops[0]


def run(options):
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        raise CheckError("cannot read %s: %s" % (options.gds, str(error).splitlines()[0]))
    dbu = layout.dbu
    top = top_cell(layout, options.cell)

    # Outline
    # A DIEAREA that is only the bounding box gives way to the LEF's OVERLAP.
    outline = None
    source = None
    if options.def_file:
        outline = to_region(def_outline(options.def_file), dbu)
        source = options.def_file + " DIEAREA"
    if options.lef and (outline is None or outline.is_box()):
        lef = to_region(lef_outline(options.lef, options.cell or top.name), dbu)
        if outline is not None and lef.bbox() != outline.bbox():
            raise CheckError("OVERLAP in %s spans %s um, the DIEAREA %s um"
                             % (options.lef, lef.bbox().to_dtype(dbu), outline.bbox().to_dtype(dbu)))
        outline = lef
        source = options.lef + " OVERLAP"
    if outline is None:
        raise CheckError("no outline given, use --def or --lef")

    notch = db.Region(outline.bbox()) - outline
    if notch.is_empty():
        raise CheckError("the outline from %s is a box %s um, so it has no notch"
                         % (source, outline.bbox().to_dtype(dbu)))
    print("gds_notch: outline from %s, notch %s um, %.3f um2"
          % (source, ", ".join(str(part.to_dtype(dbu)) for part in notch.each()),
             notch.area() * dbu ** 2))

    # The GDS must span the outline, to avoid a pass on a layout in other
    # units or of another block, whose shapes never reach the notch.
    extent = top.bbox()
    if not extent.contains(outline.bbox().p1) or not extent.contains(outline.bbox().p2):
        raise CheckError("%s of %s spans %s um, short of the outline %s um"
                         % (top.name, options.gds, extent.to_dtype(dbu), outline.bbox().to_dtype(dbu)))

    # Region query per layer
    # Only shapes near the notch are fetched from the hierarchy, so the top is
    # never flattened as a whole. Shapes that merely touch a notch edge pass.
    search = notch.bbox()
    inner = notch.sized(-1)
    offenders = []
    layers = 0
    nearby = 0
    for index in layout.layer_indexes():
        layers += 1
        info = layout.get_info(index)
        shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, search, False))
        shapes.merged_semantics = False
        nearby += shapes.count()
        count = shapes.overlapping(notch).count()
        texts = db.Texts(db.RecursiveShapeIterator(layout, top, index, search, False))
        count += texts.interacting(inner).count()
        if count:
            offenders.append((info, count))
    print("gds_notch: %s searched on %s, %s near the notch"
          % (top.name, count_of(layers, "layer"), count_of(nearby, "shape")))
    return offenders, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", help="DEF whose DIEAREA gives the outline")
    parser.add_argument("--lef", help="LEF whose OVERLAP gives the outline")
    parser.add_argument("--cell", help="top cell, default the GDS's only top cell")
    options = parser.parse_args()

    try:
        offenders, layers = run(options)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print("gds_notch: FAIL %s" % error)
        return 1

    for info, count in offenders:
        print("gds_notch: %-12s %s in the notch" % (info.to_s(), count_of(count, "shape")))
    if offenders:
        print("gds_notch: FAIL %s on %s in the notch"
              % (count_of(sum(count for _, count in offenders), "shape"),
                 count_of(len(offenders), "layer")))
        return 1
    print("gds_notch: PASS no shape in the notch on %s" % count_of(layers, "layer"))
    return 0


if __name__ == "__main__":
    sys.exit(main())

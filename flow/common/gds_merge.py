# =============================================================================
# gds_merge.py : DEF to GDS with cell and macro layouts merged
# =============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Stream a routed DEF to GDS and merge the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="routed DEF of the design")
    parser.add_argument("--tech", required=True,
                        help="KLayout technology file (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True,
                        help="GDS files of the standard cells")
    parser.add_argument("--macros", nargs="*", default=[],
                        help="GDS files of macros and hardened blocks")
    parser.add_argument("--allow-empty", default="",
                        help="regular expression of cells that may stay without layout")
    parser.add_argument("--outline",
                        help="LEF whose OVERLAP shape gives the die outline when the DEF's "
                             "DIEAREA is a box; default the LEF named after the design "
                             "beside the DEF, where one exists")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args()


def read_def(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # The .lyt names its LEFs relative to the DEF's folder, so they are
    # replaced by the given paths. Otherwise vias are lost with only a warning.
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False
    lefdef.paths_relative_to_cwd = True

    # Cells and macros come in as empty ghost cells, to be filled from GDS.
    lefdef.macro_resolution_mode = 2

    # Placement blockages and regions are no mask shapes. Written out they
    # would land on a made-up layer, over the keep-out areas they mark.
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    layer_map = lefdef.layer_map
    outline_layer = layer_map.mapping(layer_map.logical(db.LayerInfo(lefdef.cell_outline_layer)))
    return layout, lefdef.pins_datatype, lefdef.routing_datatype, outline_layer


def design_cell(layout):
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit("gds_merge: the DEF gave %d top cells" % len(tops))
    return tops[0]


def used_cells(layout, top):
    names = set()
    for index in top.called_cells():
        names.add(layout.cell(index).name)
    return names


def fill_cells(layout, paths):
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in paths:
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - layout.dbu) > 1e-12:
            sys.exit("gds_merge: %s has a database unit of %g, the DEF %g"
                     % (path, source.dbu, layout.dbu))
        layout.read(path, options)
        print("gds_merge: read %s" % path)


def is_empty(cell):
    return cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0)


def copy_pins(layout, top, pin_datatype, drawing_datatype):
    # Pins streamed from DEF sit on the pin datatype only. They are also drawn
    # as metal, so that wires of a level above reach them in the merged layout.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        target = layout.layer(info.layer, drawing_datatype)
        pins = db.Region(top.shapes(index))
        missing = pins - db.Region(top.shapes(target))
        if missing.is_empty():
            continue
        top.shapes(target).insert(missing)
        copied += missing.count()
    return copied


def read_overlap(path, macro):
    # LEF statements are walked token by token, because END lines carry no
    # semicolon and a line split would run them into the next statement.
    text = re.sub(r"#[^\n]*", "", open(path).read())
    tokens = text.replace(";", " ; ").split()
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
    return polygons


def shape_outline(layout, top, outline_info, arguments):
    outline_layer = layout.find_layer(outline_info.layer, outline_info.datatype)
    die = db.Region() if outline_layer is None else db.Region(top.shapes(outline_layer))
    if die.is_empty():
        print("gds_merge: no die outline on %s" % outline_info)
        return
    if not die.is_box():
        print("gds_merge: die outline from the DEF, %d points"
              % sum(polygon.num_points() for polygon in die.each()))
        return

    path = arguments.outline
    if path is None:
        path = os.path.join(os.path.dirname(arguments.def_file), top.name + ".lef")
        if not os.path.isfile(path):
            print("gds_merge: die outline is the DEF's box")
            return
    polygons = read_overlap(path, top.name)
    if not polygons:
        if arguments.outline:
            sys.exit("gds_merge: no OVERLAP shape of %s in %s" % (top.name, path))
        print("gds_merge: die outline is the DEF's box, %s has no OVERLAP shape" % path)
        return

    outline = db.Region()
    for polygon in polygons:
        outline.insert(polygon.to_itype(layout.dbu))
    outline.merge()
    if outline.bbox() != die.bbox() or outline.count() != 1:
        sys.exit("gds_merge: OVERLAP of %s in %s spans %s um in %d parts, the DIEAREA %s um"
                 % (top.name, path, outline.bbox().to_dtype(layout.dbu), outline.count(),
                    die.bbox().to_dtype(layout.dbu)))
    if outline.is_box():
        print("gds_merge: die outline is the DEF's box, as is the OVERLAP in %s" % path)
        return

    shapes = top.shapes(outline_layer)
    shapes.clear()
    shapes.insert(outline)
    print("gds_merge: die outline on %s from the OVERLAP in %s, %d points, %.3f um2 left out"
          % (outline_info, path, sum(polygon.num_points() for polygon in outline.each()),
             (die - outline).area() * layout.dbu ** 2))


def main():
    arguments = parse_arguments()
    layout, pin_datatype, drawing_datatype, outline_info = read_def(arguments)
    top = design_cell(layout)
    wanted = used_cells(layout, top)
    print("gds_merge: %s uses %d cells" % (top.name, len(wanted)))

    # The router writes DIEAREA as the bounding box only. Where the outline is
    # not a box, the LEF abstract of the design carries it as an OVERLAP shape.
    shape_outline(layout, top, outline_info, arguments)

    # Pin shapes of the design's own ports are copied while it holds nothing
    # else, so that no cell's layout is touched.
    copied = copy_pins(layout, top, pin_datatype, drawing_datatype)
    print("gds_merge: %d pin shapes drawn as metal" % copied)

    fill_cells(layout, arguments.cells + arguments.macros)

    # Cells of the libraries that the design does not use came in as extra
    # top cells, and are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    allowed_empty = []
    for name in sorted(wanted | used_cells(layout, top)):
        cell = layout.cell(name)
        if cell is None or is_empty(cell):
            if allowed and allowed.fullmatch(name):
                allowed_empty.append(name)
            else:
                missing.append(name)
    for name in allowed_empty:
        print("gds_merge: %s has no layout, as allowed" % name)
    if missing:
        sys.exit("gds_merge: no layout for %d cells: %s" % (len(missing), " ".join(missing[:20])))

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(arguments.out, options)
    print("gds_merge: wrote %s" % arguments.out)


if __name__ == "__main__":
    main()

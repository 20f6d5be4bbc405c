# =============================================================================
# gds_merge.py : DEF to GDS with cell and macro layouts merged
# =============================================================================

import argparse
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
    return layout, lefdef.pins_datatype, lefdef.routing_datatype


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


def main():
    arguments = parse_arguments()
    layout, pin_datatype, drawing_datatype = read_def(arguments)
    top = design_cell(layout)
    wanted = used_cells(layout, top)
    print("gds_merge: %s uses %d cells" % (top.name, len(wanted)))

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

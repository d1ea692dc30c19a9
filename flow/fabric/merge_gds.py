"""GDS merge of the routed fabric with the tile's own GDS."""

import argparse
import sys

import klayout.db as db


def def_units(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
    sys.exit(f"merge_gds: no UNITS in {path}")


def names_of_blocks(layout, paths):
    names = set()
    for path in paths:
        block = db.Layout()
        block.read(path)
        names.update(cell.name for cell in block.top_cells())
    return names


def def_placements(path, masters):
    """DEF locations of the instances of the given masters, by master."""
    placements = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if inside and len(fields) > 2 and fields[0] == "-" and fields[2] in masters:
                at = fields.index("(")
                placements.setdefault(fields[2], []).append((int(fields[at + 1]), int(fields[at + 2])))
    return placements


def main():
    parser = argparse.ArgumentParser(description="Stream the routed fabric to GDS, with hardened blocks from their own GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell and block LEFs")
    parser.add_argument("--cells", action="append", required=True, help="GDS files of the standard cells")
    parser.add_argument("--block", action="append", required=True, help="GDS file of a hardened block")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # layer map and reader settings of the kit
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False
    macro_layouts = []
    for path in arguments.cells:
        library = db.Layout()
        library.read(path)
        macro_layouts.append(library)
        print(f"merge_gds: {path} with {library.cells()} cells")
    lefdef.macro_layouts = macro_layouts
    options.lefdef_config = lefdef

    # read the routed design
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: no top cell {arguments.top} in {arguments.def_file}")

    # Read each block over its outline from the DEF. Its standard cells
    # come from the same kit GDS, so overwriting them changes nothing.
    for path in arguments.block:
        block = db.Layout()
        block.read(path)
        names = [cell.name for cell in block.top_cells()]
        for name in names:
            if layout.cell(name) is None:
                sys.exit(f"merge_gds: block {name} of {path} is not placed in {arguments.top}")
            layout.cell(name).clear()
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, block_options)
        print(f"merge_gds: {path} read over {' '.join(names)}")

    # Put each block where the DEF places it. Without the block's LEF, the
    # reader sets a mirrored or rotated block's origin at the DEF location,
    # so its outline lands a block's width or height away. With it, which
    # happens when the LEF path is absolute, the outline is already there.
    placements = def_placements(arguments.def_file, names_of_blocks(layout, arguments.block))
    units = def_units(arguments.def_file)
    scale = 1.0 / (units * layout.dbu)
    for instance in list(top.each_inst()):
        name = layout.cell(instance.cell_index).name
        if name not in placements:
            continue
        box = instance.bbox()
        scaled = [(round(x * scale), round(y * scale)) for x, y in placements[name]]
        if scaled.count((box.left, box.bottom)) == 1:
            print(f"merge_gds: {name} at {instance.trans} covers {box} as placed")
            continue
        if scaled.count((instance.trans.disp.x, instance.trans.disp.y)) != 1:
            sys.exit(f"merge_gds: no single DEF placement of {name} at {instance.trans.disp}")
        shift = db.Vector(instance.trans.disp.x - box.left, instance.trans.disp.y - box.bottom)
        instance.transform(db.Trans(shift))
        print(f"merge_gds: {name} at {instance.trans} covers {instance.bbox()}")

    # every instance must have a drawn layout
    empty = sorted(
        layout.cell(index).name
        for index in top.each_child_cell()
        if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")
    )
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}")

    # keep the top and what it uses
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(arguments.out)
    print(f"merge_gds: wrote {arguments.out}, {top.child_instances()} instances in {arguments.top}")


if __name__ == "__main__":
    main()

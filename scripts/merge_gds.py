import argparse
import re
import sys

import klayout.db as db


def read_def(def_file, technology_file, lef_files):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to a folder of its own, so every LEF is given here by full path.
    config.lef_files = lef_files
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--black_box", default="^$")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.tech, arguments.lef)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: {arguments.def_file} has no cell {arguments.top}")

    # CELLS
    # The DEF gives each cell its LEF view. Those views are emptied and the layouts from the GDS files take
    # their place; vias that the DEF itself defines keep their shapes.
    via_names = {via.name for via in layout.each_cell() if via.name.startswith("VIA")}
    placed = {layout.cell(index).name for index in top.called_cells()}
    for name in placed - via_names:
        layout.cell(name).clear()

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in arguments.gds:
        layout.read(gds, options)

    # Cells that the design doesn't place leave the file.
    top = layout.cell(arguments.top)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Every placed cell needs a layout, but the black boxes.
    black_box = re.compile(arguments.black_box)
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA") and not black_box.match(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(arguments.output, save)
    print(f"merge_gds: {arguments.output}, {len(list(top.called_cells()))} cells under {arguments.top}")


if __name__ == "__main__":
    main()

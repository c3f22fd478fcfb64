import os
import sys

import klayout.db as db

M1 = (19, 0)
M2 = (20, 0)
M2_LABEL = (20, 2)
V1 = (21, 0)
BOUNDARY = (100, 0)
UNNAMED = (31, 0)


def box(layout, cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


# A top over two placements of one block, with a wire, a via, a label and a boundary of its own
def build(top_wire=0.0, block_wire=0.0, unnamed=False):
    layout = db.Layout()
    layout.dbu = 0.00025
    block = layout.create_cell("case_block")
    top = layout.create_cell("case_top")

    box(layout, block, BOUNDARY, 0, 0, 2, 2)
    box(layout, block, M1, 0.2, 0.2, 1.8, 0.272)
    box(layout, block, V1, 0.5, 0.2, 0.572, 0.272)
    box(layout, block, M2, 0.5 + block_wire, 0.2, 0.572 + block_wire, 1.5)

    for x in (0, 3):
        top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(x, 0)))
    box(layout, top, BOUNDARY, 0, 0, 5, 3)
    box(layout, top, M2, 0.5, 2.5, 4.5 + top_wire, 2.572)
    top.shapes(layout.layer(*M2_LABEL)).insert(db.DText("data", db.DTrans(1, 2.536)))
    if unnamed:
        box(layout, top, UNNAMED, 4, 0, 5, 1)
    return layout


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(build(), os.path.join(folder, "base.gds"))
    write(build(), os.path.join(folder, "same.gds"))
    write(build(top_wire=0.144), os.path.join(folder, "top_wire_longer.gds"))
    write(build(block_wire=0.036), os.path.join(folder, "block_wire_moved.gds"))
    write(build(unnamed=True), os.path.join(folder, "unnamed_layer.gds"))

    # A GDS cut short in its middle
    with open(os.path.join(folder, "base.gds"), "rb") as source:
        content = source.read()
    with open(os.path.join(folder, "truncated.gds"), "wb") as output:
        output.write(content[:len(content) // 2])


if __name__ == "__main__":
    main()

import argparse
import collections
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    sys.exit(f"mask_list: {message}")


# LAYER MAP
def parse_layer(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*", text)
    if match is None:
        return None
    return int(match.group(1)), int(match.group(2))


def read_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read layer map {path}: {error}")


def layer_properties_names(path):
    names = {}
    for properties in read_xml(path).iter():
        if properties.tag not in ("properties", "group-members"):
            continue
        source = properties.findtext("source")
        name = properties.findtext("name") or ""
        if source is None:
            continue
        # A source that names no single layer, such as */*, names nothing here.
        layer = parse_layer(source.split("@")[0])
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
        if layer is not None and name:
            names.setdefault(layer, name)
    return names


def technology_names(path):
    root = read_xml(path)
    if root.tag != "technology":
        fail(f"{path} is not a KLayout technology file")
    names = {}

    # The DEF reader's own names, which merge_gds.py writes into each level's GDS
    layer_map = root.findtext("reader-options/lefdef/layer-map") or ""
    for entry in re.findall(r"'([^']*)'", layer_map):
        name, separator, layer_text = entry.rpartition(":")
        layer = parse_layer(layer_text)
        if not separator or layer is None or not name.strip():
            fail(f"{path}: cannot parse layer map entry '{entry}'")
        names.setdefault(layer, name.strip())

    # The technology file's base path is the flow's folder, so its layer properties file is taken from the
    # technology file's own folder.
    properties_file = root.findtext("layer-properties_file")
    if properties_file:
        properties_path = os.path.join(os.path.dirname(os.path.abspath(path)), os.path.basename(properties_file))
        for layer, name in layer_properties_names(properties_path).items():
            names.setdefault(layer, name)
    return names


def read_layer_map(path, extra_names):
    if path.endswith(".lyt"):
        names = technology_names(path)
    elif path.endswith(".lyp"):
        names = layer_properties_names(path)
    else:
        fail(f"layer map {path} is neither a technology (.lyt) nor a layer properties file (.lyp)")
    if not names:
        fail(f"layer map {path} names no layer")
    for entry in extra_names:
        name, separator, layer_text = entry.partition("=")
        layer = parse_layer(layer_text)
        if not separator or layer is None or not name:
            fail(f"cannot parse --layer {entry}, expected NAME=LAYER/DATATYPE")
        names[layer] = name
    return names


# LAYOUTS
def read_gds(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if top_name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, name one with --top")
        return layout, tops[0]
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


# Flat count of a cell's uses under the top, arrays included
def cell_uses(layout, top):
    uses = collections.Counter({top.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        if cell_index not in uses:
            continue
        for instance in layout.cell(cell_index).each_inst():
            count = instance.na * instance.nb if instance.is_regular_array() else 1
            uses[instance.cell_index] += uses[cell_index] * count
    return uses


def shape_counts(layout, top, uses):
    counts = {}
    for index in layout.layer_indexes():
        shapes = sum(layout.cell(cell_index).shapes(index).size() * count for cell_index, count in uses.items())
        if shapes:
            info = layout.get_info(index)
            if info.is_named():
                fail(f"layer {info.name} has no GDS layer number")
            counts[(info.layer, info.datatype)] = shapes
    return counts


def own_texts(shapes):
    return collections.Counter(str(shape.text) for shape in shapes.each(db.Shapes.STexts))


def flat_texts(layout, top, index, region=None):
    if region is None:
        iterator = layout.begin_shapes(top, index)
    else:
        iterator = db.RecursiveShapeIterator(layout, top, index, region, False)
    # One string of the whole layer is much faster than a call for each text.
    listing = db.Texts(iterator).to_s(1 << 62)
    return collections.Counter(listing.split(";")) if listing else collections.Counter()


def text_changes(old_texts, new_texts):
    return sum(((old_texts - new_texts) + (new_texts - old_texts)).values())


def layer_index(layout, layer):
    return layout.layer(db.LayerInfo(*layer))


# TOP CHANGES
# An ECO of the top leaves every cell below it as it was. Then the layouts can only differ where the top's
# own shapes differ or where an instance of the top is in one layout only, and each layer is compared
# within that region alone. Returns the region for each layer, or None where the cells below the top differ
# or too many instances of the top do, and the layouts are compared flat.
def top_changes(old, new, old_uses, new_uses, layers, instance_limit):
    old_layout, old_top = old
    new_layout, new_top = new
    old_names = {old_layout.cell(index).name: index for index in old_uses}
    new_names = {new_layout.cell(index).name: index for index in new_uses}
    if old_names.keys() != new_names.keys():
        return None

    # CELLS BELOW THE TOP
    for name, old_index in old_names.items():
        if old_index == old_top.cell_index():
            continue
        old_cell = old_layout.cell(old_index)
        new_cell = new_layout.cell(new_names[name])
        if old_cell.child_instances() != new_cell.child_instances():
            return None
        if collections.Counter(instance.to_s(True) for instance in old_cell.each_inst()) \
                != collections.Counter(instance.to_s(True) for instance in new_cell.each_inst()):
            return None
        for layer in layers:
            old_shapes = old_cell.shapes(layer_index(old_layout, layer))
            new_shapes = new_cell.shapes(layer_index(new_layout, layer))
            if old_shapes.size() != new_shapes.size() or own_texts(old_shapes) != own_texts(new_shapes) \
                    or not (db.Region(old_shapes) ^ db.Region(new_shapes)).is_empty():
                return None

    # INSTANCES OF THE TOP
    old_keys = collections.Counter(instance.to_s(True) for instance in old_top.each_inst())
    new_keys = collections.Counter(instance.to_s(True) for instance in new_top.each_inst())
    old_only = old_keys - new_keys
    new_only = new_keys - old_keys
    if sum(old_only.values()) + sum(new_only.values()) > instance_limit:
        return None
    unmatched = []
    for layout, top, only in ((old_layout, old_top, old_only), (new_layout, new_top, new_only)):
        if only:
            unmatched += [(layout, instance) for instance in top.each_inst() if instance.to_s(True) in only]

    # REGION OF EACH LAYER
    # Boxes grow by one unit, so that a text or a line alone still spans an area.
    regions = {}
    for layer in layers:
        old_shapes = old_top.shapes(layer_index(old_layout, layer))
        new_shapes = new_top.shapes(layer_index(new_layout, layer))
        region = db.Region(old_shapes) ^ db.Region(new_shapes)
        if own_texts(old_shapes) != own_texts(new_shapes):
            for shapes in (old_shapes, new_shapes):
                for shape in shapes.each(db.Shapes.STexts):
                    region.insert(shape.bbox().enlarged(1, 1))
        for layout, instance in unmatched:
            box = instance.bbox(layer_index(layout, layer))
            if not box.empty():
                region.insert(box.enlarged(1, 1))
        regions[layer] = region.merged()
    return regions


def xor_in_region(old, new, layer, region):
    if region.is_empty():
        return 0.0, 0
    old_layout, old_top = old
    new_layout, new_top = new
    old_layer = layer_index(old_layout, layer)
    new_layer = layer_index(new_layout, layer)
    old_region = db.Region(db.RecursiveShapeIterator(old_layout, old_top, old_layer, region, False))
    new_region = db.Region(db.RecursiveShapeIterator(new_layout, new_top, new_layer, region, False))
    area = ((old_region ^ new_region) & region).area() * old_layout.dbu ** 2
    changes = text_changes(flat_texts(old_layout, old_top, old_layer, region),
                           flat_texts(new_layout, new_top, new_layer, region))
    return area, changes


# FLAT XOR
class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.total += area


def flat_xor(old, new, layers, tile_size, threads):
    old_layout, old_top = old
    new_layout, new_top = new
    processor = db.TilingProcessor()
    processor.dbu = old_layout.dbu
    processor.threads = threads
    processor.tile_size(tile_size, tile_size)
    processor.frame = old_top.dbbox() + new_top.dbbox()
    sums = {}
    for number, layer in enumerate(layers):
        processor.input(f"old{number}", old_layout, old_top.cell_index(), layer_index(old_layout, layer))
        processor.input(f"new{number}", new_layout, new_top.cell_index(), layer_index(new_layout, layer))
        sums[layer] = AreaSum()
        processor.output(f"xor{number}", sums[layer])
        processor.queue(f"_output(xor{number}, (old{number} ^ new{number}).area(_tile.bbox))")
    processor.execute("mask list XOR")

    results = {}
    for layer in layers:
        changes = text_changes(flat_texts(old_layout, old_top, layer_index(old_layout, layer)),
                               flat_texts(new_layout, new_top, layer_index(new_layout, layer)))
        results[layer] = (sums[layer].total * old_layout.dbu ** 2, changes)
    return results


# REPORT
COLUMNS = ["layer", "name", "old shapes", "new shapes", "xor area um2", "text changes", "differs"]


def write_report(path, rows, summary):
    if path.endswith(".rst"):
        widths = [max(len(str(row[column])) for row in [COLUMNS] + rows) for column in range(len(COLUMNS))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(title.ljust(width) for title, width in zip(COLUMNS, widths)), rule]
        lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
        lines += [rule, "", summary]
    else:
        lines = ["\t".join(COLUMNS)] + ["\t".join(str(value) for value in row) for row in rows] + [summary]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top")
    parser.add_argument("--layer_map", required=True)
    parser.add_argument("--layer", action="append", default=[], metavar="NAME=LAYER/DATATYPE")
    parser.add_argument("--output", required=True)
    parser.add_argument("--tile_size", type=float, default=50.0)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--instance_limit", type=int, default=100000)
    arguments = parser.parse_args()
    start = time.time()

    names = read_layer_map(arguments.layer_map, arguments.layer)
    old = read_gds(arguments.old, arguments.top)
    new = read_gds(arguments.new, arguments.top if arguments.top else old[1].name)
    if old[1].name != new[1].name:
        fail(f"the top cells differ: {old[1].name} in {arguments.old}, {new[1].name} in {arguments.new}")
    if old[0].dbu != new[0].dbu:
        fail(f"the database units differ: {old[0].dbu} um in {arguments.old}, {new[0].dbu} um in {arguments.new}")

    # LAYERS
    old_uses = cell_uses(*old)
    new_uses = cell_uses(*new)
    old_counts = shape_counts(*old, old_uses)
    new_counts = shape_counts(*new, new_uses)
    layers = sorted(set(old_counts) | set(new_counts))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in layers if (layer, datatype) not in names]
    if unnamed:
        fail(f"the layer map {arguments.layer_map} does not name layers {' '.join(unnamed)} of the layouts")

    # COMPARE
    regions = top_changes(old, new, old_uses, new_uses, layers, arguments.instance_limit)
    if regions is not None:
        method = "where the top differs, as the cells below it are alike"
        results = {layer: xor_in_region(old, new, layer, regions[layer]) for layer in layers}
    else:
        method = "flat"
        results = flat_xor(old, new, layers, arguments.tile_size, arguments.threads)

    rows = []
    differing = []
    for layer in layers:
        xor_area, changes = results[layer]
        differs = xor_area > 0 or changes > 0
        if differs:
            differing.append(names[layer])
        rows.append([f"{layer[0]}/{layer[1]}", names[layer], old_counts.get(layer, 0), new_counts.get(layer, 0),
                     f"{xor_area:g}", changes, "yes" if differs else "no"])

    summary = (f"mask list: {', '.join(differing) if differing else 'none'} "
               f"({len(differing)} of {len(layers)} layers differ)")
    write_report(arguments.output, rows, summary)
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
    print(summary)
    print(f"mask_list: {len(layers)} layers of {old[1].name} compared {method}, in {time.time() - start:.0f} s, "
          f"{peak:.1f} GB peak, table in {arguments.output}")


if __name__ == "__main__":
    main()

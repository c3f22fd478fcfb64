import argparse
import sys

import klayout.db as db


class Unreadable(Exception):
    pass


DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS", "BEGINEXT"}


def tokens(path, sections=None):
    """The file's words without comments. With sections, only the DEF's units, die and those sections."""
    try:
        with open(path) as file:
            inside = None
            for line in file:
                if sections is not None:
                    if inside is not None and inside not in sections:
                        if line.lstrip().startswith("END"):
                            words = line.split()
                            if len(words) > 1 and words[1] == inside:
                                inside = None
                        continue
                    words = line.split()
                    if not words:
                        continue
                    if inside is None:
                        if words[0] in DEF_SECTIONS:
                            inside = words[0]
                            if inside not in sections:
                                continue
                        elif words[0] not in ("UNITS", "DIEAREA"):
                            continue
                    elif words[0] == "END" and len(words) > 1 and words[1] == inside:
                        inside = None
                    yield from words
                    continue
                yield from line.split("#", 1)[0].split()
    except OSError as error:
        raise Unreadable("%s can't be read (%s)" % (path, error.strerror))


def number(word, path):
    try:
        return float(word)
    except ValueError:
        raise Unreadable("%s: '%s' is not a number" % (path, word))


# LEF
def read_lef(path, units):
    """The macro's size, pins and obstructions, in the layout's database units."""
    words = list(tokens(path))
    macro = {"name": None, "size": None, "pins": {}, "obstructions": []}
    scale = lambda word: round(number(word, path) * units)
    position = 0

    def take(count=1):
        nonlocal position
        if position + count > len(words):
            raise Unreadable("%s ends early" % path)
        taken = words[position:position + count]
        position += count
        return taken if count > 1 else taken[0]

    def shapes(into, end):
        layer = None
        while True:
            word = take()
            if word == "END" and end is None:
                return
            if word == "END":
                if take() != end:
                    raise Unreadable("%s: END without %s" % (path, end))
                return
            if word == "LAYER":
                layer = take()
                while take() != ";":
                    pass
            elif word == "RECT":
                values = take(5)
                if values[0] == "MASK":
                    values = values[2:] + [take(), take()]
                if values[4] != ";" or layer is None:
                    raise Unreadable("%s: a RECT that can't be read near '%s'" % (path, " ".join(values)))
                x0, y0, x1, y1 = (scale(value) for value in values[:4])
                into.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            else:
                raise Unreadable("%s: shape '%s' can't be read" % (path, word))

    while position < len(words):
        word = take()
        if word == "MACRO":
            if macro["name"] is not None:
                raise Unreadable("%s holds more than one macro" % path)
            macro["name"] = take()
        elif word == "ORIGIN" and macro["name"] is not None:
            if [number(value, path) for value in take(3)[:2]] != [0, 0]:
                raise Unreadable("%s: the macro's origin is not 0 0" % path)
        elif word == "SIZE" and macro["name"] is not None:
            width, _, height = take(3)
            macro["size"] = (scale(width), scale(height))
        elif word == "PIN" and macro["name"] is not None:
            name = take()
            pin = {"use": "SIGNAL", "direction": None, "shapes": []}
            while True:
                word = take()
                if word == "END":
                    if take() != name:
                        raise Unreadable("%s: pin %s has no END" % (path, name))
                    break
                if word == "PORT":
                    shapes(pin["shapes"], None)
                elif word == "USE":
                    pin["use"] = take()
                elif word == "DIRECTION":
                    pin["direction"] = take()
            macro["pins"][name] = pin
        elif word == "OBS" and macro["name"] is not None:
            shapes(macro["obstructions"], None)
    if macro["name"] is None or macro["size"] is None:
        raise Unreadable("%s has no macro with a size" % path)
    return macro


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def point(words, path):
    if words[0] != "(" or words[-1] != ")":
        raise Unreadable("%s: '%s' is not a point" % (path, " ".join(words)))
    return words[1:-1]


def read_def(path, supply_layers):
    """Die, pins with their shapes, and the supply nets' wires on the given layers."""
    layout = {"units": None, "die": None, "pins": {}, "wires": {}}
    words = list(tokens(path, sections=("PINS", "SPECIALNETS")))
    position = 0

    def take(count=1):
        nonlocal position
        if position + count > len(words):
            raise Unreadable("%s ends early" % path)
        taken = words[position:position + count]
        position += count
        return taken if count > 1 else taken[0]

    def integer(word):
        value = number(word, path)
        if value != int(value):
            raise Unreadable("%s: '%s' is not in database units" % (path, word))
        return int(value)

    def read_pin():
        name = take().replace("\\", "")
        pin = {"net": name, "use": "SIGNAL", "direction": None, "ports": []}
        port = None
        while True:
            word = take()
            if word == ";":
                break
            if word != "+":
                raise Unreadable("%s: pin %s has '%s' where + was expected" % (path, name, word))
            keyword = take()
            if keyword == "PORT" or (keyword in ("LAYER", "PLACED", "FIXED", "COVER") and port is None):
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if keyword == "NET":
                pin["net"] = take().replace("\\", "")
            elif keyword in ("USE", "DIRECTION"):
                pin[keyword.lower()] = take()
            elif keyword == "LAYER":
                layer = take()
                while words[position] != "(":
                    take()
                x0, y0 = (integer(value) for value in point(take(4), path))
                x1, y1 = (integer(value) for value in point(take(4), path))
                port["shapes"].append((layer, (x0, y0, x1, y1)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y = (integer(value) for value in point(take(4), path))
                orientation = take()
                if orientation not in ORIENTATIONS:
                    raise Unreadable("%s: pin %s has orientation %s" % (path, name, orientation))
                port["place"] = (x, y, orientation)
            elif keyword not in ("PORT", "SPECIAL"):
                raise Unreadable("%s: pin %s has '+ %s', which this check can't read" % (path, name, keyword))
        shapes = []
        for port in pin["ports"]:
            if port["place"] is None:
                raise Unreadable("%s: pin %s has a port that is not placed" % (path, name))
            x, y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                a, b = turn(x0, y0)
                c, d = turn(x1, y1)
                shapes.append((layer, (min(a, c) + x, min(b, d) + y, max(a, c) + x, max(b, d) + y)))
        pin["shapes"] = shapes
        layout["pins"][name] = pin

    def read_special_net():
        name = take().replace("\\", "")
        layer = width = None
        last = None
        while True:
            word = take()
            if word == ";":
                return
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                if word == "SHIELD":
                    take()
                layer = take()
                width = integer(take())
                last = None
            elif word == "(" and layer is not None:
                values = []
                while True:
                    value = take()
                    if value == ")":
                        break
                    values.append(value)
                if len(values) not in (2, 3):
                    raise Unreadable("%s: net %s has a point of %d values" % (path, name, len(values)))
                x = last[0] if values[0] == "*" else integer(values[0])
                y = last[1] if values[1] == "*" else integer(values[1])
                if last is not None and layer in supply_layers:
                    if last[0] != x and last[1] != y:
                        raise Unreadable("%s: net %s has a diagonal wire on %s" % (path, name, layer))
                    half = width // 2
                    if width % 2:
                        raise Unreadable("%s: net %s has an odd width on %s" % (path, name, layer))
                    if last[1] == y:
                        box = (min(last[0], x), y - half, max(last[0], x), y + half)
                    else:
                        box = (x - half, min(last[1], y), x + half, max(last[1], y))
                    layout["wires"].setdefault(name, []).append((layer, box))
                last = (x, y)
            elif word in ("RECT", "POLYGON"):
                layer = take()
                last = None
                if word == "POLYGON" and layer in supply_layers:
                    raise Unreadable("%s: net %s has a polygon on %s, which this check can't read"
                                     % (path, name, layer))
                if word == "RECT":
                    corners = [tuple(integer(value) for value in point(take(4), path)) for corner in range(2)]
                    (x0, y0), (x1, y1) = corners
                    if layer in supply_layers:
                        layout["wires"].setdefault(name, []).append(
                            (layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                layer = None
            elif word == "+":
                keyword = words[position]
                if keyword in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                               "ESTCAP", "VOLTAGE", "PROPERTY", "FIXEDBUMP"):
                    take(2)
            # A word that follows a point names a via there, which leaves the wire's course unchanged.

    while position < len(words):
        word = take()
        if word == "UNITS":
            layout["units"] = integer(take(4)[2])
        elif word == "DIEAREA":
            corners = []
            while words[position] == "(":
                corners.append(tuple(integer(value) for value in point(take(4), path)))
            if len(corners) != 2:
                raise Unreadable("%s: the die is not a rectangle" % path)
            (x0, y0), (x1, y1) = corners
            layout["die"] = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        elif word == "PINS":
            take(2)
            while words[position] == "-":
                take()
                read_pin()
            if take(2) != ["END", "PINS"]:
                raise Unreadable("%s: the pins end early" % path)
        elif word == "SPECIALNETS":
            take(2)
            while words[position] == "-":
                take()
                read_special_net()
            if take(2) != ["END", "SPECIALNETS"]:
                raise Unreadable("%s: the special nets end early" % path)
    if layout["units"] is None or layout["die"] is None or not layout["pins"]:
        raise Unreadable("%s has no units, die or pins" % path)
    return layout


# CHECKS
def region(boxes):
    shapes = db.Region()
    for x0, y0, x1, y1 in boxes:
        shapes.insert(db.Box(x0, y0, x1, y1))
    shapes.merge()
    return shapes


def by_layer(shapes):
    layers = {}
    for layer, box in shapes:
        layers.setdefault(layer, []).append(box)
    return {layer: region(boxes) for layer, boxes in layers.items()}


def count(number, word):
    return "%d %s%s" % (number, word, "" if number == 1 else "s")


def microns(value, units):
    return ("%.4f" % (value / units)).rstrip("0").rstrip(".")


def box_text(box, units):
    return "(%s, %s) to (%s, %s) um" % tuple(microns(value, units) for value in box)


def extent(shapes, units):
    box = shapes.bbox()
    text = box_text((box.left, box.bottom, box.right, box.top), units)
    return text if shapes.count() == 1 else "%s within %s" % (count(shapes.count(), "shape"), text)


def differences(wanted, found, units):
    """Layers on which a pin of the abstract differs from the layout's"""
    text = []
    for layer in sorted(set(wanted) | set(found)):
        if layer not in found:
            text.append("nothing on %s" % layer)
        elif layer not in wanted:
            text.append("shapes on %s, where the layout has none" % layer)
        elif not (wanted[layer] ^ found[layer]).is_empty():
            text.append("on %s %s, the layout's %s"
                        % (layer, extent(found[layer], units), extent(wanted[layer], units)))
    return text


def check_level(level, lef_path, def_path, supply_layers, keepout, feed_layer, report):
    try:
        layout = read_def(def_path, supply_layers)
        abstract = read_lef(lef_path, layout["units"])
    except Unreadable as error:
        report(False, "inputs %s" % level, str(error))
        return
    except (IndexError, ValueError) as error:
        report(False, "inputs %s" % level, "%s or %s can't be read (%s)" % (lef_path, def_path, error))
        return
    units = layout["units"]
    x0, y0, x1, y1 = layout["die"]
    origin = (x0, y0)
    shift = lambda box: (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])

    # OUTLINE
    size = (x1 - x0, y1 - y0)
    report(abstract["name"] == level and abstract["size"] == size, "outline %s" % level,
           "macro %s of %s x %s um, the layout's die is %s x %s um" % (
               abstract["name"], microns(abstract["size"][0], units), microns(abstract["size"][1], units),
               microns(size[0], units), microns(size[1], units)))

    shapes = [("pin %s" % name, layer, shift(box)) for name, pin in abstract["pins"].items()
              for layer, box in pin["shapes"]]
    shapes += [("obstruction", layer, shift(box)) for layer, box in abstract["obstructions"]]

    # KEEP-OUT
    if keepout is not None:
        size = round(keepout * units)
        corner = (x1 - size, y0, x1, y0 + size)
        inside = ["%s on %s at %s" % (what, layer, box_text(box, units)) for what, layer, box in shapes
                  if box[0] < corner[2] and box[2] > corner[0] and box[1] < corner[3] and box[3] > corner[1]]
        report(not inside, "keep-out %s" % level,
               "%s in %s: %s" % (count(len(inside), "shape"), box_text(corner, units), "; ".join(inside[:5]))
               if inside else "no pin or obstruction in %s on any layer" % box_text(corner, units))

    # FEED LAYER
    on_feed = ["%s at %s" % (what, box_text(box, units)) for what, layer, box in shapes if layer == feed_layer]
    report(not on_feed, "%s %s" % (feed_layer, level),
           "%s on %s: %s" % (count(len(on_feed), "shape"), feed_layer, "; ".join(on_feed[:5]))
           if on_feed else "no obstruction or pin on %s" % feed_layer)

    # SIGNAL PINS
    signals = sorted(name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND"))
    wrong = []
    for name in signals:
        if name not in abstract["pins"]:
            wrong.append("%s is missing" % name)
            continue
        found = abstract["pins"][name]
        if found["use"] in ("POWER", "GROUND"):
            wrong.append("%s is a supply pin" % name)
            continue
        if found["direction"] != layout["pins"][name]["direction"]:
            wrong.append("%s is %s, the layout's %s" % (name, found["direction"], layout["pins"][name]["direction"]))
            continue
        difference = differences(by_layer(layout["pins"][name]["shapes"]),
                                 by_layer((layer, shift(box)) for layer, box in found["shapes"]), units)
        if difference:
            wrong.append("%s: %s" % (name, ", ".join(difference)))
    extra = sorted(name for name, pin in abstract["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND") and name not in layout["pins"])
    wrong += ["%s is not in the layout" % name for name in extra]
    report(not wrong, "signal pins %s" % level,
           "%d of %d differ from the layout: %s" % (len(wrong), len(signals), "; ".join(wrong[:5]))
           if wrong else "%d pins, each with the layout's shapes on the layout's layer" % len(signals))

    # SUPPLY PINS
    # The layout's supply pin is its terminal's shapes and its net's wires on the supply layers.
    supplies = sorted(name for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    for name in sorted(set(supplies) | {name for name, pin in abstract["pins"].items()
                                        if pin["use"] in ("POWER", "GROUND")}):
        title = "supply pin %s %s" % (level, name)
        if name not in layout["pins"]:
            report(False, title, "the layout has no such supply terminal")
            continue
        pin = layout["pins"][name]
        if name not in abstract["pins"] or abstract["pins"][name]["use"] != pin["use"]:
            report(False, title, "no pin of use %s in the abstract" % pin["use"])
            continue
        wanted = [(layer, box) for layer, box in pin["shapes"] if layer in supply_layers]
        wanted += [(layer, box) for layer, box in layout["wires"].get(pin["net"], []) if layer in supply_layers]
        stray = sorted({layer for layer, box in pin["shapes"] if layer not in supply_layers})
        if stray:
            report(False, title, "the layout's terminal has shapes on %s, not a supply layer" % ", ".join(stray))
            continue
        wanted = by_layer(wanted)
        found = by_layer((layer, shift(box)) for layer, box in abstract["pins"][name]["shapes"])
        difference = differences(wanted, found, units)
        counts = ", ".join("%s on %s" % (count(wanted[layer].count(), "shape"), layer) for layer in sorted(wanted))
        report(not difference and wanted, title,
               "; ".join(difference) if difference else
               "%s, as the layout's terminal and %s wires there" % (counts, pin["net"]) if wanted else
               "the layout has no shapes of it on %s" % ", ".join(supply_layers))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "LEF", "DEF", "SUPPLY_LAYERS"))
    parser.add_argument("--keep-out", nargs=2, action="append", default=[], metavar=("NAME", "SIZE_UM"))
    parser.add_argument("--feed-layer", required=True)
    arguments = parser.parse_args()
    keepouts = {name: float(size) for name, size in arguments.keep_out}
    failures = 0

    def report(passed, item, detail):
        nonlocal failures
        if not passed:
            failures += 1
        print("%s %s: %s" % ("pass" if passed else "FAIL", item, detail))

    for name, lef_path, def_path, layers in arguments.level:
        check_level(name, lef_path, def_path, layers.split(","), keepouts.get(name), arguments.feed_layer, report)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

import re

DECLARATION = re.compile(r"^\s*(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", re.M)


def module_text(path, top):
    text = open(path).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        raise SystemExit("%s: no module %s" % (path, top))
    end = text.find("endmodule", start.end())
    return text[start.start():end]


def read_ports(path, top):
    """Ports of a module in an RTL file with ANSI ports or in a netlist, as {name: (direction, width)}."""
    ports = {}
    for direction, high, low, name in DECLARATION.findall(module_text(path, top)):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports[name] = (direction, width)
    if not ports:
        raise SystemExit("%s: module %s has no ports" % (path, top))
    return ports


def declare(name, width, kind, value=None):
    vector = "[%d:0] " % (width - 1) if width > 1 else ""
    start = " = %s" % value if value is not None else ""
    return "  %s %s%s%s;" % (kind, vector, name, start)

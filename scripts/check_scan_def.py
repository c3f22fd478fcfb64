#!/usr/bin/env python3
import argparse
import difflib
import re
import sys

# The kit's scan flop has a QN output only, so every flop inverts the bit that it passes on.
FLOP = re.compile(r"^SDF")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB\d)")
SHOWN_DIFFERENCES = 20


class Unparsed(Exception):
    pass


# NETLIST
VERILOG_TOKEN = re.compile(r"""(?P<space>\s+)|(?P<comment>//[^\n]*)|(?P<escaped>\\\S+)
    |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<number>\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)|(?P<symbol>[()\[\]{}.,;:=])""",
                           re.VERBOSE)


def verilog_tokens(path, text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        found = VERILOG_TOKEN.match(text, position)
        if not found:
            raise Unparsed("%s:%d: unparsed text %r" % (path, line, text[position:position + 40].split("\n")[0]))
        kind = found.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, found.group(), line))
        line += found.group().count("\n")
        position = found.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, msb, lsb), msb and lsb None for one bit
        self.ranges = {}       # declared buses: name: (msb, lsb)
        self.instances = {}    # name: (cell, {pin bit: net})
        self.loads = {}        # net: [(instance, pin bit)]
        self.alias = {}
        self.port_bits = {}    # port bit: direction
        self.outputs = {}      # net: [scan_out bits]


class Netlist:
    """The modules of a structural netlist, as written by the layout tools: declarations, cell instances
    connected by name, and assign statements between nets. Anything else is an unparsed line."""

    def __init__(self, path):
        self.path = path
        self.modules = {}
        try:
            text = open(path).read()
        except OSError as error:
            raise Unparsed("%s: %s" % (path, error.strerror))
        self.tokens = verilog_tokens(path, text)
        self.index = 0
        while self.index < len(self.tokens):
            self.module()

    def peek(self):
        if self.index >= len(self.tokens):
            raise Unparsed("%s: the netlist ends inside a statement" % self.path)
        return self.tokens[self.index]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if expected is not None and value != expected:
            raise Unparsed("%s:%d: %r where %r belongs" % (self.path, line, value, expected))
        self.index += 1
        return value

    def identifier(self):
        kind, value, line = self.peek()
        if kind not in ("name", "escaped"):
            raise Unparsed("%s:%d: %r where a name belongs" % (self.path, line, value))
        self.index += 1
        return value

    def integer(self):
        kind, value, line = self.peek()
        if kind != "number" or not value.isdigit():
            raise Unparsed("%s:%d: %r where a number belongs" % (self.path, line, value))
        self.index += 1
        return int(value)

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if module.name in self.modules:
            raise Unparsed("%s: module %s twice" % (self.path, module.name))
        self.modules[module.name] = module
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise Unparsed("%s:%d: unparsed statement at %r" % (self.path, line, value))

    def declaration(self, module):
        direction = self.take()
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
        while True:
            name = self.identifier()
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if direction != "wire":
                module.ports[name] = (direction, msb, lsb)
            if self.take() == ";":
                break
            self.index -= 1
            self.take(",")

    # Bits of an expression, most significant first; None for a constant bit
    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
                self.index -= 1
                self.take(",")
        if kind == "number":
            self.take()
            width = int(value.split("'")[0]) if "'" in value else 32
            return [None] * width
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.integer()
            self.take("]")
            return [bit_name(name, index) for index in span(msb, lsb)]
        if name in module.ranges:
            return [bit_name(name, index) for index in span(*module.ranges[name])]
        return [name]

    def assign(self, module):
        self.take("assign")
        line = self.peek()[2]
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise Unparsed("%s:%d: an assign of %d bits from %d" % (self.path, line, len(left), len(right)))
        for target, source in zip(left, right):
            if target is None or source is None:
                raise Unparsed("%s:%d: an assign to or from a constant" % (self.path, line))
            module.alias[target] = source

    def instance(self, module):
        cell = self.identifier()
        line = self.peek()[2]
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise Unparsed("%s:%d: instance %s twice" % (self.path, line, name))
        module.instances[name] = (cell, pins)

    # Each pin bit's net, with assigned nets joined, once every module is read. A bus pin's bits are numbered
    # from the module's port range, which a cell pin of one bit doesn't need.
    def connect(self, top):
        module = self.modules.get(top)
        if module is None:
            raise Unparsed("%s: no module %s" % (self.path, top))

        def root(net):
            seen = set()
            while net in module.alias and net not in seen:
                seen.add(net)
                net = module.alias[net]
            return net

        connected = {}
        for name, (cell, pins) in module.instances.items():
            bits = {}
            for pin, nets in pins.items():
                if cell in self.modules:
                    names = self.pin_bits(cell, pin, len(nets), name)
                elif len(nets) == 1:
                    names = [pin]
                else:
                    # A macro's bus, which no chain crosses: its bits are told apart by position only.
                    names = ["%s{%d}" % (pin, position) for position in range(len(nets))]
                for bit, net in zip(names, nets):
                    if net is None:
                        continue
                    net = root(net)
                    bits[bit] = net
                    module.loads.setdefault(net, []).append((name, bit))
            connected[name] = (cell, bits)
        module.instances = connected
        module.root = root
        for port, (direction, msb, lsb) in module.ports.items():
            for bit in [port] if msb is None else [bit_name(port, index) for index in span(msb, lsb)]:
                module.port_bits[bit] = direction
                if direction == "output" and port == "scan_out":
                    module.outputs.setdefault(root(bit), []).append(bit)
        return module

    def pin_bits(self, cell, pin, width, instance):
        direction, msb, lsb = self.modules[cell].ports.get(pin, (None, None, None))
        if direction is None or (1 if msb is None else abs(msb - lsb) + 1) != width:
            raise Unparsed("%s: %s connects %d bits to %s, not a port of that width of %s"
                           % (self.path, instance, width, pin, cell))
        return [pin] if msb is None else [bit_name(pin, index) for index in span(msb, lsb)]


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def bit_name(name, index):
    return "%s[%d]" % (name, index)


def instance_name(name):
    return name[1:] if name.startswith("\\") else name


# SCAN DEF
def def_tokens(path):
    tokens = []
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Unparsed("%s: %s" % (path, error.strerror))
    for number, line in enumerate(lines, 1):
        for word in line.split():
            if word.startswith("#"):
                break
            tokens.append((word, number))
    return tokens


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_scan_def(path):
    """{design, chains: {scan_in pin: {name, stop, elements: [(component, in, out, bits)]}}}"""
    tokens = def_tokens(path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise Unparsed("%s: the file ends inside a statement" % path)
        word, line = tokens[index]
        if expected is not None and word != expected:
            raise Unparsed("%s:%d: %r where %r belongs" % (path, line, word, expected))
        index += 1
        return word

    def line():
        return tokens[min(index, len(tokens) - 1)][1] if tokens else 0

    scan = {"design": None, "chains": {}}
    declared = None
    while index < len(tokens):
        word = take()
        if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS"):
            take()
            take(";")
        elif word == "DESIGN":
            scan["design"] = take()
            take(";")
        elif word == "UNITS":
            take("DISTANCE")
            take("MICRONS")
            take()
            take(";")
        elif word == "SCANCHAINS":
            declared = int(take())
            take(";")
            while index < len(tokens) and tokens[index][0] == "-":
                chain = read_chain(path, take, line)
                if chain["start"] in scan["chains"]:
                    raise Unparsed("%s:%d: a second chain from %s" % (path, line(), chain["start"]))
                scan["chains"][chain["start"]] = chain
            take("END")
            take("SCANCHAINS")
            if declared != len(scan["chains"]):
                raise Unparsed("%s: SCANCHAINS gives %d chains and lists %d" % (path, declared, len(scan["chains"])))
        elif word == "END":
            take("DESIGN")
            if index != len(tokens):
                raise Unparsed("%s:%d: text after END DESIGN" % (path, line()))
        else:
            raise Unparsed("%s:%d: unparsed statement at %r" % (path, line(), word))
    if scan["design"] is None or declared is None:
        raise Unparsed("%s: no DESIGN or no SCANCHAINS section" % path)
    return scan


def read_chain(path, take, line):
    take("-")
    chain = {"name": take(), "start": None, "stop": None, "elements": None, "partition": None}
    word = take()
    while word != ";":
        if word != "+":
            raise Unparsed("%s:%d: %r where + or ; belongs in chain %s" % (path, line(), word, chain["name"]))
        section = take()
        if section in ("START", "STOP"):
            if take() != "PIN":
                raise Unparsed("%s:%d: chain %s has a %s that is not a pin" % (path, line(), chain["name"], section))
            chain[section.lower()] = take()
            word = take()
        elif section == "PARTITION":
            chain["partition"] = take()
            word = take()
        elif section == "ORDERED":
            if chain["elements"] is not None:
                raise Unparsed("%s:%d: chain %s has two ORDERED lists, whose order between them is free"
                               % (path, line(), chain["name"]))
            chain["elements"] = []
            word = take()
            while word not in ("+", ";"):
                element = {"IN": None, "OUT": None, "BITS": "1"}
                component = def_name(word)
                word = take()
                while word == "(":
                    key = take()
                    if key not in element:
                        raise Unparsed("%s:%d: unparsed %r at %s" % (path, line(), key, component))
                    element[key] = take()
                    take(")")
                    word = take()
                chain["elements"].append((component, element["IN"], element["OUT"], int(element["BITS"])))
        else:
            raise Unparsed("%s:%d: chain %s has a %s section, which this check does not take"
                           % (path, line(), chain["name"], section))
    if None in (chain["start"], chain["stop"], chain["elements"]):
        raise Unparsed("%s:%d: chain %s lacks its START, STOP or ORDERED list" % (path, line(), chain["name"]))
    return chain


# WALK
class Level:
    def __init__(self, netlist, module, block=None):
        self.netlist = netlist
        self.module = module
        self.block = block         # (cell name, Level) of the block that chains may cross
        self.block_chains = {}
        self.on_chain = set()

    # The scan element that a net leads to through buffers and inverters, and the inverters on the way
    def next_element(self, net, where):
        module = self.module
        found = []
        nets = [(net, 0)]
        seen = set()
        while nets:
            net, inverters = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in module.outputs.get(net, []):
                found.append(("port", port, None, inverters))
            for name, pin in module.loads.get(net, []):
                cell, pins = module.instances[name]
                if FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, pins.get("QN"), inverters))
                elif self.block and cell == self.block[0] and pin.startswith("scan_in["):
                    found.append(("block", name, pin, inverters))
                elif (INVERTER.match(cell) or BUFFER.match(cell)) and pin == "A":
                    if "Y" not in pins:
                        raise Unparsed("%s: %s drives nothing" % (self.netlist.path, name))
                    nets.append((pins["Y"], inverters + (1 if INVERTER.match(cell) else 0)))
        if len(found) != 1:
            names = ", ".join(entry[1] for entry in found) or "nothing"
            raise ChainBroken("%s leads to %d scan elements, not one (%s)" % (where, len(found), names))
        return found[0]

    def walk(self, port):
        """(elements, stop port, flops, inverters); each element is (name, in, out, bits)"""
        net = self.module.root(port)
        elements = []
        flops = 0
        inverters = 0
        where = port
        while True:
            kind, name, detail, passed = self.next_element(net, where)
            inverters += passed
            if kind == "port":
                return elements, name, flops, inverters
            if name in self.on_chain and kind == "flop":
                raise ChainBroken("%s is reached a second time" % instance_name(name))
            if kind == "flop":
                self.on_chain.add(name)
                if detail is None:
                    raise ChainBroken("%s has no QN net" % instance_name(name))
                elements.append((instance_name(name), "SI", "QN", 1))
                flops += 1
                net = detail
                where = "%s QN" % instance_name(name)
                continue
            if (name, detail) in self.on_chain:
                raise ChainBroken("%s %s is reached a second time" % (instance_name(name), detail))
            self.on_chain.add((name, detail))
            inner = self.block_chain(detail)
            out = inner["stop"]
            elements.append((instance_name(name), detail, out, inner["flops"]))
            flops += inner["flops"]
            inverters += inner["inverters"]
            cell, pins = self.module.instances[name]
            if out not in pins:
                raise ChainBroken("%s %s is not connected" % (instance_name(name), out))
            net = pins[out]
            where = "%s %s" % (instance_name(name), out)

    def block_chain(self, pin):
        if pin not in self.block_chains:
            raise ChainBroken("the block's own chains have no chain from %s" % pin)
        return self.block_chains[pin]

    def scan_flops(self):
        return [name for name, (cell, pins) in self.module.instances.items() if FLOP.match(cell)]


class ChainBroken(Exception):
    pass


def fail(failures, line):
    print(line)
    failures.append(line)


def judge(level, scan, label, failures):
    """Each chain of the level from its scan_in port, against its scan DEF; gives {scan_in: chain}"""
    module = level.module
    chains = {}
    if scan["design"] != module.name:
        fail(failures, "FAIL scan DEF %s: the scan DEF is of design %s" % (label, scan["design"]))
    inputs = sorted((port for port, direction in module.port_bits.items()
                     if direction == "input" and port.startswith("scan_in[")), key=port_index)
    if not inputs:
        fail(failures, "FAIL scan DEF %s: the netlist has no scan_in port" % label)
    partitions = [chain["partition"] for chain in scan["chains"].values()]
    for chain in scan["chains"].values():
        if chain["partition"] is None or partitions.count(chain["partition"]) > 1:
            fail(failures, "FAIL scan DEF %s %s: not in a partition of its own, so a tool may trade its flops with "
                 "another chain" % (label, chain["name"]))
    for port in sorted(set(scan["chains"]) - set(inputs), key=port_index):
        fail(failures, "FAIL scan DEF %s: the scan DEF has a chain from %s, which is no scan_in port" % (label, port))

    for port in inputs:
        try:
            elements, stop, flops, inverters = level.walk(port)
        except ChainBroken as error:
            fail(failures, "FAIL scan DEF %s %s: %s" % (label, port, error))
            continue
        chain = {"stop": stop, "flops": flops, "inverters": inverters, "elements": elements,
                 "inverted": (flops + inverters) % 2}
        chains[port] = chain
        listed = scan["chains"].get(port)
        if listed is None:
            fail(failures, "FAIL scan DEF %s %s: the scan DEF has no chain from it" % (label, port))
            continue
        name = listed["name"]
        before = len(failures)
        if listed["stop"] != stop:
            fail(failures, "FAIL scan DEF %s %s: ends at %s in the netlist and at %s in the scan DEF"
                            % (label, name, stop, listed["stop"]))
        differences = compare(listed["elements"], elements)
        for position, seen, written in differences[:SHOWN_DIFFERENCES]:
            fail(failures, "FAIL scan DEF %s %s element %d: %s in the netlist, %s in the scan DEF"
                            % (label, name, position, show(seen), show(written)))
        if len(differences) > SHOWN_DIFFERENCES:
            fail(failures, "FAIL scan DEF %s %s: %d more differences" % (label, name, len(differences) - SHOWN_DIFFERENCES))
        verdict = "pass" if len(failures) == before else "FAIL"
        print("%s scan DEF %s %s: %s to %s, %s" % (verdict, label, name, port, stop, describe(chain, module.name)))
    return chains


# Element by element, in order; a flop missing or added in one shows as one difference, not as a shift
# of every flop after it.
def compare(written, seen):
    differences = []
    matcher = difflib.SequenceMatcher(None, seen, written, autojunk=False)
    for operation, seen_start, seen_end, written_start, written_end in matcher.get_opcodes():
        if operation == "equal":
            continue
        for offset in range(max(seen_end - seen_start, written_end - written_start)):
            seen_element = seen[seen_start + offset] if seen_start + offset < seen_end else None
            written_element = written[written_start + offset] if written_start + offset < written_end else None
            position = (seen_start if seen_element else written_start) + offset + 1
            differences.append((position, seen_element, written_element))
    return differences


def show(element):
    if element is None:
        return "nothing"
    name, pin_in, pin_out, bits = element
    text = "%s (IN %s, OUT %s)" % (name, pin_in, pin_out)
    return text if bits == 1 and pin_in == "SI" else "%s, %d bits" % (text, bits)


def describe(chain, design):
    blocks = [element for element in chain["elements"] if (element[1], element[2]) != ("SI", "QN")]
    text = "%d flops" % chain["flops"]
    if blocks:
        own = chain["flops"] - sum(element[3] for element in blocks)
        parts = ["%s %s (%d)" % (name, pin_in, bits) for name, pin_in, pin_out, bits in blocks]
        text += ", %s and %d of %s" % (", ".join(parts), own, design)
    return "%s, %d inverters, %s" % (text, chain["inverters"], "inverted" if chain["inverted"] else "not inverted")


def port_index(port):
    return int(re.search(r"\[(\d+)\]", port).group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="scan_def", required=True)
    parser.add_argument("--block", help="the block module that the top's chains cross")
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-def")
    args = parser.parse_args()
    if bool(args.block) != bool(args.block_netlist) or bool(args.block) != bool(args.block_def):
        parser.error("--block, --block-netlist and --block-def go together")

    failures = []
    levels = []
    try:
        block = None
        if args.block:
            block_netlist = Netlist(args.block_netlist)
            block = Level(block_netlist, block_netlist.connect(args.block))
            block_chains = judge(block, read_scan_def(args.block_def), args.block, failures)
            levels.append((args.block, block, block_chains))

        netlist = Netlist(args.netlist)
        if block:
            netlist.modules.setdefault(args.block, block.module)
        top = Level(netlist, netlist.connect(args.top), (args.block, block) if block else None)
        if block:
            top.block_chains = block_chains
        top_chains = judge(top, read_scan_def(args.scan_def), args.top, failures)
        levels.append((args.top, top, top_chains))
    except Unparsed as error:
        fail(failures, "FAIL scan DEF: %s" % error)
        levels = []

    # Scan flops that no chain reaches, such as spare cells, are counted but not judged.
    summary = []
    for label, level, chains in levels:
        idle = len(set(level.scan_flops()) - level.on_chain)
        summary.append("%s %d chains of %s flops" % (label, len(chains), ", ".join(str(chain["flops"])
                                                                                for chain in chains.values())))
        if idle:
            print("note scan DEF %s: %d scan flops on no chain" % (label, idle))
    if failures:
        print("SCAN DEF FAIL: %d differences or faults" % len(failures))
        sys.exit(1)
    print("SCAN DEF PASS: %s" % "; ".join(summary))


if __name__ == "__main__":
    main()

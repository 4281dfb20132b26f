import argparse
import re
import sys
from functools import lru_cache

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")
DIRECTIONS = ("input", "output", "inout")

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
RISING_SCAN_FLOP = re.compile(r"^SDFH")


class TraceError(Exception):
    pass


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = {}

    def port_bits(self, port):
        if port in self.ranges:
            return bits(port, *self.ranges[port])
        return [port]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.connections = {}


# cell model ports, ANSI or not
def read_models(path, modules):
    text = COMMENT.sub(" ", open(path).read())
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        direction = None
        width = None
        for piece in match.group(2).split(","):
            words = re.match(r"\s*(input|output|inout)?\s*(?:wire|reg|logic)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)\s*$", piece)
            if not words:
                continue
            if words.group(1):
                direction = words.group(1)
                width = words.group(2)
            name = words.group(3)
            module.ports.append(name)
            if direction:
                module.directions[name] = direction
                if width:
                    module.ranges[name] = tuple(int(value) for value in RANGE.match(width).groups())
        for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?([^;]*);",
                                       match.group(3)):
            for name in declaration.group(3).split(","):
                name = name.strip()
                module.directions[name] = declaration.group(1)
                if declaration.group(2):
                    module.ranges[name] = tuple(int(value) for value in RANGE.match(declaration.group(2)).groups())
        modules.setdefault(module.name, module)


# layout netlist parser
class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def next(self):
        token = self.peek()
        if token is None:
            raise TraceError("netlist ends early")
        self.position += 1
        return token

    def expect(self, token):
        found = self.next()
        if found != token:
            raise TraceError(f"netlist: expected '{token}', found '{found}' at token {self.position}")

    def modules(self):
        found = []
        while self.peek() is not None:
            if self.next() == "module":
                found.append(self.module())
        return found

    def module(self):
        module = Module(self.next())
        while self.next() != ";":
            pass
        while True:
            word = self.next()
            if word == "endmodule":
                return module
            if word in DIRECTIONS or word in ("wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                if len(left) != len(right):
                    raise TraceError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.update(zip(left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, word):
        width = None
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.next()
            if word in DIRECTIONS:
                module.directions[name] = word
                module.ports.append(name)
            if width:
                module.ranges[name] = width
            if self.next() == ";":
                return

    def range(self):
        self.expect("[")
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return (msb, lsb)

    def instance(self, module, cell):
        if self.peek() == "#":
            raise TraceError(f"{module.name}: parameterized instance of {cell}")
        instance = Instance(cell, self.next())
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            instance.connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        module.instances.append(instance)

    def expression(self, module):
        token = self.next()
        if token == "{":
            found = self.expression(module)
            while self.peek() == ",":
                self.next()
                found += self.expression(module)
            self.expect("}")
            return found
        if "'" in token:
            size, value = token.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"constant {(number >> index) & 1}" for index in reversed(range(int(size)))]
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            if self.peek() == ":":
                self.next()
                lsb = int(self.next())
                self.expect("]")
                return bits(token, msb, lsb)
            self.expect("]")
            return [f"{token}[{msb}]"]
        if token in module.ranges:
            return bits(token, *module.ranges[token])
        return [token]


class Design:
    def __init__(self, netlists, models, top):
        self.cells = {}
        for path in models:
            read_models(path, self.cells)
        self.modules = {}
        for path in netlists:
            for module in Parser(open(path).read()).modules():
                self.modules[module.name] = module
        if top not in self.modules:
            raise TraceError(f"no module {top} in the netlists")
        self.top = top
        self.drivers = {name: self.find_drivers(module) for name, module in self.modules.items()}

    def interface(self, cell):
        if cell in self.modules:
            return self.modules[cell]
        if cell in self.cells:
            return self.cells[cell]
        raise TraceError(f"cell {cell} has neither a model nor a netlist")

    def pin_bits(self, instance):
        interface = self.interface(instance.cell)
        for pin, nets in instance.connections.items():
            pins = interface.port_bits(pin)
            if nets and len(pins) != len(nets):
                raise TraceError(f"{instance.name}: pin {pin} has {len(pins)} bits and {len(nets)} nets")
            for pin_bit, net in zip(pins, nets):
                yield pin, pin_bit, net

    def find_drivers(self, module):
        drivers = {}
        for port in module.ports:
            if module.directions[port] == "input":
                for port_bit in module.port_bits(port):
                    drivers.setdefault(port_bit, []).append(("port", port_bit))
        for left, right in module.assigns.items():
            drivers.setdefault(left, []).append(("assign", right))
        for instance in module.instances:
            interface = self.interface(instance.cell)
            for pin, pin_bit, net in self.pin_bits(instance):
                if pin not in interface.directions:
                    raise TraceError(f"{instance.name}: {instance.cell} has no pin {pin}")
                if interface.directions[pin] != "input":
                    drivers.setdefault(net, []).append((instance, pin_bit))
        return drivers

    def connection(self, instance, pin_bit):
        for _, found, net in self.pin_bits(instance):
            if found == pin_bit:
                return net
        raise TraceError(f"{instance.name}: pin {pin_bit} is not connected")

    def driver(self, module, net):
        drivers = self.drivers[module].get(net, [])
        if not drivers:
            raise TraceError(f"{module}: net {net} has no driver")
        if len(drivers) > 1:
            raise TraceError(f"{module}: net {net} has {len(drivers)} drivers")
        return drivers[0]

    # output bit back to its input port through buffers, inverters and flops entered at SI
    @lru_cache(maxsize=None)
    def trace(self, module, port_bit):
        flops = []
        inversions = 0
        net = port_bit
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"{module}: chain to {port_bit} loops at net {net}")
            seen.add(net)
            kind, where = self.driver(module, net)
            if kind == "port":
                return tuple(reversed(flops)), inversions, where
            if kind == "assign":
                net = where
                if net.startswith("constant"):
                    raise TraceError(f"{module}: chain to {port_bit} starts at a {net} after {len(flops)} flops")
                continue
            instance, pin_bit = kind, where
            if instance.cell in self.modules:
                inner, inner_inversions, inner_start = self.trace(instance.cell, pin_bit)
                flops.extend(f"{instance.name}/{flop}" for flop in reversed(inner))
                inversions += inner_inversions
                net = self.connection(instance, inner_start)
            elif BUFFER.match(instance.cell):
                net = self.connection(instance, "A")
            elif INVERTER.match(instance.cell):
                inversions += 1
                net = self.connection(instance, "A")
            elif SCAN_FLOP.match(instance.cell) and pin_bit == "QN":
                if not RISING_SCAN_FLOP.match(instance.cell):
                    raise TraceError(f"{module}: {instance.cell} {instance.name} on the chain to {port_bit} is not a rising-edge flop")
                flops.append(instance.name)
                inversions += 1
                net = self.connection(instance, "SI")
            else:
                raise TraceError(f"{module}: chain to {port_bit} passes {instance.cell} {instance.name} "
                                 f"(pin {pin_bit}) after {len(flops)} flops")
            if net.startswith("constant"):
                raise TraceError(f"{module}: chain to {port_bit} starts at a {net} after {len(flops)} flops")

    # from a net back to an input port through buffers and pairs of inverters
    def buffered_from(self, module, net):
        inversions = 0
        while True:
            kind, where = self.driver(module, net)
            if kind == "port":
                return where if inversions % 2 == 0 else f"{where} inverted"
            if kind == "assign":
                net = where
            elif BUFFER.match(kind.cell):
                net = self.connection(kind, "A")
            elif INVERTER.match(kind.cell):
                inversions += 1
                net = self.connection(kind, "A")
            else:
                return f"{kind.cell} {kind.name}"

    def flops(self, module, kind):
        found = []
        for instance in self.modules[module].instances:
            if instance.cell in self.modules:
                found.extend(f"{instance.name}/{flop}" for flop in self.flops(instance.cell, kind))
            elif kind.match(instance.cell):
                found.append(instance.name)
        return found

    # every scan flop and every block's scan_en pin must hang on the scan_en port
    def enable_errors(self):
        errors = []
        for name, module in self.modules.items():
            for instance in module.instances:
                if SCAN_FLOP.match(instance.cell):
                    pin_bit = "SE"
                elif instance.cell in self.modules:
                    pin_bit = "scan_en"
                else:
                    continue
                try:
                    source = self.buffered_from(name, self.connection(instance, pin_bit))
                except TraceError as error:
                    source = str(error)
                if source != "scan_en":
                    errors.append(f"{name}: {pin_bit} of {instance.name} comes from {source}, not scan_en")
        return errors


def port_index(port_bit):
    return int(port_bit.rsplit("[", 1)[1].rstrip("]")) if port_bit.endswith("]") else 0


def read_stitch_report(path):
    fields = {}
    for line in open(path):
        words = line.split()
        if words:
            fields[words[0]] = words[1:]
    if "chains" not in fields or "lengths" not in fields:
        raise TraceError(f"{path}: no chains or lengths line")
    return int(fields["chains"][0]), [int(value) for value in fields["lengths"]]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist from scan_out back to scan_in.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist of the top or of a block")
    parser.add_argument("--models", action="append", default=[], help="cell or macro models, for pin directions")
    parser.add_argument("--stitch", action="append", default=[], metavar="MODULE=REPORT",
                        help="the flow's stitch report of a module's own chains")
    parser.add_argument("--expected", required=True, help="chain, length and polarity for the testbench")
    parser.add_argument("--chains", required=True, help="flops of every chain, from scan_in to scan_out")
    arguments = parser.parse_args()

    design = Design(arguments.netlist, arguments.models, arguments.top)
    top = design.modules[design.top]
    errors = []

    # chains of the whole design
    outputs = sorted(top.port_bits("scan_out"), key=port_index)
    results = {}
    for chain, port_bit in enumerate(outputs):
        try:
            flops, inversions, start = design.trace(design.top, port_bit)
            if start != f"scan_in[{chain}]":
                raise TraceError(f"chain {chain} starts at {start}, not scan_in[{chain}]")
            results[chain] = (flops, inversions % 2)
        except TraceError as error:
            errors.append(f"chain {chain}: {error}")

    # every scan flop on exactly one chain
    every_flop = design.flops(design.top, SCAN_FLOP)
    on_chains = {}
    for chain, (flops, _) in results.items():
        for flop in flops:
            on_chains.setdefault(flop, []).append(chain)
    for flop, chains in on_chains.items():
        if len(chains) > 1:
            errors.append(f"{flop} is on chains {chains}")
    if len(results) == len(outputs):
        missing = [flop for flop in every_flop if flop not in on_chains]
        if missing:
            errors.append(f"{len(missing)} of {len(every_flop)} scan flops are on no chain, {missing[0]} first")

    # each module's own chains against the flow's stitch report
    for pair in arguments.stitch:
        module, path = pair.split("=", 1)
        if module not in design.modules:
            errors.append(f"stitch report of {module}, which no netlist holds")
            continue
        count, lengths = read_stitch_report(path)
        own = []
        for port_bit in sorted(design.modules[module].port_bits("scan_out"), key=port_index):
            try:
                flops, _, _ = design.trace(module, port_bit)
                own.append(sum(1 for flop in flops if "/" not in flop))
            except TraceError:
                own.append(None)
        print(f"trace: {module} own chains {' '.join(str(length) for length in own)}, "
              f"stitch report {' '.join(str(length) for length in lengths)}")
        if own[:count] != lengths or any(length != 0 for length in own[count:]):
            errors.append(f"{module}: own chain lengths {own} differ from the stitch report ({count} chains of {lengths})")

    enable_errors = design.enable_errors()
    errors += enable_errors[:10]
    if len(enable_errors) > 10:
        errors.append(f"{len(enable_errors) - 10} more scan enables not driven by scan_en")

    with open(arguments.expected, "w") as expected, open(arguments.chains, "w") as listing:
        for chain in range(len(outputs)):
            if chain in results:
                flops, inverting = results[chain]
                expected.write(f"{chain} {len(flops)} {inverting}\n")
                listing.write(f"chain {chain} {len(flops)} {' '.join(flops)}\n")
            else:
                expected.write(f"{chain} -1 -1\n")

    for chain, (flops, inverting) in sorted(results.items()):
        print(f"trace: chain {chain} length {len(flops)} {'inverting' if inverting else 'non-inverting'}")
    print(f"trace: {len(outputs)} chains, {len(results)} traced, {sum(len(flops) for flops, _ in results.values())} "
          f"flops on them, {len(every_flop)} scan flops in {design.top}")
    plain = design.flops(design.top, PLAIN_FLOP)
    print(f"trace: {len(plain)} flops and latches without scan{': ' if plain else ''}{', '.join(plain)}")
    for error in errors:
        print(f"trace: error: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TraceError, OSError, ValueError) as error:
        print(f"trace: error: {error}")
        sys.exit(1)

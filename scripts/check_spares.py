#!/usr/bin/env python3
"""Hold the spare cell groups of a placed or final DEF to the rules of the specification.

After a metal-only change, the spare cells that its change list names are held to the list instead, and every
other spare cell keeps its wiring and, in the final database, its dont_touch.
"""
import argparse
import fnmatch
import math
import os
import re
import sys
import traceback
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ESCAPE = re.compile(r"\\(.)")
NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
NETLIST_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP_PREFIX = "SDFH"
SETTINGS = ("SPARE_RADIUS", "SPARE_GATES", "SPARE_FLOP", "SPARE_TIE_HIGH", "SPARE_TIE_LOW")
OPTIONAL_SETTINGS = ("SPARE_CFG_REGIONS", "SPARE_CFG_SYNC", "SPARE_BESIDE_REGIONS")
FEW = 5


class Failure(Exception):
    pass


def unescape(name):
    return ESCAPE.sub(r"\1", name)


def kind_of(master):
    return re.split(r"[x_]", master)[0].lower()


def read_settings(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Failure("cannot read the config %s: %s" % (path, error.strerror))
    settings = {}
    pending = ""
    with handle:
        for line in handle:
            line = pending + line.rstrip("\n")
            if line.endswith("\\"):
                pending = line[:-1] + " "
                continue
            pending = ""
            match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match and match.group(1) in SETTINGS + OPTIONAL_SETTINGS:
                settings[match.group(1)] = " ".join(match.group(2).split())
    for name in SETTINGS:
        if not settings.get(name):
            raise Failure("%s is not set in %s" % (name, path))
    for name, value in settings.items():
        if "$(" in value or "${" in value:
            raise Failure("%s in %s refers to a make variable: %s" % (name, path, value))
    if not settings["SPARE_FLOP"].startswith(FLOP_PREFIX):
        raise Failure("SPARE_FLOP %s is not an %s flop" % (settings["SPARE_FLOP"], FLOP_PREFIX))
    return settings


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Failure("cannot read LEF %s: %s" % (path, error.strerror))
        macro = None
        pin = None
        obstruction = False
        with handle:
            for line in handle:
                fields = line.replace(";", " ").split()
                if not fields:
                    continue
                word = fields[0]
                if word == "MACRO":
                    macro = macros[fields[1]] = Macro(fields[1])
                    pin = None
                elif macro is None:
                    continue
                elif word == "PIN" and not obstruction:
                    pin = fields[1]
                    macro.pins[pin] = [None, "SIGNAL"]
                elif word == "OBS":
                    obstruction = True
                elif word == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro.name:
                        macro = None
                        obstruction = False
                elif word == "END" and obstruction and pin is None:
                    obstruction = False
                elif pin is not None and word == "DIRECTION":
                    macro.pins[pin][0] = fields[1]
                elif pin is not None and word == "USE":
                    macro.pins[pin][1] = fields[1]
                elif pin is None and not obstruction and word == "CLASS" and macro.kind is None:
                    macro.kind = " ".join(fields[1:])
                elif pin is None and not obstruction and word == "SIZE":
                    macro.width = float(fields[1])
                    macro.height = float(fields[3])
    if not macros:
        raise Failure("no macros read from the LEFs")
    for macro in macros.values():
        if macro.kind is None or macro.width is None:
            raise Failure("LEF macro %s has no CLASS or SIZE" % macro.name)
    return macros


def read_netlist(path, design):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure("cannot read the netlist %s: %s" % (path, error.strerror))
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for body in text.split("endmodule"):
        header = re.search(r"\bmodule\s+(\\\S+|\w+)", body)
        if header is None or unescape(header.group(1).lstrip("\\")) != design:
            continue
        names = {unescape(match.group(2).lstrip("\\")) for match in NETLIST_INSTANCE.finditer(body[header.end():])
                 if match.group(1) not in NETLIST_KEYWORDS}
        if not names:
            raise Failure("no instances read from module %s in %s" % (design, path))
        return names
    raise Failure("no module %s in %s" % (design, path))


def read_lengths(path):
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("lengths "):
                    return [int(value) for value in line.split()[1:]]
    except OSError as error:
        raise Failure("cannot read the stitch report %s: %s" % (path, error.strerror))
    raise Failure("no lengths line in %s" % path)


class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.regions = {}
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}


# one pass, which reads the connections of each net and skips its routing
def read_def(path):
    design = Design()
    declared = {}
    unparsed = []
    section = None
    statement = ""
    net = None
    in_connections = False
    try:
        handle = open(path)
    except OSError as error:
        raise Failure("cannot read the DEF %s: %s" % (path, error.strerror))
    with handle:
        for line in handle:
            if section is None:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "DESIGN":
                    design.name = fields[1]
                elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design.dbu = int(fields[3])
                elif fields[0] in ("REGIONS", "COMPONENTS", "PINS", "NETS") and len(fields) > 1:
                    section = fields[0]
                    declared[section] = int(fields[1])
                elif fields[0] in ("SPECIALNETS", "GROUPS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES"):
                    section = "skip " + fields[0]
                continue

            if line.startswith("END ") and line.split()[1] == section.split()[-1]:
                section = None
                statement = ""
                continue

            if section == "NETS":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    in_connections = True
                    design.nets[net] = []
                    stripped = stripped[2 + len(net):]
                if in_connections and net is not None:
                    head, plus, _ = stripped.partition("+")
                    for instance, pin in CONNECTION.findall(head):
                        connection = (instance if instance == "PIN" else unescape(instance), unescape(pin))
                        design.nets[net].append(connection)
                        design.pin_net[connection] = net
                    if plus or stripped.endswith(";"):
                        in_connections = False
                if stripped.endswith(";"):
                    net = None
                continue

            if section.startswith("skip"):
                continue
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            fields = text.split()
            if len(fields) < 3 or fields[0] != "-":
                unparsed.append(text[:80])
            elif section == "REGIONS":
                points = [(int(x), int(y)) for x, y in POINT.findall(text)]
                if not points or len(points) % 2:
                    unparsed.append(text[:80])
                    continue
                design.regions[fields[1]] = [points[index] + points[index + 1] for index in range(0, len(points), 2)]
            elif section == "COMPONENTS":
                placement = PLACEMENT.search(text)
                location = (int(placement.group(2)), int(placement.group(3)), placement.group(4)) if placement else None
                design.components[unescape(fields[1])] = (fields[2], location)
            elif section == "PINS":
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                net_name = re.search(r"\+\s+NET\s+(\S+)", text)
                design.ports[unescape(fields[1])] = (net_name.group(1) if net_name else None,
                                                     direction.group(1) if direction else "INPUT")

    if section is not None:
        raise Failure("%s ends inside the %s section" % (path, section.split()[-1]))
    if design.dbu is None or design.name is None:
        raise Failure("%s has no DESIGN or UNITS line" % path)
    if unparsed:
        raise Failure("%d statements of %s do not parse, e.g. %s" % (len(unparsed), path, unparsed[0]))
    found = {"REGIONS": design.regions, "COMPONENTS": design.components, "PINS": design.ports, "NETS": design.nets}
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in declared:
            raise Failure("no %s section in %s" % (name, path))
    for name, count in declared.items():
        if len(found[name]) != count:
            raise Failure("%s declares %d %s, %d read" % (path, count, name, len(found[name])))
    return design


class Level:
    def __init__(self, design, macros, radius):
        self.design = design
        self.macros = macros
        self.radius = radius
        self.failed = []
        for name, (master, location) in design.components.items():
            if master not in macros:
                raise Failure("no LEF macro %s (instance %s)" % (master, name))

        # drivers and loads of every net, from pin directions
        self.drivers = {}
        self.loads = {}
        for net, connections in design.nets.items():
            drivers = []
            loads = []
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in design.ports:
                        raise Failure("net %s connects to a port %s that PINS does not hold" % (net, pin))
                    (drivers if design.ports[pin][1] == "INPUT" else loads).append((instance, pin))
                    continue
                if instance not in design.components:
                    raise Failure("net %s connects to an instance %s that COMPONENTS does not hold" % (net, instance))
                macro = macros[design.components[instance][0]]
                if pin not in macro.pins:
                    raise Failure("net %s connects to %s/%s, which %s does not have" % (net, instance, pin, macro.name))
                (drivers if macro.pins[pin][0] in ("OUTPUT", "INOUT") else loads).append((instance, pin))
            self.drivers[net] = drivers
            self.loads[net] = loads

    def report(self, item, ok, detail, problems=(), few=FEW):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", item, detail))
        for problem in list(problems)[:few]:
            print("     %s" % problem)
        if len(problems) > few:
            print("     and %d more" % (len(problems) - few))
        if not ok:
            self.failed.append(item)

    def master(self, instance):
        return self.design.components[instance][0]

    def microns(self, value):
        return value / self.design.dbu

    def centre(self, instance):
        master, (x, y, orient) = self.design.components[instance]
        width, height = self.macros[master].width, self.macros[master].height
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (self.microns(x) + width / 2, self.microns(y) + height / 2)

    def region_at(self, point):
        x, y = point
        for name, boxes in self.design.regions.items():
            for x0, y0, x1, y1 in boxes:
                if self.microns(x0) <= x < self.microns(x1) and self.microns(y0) <= y < self.microns(y1):
                    return name
        return None

    def output_net(self, instance):
        outputs = self.macros[self.master(instance)].signal_pins("OUTPUT")
        return self.design.pin_net.get((instance, outputs[0])) if len(outputs) == 1 else None

    def describe(self, connection):
        instance, pin = connection
        if instance == "PIN":
            return "port %s" % pin
        return "%s/%s (%s)" % (instance, pin, self.master(instance))

    # the port behind a net, back through buffers and, where allowed, inverters
    def trace_back(self, net, inverters):
        inversions = 0
        start = net
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, "net %s has %d drivers" % (net, len(drivers)), inversions
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin, None, inversions
            master = self.master(instance)
            if inverters and INVERTER.match(master):
                inversions += 1
            elif not BUFFER.match(master):
                return None, "net %s is driven by %s" % (net, self.describe(drivers[0])), inversions
            inputs = self.macros[master].signal_pins("INPUT")
            net = self.design.pin_net.get((instance, inputs[0])) if len(inputs) == 1 else None
        return None, "no port found back from net %s" % start, inversions

    # loads of a net forward through buffers and inverters, with the inversions on the way
    def loads_forward(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                master = self.master(instance) if instance != "PIN" else ""
                if BUFFER.match(master) or INVERTER.match(master):
                    for output in self.macros[master].signal_pins("OUTPUT"):
                        if (instance, output) in self.design.pin_net:
                            pending.append((self.design.pin_net[(instance, output)],
                                            inversions + bool(INVERTER.match(master))))
                else:
                    found.append((instance, pin, inversions))
        return found


# Manhattan distance from each point to the nearest spare. Buckets are one radius wide, so every spare within
# the radius of a point lies in the nine buckets around it.
def nearest(spares, points, radius):
    buckets = defaultdict(list)
    for x, y in spares:
        buckets[(math.floor(x / radius), math.floor(y / radius))].append((x, y))
    distances = []
    for x, y in points:
        column, row = math.floor(x / radius), math.floor(y / radius)
        best = math.inf
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for spare_x, spare_y in buckets.get((column + dx, row + dy), ()):
                    best = min(best, abs(spare_x - x) + abs(spare_y - y))
        if best > radius:
            best = min((abs(spare_x - x) + abs(spare_y - y) for spare_x, spare_y in spares), default=math.inf)
        distances.append(best)
    return distances


class Spares:
    def __init__(self, level, settings):
        self.tie_low = kind_of(settings["SPARE_TIE_LOW"])
        self.tie_high = kind_of(settings["SPARE_TIE_HIGH"])
        self.flop = kind_of(FLOP_PREFIX)
        gates = settings["SPARE_GATES"].split()
        self.gates = [kind_of(master) for master in gates]
        self.kinds = [self.tie_low] + self.gates + [self.tie_high, self.flop]
        self.wanted = dict(zip(self.kinds, [settings["SPARE_TIE_LOW"]] + gates + [settings["SPARE_TIE_HIGH"], FLOP_PREFIX + "*"]))
        if len(set(self.kinds)) != len(self.kinds):
            raise Failure("two masters of one kind in the group: %s" % " ".join(self.wanted.values()))
        self.cells = defaultdict(list)
        for name in level.design.components:
            match = SPARE_NAME.match(name)
            if match:
                self.cells[int(match.group(1))].append(name)
        self.members = {}
        self.region = {}
        self.clock = {}
        self.clock_problem = {}

    def kind(self, master):
        if master.startswith(FLOP_PREFIX):
            return self.flop
        return next((kind for kind, wanted in self.wanted.items() if master == wanted), None)

    def flops(self):
        return {group: members[self.flop] for group, members in self.members.items() if self.flop in members}


def check_groups(level, spares, beside):
    problems = []
    for group in sorted(spares.cells):
        found = defaultdict(list)
        for name in spares.cells[group]:
            kind = spares.kind(level.master(name))
            if kind is None:
                problems.append("spare_%d: %s is a %s, which the group does not hold" % (group, name, level.master(name)))
            else:
                found[kind].append(name)
        for kind in spares.kinds:
            if len(found[kind]) != 1:
                problems.append("spare_%d: %d cells of %s" % (group, len(found[kind]), spares.wanted[kind]))
        spares.members[group] = {kind: names[0] for kind, names in found.items() if names}
        if level.design.regions:
            places = {level.region_at(level.centre(name)) for name in spares.cells[group]}
            if len(places) != 1 or None in places:
                problems.append("spare_%d stands in %s" % (group, ", ".join(sorted(place or "no region" for place in places))))
            spares.region[group] = sorted(place or "none" for place in places)[0]
        else:
            spares.region[group] = "core"

    # clock of each spare flop, for the table and the wiring
    for group, flop in spares.flops().items():
        net = level.design.pin_net.get((flop, "CLK"))
        port, problem, inversions = level.trace_back(net, inverters=True) if net else (None, "CLK is open", 0)
        if port is not None and inversions % 2:
            port, problem = None, "%d inverters back to port %s" % (inversions, port)
        spares.clock[group] = port
        if problem:
            spares.clock_problem[group] = problem

    areas = sorted(set(spares.region.values()) | set(level.design.regions))
    columns = ["groups"] + spares.kinds + ["core_clk", "cfg_clk"]
    print("%-16s" % "region" + "".join("%*s" % (len(column) + 1, column) for column in columns))
    for area in areas + ["total"]:
        groups = [group for group in spares.cells if area in (spares.region[group], "total")]
        counts = Counter(kind for group in groups for kind in spares.members[group])
        counts["groups"] = len(groups)
        counts.update(spares.clock[group] for group in groups if group in spares.clock)
        print("%-16s" % area + "".join("%*d" % (len(column) + 1, counts[column]) for column in columns))
    # a region named in SPARE_BESIDE_REGIONS has its group just outside, within the radius of all of it
    for name, boxes in sorted(level.design.regions.items()):
        if name in spares.region.values():
            continue
        if name not in beside:
            problems.append("region %s has no spare group" % name)
            continue
        corners = [(level.microns(x), level.microns(y)) for x0, y0, x1, y1 in boxes for x in (x0, x1) for y in (y0, y1)]
        centres = [level.centre(members[spares.flop]) for members in spares.members.values() if spares.flop in members]
        reach = max(min(abs(x - cx) + abs(y - cy) for cx, cy in centres) for x, y in corners) if centres else None
        if reach is None or reach > level.radius:
            problems.append("region %s has no spare group within the radius of its corners" % name)
        else:
            print("region %s: its group stands beside it, a spare flop %.1f um from its farthest corner" % (name, reach))
    level.report("count", not problems, "%d groups of %d cells in %s" % (len(spares.cells), len(spares.kinds), " ".join(areas)),
                 problems)


def check_coverage(level, spares, synthesized):
    logic = []
    macros = 0
    found = 0
    for name, (master, location) in level.design.components.items():
        if name not in synthesized:
            continue
        found += 1
        kind = level.macros[master].kind
        if kind.startswith("BLOCK"):
            macros += 1
        if not kind.startswith("CORE") or kind in ("CORE WELLTAP", "CORE SPACER") or location is None:
            continue
        point = level.centre(name)
        if level.design.regions and level.region_at(point) is None:
            continue
        logic.append((name, point))
    print("check_spares: %d of %d synthesized instances in the DEF, %d macros, %d logic cells %s" % (
        found, len(synthesized), macros, len(logic), "inside regions" if level.design.regions else "in the core"))
    if not logic:
        level.report("coverage", False, "no synthesized logic cell to check")
        return logic

    problems = []
    worst = []
    misses = []
    for kind in spares.kinds:
        points = [level.centre(members[kind]) for members in spares.members.values() if kind in members]
        distances = nearest(points, [point for name, point in logic], level.radius)
        beyond = sorted(((distance, name, point) for distance, (name, point) in zip(distances, logic) if distance > level.radius),
                        reverse=True)
        worst.append("%s %.1f/%d" % (kind, max(distances), len(beyond)))
        if beyond:
            problems.append("%s: %d cells beyond %.1f um, worst %.1f um" % (kind, len(beyond), level.radius, beyond[0][0]))
            misses += ["%s at %.2f %.2f is %.1f um from the nearest %s" % (name, x, y, distance, spares.wanted[kind])
                       for distance, name, (x, y) in beyond[:2]]
    print("worst distance in um / cells out of reach: %s" % ", ".join(worst))
    level.report("coverage", not problems, "%d logic cells against %d groups" % (len(logic), len(spares.cells)),
                 problems + misses[:FEW], few=len(spares.kinds) + FEW)
    return logic


# cfg_clk flops beside the cfg_clk synchronizer and in the cfg_clk regions, giving the groups near the synchronizer
def check_cfg_clock(level, spares, settings):
    cfg_regions = settings.get("SPARE_CFG_REGIONS", "").split()
    pattern = settings.get("SPARE_CFG_SYNC", "")
    flops = spares.flops()
    on_cfg = {group: level.centre(flop) for group, flop in flops.items() if spares.clock[group] == "cfg_clk"}
    if not cfg_regions and not pattern:
        level.report("cfg_clk", True, "none asked for, so every spare flop must be on core_clk")
        return set()

    problems = []
    near_sync = set()
    for name in cfg_regions:
        if name not in level.design.regions:
            problems.append("SPARE_CFG_REGIONS names %s, which the DEF does not hold" % name)
    if pattern:
        registers = [name for name in level.design.components
                     if fnmatch.fnmatchcase(name, pattern) and (name, "CLK") in level.design.pin_net]
        if not registers:
            problems.append("no register matches %s" % pattern)
        points = [level.centre(name) for name in registers]
        if registers and not on_cfg:
            problems.append("no cfg_clk spare flop for the %d registers matching %s" % (len(registers), pattern))
        for name, distance in zip(registers, nearest(list(on_cfg.values()), points, level.radius) if on_cfg else []):
            if distance > level.radius:
                problems.append("%s is %.1f um from the nearest cfg_clk spare flop" % (name, distance))
        for group, flop in flops.items():
            if points and min(nearest(points, [level.centre(flop)], level.radius)) <= level.radius:
                near_sync.add(group)
    for group in flops:
        if spares.region[group] in cfg_regions and spares.clock[group] != "cfg_clk":
            problems.append("spare_%d in %s is clocked from %s" % (group, spares.region[group], spares.clock[group]))
    level.report("cfg_clk", not problems, "%d spare flops on cfg_clk, synchronizer %s, regions %s" % (
        len(on_cfg), pattern or "none", " ".join(cfg_regions) or "none"), problems)
    return near_sync


def check_gate_wiring(level, spares, changes=None):
    changes = changes or {}
    problems = []
    gates = 0
    for group, members in sorted(spares.members.items()):
        ties = [(members[kind], pin) for kind in (spares.tie_low, spares.tie_high) if kind in members
                for pin in level.macros[level.master(members[kind])].signal_pins("OUTPUT")]
        for kind in spares.gates:
            if kind not in members:
                continue
            gates += 1
            instance = members[kind]
            macro = level.macros[level.master(instance)]
            listed = changes.get(instance, {})
            unlisted = ", which the change list does not name" if changes and not listed else ""
            for pin in macro.signal_pins("INPUT"):
                if pin in listed:
                    continue
                net = level.design.pin_net.get((instance, pin))
                drivers = level.drivers.get(net, [])
                if net is None or len(drivers) != 1 or drivers[0] not in ties:
                    problems.append("%s/%s is on %s, driven by %s%s" % (
                        instance, pin, net or "no net", ", ".join(map(level.describe, drivers)) or "nothing", unlisted))
            for pin in macro.signal_pins("OUTPUT"):
                if pin in listed:
                    continue
                net = level.design.pin_net.get((instance, pin))
                if net is not None and len(level.design.nets[net]) > 1:
                    others = [level.describe(connection) for connection in level.design.nets[net] if connection != (instance, pin)]
                    problems.append("%s/%s drives %s: %s%s" % (instance, pin, net, ", ".join(others[:3]), unlisted))

        # a tie net reaches the group's own gate inputs and flop D only
        inputs = {members[kind] for kind in spares.gates if kind in members}
        for tie in ties:
            net = level.design.pin_net.get(tie)
            if net is None:
                continue
            if len(level.drivers[net]) != 1:
                problems.append("tie net %s of spare_%d has %d drivers" % (net, group, len(level.drivers[net])))
            for connection in level.loads[net]:
                instance, pin = connection
                if instance not in inputs and connection != (members.get(spares.flop), "D") and pin not in changes.get(instance, {}):
                    problems.append("tie net %s of spare_%d reaches %s" % (net, group, level.describe(connection)))
        if spares.tie_low in members and level.output_net(members[spares.tie_low]) is None:
            problems.append("the tie-low cell of spare_%d drives no net" % group)
    ties = sum(kind in members for members in spares.members.values() for kind in (spares.tie_low, spares.tie_high))
    level.report("gate wiring", not problems, "%d gates, %d tie cells" % (gates, ties), problems)


def check_flop_wiring(level, spares, near_sync, cfg_regions, changes=None):
    changes = changes or {}
    problems = []
    flops = spares.flops()
    for group, flop in sorted(flops.items()):
        members = spares.members[group]
        listed = changes.get(flop, {})
        unlisted = ", which the change list does not name" if changes and not listed else ""
        tie_low_net = level.output_net(members[spares.tie_low]) if spares.tie_low in members else None
        data_net = level.design.pin_net.get((flop, "D"))
        if "D" not in listed and (data_net is None or data_net != tie_low_net):
            problems.append("%s/D is on %s, not on its tie-low net %s%s" % (flop, data_net, tie_low_net, unlisted))

        enable_net = level.design.pin_net.get((flop, "SE"))
        port, problem, inversions = level.trace_back(enable_net, inverters=True) if enable_net else (None, "SE is open", 0)
        if port is not None and inversions % 2:
            port, problem = None, "%d inverters back to port %s" % (inversions, port)
        if "SE" not in listed and port != "scan_en":
            problems.append("%s/SE: %s" % (flop, problem or "traces back to port %s" % port))

        # loads that the change list adds to the chain's net are its own
        output_net = level.design.pin_net.get((flop, "QN"))
        for instance, pin, inversions in level.loads_forward(output_net) if output_net else []:
            if pin != "SI" and not (instance == "PIN" and pin.startswith("scan_out[")) and pin not in changes.get(instance, {}):
                problems.append("%s/QN reaches %s beside its chain%s" % (flop, level.describe((instance, pin)), unlisted))

        clock = spares.clock[group]
        if "CLK" in listed:
            continue
        if group in spares.clock_problem:
            problems.append("%s/CLK: %s" % (flop, spares.clock_problem[group]))
        elif clock == "cfg_clk" and spares.region[group] not in cfg_regions and group not in near_sync:
            problems.append("%s is on cfg_clk in %s, away from the cfg_clk synchronizer" % (flop, spares.region[group]))
        elif clock not in ("core_clk", "cfg_clk"):
            problems.append("%s/CLK traces back to port %s" % (flop, clock))
    clocks = Counter(spares.clock.values())
    level.report("flop wiring", not problems, "%d spare flops, %d on core_clk, %d on cfg_clk" % (
        len(flops), clocks["core_clk"], clocks["cfg_clk"]), problems)


# chains from scan_in through SI and QN to scan_out. Links are followed through buffers and inverters, because
# timing repair puts inverter pairs on some of them.
def check_chains(level, spares, lengths, used=()):
    problems = []
    position = {}
    traced = []
    inverting = 0
    for chain in range(len(lengths)):
        port = level.design.ports.get("scan_in[%d]" % chain)
        net = port[0] if port else None
        length = 0
        while True:
            if net is None:
                problems.append("chain %d: open after %d flops" % (chain, length))
                break
            loads = level.loads_forward(net)
            inputs = [(instance, inversions) for instance, pin, inversions in loads if pin == "SI"]
            outputs = [(pin, inversions) for instance, pin, inversions in loads
                       if instance == "PIN" and pin.startswith("scan_out[")]
            if len(inputs) == 1 and not outputs and inputs[0][0] not in position:
                flop, inversions = inputs[0]
                length += 1
                position[flop] = (chain, length)
                inverting += inversions % 2
                net = level.design.pin_net.get((flop, "QN"))
            elif not inputs and [pin for pin, inversions in outputs] == ["scan_out[%d]" % chain]:
                inverting += outputs[0][1] % 2
                break
            else:
                problems.append("chain %d: after %d flops net %s reaches SI of %s and ports %s" % (
                    chain, length, net, " ".join(instance for instance, inversions in inputs[:3]) or "none",
                    " ".join(pin for pin, inversions in outputs) or "none"))
                break
        traced.append(length)
    if traced != lengths:
        problems.append("chain lengths %s, the stitch report gives %s" % (" ".join(map(str, traced)), " ".join(map(str, lengths))))
    flops = spares.flops()
    problems += ["%s is on no chain" % flop for flop in sorted(flops.values(), key=lambda flop: flop not in used)
                 if flop not in position]
    level.report("chains", not problems, "lengths %s, %d links through an odd number of inverters, %d of %d spare flops on chains" % (
        " ".join(map(str, traced)), inverting, sum(flop in position for flop in flops.values()), len(flops)), problems)
    return position, traced


# the change list of a metal-only change: instance, pin and net on each row, '#' comments
def read_changes(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Failure("cannot read the change list %s: %s" % (path, error.strerror))
    changes = defaultdict(dict)
    rows = 0
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or not all(field.strip() for field in fields):
                raise Failure("%s line %d is not instance<TAB>pin<TAB>net: %s" % (path, number, line[:80]))
            instance, pin, net = (field.strip() for field in fields)
            instance, pin = unescape(instance), unescape(pin)
            if pin in changes[instance]:
                raise Failure("%s line %d names %s/%s a second time" % (path, number, instance, pin))
            changes[instance][pin] = net
            rows += 1
    if not rows:
        raise Failure("no rows in the change list %s" % path)
    return dict(changes)


def check_changes(level, spares, changes):
    problems = []
    members = {name for names in spares.cells.values() for name in names}
    for instance, pins in sorted(changes.items()):
        if instance not in level.design.components:
            problems.append("%s is not in the DEF" % instance)
            continue
        macro = level.macros[level.master(instance)]
        for pin, net in sorted(pins.items()):
            if pin not in macro.pins:
                problems.append("%s has no pin %s (%s)" % (instance, pin, macro.name))
                continue
            actual = level.design.pin_net.get((instance, pin))
            if actual is None or unescape(actual) != unescape(net):
                problems.append("%s/%s is on %s, the change list puts it on %s" % (instance, pin, actual or "no net", net))
    used = sorted(name for name in changes if name in members)
    unknown = sorted(name for name in changes if SPARE_NAME.match(name) and name not in members)
    problems += ["%s is named like a spare cell but belongs to no group" % name for name in unknown]
    kinds = Counter(spares.kind(level.master(name)) for name in used)
    print("used spares: %s" % (" ".join("%s (%s)" % (name, spares.region[int(SPARE_NAME.match(name).group(1))])
                                        for name in used) or "none"))
    level.report("changes", not problems and bool(used), "%d pins on %d cells, %d used spares (%s), %d other cells" % (
        sum(len(pins) for pins in changes.values()), len(changes), len(used),
        " ".join("%d %s" % (kinds[kind], kind) for kind in spares.kinds if kinds[kind]) or "none",
        len(changes) - len(used)), problems or ([] if used else ["the change list names no spare cell"]))
    return set(used)


# dont_touch as the layout tool's database holds it, which the DEF does not carry
def read_dont_touch(path, def_path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Failure("cannot read the dont_touch table %s: %s" % (path, error.strerror))
    if not lines[0].startswith("# database "):
        raise Failure("%s does not name the database it was read from" % path)
    database = lines[0][len("# database "):].strip()
    beside = os.path.splitext(def_path)[0] + ".odb"
    if not os.path.isfile(database) or not os.path.isfile(beside) or not os.path.samefile(database, beside):
        raise Failure("%s was read from %s, not from %s beside the DEF" % (path, database, beside))
    if lines[1:2] != ["kind\tname\tmaster\tdont_touch"]:
        raise Failure("%s has no header row of kind, name, master and dont_touch" % path)
    cells = {}
    nets = {}
    for number, line in enumerate(lines[2:], 3):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("instance", "net") or fields[3] not in ("0", "1"):
            raise Failure("%s line %d does not parse: %s" % (path, number, line[:80]))
        if fields[0] == "instance":
            cells[fields[1]] = (fields[2], fields[3] == "1")
        else:
            nets[fields[1]] = fields[3] == "1"
    print("check_spares: dont_touch of %d spare cells and %d nets from %s" % (len(cells), len(nets), database))
    return cells, nets


def check_dont_touch(level, spares, cells, nets, used):
    problems = []
    names = {name for group_names in spares.cells.values() for name in group_names}
    problems += ["%s is in the DEF but not in the dont_touch table" % name for name in sorted(names - set(cells))]
    problems += ["%s is in the dont_touch table but not in the DEF" % name for name in sorted(set(cells) - names)]
    kept = 0
    tie_nets = 0
    cleared = []
    for group, members in sorted(spares.members.items()):
        group_used = any(name in used for name in members.values())
        for kind in [spares.tie_low] + spares.gates + [spares.tie_high]:
            name = members.get(kind)
            if name is None or name not in cells:
                continue
            master, flag = cells[name]
            if master != level.master(name):
                problems.append("%s is a %s in the dont_touch table and a %s in the DEF" % (name, master, level.master(name)))
            elif name in used:
                if not flag:
                    cleared.append(name)
            elif not flag:
                problems.append("%s is unused and lost its dont_touch" % name)
            else:
                kept += 1
        for kind in (spares.tie_low, spares.tie_high):
            net = level.output_net(members[kind]) if kind in members else None
            if net is None or group_used:
                continue
            if net not in nets:
                problems.append("tie net %s of spare_%d is not in the dont_touch table" % (net, group))
            elif not nets[net]:
                problems.append("tie net %s of spare_%d is unused and lost its dont_touch" % (net, group))
            else:
                tie_nets += 1
    level.report("dont_touch", not problems, "%d unused gates and tie cells and %d tie nets of unused groups keep it, "
                 "%d of %d used spares cleared" % (kept, tie_nets, len(cleared), len(used)), problems)


# unused spares by region and kind, and how far each logic cell now is from an unused spare of each kind
def report_left(level, spares, used, logic):
    columns = ["groups"] + spares.kinds
    print("%-16s" % "spares left" + "".join("%*s" % (len(column) + 1, column) for column in columns))
    areas = sorted(set(spares.region.values()))
    for area in areas + ["total"]:
        groups = [group for group in spares.cells if area in (spares.region[group], "total")]
        counts = Counter(kind for group in groups for kind, name in spares.members[group].items() if name not in used)
        counts["groups"] = sum(not any(name in used for name in spares.members[group].values()) for group in groups)
        print("%-16s" % area + "".join("%*d" % (len(column) + 1, counts[column]) for column in columns))
    reach = []
    for kind in spares.kinds:
        points = [level.centre(name) for name in (members.get(kind) for members in spares.members.values())
                  if name is not None and name not in used]
        distances = nearest(points, [point for name, point in logic], level.radius) if points and logic else [math.inf]
        reach.append("%s %.1f/%d" % (kind, max(distances), sum(distance > level.radius for distance in distances)))
    print("worst distance to an unused spare in um / cells out of reach: %s" % ", ".join(reach))


def write_list(path, def_path, level, spares, position, used=None, changes_path=None):
    rows = []
    for group in sorted(spares.cells):
        flop = spares.members[group].get(spares.flop)
        order = {kind: index for index, kind in enumerate(spares.kinds)}
        for name in sorted(spares.cells[group], key=lambda name: order.get(spares.kind(level.master(name)), len(order))):
            x, y, orient = level.design.components[name][1]
            chain, place = position.get(name, ("-", "-"))
            rows.append([name, level.master(name), "%.3f" % level.microns(x), "%.3f" % level.microns(y), spares.region[group],
                         (spares.clock.get(group) or "-") if name == flop else "-", str(chain), str(place)])
            if used is not None:
                rows[-1].append("yes" if name in used else "no")
    with open(path, "w") as handle:
        handle.write("# spare cells generated by scripts/check_spares.py from %s, with the cell origin in um and "
                     "chain positions counted from scan_in" % def_path)
        handle.write("\n" if used is None else ", used as the change list %s names\n" % changes_path)
        handle.write("instance\tmaster\tx_um\ty_um\tregion\tclock\tchain\tposition%s\n" % ("" if used is None else "\tused"))
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print("check_spares: %d spare cells listed in %s" % (len(rows), path))


def check(args):
    settings = read_settings(args.config)
    radius = float(settings["SPARE_RADIUS"])
    changes = read_changes(args.changes) if args.changes else None
    dont_touch = read_dont_touch(args.dont_touch, args.def_path) if args.dont_touch else None
    macros = read_lefs(args.lef)
    design = read_def(args.def_path)
    synthesized = read_netlist(args.synth, design.name)
    lengths = read_lengths(args.chains)
    level = Level(design, macros, radius)
    print("check_spares: %s, %d components, %d nets, %d regions, radius %.1f um" % (
        args.def_path, len(design.components), len(design.nets), len(design.regions), radius))

    spares = Spares(level, settings)
    if not spares.cells:
        raise Failure("no spare cells (spare_<group>_<kind>) in %s" % args.def_path)
    unplaced = [name for names in spares.cells.values() for name in names if design.components[name][1] is None]
    if unplaced:
        raise Failure("%d spare cells are not placed, e.g. %s" % (len(unplaced), unplaced[0]))

    check_groups(level, spares, settings.get("SPARE_BESIDE_REGIONS", "").split())
    logic = check_coverage(level, spares, synthesized)
    checked = len(logic)
    near_sync = check_cfg_clock(level, spares, settings)

    # a changed top: the used spares as the change list wires them, every other spare as before
    used = check_changes(level, spares, changes) if changes is not None else None
    if dont_touch is not None:
        check_dont_touch(level, spares, *dont_touch, used or set())
    check_gate_wiring(level, spares, changes)
    check_flop_wiring(level, spares, near_sync, settings.get("SPARE_CFG_REGIONS", "").split(), changes)
    position, traced = check_chains(level, spares, lengths, used or ())
    if used is not None:
        report_left(level, spares, used, logic)
    if args.list:
        write_list(args.list, args.def_path, level, spares, position, used, args.changes)

    if level.failed:
        print("check_spares: FAIL %s" % ", ".join(level.failed))
        return 1
    print("check_spares: PASS %d groups, %d logic cells within %.1f um of every kind, chains %s" % (
        len(spares.cells), checked, radius, " ".join(map(str, traced))))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--chains", required=True, help="the stitch report, scan_chains.txt")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--list", help="spare list to write for the hand-off")
    parser.add_argument("--changes", help="change list of a metal-only change, which names the used spares")
    parser.add_argument("--dont-touch", help="dont_touch of the spare cells and their nets in the final database, "
                        "from scripts/spare_dont_touch.tcl; needed with --changes")
    args = parser.parse_args()
    if args.changes and not args.dont_touch:
        parser.error("--changes needs --dont-touch")
    try:
        return check(args)
    except Failure as failure:
        print("check_spares: FAIL %s" % failure)
        return 1
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("check_spares: FAIL the check stopped on an error")
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import os
import re
import sys

# test ports of each mode, as the integration notes give them
CASES = {
    "func": {"scan_en": "0", "test_mode": "0"},
    "capture": {"scan_en": "0", "test_mode": "1"},
    "shift": {"scan_en": "1", "test_mode": "1"},
}

# commands that read or run something outside the file
OUTSIDE = re.compile(r"^\s*(source|read_sdc|package|load|namespace|proc|exec|open)\b|-reference_pin|at_mean_arrival|"
                     r"mean_clock_arrival|info\s+script|\$")

failures = []


def fail(text):
    failures.append(text)
    print(f"handoff-check: FAIL {text}")


def read(path):
    with open(path, errors="replace") as source:
        return source.read()


def expand(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def netlist_ports(path, module):
    text = read(path)
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        return None, None
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            width = (int(msb), int(lsb)) if msb else None
            for bit in expand(name.strip().lstrip("\\"), width):
                ports[bit] = direction
    instances = {}
    for cell in re.findall(r"^\s*(\S+)\s+\S+\s*\(", match.group(2), re.M):
        instances[cell] = instances.get(cell, 0) + 1
    return ports, instances


def netlist_instances(path, module):
    match = re.search(rf"^module\s+{re.escape(module)}\s*\(.*?\);(.*?)^endmodule", read(path), re.S | re.M)
    if not match:
        return {}
    return {name.lstrip("\\"): cell for cell, name in re.findall(r"^\s*(\S+)\s+(\S+)\s*\(", match.group(1), re.M)}


def liberty_pins(path, cell):
    text = read(path)
    match = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text, re.M)
    if not match:
        return None
    pins = {}
    for name, direction in re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text[match.end():], re.M):
        pins[name] = direction
    return pins


def lef_macro(path, macro):
    text = read(path)
    match = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN\s+(\S+)\s*$(.*?)^  END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *[float(value) for value in words[1:5]]))
            elif words[:1] == ["VIA"]:
                shapes.append(("VIA", 0, 0, 0, 0))
        pins[name] = {"direction": direction.group(1).lower() if direction else "",
                      "use": use.group(1).upper() if use else "SIGNAL", "shapes": shapes}
    return {"size": tuple(float(value) for value in size.groups()) if size else None, "pins": pins}


def spef_ports(path):
    design = None
    ports = set()
    names = {}
    section = None
    with open(path, errors="replace") as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = line.split(None, 1)[1].strip().strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] in ("*D_NET", "*R_NET"):
                break
            elif section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                ports.add(names.get(words[0], words[0]).replace("\\", ""))
    return design, ports


def same_pins(label, views):
    first_label, first = views[0]
    for other_label, other in views[1:]:
        missing = sorted(set(first) - set(other))
        extra = sorted(set(other) - set(first))
        if missing or extra:
            fail(f"{label}: pins of {other_label} differ from {first_label}: {len(missing)} missing "
                 f"(first {missing[:3]}), {len(extra)} extra (first {extra[:3]})")
            continue
        directions = [pin for pin in first if first[pin] != other[pin]]
        if directions:
            fail(f"{label}: {len(directions)} pins of {other_label} differ in direction from {first_label}, the first {directions[0]}")


def gds_cells(path, top, partition, count):
    try:
        import klayout.db
    except ImportError:
        fail(f"{path}: KLayout's Python module is missing, so the GDS is unchecked")
        return
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"{path}: top cells {tops}, not {top}")
        return
    if partition is None:
        return
    cell = layout.cell(top)
    found = sum(1 for instance in cell.each_inst() if instance.cell.name == partition)
    if found != count:
        fail(f"{path}: {found} instances of {partition} in {top}, not {count}")
    inner = layout.cell(partition)
    if inner is None or inner.is_empty():
        fail(f"{path}: {partition} is not merged in")
    else:
        print(f"handoff-check: {path}: {found} instances of {partition}, {inner.child_instances()} instances inside it")


def main():
    parser = argparse.ArgumentParser(description="check a hand-off folder")
    parser.add_argument("folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--power-layer", required=True, help="the one layer of the top's power pins")
    parser.add_argument("--spare-lists", action="store_true", help="each level carries spare cells and their list")
    parser.add_argument("--spare-changes", action="append", default=[], metavar="LEVEL=FILE",
                        help="the change list of a metal-only change of the level, whose used spares its list must mark")
    args = parser.parse_args()
    folder = args.folder

    levels = (args.partition, args.top)
    expected = []
    for level in levels:
        expected += [f"gds/{level}.gds", f"lef/{level}.lef", f"netlist/{level}.v"]
        expected += [f"lib/{level}_{corner}.lib" for corner in args.corners]
        expected += [f"spef/{level}_{corner}.spef" for corner in args.corners]
    expected += [f"sdc/{args.top}_{mode}_{corner}.sdc" for mode in args.modes for corner in args.corners]
    if args.spare_lists:
        expected += [f"spares/{level}.tsv" for level in levels]
    expected.append("manifest.tsv")
    present = []
    for name in expected:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or not os.path.getsize(path):
            fail(f"missing view {name}")
        else:
            present.append(name)

    def have(name):
        return name in present

    # manifest: every view listed once, with its commit and origin
    if have("manifest.tsv"):
        listed = {}
        lines = read(os.path.join(folder, "manifest.tsv")).rstrip("\n").split("\n")
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 8 or not all(fields[index] for index in (0, 1, 2, 4, 5, 6, 7)):
                fail(f"manifest: incomplete row '{line[:80]}'")
                continue
            listed[fields[0]] = listed.get(fields[0], 0) + 1
        for name in expected[:-1]:
            if listed.get(name, 0) != 1:
                fail(f"manifest: {name} listed {listed.get(name, 0)} times")
        for name in listed:
            if name not in expected:
                fail(f"manifest: {name} is no view of the hand-off")

    # pins: Liberty of every corner, LEF and netlist of each level
    ports = {}
    for level in levels:
        views = []
        if have(f"netlist/{level}.v"):
            found, instances = netlist_ports(os.path.join(folder, f"netlist/{level}.v"), level)
            if found is None:
                fail(f"netlist/{level}.v: no module {level}")
            else:
                ports[level] = (found, instances)
                views.append((f"netlist/{level}.v", found))
        if have(f"lef/{level}.lef"):
            macro = lef_macro(os.path.join(folder, f"lef/{level}.lef"), level)
            if macro is None:
                fail(f"lef/{level}.lef: no MACRO {level}")
            else:
                signal = {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
                views.append((f"lef/{level}.lef", signal))
                power = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
                if sorted(power) != ["VDD", "VSS"]:
                    fail(f"lef/{level}.lef: power pins {sorted(power)}, not VDD and VSS")
                if level == args.top:
                    for name, pin in power.items():
                        layers = sorted({shape[0] for shape in pin["shapes"]})
                        if layers != [args.power_layer]:
                            fail(f"lef/{level}.lef: {name} has shapes on {layers}, not on {args.power_layer} alone")
                    width, height = macro["size"]
                    inside = []
                    for name, pin in macro["pins"].items():
                        if pin["use"] in ("POWER", "GROUND"):
                            continue
                        for layer, x1, y1, x2, y2 in pin["shapes"]:
                            if min(x1, y1) > 1e-6 and x2 < width - 1e-6 and y2 < height - 1e-6:
                                inside.append(name)
                                break
                    if inside:
                        fail(f"lef/{level}.lef: {len(inside)} signal pins off the block's edges, the first {inside[0]}")
        for corner in args.corners:
            name = f"lib/{level}_{corner}.lib"
            if have(name):
                pins = liberty_pins(os.path.join(folder, name), level)
                if pins is None:
                    fail(f"{name}: no cell {level}")
                else:
                    views.append((name, pins))
        if len(views) > 1:
            same_pins(level, views)
            print(f"handoff-check: {level}: {len(views[0][1])} signal pins in {', '.join(label for label, _ in views)}")

        # parasitics name the design and its ports
        for corner in args.corners:
            name = f"spef/{level}_{corner}.spef"
            if have(name) and level in ports:
                design, spef = spef_ports(os.path.join(folder, name))
                if design != level:
                    fail(f"{name}: design {design}, not {level}")
                missing = sorted(set(ports[level][0]) - spef)
                extra = sorted(spef - set(ports[level][0]))
                if missing or extra:
                    fail(f"{name}: ports differ from the netlist, {len(missing)} missing (first {missing[:3]}), "
                         f"{len(extra)} extra (first {extra[:3]})")

    # layout
    for level in levels:
        if have(f"gds/{level}.gds"):
            count = ports[args.top][1].get(args.partition, 0) if level == args.top and args.top in ports else 0
            gds_cells(os.path.join(folder, f"gds/{level}.gds"), level, args.partition if level == args.top else None, count)

    # spare cells: each listed instance is in the level's netlist with the listed master
    if args.spare_lists:
        for level in levels:
            name = f"spares/{level}.tsv"
            if not have(name) or not have(f"netlist/{level}.v"):
                continue
            cells = netlist_instances(os.path.join(folder, f"netlist/{level}.v"), level)
            rows = [line.split("\t") for line in read(os.path.join(folder, name)).split("\n") if line and not line.startswith("#")]
            if not rows or rows[0][:2] != ["instance", "master"]:
                fail(f"{name}: no header row of instance and master")
                continue
            wrong = [row[0] for row in rows[1:] if len(row) != len(rows[0]) or cells.get(row[0]) != row[1]]
            if wrong or len(rows) < 2:
                fail(f"{name}: {len(wrong)} of {len(rows) - 1} spare cells not in netlist/{level}.v as listed, the first {wrong[:3]}")
            else:
                print(f"handoff-check: {name}: {len(rows) - 1} spare cells, each in netlist/{level}.v with its master")

    # used spares: a changed level's list marks exactly the spare cells that its change list names
    for entry in args.spare_changes:
        level, _, path = entry.partition("=")
        name = f"spares/{level}.tsv"
        if level not in levels or not have(name):
            fail(f"{name}: no spare list of a level {level} to hold to {path}")
            continue
        used = set()
        try:
            changes = read(path).split("\n")
        except OSError as error:
            fail(f"{path}: {error.strerror}")
            continue
        for number, line in enumerate(changes, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: not instance, pin and net: {line[:80]}")
            elif re.match(r"^spare_\d+_[a-z0-9]+$", fields[0]):
                used.add(fields[0])
        rows = [line.split("\t") for line in read(os.path.join(folder, name)).split("\n") if line and not line.startswith("#")]
        if not rows or "used" not in rows[0]:
            fail(f"{name}: no used column")
            continue
        column = rows[0].index("used")
        marks = {row[0]: row[column] for row in rows[1:] if len(row) == len(rows[0])}
        unknown = sorted(cell for cell, mark in marks.items() if mark not in ("yes", "no"))
        marked = {cell for cell, mark in marks.items() if mark == "yes"}
        missing = sorted(used - marked)
        extra = sorted(marked - used)
        if unknown:
            fail(f"{name}: {len(unknown)} spare cells marked neither yes nor no, the first {unknown[:3]}")
        if missing:
            fail(f"{name}: {len(missing)} spare cells used in the change list but not marked, the first {missing[:3]}")
        if extra:
            fail(f"{name}: {len(extra)} spare cells marked used but not in the change list, the first {extra[:3]}")
        if not used:
            fail(f"{path}: the change list names no spare cell")
        elif not (unknown or missing or extra):
            print(f"handoff-check: {name}: {len(marked)} of {len(marks)} spare cells marked used, as {path} names them")

    # constraints: plain SDC, ports that exist, and the test ports of the mode
    top_ports = ports.get(args.top, ({}, {}))[0]
    for mode in args.modes:
        for corner in args.corners:
            name = f"sdc/{args.top}_{mode}_{corner}.sdc"
            if not have(name):
                continue
            text = read(os.path.join(folder, name))
            for number, line in enumerate(text.split("\n"), 1):
                if line.lstrip().startswith("#"):
                    continue
                if OUTSIDE.search(line):
                    fail(f"{name}:{number}: not plain SDC: {line.strip()[:80]}")
            for group in re.findall(r"\[get_ports \{([^\}]*)\}\]", text):
                for port in group.split():
                    pattern = re.compile(re.escape(port).replace(r"\*", ".*") + "$")
                    if top_ports and not any(pattern.match(candidate) for candidate in top_ports):
                        fail(f"{name}: port {port} is not in the netlist")
            cases = dict((port, value) for value, port in re.findall(r"^set_case_analysis\s+(\S+)\s+\[get_ports \{(\S+)\}\]", text, re.M))
            if mode in CASES and cases != CASES[mode]:
                fail(f"{name}: case analysis {cases}, not {CASES[mode]}")
            for clock in ("create_clock -name core_clk", "create_generated_clock -name cfg_clk"):
                if clock not in text:
                    fail(f"{name}: no '{clock}'")
            if not re.search(r"^set_input_delay ", text, re.M) or not re.search(r"^set_output_delay ", text, re.M):
                fail(f"{name}: no port budgets")

    if failures:
        print(f"handoff-check: FAIL, {len(failures)} findings in {folder}")
        sys.exit(1)
    print(f"handoff-check: PASS, {len(present)} views in {folder}")


if __name__ == "__main__":
    main()

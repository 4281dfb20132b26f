import argparse
import fnmatch
import re
import sys

import odb

PARTITION_PIN_SIDES = {
    "south": ["bins_*", "reg_*", "rst_n", "partition_id*", "scan_*", "test_mode", "core_clk"],
    "north": ["butterfly_*", "freq_error_*"],
}

TOP_PIN_SIDES = {
    "west": ["bins_*", "s_axi_*"],
    "east": ["butterfly_*", "freq_error_*", "samples_*", "time_error_*"],
    "north": ["symbols_*"],
    "south": ["core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "scan_*", "test_mode"],
}

SUPPLY_NETS = ("VDD", "VSS")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP", "FILLCELL")


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def report(self, name, ok, detail):
        print("%-4s %-28s %s" % ("ok" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(def_path, lefs):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        raise SystemExit("cannot read %s" % def_path)
    return db, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def pin_side(block, bterm):
    die = block.getDieArea()
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.yMin() <= die.yMin():
                sides.add("south")
            if box.yMax() >= die.yMax():
                sides.add("north")
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
    return sides


def pin_layers(bterm):
    layers = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layers.add(box.getTechLayer())
    return layers


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_standard_cell(inst):
    master = inst.getMaster()
    return master.isCore() and not any(word in master.getName().upper() for word in PHYSICAL_ONLY)


def check_pins(checks, block, sides, top_layer):
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if name in SUPPLY_NETS:
            continue
        expected = [side for side, patterns in sides.items() if matches(name, patterns)]
        found = pin_side(block, bterm)
        if not found:
            unplaced.append(name)
        elif not expected or not found <= set(expected):
            wrong.append("%s on %s" % (name, "/".join(sorted(found))))
    checks.report("pin sides", not wrong and not unplaced,
                  "every signal pin on its edge" if not wrong and not unplaced else
                  "; ".join((wrong + ["%s not on an edge" % name for name in unplaced])[:6]))

    high = []
    for bterm in block.getBTerms():
        for layer in pin_layers(bterm):
            if layer.getRoutingLevel() > top_layer.getRoutingLevel() and bterm.getName() not in SUPPLY_NETS:
                high.append("%s on %s" % (bterm.getName(), layer.getName()))
    checks.report("pin layers", not high, "signal pins at or below %s" % top_layer.getName()
                  if not high else "; ".join(high[:6]))


def check_clock_pin(checks, block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        checks.report("clock pin", False, "no port %s" % name)
        return
    die = block.getDieArea()
    box = bterm.getBPins()[0].getBoxes()[0]
    centre = (box.xMin() + box.xMax()) / 2
    offset = abs(centre - (die.xMin() + die.xMax()) / 2) / die.dx()
    checks.report("clock pin", "south" in pin_side(block, bterm) and offset <= 0.05,
                  "%s at %.1f%% of the width from the middle of the south edge" % (name, 100 * offset))


def check_routing_setting(checks, settings, expected):
    value = settings.get("MAX_ROUTING_LAYER")
    checks.report("routing layers", value == expected,
                  "MAX_ROUTING_LAYER %s, expected %s" % (value, expected))


def check_slvt(checks, block):
    cells = [inst for inst in block.getInsts() if is_standard_cell(inst)]
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
    share = len(slvt) / max(1, len(cells))
    checks.report("SLVT share", bool(cells) and share <= 0.25,
                  "%d of %d cells, %.1f%% (at most 25%%)" % (len(slvt), len(cells), 100 * share))


def core_box(block):
    """The core as the rows and the macros cover it; a DEF keeps no core area of its own."""
    boxes = [row.getBBox() for row in block.getRows()] + [inst.getBBox() for inst in block.getInsts() if is_macro(inst)]
    box = odb.Rect(min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
                   max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))
    return box


def utilization(block):
    core = core_box(block)
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_macro(inst) or master.isCore():
            area += master.getWidth() * master.getHeight()
    return area / (core.dx() * core.dy())


def check_macros(checks, block):
    core = block.getDieArea()
    centre = (core.xMin() + core.xMax()) / 2
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    grid = block.getTech().getManufacturingGrid() or 1
    problems = []
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if not inst.isFixed():
            problems.append("%s not fixed" % name)
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            problems.append("%s outside the die" % name)
        if box.xMin() % grid or box.yMin() % grid:
            problems.append("%s off the manufacturing grid" % name)
        for other in macros:
            if other is not inst and other.getName() > name:
                obox = other.getBBox()
                if box.xMin() < obox.xMax() and obox.xMin() < box.xMax() and box.yMin() < obox.yMax() and obox.yMin() < box.yMax():
                    problems.append("%s overlaps %s" % (name, other.getName()))

        pins = [iterm.getBBox() for iterm in inst.getITerms()
                if iterm.getMTerm().getSigType() == "SIGNAL" and iterm.getBBox() is not None]
        if not pins:
            problems.append("%s has no signal pins" % name)
            continue
        pins_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
        on_left = abs(pins_x - box.xMin()) < abs(pins_x - box.xMax())
        pin_edge, far_edge = (box.xMin(), box.xMax()) if on_left else (box.xMax(), box.xMin())
        if abs(pin_edge - centre) > abs(far_edge - centre):
            problems.append("%s has its pins facing the die edge" % name)
        keepout = [blockage for blockage in blockages
                   if (blockage.xMax() == pin_edge if on_left else blockage.xMin() == pin_edge)
                   and min(blockage.yMax(), box.yMax()) - max(blockage.yMin(), box.yMin()) >= 0.9 * (box.yMax() - box.yMin())]
        if not keepout or microns(block, max(blockage.xMax() - blockage.xMin() for blockage in keepout)) < 2.0:
            problems.append("%s has no keep-out of 2 um or more on its pin edge" % name)
    checks.report("register files", bool(macros) and not problems,
                  "%d macros fixed in the die, on grid, pins facing inwards with keep-outs" % len(macros)
                  if macros and not problems else "; ".join(problems[:6]) or "no macros")


def check_supplies(checks, block):
    """Every supply pin sits on a supply net of its kind, and each supply net has grid wires."""
    problems = []
    pins = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            pins += 1
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                problems.append("%s/%s on %s" % (inst.getName(), iterm.getMTerm().getName(),
                                                 "no net" if net is None else net.getName()))
    for name in SUPPLY_NETS:
        net = block.findNet(name)
        if net is None or not net.isSpecial() or not list(net.getSWires()):
            problems.append("net %s has no grid" % name)
    checks.report("supplies", pins > 0 and not problems,
                  "%d supply pins on their nets, grid on %s" % (pins, " and ".join(SUPPLY_NETS))
                  if not problems else "; ".join(problems[:6]) + (" (%d in all)" % len(problems)))


def scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def next_in_chain(net, end_port, visited):
    """The scan flop whose SI the net reaches, through buffers and inverter pairs, or the end port."""
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName() == end_port:
                return "end"
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if scan_flop(inst) and pin == "SI" and inst.getId() not in visited:
                return inst
            master = inst.getMaster().getName()
            if master.startswith(("BUF", "INV", "HB")):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        frontier.append(output.getNet())
    return None


def trace_chain(block, index):
    start = block.findBTerm("scan_in[%d]" % index)
    if start is None or start.getNet() is None:
        return None, "scan_in[%d] missing or unconnected" % index
    end_port = "scan_out[%d]" % index
    visited = set()
    chain = []
    net = start.getNet()
    while True:
        found = next_in_chain(net, end_port, visited)
        if found == "end":
            return chain, None
        if found is None:
            return chain, "chain %d breaks after %d flops" % (index, len(chain))
        visited.add(found.getId())
        chain.append(found)
        outputs = [iterm for iterm in found.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if not outputs:
            return chain, "chain %d: %s drives nothing" % (index, found.getName())
        net = outputs[0].getNet()


def check_chains(checks, block, chains, synchronizer_pattern):
    lengths = []
    problems = []
    on_chains = set()
    for index in range(chains):
        chain, problem = trace_chain(block, index)
        if problem:
            problems.append(problem)
            continue
        lengths.append(len(chain))
        on_chains.update(inst.getId() for inst in chain)
        bad = [inst.getName() for inst in chain if fnmatch.fnmatchcase(inst.getName(), synchronizer_pattern)]
        if bad:
            problems.append("chain %d holds synchronizer stage %s" % (index, bad[0]))
    flops = [inst for inst in block.getInsts() if scan_flop(inst)]
    missing = len(flops) - len(on_chains)
    if missing:
        problems.append("%d scan flops on no chain" % missing)
    if lengths and max(lengths) - min(lengths) > max(2, 0.02 * max(lengths)):
        problems.append("unbalanced lengths %s" % lengths)
    checks.report("scan chains", not problems and len(lengths) == chains,
                  "%d chains of %s flops, %d scan flops" % (chains, lengths, len(flops))
                  if not problems else "; ".join(problems[:6]))


def check_partition(checks, block, settings):
    die = block.getDieArea()
    ratio = die.dy() / die.dx()
    checks.report("outline", abs(ratio - 1.5) <= 0.02,
                  "%.3f x %.3f um, height to width %.3f (1.5)" % (microns(block, die.dx()), microns(block, die.dy()), ratio))
    target = float(settings.get("PARTITION_UTILIZATION", "nan"))
    placed = utilization(block)
    checks.report("utilization", target == 0.52 and 0.50 <= placed <= 0.65,
                  "outline sized at %.2f, placed %.1f%% (50 to 65%%)" % (target, 100 * placed))
    check_macros(checks, block)
    check_supplies(checks, block)
    check_pins(checks, block, PARTITION_PIN_SIDES, block.getTech().findLayer("M6"))
    check_clock_pin(checks, block, "core_clk")
    check_routing_setting(checks, settings, "M6")
    check_slvt(checks, block)
    check_chains(checks, block, 4, "*reset_sync*stage1*")


def check_top(checks, block, settings):
    die = block.getDieArea()
    width = microns(block, die.dx())
    columns = (width - 20) / 50
    pitches = round(columns)
    if "DIE_WIDTH" in settings:
        # the compact derivative: its own width, and the partition array where release 1.0 has it
        target = float(settings["DIE_WIDTH"])
        checks.report("die width", abs(width - target) < 0.001 and abs(columns - pitches) * 50 <= 5,
                      "%.3f um against %.3f, 50 x %d + %.1f um, %d bump columns" % (width, target, pitches,
                                                                                width - 50 * pitches, pitches + 1))
        lefts = [inst.getBBox().xMin() for inst in block.getInsts() if inst.getMaster().getName() == "butterfly_partition"]
        array_left = microns(block, min(lefts)) if lefts else float("nan")
        checks.report("array place", abs(array_left - float(settings["ARRAY_LEFT"])) < 0.06,
                      "west column at %.3f um against %s" % (array_left, settings["ARRAY_LEFT"]))
    else:
        # release 1.0: an even count of pitches, so an odd count of bump columns with VDD on both outer ones
        checks.report("die width", abs(columns - pitches) * 50 <= 5 and pitches % 2 == 0,
                      "%.3f um, 50 x %d + %.1f um, %d bump columns" % (width, pitches, width - 50 * pitches, pitches + 1))

    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "butterfly_partition"]
    problems = []
    rows = {}
    for inst in partitions:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    if len(partitions) != 8 or len(rows) != 2 or any(len(row) != 4 for row in rows.values()):
        problems.append("%d partitions in %d rows" % (len(partitions), len(rows)))
    else:
        bottom, top = sorted(rows)
        for inst in rows[bottom]:
            if inst.getOrient() != "MX":
                problems.append("%s in the bottom row is %s, not MX" % (inst.getName(), inst.getOrient()))
        for inst in rows[top]:
            if inst.getOrient() != "R0":
                problems.append("%s in the top row is %s, not R0" % (inst.getName(), inst.getOrient()))
        channels = []
        for row in rows.values():
            row.sort(key=lambda inst: inst.getBBox().xMin())
            channels += [row[i + 1].getBBox().xMin() - row[i].getBBox().xMax() for i in range(3)]
        lower = rows[bottom][0].getBBox()
        upper = rows[top][0].getBBox()
        channels += [lower.yMin() - die.yMin(), upper.yMin() - lower.yMax(), die.yMax() - upper.yMax()]
        widest = microns(block, max(channels))
        if min(channels) < 0 or widest > 12.0:
            problems.append("channels from %.2f to %.2f um" % (microns(block, min(channels)), widest))
    checks.report("partitions", not problems,
                  "two rows of four, bottom row MX, channels at most 12 um" if not problems else "; ".join(problems[:6]))

    check_supplies(checks, block)
    check_pins(checks, block, TOP_PIN_SIDES, block.getTech().findLayer("M7"))
    check_routing_setting(checks, settings, "M7")
    check_slvt(checks, block)
    check_chains(checks, block, 4, "*reset_sync*stage1*")

    wrong = []
    for partition in partitions:
        match = re.search(r"u_partition_(\d)$", partition.getName())
        if not match:
            wrong.append(partition.getName())
            continue
        for chain in range(4):
            port = block.findBTerm("scan_in[%d]" % (4 + 4 * int(match.group(1)) + chain))
            pin = partition.findITerm("scan_in[%d]" % chain)
            if port is None or pin is None or next_in_partition(port.getNet(), pin) is False:
                wrong.append("%s scan_in[%d]" % (partition.getName(), chain))
    checks.report("partition chains", not wrong and bool(partitions),
                  "each partition chain reaches its own scan_in port" if not wrong else "; ".join(wrong[:6]))


def next_in_partition(net, pin):
    frontier = [net] if net is not None else []
    seen = set()
    while frontier:
        current = frontier.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if iterm.getId() == pin.getId():
                return True
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        frontier.append(output.getNet())
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    checks = Checks()
    settings = read_settings(args.config)
    _, block = load(args.def_path, args.lef)
    if args.level == "partition":
        check_partition(checks, block, settings)
    else:
        check_top(checks, block, settings)
    print("floorplan: %d passed, %d failed" % (checks.passed, checks.failed))
    sys.exit(1 if checks.failed or not checks.passed else 0)


main()

#!/usr/bin/env python3
"""Standard-cell area of the top's west region, east region and channels, from a final DEF.

Cell sizes come from the LEF files. Taps, fill and decaps are left out, and hold buffers are
counted apart.
"""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
HOLD = re.compile(r"^hold\d+$")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[name] = float(fields[1]) * float(fields[3])
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--west-to", type=float, required=True, help="east edge of the west region, um")
    parser.add_argument("--east-from", type=float, required=True, help="west edge of the east region, um")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    core = re.search(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components or not core:
        sys.exit("region-utilization: FAIL no rows or COMPONENTS in %s" % args.def_file)

    area = {}
    macros = 0.0
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components.group(1), re.M):
        name, master, x = match.group(1), match.group(2), int(match.group(3)) / units
        if master not in sizes:
            sys.exit("region-utilization: FAIL no LEF size for %s" % master)
        if PHYSICAL.match(master):
            continue
        if master.startswith("butterfly_partition"):
            macros += sizes[master]
            continue
        place = "west" if x < args.west_to else ("east" if x >= args.east_from else "channels")
        kind = "hold buffers" if HOLD.match(name) else "cells"
        area[place, kind] = area.get((place, kind), 0.0) + sizes[master]

    core_left, core_bottom = int(core.group(1)) / units, int(core.group(2)) / units
    core_width, core_height = die[2] - 2 * core_left, die[3] - 2 * core_bottom
    east_area = (die[2] - core_left - args.east_from) * core_height
    cells = sum(area.values())
    print("die_um2\t%.1f" % ((die[2] - die[0]) * (die[3] - die[1])))
    for place in ("west", "channels", "east"):
        for kind in ("cells", "hold buffers"):
            print("%s_%s_um2\t%.1f" % (place, kind.replace(" ", "_"), area.get((place, kind), 0.0)))
    print("own_cells_um2\t%.1f" % cells)
    print("core_utilization_pct\t%.1f" % (100 * (cells + macros) / (core_width * core_height)))
    print("east_region_um2\t%.1f" % east_area)
    print("east_region_utilization_pct\t%.1f" % (100 * (area.get(("east", "cells"), 0) + area.get(("east", "hold buffers"), 0)) / east_area))


if __name__ == "__main__":
    main()

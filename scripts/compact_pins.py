#!/usr/bin/env python3
"""Pin table of the compact derivative, from release 1.0's final DEF.

West pins keep their places. East pins and the symbols pins on the north edge move with the east
edge. South pins over the partition array keep their places, and those east of it are spread over
the narrower east region in the same order.
"""
import argparse
import re
import sys

ROTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3}


def transform(x, y, orient):
    if orient.startswith("F"):
        x = -x
        orient = orient[1:]
    for _ in range(ROTATIONS[orient]):
        x, y = -y, x
    return x, y


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("compact_pins: no PINS section in " + path)
    pins = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            sys.exit("compact_pins: pin %s has no layer shape or placement" % name)
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        corners = [transform(int(layer.group(i)), int(layer.group(i + 1)), orient) for i in (2, 4)]
        xs = [x + c[0] for c in corners]
        ys = [y + c[1] for c in corners]
        pins.append((name, layer.group(1), min(xs), min(ys), max(xs), max(ys)))
    if len(pins) == 0 or len(pins) != int(section.group(1)) - sum(
            1 for _ in re.finditer(r"\+ USE (POWER|GROUND)", section.group(2))):
        sys.exit("compact_pins: read %d signal pins of %s" % (len(pins), section.group(1)))
    return units, die, pins


def verify(table_path, def_path, tolerance):
    """Fail where a pin of the derivative's DEF is not where the table puts it.

    The pin placer puts a pin on the nearest track of its layer, so a table position off the track
    grid is met within half a track pitch.
    """
    units, _, pins = read_pins(def_path)
    placed = {name: (layer, (x0 + x1) / 2 / units, (y0 + y1) / 2 / units, (x1 - x0) / units, (y1 - y0) / units)
              for name, layer, x0, y0, x1, y1 in pins}
    rows = [line.split() for line in open(table_path) if not line.startswith("#")]
    wrong = []
    for edge, name, layer, x, y, width, height in rows:
        got = placed.pop(name, None)
        want = (layer, float(x), float(y), float(width), float(height))
        if (got is None or got[0] != layer or any(abs(a - b) > tolerance for a, b in zip(got[1:3], want[1:3]))
                or any(abs(a - b) > 0.0015 for a, b in zip(got[3:], want[3:]))):
            wrong.append("%s at %s, table %s" % (name, got, want))
    wrong += ["%s is in no row of the table" % name for name in placed]
    for line in wrong[:10]:
        print("compact_pins: FAIL %s" % line)
    if wrong or not rows:
        sys.exit("compact_pins: FAIL %d of %d pins differ from the table" % (len(wrong), len(rows)))
    print("compact_pins: PASS, %d pins where the table puts them" % len(rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--verify", metavar="DEF",
                        help="check the derivative's DEF against the table given by --out, within half of --track-pitch")
    parser.add_argument("--def", dest="def_file", help="release 1.0's final DEF")
    parser.add_argument("--width", type=float, help="die width of the derivative, um")
    parser.add_argument("--east-from", type=float, help="west edge of the east region, um")
    parser.add_argument("--track-pitch", type=float, help="pitch of the south pins' layer, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.verify:
        verify(args.out, args.verify, args.track_pitch / 2 if args.track_pitch else 0.0015)
        return
    if not args.def_file:
        parser.error("--def is required")

    units, die, pins = read_pins(args.def_file)
    if None in (args.width, args.east_from, args.track_pitch):
        parser.error("--width, --east-from and --track-pitch are required with --def")
    old_width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    shift = old_width - args.width
    # an outline of the same width moves no pin
    scale = (args.width - args.east_from) / (old_width - args.east_from) if old_width > args.east_from else 1.0
    pitch = round(args.track_pitch * units)

    rows = []
    for name, layer, x0, y0, x1, y1 in pins:
        width, tall = (x1 - x0) / units, (y1 - y0) / units
        x, y = (x0 + x1) / 2 / units, (y0 + y1) / 2 / units
        if x0 == die[0]:
            edge = "west"
        elif x1 == die[2]:
            edge, x = "east", x - shift
        elif y1 == die[3]:
            edge, x = "north", x - shift
        elif y0 == die[1]:
            edge = "south"
            if x > args.east_from:
                # the same track offset as the pin had, on the nearest track
                moved = args.east_from + (x - args.east_from) * scale
                offset = round(x * units) % pitch
                x = (round((moved * units - offset) / pitch) * pitch + offset) / units
        else:
            sys.exit("compact_pins: pin %s is on no die edge" % name)
        if not (0 <= x <= args.width and 0 <= y <= height):
            sys.exit("compact_pins: pin %s falls outside the die at %.3f %.3f" % (name, x, y))
        rows.append((edge, name, layer, x, y, width, tall))

    # the south pins east of the array keep their order and a track apart
    south = sorted((r for r in rows if r[0] == "south"), key=lambda r: r[3])
    for left, right in zip(south, south[1:]):
        if right[3] - left[3] < args.track_pitch - 1e-6:
            sys.exit("compact_pins: south pins %s and %s less than a track apart" % (left[1], right[1]))

    with open(args.out, "w") as out:
        out.write("# generated by scripts/compact_pins.py from release 1.0's final DEF; edge name layer x y width height (um)\n")
        for row in sorted(rows, key=lambda r: (r[0], r[3], r[4], r[1])):
            out.write("%s %s %s %.3f %.3f %.3f %.3f\n" % row)
    print("compact_pins: %d pins, %d south pins moved into the east region" % (
        len(rows), sum(1 for r in rows if r[0] == "south" and r[3] > args.east_from)))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Fail when a cell that the ECO added stands in a region but belongs to none.

The placers keep a cell of no region out of every region, so each added cell that stands in a fence or
region must be a member of its group. Added cells in the channels, outside every region, are listed.
Reads the start DEF and the ECO's final DEF.
"""
import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
# physical-only cells that the fill step adds; they carry no function and join no group
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")


def section(path, name):
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith(name + " "):
                inside = True
                continue
            if line.startswith("END " + name):
                return lines
            if inside:
                lines.append(line)
    sys.exit("check-regions: FAIL no %s section in %s" % (name, path))


def components(path):
    found = {}
    for line in section(path, "COMPONENTS"):
        match = COMPONENT.match(line)
        if match:
            found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not found:
        sys.exit("check-regions: FAIL no components read from %s" % path)
    return found


def regions(path):
    boxes = {}
    text = " ".join(section(path, "REGIONS"))
    for entry in text.split(";"):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        points = [(int(x), int(y)) for x, y in POINT.findall(entry)]
        if not points or len(points) % 2:
            sys.exit("check-regions: FAIL region %s does not parse" % fields[1])
        boxes[fields[1]] = [points[index] + points[index + 1] for index in range(0, len(points), 2)]
    if not boxes:
        sys.exit("check-regions: FAIL no regions read from %s" % path)
    return boxes


def region_at(boxes, x, y):
    for name, rectangles in boxes.items():
        for x0, y0, x1, y1 in rectangles:
            if x0 <= x < x1 and y0 <= y < y1:
                return name
    return None


def groups(path):
    members = {}
    group = None
    for line in section(path, "GROUPS"):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "-":
            group = fields[1]
            fields = fields[2:]
        if group is None:
            sys.exit("check-regions: FAIL a group member before any group in %s" % path)
        for name in fields:
            if name.startswith("+"):
                break
            members[name.replace("\\", "")] = group
    return members


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--expect", action="append", default=[], metavar="PATTERN=GROUP",
                        help="added cells whose names match PATTERN must belong to GROUP")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    member_of = groups(args.final)
    boxes = regions(args.final)
    added = [name for name, (master, x, y) in final.items() if name not in start and not PHYSICAL.match(master)]
    if not added:
        sys.exit("check-regions: FAIL no added cell found")
    counts = {}
    orphans = []
    channels = []
    for name in added:
        group = member_of.get(name.replace("\\", ""))
        if group is not None:
            counts[group] = counts.get(group, 0) + 1
        elif region_at(boxes, final[name][1], final[name][2]) is None:
            channels.append(name)
        else:
            orphans.append(name)
    print("check-regions: %d added cells: %s, %d outside every region" % (
        len(added), ", ".join("%s %d" % item for item in sorted(counts.items())), len(channels)))
    if channels:
        print("check-regions: outside every region: %s%s" % (" ".join(channels[:40]),
                                                            " and %d more" % (len(channels) - 40) if len(channels) > 40 else ""))
    if orphans:
        print("check-regions: FAIL %d added cells stand in a region but belong to none, e.g. %s" % (
            len(orphans), " ".join(orphans[:8])))
        return 1
    for expectation in args.expect:
        pattern, wanted = expectation.split("=", 1)
        named = [name for name in added if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
        astray = [name for name in named if member_of.get(name.replace("\\", "")) != wanted]
        if not named or astray:
            print("check-regions: FAIL %d of %d added cells %s outside group %s, e.g. %s" % (
                len(astray), len(named), pattern, wanted, " ".join(astray[:8])))
            return 1
        print("check-regions: %d added cells %s all in %s" % (len(named), pattern, wanted))
    print("check-regions: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

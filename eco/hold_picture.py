#!/usr/bin/env python3
"""Picture of release 1.4's change on its final GDS: used spares, rerouted wiring and the pruned branches."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# marks: used spare cells, rerouted wiring, wiring taken off pruned nets
MARKS = {(1000, 0): 0xffff00, (1001, 0): 0x00e0ff, (1002, 0): 0xff3030}


def net_statements(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    return {match.group(1): match.group(0) for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:end], re.M | re.S)}


def segments(statement):
    # wire centrelines of a net as (x1, y1, x2, y2) in database units, vias and patches left out
    found = []
    routing = re.search(r"\+ ROUTED (.*)", statement, re.S)
    if not routing:
        return found
    for chunk in re.split(r"\s+NEW\s+", routing.group(1).rstrip(" ;\n")):
        if "RECT" in chunk:
            continue
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", chunk)
        if len(points) != 2:
            continue
        x1, y1 = int(points[0][0]), int(points[0][1])
        x2 = x1 if points[1][0] == "*" else int(points[1][0])
        y2 = y1 if points[1][1] == "*" else int(points[1][1])
        found.append((x1, y1, x2, y2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--used", required=True, help="used spare cells, one a line")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--pruned", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--margin", type=float, default=4.0, help="space around the change, um")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    used = {line.strip() for line in open(args.used) if line.strip()}
    routed = [line.strip() for line in open(args.routed) if line.strip()]
    pruned = [line.strip() for line in open(args.pruned) if line.strip()]
    variant = net_statements(text)
    start = net_statements(open(args.start_def).read())

    boxes = []
    for match in re.finditer(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        if match.group(1) in used:
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            boxes.append(db.DBox(x - 0.3, y - 0.3, x + 0.6, y + 0.57))
    if len(boxes) != len(used):
        sys.exit("hold_picture: %d of %d used spares found in %s" % (len(boxes), len(used), args.def_file))
    wires = {(1001, 0): [], (1002, 0): []}
    for name in routed:
        wires[(1001, 0)] += segments(variant[name])
    for name in pruned:
        kept = set(segments(variant[name]))
        wires[(1002, 0)] += [segment for segment in segments(start[name]) if segment not in kept]

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    area = db.DBox()
    for box in boxes:
        top.shapes(layout.layer(1000, 0)).insert(box)
        area += box
    for key, found in wires.items():
        layer = layout.layer(*key)
        for x1, y1, x2, y2 in found:
            path = db.DPath([db.DPoint(x1 / units, y1 / units), db.DPoint(x2 / units, y2 / units)], 0.25)
            top.shapes(layer).insert(path)
            area += path.bbox()
    view.add_missing_layers()

    # layout in grey, the marks in their colours
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current()
        key = (props.source_layer, props.source_datatype)
        if key in MARKS:
            props.fill_color = props.frame_color = MARKS[key]
            props.dither_pattern = 0
        else:
            props.fill_color = props.frame_color = 0x505868
            props.dither_pattern = 5
            props.transparent = True
        view.set_layer_properties(iterator, props)
        iterator.next()
    view.set_config("background-color", "#000000")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    area = area.enlarged(args.margin, args.margin)
    view.zoom_box(area)
    height = int(args.width * area.height() / area.width())
    view.save_image(args.out, args.width, height)
    print("hold_picture: %d used spares, %d rerouted and %d pruned wire segments in %s over %s um"
          % (len(boxes), len(wires[(1001, 0)]), len(wires[(1002, 0)]), args.out, area))


if __name__ == "__main__":
    main()

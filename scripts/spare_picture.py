#!/usr/bin/env python3
"""Picture of a final layout with its spare groups marked, from the GDS and the DEF."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARK_LAYER = (1000, 0)


def spare_boxes(def_path, margin):
    """One box a spare group, around its cells, widened by margin (um)."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    groups = {}
    for match in re.finditer(r"^\s*- (spare_(\d+)_\w+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        box = groups.setdefault(match.group(2), [x, y, x, y])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x), max(box[3], y)
    if not groups:
        sys.exit("spare_picture: no spare cell in " + def_path)
    return [db.DBox(b[0] - margin, b[1] - margin, b[2] + 1.4 + margin, b[3] + 0.27 + margin) for b in groups.values()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--margin", type=float, default=1.5, help="widening of each group's mark, um")
    args = parser.parse_args()

    boxes = spare_boxes(args.def_file, args.margin)
    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    mark = layout.layer(*MARK_LAYER)
    for box in boxes:
        top.shapes(mark).insert(box)
    view.add_missing_layers()

    # layout in grey, the marks in yellow
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current()
        if (props.source_layer, props.source_datatype) == MARK_LAYER:
            props.fill_color = props.frame_color = 0xffff00
            props.dither_pattern = 0
            props.width = 2
        else:
            props.fill_color = props.frame_color = 0x505868
            props.dither_pattern = 5
            props.transparent = True
        view.set_layer_properties(iterator, props)
        iterator.next()
    view.set_config("background-color", "#000000")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    bbox = top.dbbox()
    height = int(args.width * bbox.height() / bbox.width())
    view.save_image(args.out, args.width, height)
    print("spare_picture: %d groups marked in %s" % (len(boxes), args.out))


if __name__ == "__main__":
    main()

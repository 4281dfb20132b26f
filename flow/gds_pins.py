#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    # pins are copied to drawn metal, because the stream-out leaves a part that no wire covers on
    # the pin datatype alone, and the level above may connect anywhere on the abstract's pin
    copied = 0
    uncovered = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        pins = db.Region(top.shapes(index))
        drawn_index = layout.layer(info.layer, DRAWN_DATATYPE)
        uncovered += (pins - db.Region(top.begin_shapes_rec(drawn_index))).count()
        top.shapes(drawn_index).insert(pins)
        copied += pins.count()
    if copied == 0:
        sys.exit(f"{args.source}: no pin shapes in {top.name}")

    layout.write(args.target)
    print(f"{args.target}: {copied} pin shapes drawn in metal, where {uncovered} parts had no metal")


if __name__ == "__main__":
    main()

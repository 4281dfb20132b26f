#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib

# the package's landing pads are 16 um squares on M9, centered on each bump over its strap
PAD = 16.0
LAYER = "M9"


def fail(text):
    sys.exit(f"handoff-lef: FAIL {text}")


def pin_blocks(lines, name):
    start = None
    for index, line in enumerate(lines):
        if start is None and line.strip() == f"PIN {name}":
            start = index
        elif start is not None and line.strip() == f"END {name}":
            return start, index
    return None


def straps(lines, block):
    found = []
    layer = None
    for line in lines[block[0]:block[1]]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == LAYER:
            found.append(tuple(float(value) for value in words[1:5]))
        elif words[:1] == ["VIA"]:
            layer = None
    return found


# each bump is the middle of a run of feed points on one strap
def bumps(points):
    groups = []
    for layer, x, y in points:
        if layer != LAYER:
            fail(f"feed point on {layer}, not {LAYER}")
        for group in groups:
            if abs(group[0][0] - x) < 1e-6 and abs(group[-1][1] - y) < PAD / 2:
                group.append((x, y))
                break
        else:
            groups.append([(x, y)])
    return [(group[0][0], (min(y for _, y in group) + max(y for _, y in group)) / 2) for group in groups]


# the configuration's [power] sources, or those of a file that it includes, with paths from the project's root
def power_sources(path):
    with open(path, "rb") as source:
        config = tomllib.load(source)
    sources = dict(config.get("power", {}).get("sources", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for net, points in power_sources(name).items():
            if net in sources:
                fail(f"{path} and {name} both give [power] sources of {net}")
            sources[net] = points
    return sources


def main():
    parser = argparse.ArgumentParser(description="power pins of a block's abstract on its bump landing areas")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sources = power_sources(args.config)
    if not sources:
        fail(f"{args.config} has no [power] sources")
    with open(args.lef) as source:
        lines = source.read().split("\n")

    pins = {}
    for net, points in sources.items():
        block = pin_blocks(lines, net)
        if block is None:
            fail(f"{args.lef} has no PIN {net}")
        net_straps = straps(lines, block)
        if not net_straps:
            fail(f"PIN {net} has no {LAYER} shape")
        areas = []
        for x, y in bumps(points):
            under = [strap for strap in net_straps if strap[0] - 1e-6 <= x <= strap[2] + 1e-6 and strap[1] <= y <= strap[3]]
            if len(under) != 1:
                fail(f"{net} bump at ({x}, {y}) lies on {len(under)} {LAYER} straps of the pin")
            x1, y1, x2, y2 = under[0]
            areas.append((x1, max(y1, y - PAD / 2), x2, min(y2, y + PAD / 2)))
        use = "GROUND" if re.search(r"USE GROUND", "\n".join(lines[block[0]:block[1]])) else "POWER"
        text = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {LAYER} ;"]
        text += [f"        RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;" for x1, y1, x2, y2 in sorted(areas)]
        text += ["    END", f"  END {net}"]
        pins[net] = (block, text)
        print(f"handoff-lef: {net} on {len(areas)} landing areas of {LAYER}, from {len(net_straps)} straps")

    # replace the pins from the last one up, so that earlier line numbers hold
    for net, (block, text) in sorted(pins.items(), key=lambda item: -item[1][0][0]):
        lines[block[0]:block[1] + 1] = text
    with open(args.output, "w") as target:
        target.write("\n".join(lines))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CLASSES = [
    ("spare cells", re.compile(r"^spare_\d+_")),
    ("clock buffers", re.compile(r"^(clkbuf_|clkinv_|clock_)")),
    ("port buffers", re.compile(r"^(input|output)\d+$|^scan_(in|out)put_\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repeaters", re.compile(r"^(load_slew|max_length|max_cap|wire)\d+$")),
    ("setup repair", re.compile(r"^(rebuffer|split|remap|gate_clone|place)\d+")),
]
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP)")


def components(path):
    found = []
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+)", line) if inside else None
            if match:
                found.append((match.group(1), match.group(2)))
    if not inside:
        sys.exit(f"cell-composition: FAIL, no COMPONENTS section in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--blocks", default="butterfly_partition", help="masters of hardened blocks")
    arguments = parser.parse_args()

    counts = Counter()
    for name, master in components(arguments.def_file):
        if master in arguments.blocks.split(","):
            counts["hardened blocks"] += 1
        elif PHYSICAL.match(name) or PHYSICAL.match(master):
            counts["taps, end caps and fill"] += 1
        else:
            kind = next((label for label, pattern in CLASSES if pattern.match(name)), "synthesized logic")
            counts[kind] += 1
    placed = sum(count for kind, count in counts.items() if kind not in ("hardened blocks", "taps, end caps and fill"))
    for kind in ["synthesized logic"] + [label for label, _ in CLASSES] + ["hardened blocks", "taps, end caps and fill"]:
        print(f"{kind}\t{counts[kind]}")
    print(f"placed cells\t{placed}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys

SEGMENT = re.compile(r"^(\s*NEW (M[0-9]) )\( (-?[0-9]+) (-?[0-9]+) \) \( (\*|-?[0-9]+) (\*|-?[0-9]+) \)(.*)$")
PLACED = re.compile(r"^(\s*- \S+ \S+ .*\+ PLACED \( )(-?[0-9]+) (-?[0-9]+)( \).*)$")


def main():
    parser = argparse.ArgumentParser(description="a spoiled copy of a final DEF, for the compare's fault test")
    parser.add_argument("--def", dest="path", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--fault", choices=("segment", "frozen", "component"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = {line.strip().replace("\\", "") for line in open(args.touched) if line.strip()}
    section = None
    net = None
    done = None
    with open(args.path) as source, open(args.out, "w") as out:
        for line in source:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "NETS" and words[:1] == ["-"]:
                net = words[1].replace("\\", "")
            if done is None:
                # one segment of an untouched net moved by a track across its direction
                if args.fault == "segment" and section == "NETS" and net not in touched:
                    match = SEGMENT.match(line)
                    if match and (match.group(5) == "*") != (match.group(6) == "*"):
                        prefix, layer, x, y, x2, y2, rest = match.groups()
                        if x2 == "*":
                            x = str(int(x) + 36)
                        else:
                            y = str(int(y) + 36)
                        line = f"{prefix}( {x} {y} ) ( {x2} {y2} ){rest}\n"
                        done = f"segment of {net} on {layer} moved by 36"
                # a stub on M6 added to a touched net
                elif args.fault == "frozen" and section == "NETS" and net in touched:
                    match = SEGMENT.match(line)
                    if match:
                        x, y = int(match.group(3)), int(match.group(4))
                        out.write(f"      NEW M6 ( {x} {y} ) ( {x + 400} * )\n")
                        done = f"M6 stub added to {net}"
                # a cell moved by one site
                elif args.fault == "component" and section == "COMPONENTS" and "spare_" not in line:
                    match = PLACED.match(line)
                    if match:
                        line = f"{match.group(1)}{int(match.group(2)) + 54} {match.group(3)}{match.group(4)}\n"
                        done = f"component {words[1]} moved by one site"
            out.write(line)
    if done is None:
        sys.exit(f"{args.path}: found no place for the {args.fault} fault")
    print(f"spoiled {args.out}: {done}")


if __name__ == "__main__":
    main()

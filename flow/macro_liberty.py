#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?")


# internal power is zeroed because sign-off adds the power estimate to each register file, and the
# platform's view would count clock edge energy a second time
def zero_internal_power(text):
    lines = []
    depth = 0
    group_depth = None
    in_values = False
    zeroed = 0
    for line in text.splitlines(keepends=True):
        if group_depth is None and re.match(r"\s*internal_power\s*\(", line):
            group_depth = depth
        if group_depth is not None and (in_values or re.match(r"\s*values\s*\(", line)):
            start = 0 if in_values else line.index("values") + len("values")
            body, count = NUMBER.subn("0.0", line[start:])
            line = line[:start] + body
            zeroed += count
            in_values = ")" not in body
        depth += line.count("{") - line.count("}")
        if group_depth is not None and depth <= group_depth:
            group_depth = None
        lines.append(line)
    if depth != 0:
        raise ValueError("unbalanced braces")
    return "".join(lines), zeroed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text, zeroed = zero_internal_power(handle.read())
    if zeroed == 0:
        sys.exit(f"{args.source}: no internal power values found")

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{args.target}: {zeroed} internal power values set to zero")


if __name__ == "__main__":
    main()

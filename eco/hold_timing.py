#!/usr/bin/env python3
import argparse
import sys


def read_timing(path):
    slacks = {}
    corner = None
    for number, line in enumerate(open(path), start=1):
        words = line.rstrip("\n").split("\t")
        if words[0] == "corner" and len(words) == 2:
            corner = words[1]
        elif words[0] == "mode" and len(words) == 2:
            continue
        elif len(words) == 3:
            slacks[(words[0], words[1])] = float(words[2])
        else:
            sys.exit(f"{path}:{number}: unparsed line {line.strip()}")
    if corner is None or ("worst", "max") not in slacks:
        sys.exit(f"{path}: no corner or no worst slack")
    return corner, slacks


def count_violations(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"router violations: {error}")
    return sum(1 for line in text.splitlines() if line.strip().startswith("violation type:"))


def main():
    parser = argparse.ArgumentParser(description="slacks of the start and the variant side by side")
    parser.add_argument("--start", nargs="+", required=True)
    parser.add_argument("--variant", nargs="+", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--area-drc", nargs=2, required=True, metavar=("START", "VARIANT"))
    args = parser.parse_args()

    start = dict(read_timing(path) for path in args.start)
    variant = dict(read_timing(path) for path in args.variant)
    if set(start) != set(variant):
        sys.exit(f"corners differ: start {sorted(start)}, variant {sorted(variant)}")
    print(f"{'corner':8s} {'paths':40s} {'check':5s} {'start ps':>9s} {'variant ps':>10s} {'change ps':>9s}")
    for corner in sorted(start, reverse=True):
        for key, slack in variant[corner].items():
            before = start[corner].get(key)
            change = "" if before is None else f"{slack - before:9.2f}"
            before = "" if before is None else f"{before:9.2f}"
            print(f"{corner:8s} {key[0]:40s} {key[1]:5s} {before:>9s} {slack:10.2f} {change:>9s}")
        missing = set(start[corner]) - set(variant[corner])
        if missing:
            sys.exit(f"{corner}: the variant's report lacks {sorted(missing)}")
    print(f"router violations in the scratch session: {count_violations(args.drc)}")
    for label, path in zip(("start", "variant"), args.area_drc):
        fields = dict(line.rstrip("\n").split("\t") for line in open(path) if "\t" in line)
        if "area" not in fields or "violations" not in fields:
            sys.exit(f"{path}: no area or violation count")
        print(f"design rule check of the {label} over {fields['area']} um: {fields['violations']} violations")


if __name__ == "__main__":
    main()

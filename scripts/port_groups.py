#!/usr/bin/env python3
"""Compare the worst slack of port and path groups between two sign-off runs of the top.

Reads sign-off's own timing tables (timing/MODE/CORNER/sta.tsv) of a reference run and of a changed
run, and fails where a group's worst slack in the changed run lies more than the bound below the
reference, or below zero.
"""
import argparse
import fnmatch
import pathlib
import sys

# group: (side, checks of sign-off's table, endpoint pattern, start point pattern, corner)
# the loop's paths start at a register pin, which excludes the sample inputs' port paths
GROUPS = {
    "time_error ports": [("setup", "max", ("output setup",), "time_error_*", "*", "SS"),
                         ("hold", "min", ("output hold",), "time_error_*", "*", "FF")],
    "loop": [("setup", "max", ("setup",), "u_dfe.u_loop.*/D", "*/*", "SS"),
             ("hold", "min", ("hold",), "u_dfe.u_loop.*/D", "*/*", "FF")],
}

# the other port groups, for a comparison of two layouts of the same netlist
PORT_GROUPS = {
    "samples inputs": [("setup", "max", ("setup",), "*", "samples_*", "SS"),
                       ("hold", "min", ("hold",), "*", "samples_*", "FF")],
    "freq_error inputs": [("setup", "max", ("setup",), "*", "freq_error_*", "SS"),
                          ("hold", "min", ("hold",), "*", "freq_error_*", "FF")],
    "bins inputs": [("setup", "max", ("setup",), "*", "bins_*", "SS"),
                    ("hold", "min", ("hold",), "*", "bins_*", "FF")],
    "butterfly ports": [("setup", "max", ("output setup",), "butterfly_*", "*", "SS"),
                        ("hold", "min", ("output hold",), "butterfly_*", "*", "FF")],
    "symbols ports": [("setup", "max", ("output setup",), "symbols_*", "*", "SS"),
                      ("hold", "min", ("output hold",), "symbols_*", "*", "FF")],
    "error power monitor": [("setup", "max", ("setup",), "u_error_power.*/D", "*", "SS"),
                            ("hold", "min", ("hold",), "u_error_power.*/D", "*", "FF")],
    "all registers": [("setup", "max", ("setup",), "*", "*", "SS"),
                      ("hold", "min", ("hold",), "*", "*", "FF")],
}


def read_slacks(path):
    if not path.is_file():
        raise SystemExit("port-groups: FAIL no table %s" % path)
    slacks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise SystemExit("port-groups: FAIL %s line %d does not parse: %s" % (path, number, line))
        try:
            value = float(fields[4])
        except ValueError:
            raise SystemExit("port-groups: FAIL %s line %d has no slack: %s" % (path, number, line))
        slacks.append((fields[1], fields[2], value, fields[5], fields[6]))
    if not slacks:
        raise SystemExit("port-groups: FAIL no slack lines in %s" % path)
    return slacks


def worst(slacks, kind, checks, pattern, start):
    found = [entry for entry in slacks if entry[0] == kind and entry[1] in checks and fnmatch.fnmatchcase(entry[3], pattern)
             and fnmatch.fnmatchcase(entry[4], start)]
    if not found:
        return None
    return min(found, key=lambda entry: entry[2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="sign-off folder of the reference run")
    parser.add_argument("--changed", required=True, help="sign-off folder of the changed run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--bound-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--all-groups", action="store_true",
                        help="the other port groups too, and the bound only reported, not applied")
    args = parser.parse_args()

    tables = {}
    for run in ("reference", "changed"):
        for corner in ("SS", "FF"):
            path = pathlib.Path(getattr(args, run)) / "timing" / args.mode / corner / "sta.tsv"
            tables[run, corner] = read_slacks(path)

    failures = []
    rows = ["group\tside\tcorner\treference_ps\tchanged_ps\tchange_ps\treference_endpoint\tchanged_endpoint"]
    groups = dict(GROUPS, **PORT_GROUPS) if args.all_groups else GROUPS
    for group, sides in groups.items():
        for side, kind, checks, pattern, start, corner in sides:
            before = worst(tables["reference", corner], kind, checks, pattern, start)
            after = worst(tables["changed", corner], kind, checks, pattern, start)
            if before is None or after is None:
                failures.append("%s %s: no endpoint matches %s" % (group, side, pattern))
                continue
            change = 1000 * (after[2] - before[2])
            rows.append("%s\t%s\t%s\t%.1f\t%.1f\t%+.1f\t%s\t%s" % (group, side, corner, 1000 * before[2], 1000 * after[2],
                                                                 change, before[3], after[3]))
            if change < -args.bound_ps and not args.all_groups:
                failures.append("%s %s at %s: %.1f ps below the reference, bound %g ps" % (group, side, corner, -change,
                                                                                          args.bound_ps))
            if after[2] < 0:
                failures.append("%s %s at %s: negative slack %.1f ps" % (group, side, corner, 1000 * after[2]))

    pathlib.Path(args.out).write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    for failure in failures:
        print("port-groups: FAIL %s" % failure)
    if failures:
        return 1
    if args.all_groups:
        print("port-groups: PASS, every group at or above zero")
    else:
        print("port-groups: PASS, every group within %g ps of the reference and at or above zero" % args.bound_ps)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys
import time


def fail(text):
    sys.exit(f"handoff-collect: FAIL {text}")


def main():
    parser = argparse.ArgumentParser(description="gather the hand-off views and write their manifest")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--spare-list", action="append", default=[], metavar="LEVEL=FILE",
                        help="a level's list of spare cells from the spare check")
    args = parser.parse_args()

    rows = []
    results = {level: os.path.join(args.work, level, "results", "asap7", level, "base") for level in (args.top, args.partition)}
    logs = {level: os.path.join(args.work, level, "logs", "asap7", level, "base") for level in (args.top, args.partition)}
    origin = {}
    source_dir = {}
    with open(os.path.join(args.work, "sources.txt")) as listing:
        for line in listing:
            level, name, date, path = line.rstrip("\n").split("\t")
            if name == "6_final.odb":
                origin[level] = f"{path} of {date}"
                source_dir[level] = os.path.dirname(path)
    for level in results:
        if level not in origin:
            fail(f"no source line for the {level} database")

    def add(path, level, view, case, made_by, checked_by, made_from=None):
        if not os.path.isfile(path) or not os.path.getsize(path):
            fail(f"{path} was not written")
        rows.append([os.path.relpath(path, args.dir), level, view, case, args.commit,
                     made_from or origin[level], made_by, checked_by])

    def copy(source, target):
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        return target

    pins_check = "handoff-check: pins equal to the Liberty, LEF and netlist"
    for level in (args.partition, args.top):
        # layout
        gds = copy(os.path.join(results[level], "6_final.gds"), os.path.join(args.dir, "gds", f"{level}.gds"))
        merged = "with the partitions' GDS merged, " if level == args.top else ""
        add(gds, level, "GDS", "", f"copy of the flow's final GDS, {merged}every pin drawn in metal",
            "handoff-check: top cell" + (" and partition instances" if level == args.top else ""))

        # abstract
        lef = os.path.join(args.dir, "lef", f"{level}.lef")
        if level == args.top:
            add(lef, level, "LEF", "", f"abstract of the final database ({logs[level]}/abstract_slow.log), "
                "power pins set to the bump landing areas by scripts/handoff_lef.py",
                pins_check + ", signal pins on the edges, power pins on M9 landing areas only")
        else:
            copy(os.path.join(results[level], f"{level}.lef"), lef)
            add(lef, level, "LEF", "", f"abstract of the final database ({logs[level]}/abstract_slow.log)", pins_check)

        # timing views
        for corner in args.corners:
            lib = copy(os.path.join(results[level], f"{level}_{corner}.lib"), os.path.join(args.dir, "lib", f"{level}_{corner}.lib"))
            add(lib, level, "Liberty", corner, f"timing model of the final database and the extraction below, one corner a session "
                f"({logs[level]}/abstract_{corner}.log, flow/abstract.tcl)", pins_check)

        # netlist
        netlist = copy(os.path.join(results[level], "6_final.v"), os.path.join(args.dir, "netlist", f"{level}.v"))
        add(netlist, level, "Verilog", "", "copy of the flow's final netlist", pins_check)

        # parasitics, as the timing sessions read them
        with open(os.path.join(results[level], "extraction.tsv")) as table:
            extraction = dict((corner, (source, text)) for corner, source, text in (line.rstrip("\n").split("\t") for line in table))
        for corner in args.corners:
            if corner not in extraction:
                fail(f"no extraction of {level} at the {corner} corner")
            source, text = extraction[corner]
            target = copy(source, os.path.join(args.dir, "spef", f"{level}_{corner}.spef"))
            add(target, level, "SPEF", corner, text, "handoff-check: design name and ports equal to the netlist")

    # constraints of the top by mode and corner
    for mode in args.modes:
        for corner in args.corners:
            sdc = os.path.join(args.dir, "sdc", f"{args.top}_{mode}_{corner}.sdc")
            session = os.path.join(logs[args.top], f"sdc_{mode}_{corner}.log")
            compare = os.path.join(args.work, "sdc", f"{mode}_{corner}.compare.tsv")
            add(sdc, args.top, "SDC", f"{mode} {corner}", f"scripts/handoff_sdc.py from the timing session {session}",
                f"handoff-check: plain SDC, ports exist, case analysis of the mode; port slack against the project's "
                f"constraints in a session of its own ({compare})")

    # spare cells of each level, for later metal-only changes
    for entry in args.spare_list:
        level, _, source = entry.partition("=")
        if level not in results or not os.path.isfile(source):
            fail(f"no spare list {source} of a level {level}")
        with open(source) as listing:
            read_from = re.search(r" from (\S+\.def)\b", listing.readline())
        if not read_from:
            fail(f"{source} does not name the DEF it was read from")
        final = os.path.join(source_dir[level], "6_final.def")
        if not os.path.isfile(read_from.group(1)) or not os.path.samefile(read_from.group(1), final):
            fail(f"{source} was read from {read_from.group(1)}, not from {final} of the database copied above")
        if os.path.getmtime(source) < os.path.getmtime(final):
            fail(f"{source} is older than {final}")
        spares = copy(source, os.path.join(args.dir, "spares", f"{level}.tsv"))
        with open(source) as listing:
            header = listing.read().split("\n")[1:2]
        marked = "used" in "".join(header).split("\t")
        add(spares, level, "spare list", "", f"scripts/check_spares.py --list from {read_from.group(1)}"
            + (", with the spares that the change list uses marked" if marked else ""),
            "handoff-check: every listed cell in the netlist with its master"
            + (", and the used column against the change list" if marked else ""),
            f"{source} of {time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime(os.path.getmtime(source)))} UTC")

    manifest = os.path.join(args.dir, "manifest.tsv")
    with open(manifest, "w") as target:
        target.write("file\tlevel\tview\tcorner or mode\tcommit\tmade from\tmade by\tchecked by\n")
        for row in rows:
            target.write("\t".join(row) + "\n")
    print(f"handoff-collect: {len(rows)} views, manifest {manifest}")


if __name__ == "__main__":
    main()

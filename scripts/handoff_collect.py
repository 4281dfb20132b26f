#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys
import time


def fail(text):
    sys.exit(f"handoff-collect: FAIL {text}")


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(path))) + " UTC"


# each instance with its connections, which the two netlist writers give in different orders
def cells_and_connections(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    cells = {}
    for statement in text.split(";"):
        if "(." not in statement.replace(" ", ""):
            continue
        header = tuple(statement.split("(", 1)[0].split())
        cells[header] = sorted(re.findall(r"\.([^\s(]+)\s*\(([^()]*)\)", statement))
    return cells


def main():
    parser = argparse.ArgumentParser(description="gather the hand-off views and write their manifest")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, one a level")
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()

    rows = []
    results = {level: os.path.join(args.work, level, "results", "asap7", level, "base") for level in (args.top, args.partition)}
    logs = {level: os.path.join(args.work, level, "logs", "asap7", level, "base") for level in (args.top, args.partition)}
    origin = {}
    with open(os.path.join(args.work, "sources.txt")) as listing:
        for line in listing:
            level, name, date, path = line.rstrip("\n").split("\t")
            if name == "6_final.odb":
                origin[level] = f"{path} of {date}"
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
            add(lib, level, "Liberty", corner, f"timing model of the final database and its extraction, one corner a session "
                f"({logs[level]}/abstract_{corner}.log, flow/abstract.tcl)", pins_check)

        # netlist
        netlist = copy(os.path.join(results[level], "6_final.v"), os.path.join(args.dir, "netlist", f"{level}.v"))
        add(netlist, level, "Verilog", "", "copy of the flow's final netlist", pins_check)

        # parasitics, from sign-off where its run is of the same netlist
        run = os.path.join(args.signoff, level)
        exported = os.path.join(run, "layout", "final.v")
        extracted = {corner: os.path.join(run, "parasitics", f"{name}.spef") for corner, name in (("slow", "SS"), ("fast", "FF"))}
        same = os.path.isfile(exported) and all(os.path.isfile(path) for path in extracted.values()) \
            and cells_and_connections(exported) == cells_and_connections(netlist)
        for corner in args.corners:
            target = os.path.join(args.dir, "spef", f"{level}_{corner}.spef")
            spef_check = "handoff-check: design name and ports equal to the netlist"
            if same:
                # sign-off extracts no typical corner, and on this kit its slow and fast files are the same
                # extraction, so the typical file is the slow one
                source = extracted.get(corner, extracted["slow"])
                copy(source, target)
                add(target, level, "SPEF", corner, f"sign-off's extraction {source} of {stamp(source)}"
                    + ("" if corner in extracted else ", its slow-corner file"),
                    spef_check + ", sign-off's netlist equal in cells and connections", made_from=f"{exported} of {stamp(exported)}")
            else:
                source = os.path.join(results[level], "6_final.spef")
                copy(source, target)
                add(target, level, "SPEF", corner, "the flow's extraction of the final database (one set for every corner), "
                    f"since {run} holds no sign-off run of this netlist", spef_check)

    # constraints of the top by mode and corner
    for mode in args.modes:
        for corner in args.corners:
            sdc = os.path.join(args.dir, "sdc", f"{args.top}_{mode}_{corner}.sdc")
            session = os.path.join(logs[args.top], f"sdc_{mode}_{corner}.log")
            compare = os.path.join(args.work, "sdc", f"{mode}_{corner}.compare.tsv")
            add(sdc, args.top, "SDC", f"{mode} {corner}", f"scripts/handoff_sdc.py from the timing session {session}",
                f"handoff-check: plain SDC, ports exist, case analysis of the mode; port slack against the project's "
                f"constraints in a session of its own ({compare})")

    manifest = os.path.join(args.dir, "manifest.tsv")
    with open(manifest, "w") as target:
        target.write("file\tlevel\tview\tcorner or mode\tcommit\tmade from\tmade by\tchecked by\n")
        for row in rows:
            target.write("\t".join(row) + "\n")
    print(f"handoff-collect: {len(rows)} views, manifest {manifest}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys
import time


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
    parser = argparse.ArgumentParser(description="choose the extraction that a level's hand-off views are made from")
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True, help="the copy of the level's final database")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, one a level")
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    netlist = os.path.join(args.results, "6_final.v")
    flow = os.path.join(args.results, "6_final.spef")
    if not os.path.isfile(netlist) or not os.path.isfile(flow):
        sys.exit(f"handoff-extraction: FAIL no final netlist or extraction in {args.results}")
    shutil.move(flow, os.path.join(args.results, "6_final_flow.spef"))

    # sign-off's extraction where its run is of the same netlist, else the flow's
    run = os.path.join(args.signoff, args.level)
    exported = os.path.join(run, "layout", "final.v")
    extracted = {"slow": os.path.join(run, "parasitics", "SS.spef"), "fast": os.path.join(run, "parasitics", "FF.spef")}
    rows = []
    if os.path.isfile(exported) and all(os.path.isfile(path) for path in extracted.values()) \
            and cells_and_connections(exported) == cells_and_connections(netlist):
        # sign-off extracts no typical corner, and on this kit its slow and fast files are the same
        # extraction, so the typical corner and the timing sessions take the slow one
        for corner in args.corners:
            source = extracted.get(corner, extracted["slow"])
            rows.append([corner, source, f"sign-off's extraction of {stamp(source)}, of the netlist "
                         f"{exported} of {stamp(exported)}, equal in cells and connections"
                         + ("" if corner in extracted else ", its slow-corner file")])
        shutil.copyfile(extracted["slow"], flow)
        print(f"handoff-extraction: {args.level} from sign-off's run {run}")
    else:
        source = os.path.join(args.results, "6_final_flow.spef")
        for corner in args.corners:
            rows.append([corner, source, f"the flow's extraction of the final database, one set for every corner, "
                         f"since {run} holds no sign-off run of this netlist"])
        shutil.copyfile(source, flow)
        print(f"handoff-extraction: {args.level} from the flow, since {run} holds no sign-off run of this netlist")
    with open(os.path.join(args.results, "extraction.tsv"), "w") as target:
        for row in rows:
            target.write("\t".join(row) + "\n")


if __name__ == "__main__":
    main()

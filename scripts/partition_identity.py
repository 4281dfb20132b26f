#!/usr/bin/env python3
"""Say which partition a check reads, and fail when it is not the one expected.

Release 1.0's partition and the partition with spare cells share the module name and ports, so a netlist,
DEF or stitch report of either links into the same top. The spare cells (spare_<group>_<kind>) tell them
apart.
"""
import argparse
import os
import re
import sys
import time
import tomllib

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "endmodule"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")

failures = []


def fail(text):
    failures.append(text)
    print("partition-identity: FAIL %s" % text)


def read_verilog(path, module):
    """Instances of the module as (name, master)."""
    instances = []
    inside = False
    found = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^\s*module\s+(\S+?)\s*[(;]", line)
                if match and match.group(1).lstrip("\\") == module:
                    inside = found = True
                continue
            if line.lstrip().startswith("endmodule"):
                break
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances.append((match.group(2).lstrip("\\"), match.group(1)))
    return instances if found else None


def read_def(path, module):
    instances = []
    design = None
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if design is None and line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    instances.append((match.group(1).replace("\\", ""), match.group(2)))
    if design != module or not inside:
        return None
    return instances


def stitch_lengths(path):
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("lengths "):
                    return [int(value) for value in line.split()[1:]]
    except OSError as error:
        fail("%s: %s" % (path, error.strerror))
        return None
    fail("%s: no lengths line" % path)
    return None


def same_file(first, second):
    return os.path.exists(first) and os.path.exists(second) and os.path.samefile(first, second)


def expand(text, variables):
    return re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), text)


def check_config(path, macro, views):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail("%s does not read: %s" % (path, error))
        return
    variables = {name: str(value) for name, value in config.get("vars", {}).items()}
    entries = [entry for entry in config.get("macro", []) if entry.get("name") == macro]
    if len(entries) != 1:
        fail("%s has %d [[macro]] tables named %s" % (path, len(entries), macro))
        return
    for view, expected in views.items():
        named = entries[0].get(view)
        if named is None:
            fail("%s: the [[macro]] %s names no %s" % (path, macro, view))
            continue
        named = expand(named, variables)
        if same_file(named, expected):
            print("partition-identity: %s: the [[macro]] %s takes its %s from %s" % (path, macro, view, named))
        else:
            fail("%s: the [[macro]] %s takes its %s from %s, not from %s" % (path, macro, view, named, expected))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*", metavar="NETLIST", help="a Verilog netlist or a DEF of the level")
    parser.add_argument("--module", default="butterfly_partition")
    parser.add_argument("--expect-spares", nargs="?", const="any", metavar="COUNT",
                        help="fail without spare cells, or unless there are exactly COUNT (0 for a level without them)")
    parser.add_argument("--stitch", help="the stitch report of the one netlist, whose chains must hold its scan flops")
    parser.add_argument("--config", help="a sign-off configuration whose [[macro]] --module must name --gds, --lef and --report")
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    parser.add_argument("--report", help="the partition's sign-off report that the top's level check reads")
    args = parser.parse_args()
    if not args.netlists and not args.config:
        parser.error("give a netlist or --config")
    if args.stitch and len(args.netlists) != 1:
        parser.error("--stitch goes with exactly one netlist")
    views = {view: getattr(args, view) for view in ("gds", "lef", "report") if getattr(args, view)}
    if args.config and not views:
        parser.error("--config needs --gds, --lef or --report")
    if args.expect_spares not in (None, "any") and not args.expect_spares.isdigit():
        parser.error("--expect-spares takes a count")

    for path in args.netlists:
        if not os.path.isfile(path):
            fail("%s: no such file" % path)
            continue
        is_def = path.endswith(".def")
        instances = (read_def if is_def else read_verilog)(path, args.module)
        if instances is None:
            fail("%s: no %s %s" % (path, "design" if is_def else "module", args.module))
            continue
        spares = [name for name, master in instances if SPARE_NAME.match(name)]
        groups = {SPARE_NAME.match(name).group(1) for name in spares}
        flops = sum(1 for name, master in instances if master.startswith("SDF"))
        written = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(path)))
        print("partition-identity: %s of %s UTC: %s %s, %d instances, %d spare cells in %d groups, %d scan flops" % (
            path, written, "design" if is_def else "module", args.module, len(instances), len(spares), len(groups), flops))
        if not instances:
            fail("%s: %s holds no instances" % (path, args.module))
        if args.expect_spares == "any" and not spares:
            fail("%s: %s holds no spare cells, so it is not a layout with spares" % (path, args.module))
        elif args.expect_spares not in (None, "any") and len(spares) != int(args.expect_spares):
            fail("%s: %s holds %d spare cells, expected %s" % (path, args.module, len(spares), args.expect_spares))

        if args.stitch:
            lengths = stitch_lengths(args.stitch)
            if lengths is not None:
                if sum(lengths) == flops:
                    print("partition-identity: %s: %d chains of %d flops in all, the netlist's scan flops" % (
                        args.stitch, len(lengths), sum(lengths)))
                else:
                    fail("%s: chains of %d flops in all, but %s holds %d scan flops" % (
                        args.stitch, sum(lengths), path, flops))

    if args.config:
        check_config(args.config, args.module, views)

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

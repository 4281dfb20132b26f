#!/usr/bin/env python3
import argparse
import statistics
import sys


def read_timing(path):
    slacks = {}
    arrivals = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "arrival":
            arrivals[words[1]] = float(words[2])
        elif words[0] not in ("corner", "mode", "reference"):
            slacks[(words[0], words[1])] = float(words[2])
    if not arrivals or ("worst", "max") not in slacks:
        sys.exit(f"{path}: no slacks or arrivals")
    return slacks, arrivals


# each net's pins and wiring in a DEF's NETS section
def read_nets(path):
    nets = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = [[text], []]
            elif name is not None:
                nets[name][0 if text.startswith("(") else 1].append(text.rstrip(" ;"))
            if text.endswith(";"):
                name = None
    if not nets:
        sys.exit(f"{path}: no nets")
    return {name: ("\n".join(pins), "\n".join(sorted(wires))) for name, (pins, wires) in nets.items()}


def spread(values):
    return f"{min(values):.1f} to {max(values):.1f} ps, mean {statistics.mean(values):.1f} ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--eco", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--monitor", default="u_error_power.", help="name prefix of the monitor's registers")
    parser.add_argument("--ports", default="u_dfe.u_output.time_error_", help="name prefix of the port registers")
    args = parser.parse_args()

    lines = ["| figure | corner | release 1.0 | ECO | change |", "|---|---|---|---|---|"]
    notes = []
    for corner, start_path, eco_path in zip(("slow", "fast"), args.start, args.eco):
        start_slacks, start_arrivals = read_timing(start_path)
        eco_slacks, eco_arrivals = read_timing(eco_path)
        for key in sorted(start_slacks):
            group, kind = key
            label = f"{group} {'setup' if kind == 'max' else 'hold'}"
            before, after = start_slacks[key], eco_slacks[key]
            lines.append(f"| {label} | {corner} | {before:.2f} | {after:.2f} | {after - before:+.2f} |")

        # clock arrivals: the start's registers before and after, and the monitor's against the port registers
        common = sorted(set(start_arrivals) & set(eco_arrivals))
        shifts = [eco_arrivals[pin] - start_arrivals[pin] for pin in common]
        ports = [eco_arrivals[pin] for pin in eco_arrivals if pin.startswith(args.ports)]
        monitor = [eco_arrivals[pin] for pin in eco_arrivals if pin.startswith(args.monitor)]
        if not ports or not monitor:
            sys.exit(f"no port registers or monitor registers among the arrivals of {eco_path}")
        notes.append(f"{corner}: start registers' clock arrival shift over {len(common)} registers {spread(shifts)}")
        notes.append(f"{corner}: time_error port registers' clock arrival {spread(ports)}")
        notes.append(f"{corner}: monitor registers' clock arrival {spread(monitor)}, "
                     f"mean {statistics.mean(monitor) - statistics.mean(ports):+.1f} ps against the port registers")
    # start nets whose wires changed, and those of them whose pins did not
    start_nets = read_nets(args.start_def)
    eco_nets = read_nets(args.eco_def)
    kept = set(start_nets) & set(eco_nets)
    rerouted = [name for name in kept if start_nets[name][1] != eco_nets[name][1]]
    moved_aside = [name for name in rerouted if start_nets[name][0] == eco_nets[name][0]]
    notes.append(f"start nets: {len(start_nets)}, {len(start_nets) - len(kept)} gone, {len(rerouted)} with new wires, "
                 f"{len(moved_aside)} of them with the same pins")
    print("\n".join(lines))
    print("\n".join(notes))


if __name__ == "__main__":
    main()

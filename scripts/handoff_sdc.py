#!/usr/bin/env python3

import argparse
import re
import sys
from collections import OrderedDict

INTERFACES = [
    ("bins_", "bins in"),
    ("butterfly_", "butterfly out"),
    ("freq_error_", "error block in"),
    ("samples_", "samples in"),
    ("time_error_", "time-domain error out"),
    ("symbols_", "symbols out"),
    ("s_axi_", "AXI4-Lite"),
    ("scan_", "scan and test"),
    ("test_mode", "scan and test"),
]

PORT_COMMANDS = ("set_input_delay", "set_output_delay", "set_driving_cell", "set_load")


def fail(text):
    sys.exit(f"handoff-sdc: FAIL {text}")


def commands(path):
    joined = []
    pending = ""
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            if not pending and line.lstrip().startswith("#"):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line = (pending + line).strip()
            pending = ""
            if line:
                joined.append(re.sub(r"\s+", " ", line))
    return joined


def interface(port):
    for prefix, label in INTERFACES:
        if port.startswith(prefix):
            return label
    return "other ports"


def split_bus(port):
    match = re.fullmatch(r"(.+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def port_sets(ports, all_ports):
    widths = {}
    for port in all_ports:
        base, bit = split_bus(port)
        if bit is not None:
            widths[base] = widths.get(base, 0) + 1
    groups = OrderedDict()
    for port in ports:
        base, bit = split_bus(port)
        groups.setdefault(base, []).append(port)
    names = []
    for base, members in groups.items():
        if base in widths and len(set(members)) == widths[base]:
            names.append(f"{base}[*]")
        else:
            names.extend(members)
    return names


def number(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def write(args):

    arrival = {}
    with open(args.reference) as table:
        for line in table:
            clock, pin, early, late = line.rstrip("\n").split("\t")
            arrival[pin] = (clock, float(early), float(late))
    all_ports = []
    with open(args.slack) as table:
        for line in table:
            all_ports.append(line.split("\t")[0])

    sections = OrderedDict((name, []) for name in (
        "clocks", "uncertainty", "case", "budgets", "resets", "environment"))
    budgets = OrderedDict()
    port_lines = OrderedDict()
    used = set()
    for command in commands(args.raw):
        word = command.split(" ", 1)[0]
        if word == "current_design":
            continue
        if word in ("create_clock", "create_generated_clock", "set_propagated_clock"):
            sections["clocks"].append(command)
        elif word == "set_clock_uncertainty":
            sections["uncertainty"].append(command)
        elif word == "set_case_analysis":
            sections["case"].append(command)
        elif word in ("set_max_delay", "set_false_path", "set_min_delay", "set_multicycle_path"):
            sections["resets"].append(command)
        elif word == "set_timing_derate":
            sections["environment"].append(command)
        elif word in PORT_COMMANDS:
            match = re.fullmatch(r"(.*) \[get_ports \{([^\}]+)\}\]", command)
            if not match:
                fail(f"{args.mode} {args.corner}: a port command names no single port: {command}")
            options, port = match.groups()
            if word in ("set_input_delay", "set_output_delay"):
                options = options.replace(" -add_delay", "")
                reference = re.search(r" -reference_pin \[get_pins \{([^\}]+)\}\]", options)
                if reference:
                    pin = reference.group(1)
                    if pin not in arrival:
                        fail(f"{args.mode} {args.corner}: no arrival for the reference pin {pin}")
                    used.add(pin)
                    clock, early, late = arrival[pin]
                    value_match = re.fullmatch(rf"{word} (-?[0-9.]+) (.*)", options.replace(reference.group(0), ""))
                    if not value_match:
                        fail(f"{args.mode} {args.corner}: no value in {command}")
                    value, rest = float(value_match.group(1)), value_match.group(2)
                    side = "-max" if "-max" in rest.split() else "-min" if "-min" in rest.split() else None
                    if side is None:
                        fail(f"{args.mode} {args.corner}: a budget with a reference pin gives neither -max nor -min: {command}")
                    # the timer launches an input from the register's late arrival for setup and its early one
                    # for hold, and captures an output on the early arrival for setup and the late one for hold
                    if word == "set_input_delay":
                        value += late if side == "-max" else early
                    else:
                        value -= early if side == "-max" else late
                    options = f"{word} {number(value)} {rest}"
                budgets.setdefault(interface(port), OrderedDict()).setdefault(options, []).append(port)
            else:
                port_lines.setdefault(options, []).append(port)
        else:
            fail(f"{args.mode} {args.corner}: a command that the plain file does not carry: {command}")

    if not budgets:
        fail(f"{args.mode} {args.corner}: no port budget")
    missing = [pin for pin in arrival if pin not in used]
    if missing:
        fail(f"{args.mode} {args.corner}: reference pins not used: {missing}")

    lines = [f"# {args.design}, mode {args.mode}, {args.corner} corner, written by scripts/handoff_sdc.py from {args.source}"]
    lines.append("")
    lines.append("# clocks")
    lines.extend(sections["clocks"])
    lines.append("")
    lines.append("# uncertainty")
    lines.append("# paths between core_clk and cfg_clk carry 20 ps more each way, the offset allowed between the two clock ports")
    lines.extend(sections["uncertainty"])
    lines.append("")
    lines.append("# test ports by mode")
    if not sections["case"]:
        fail(f"{args.mode} {args.corner}: no case analysis")
    lines.extend(sections["case"])
    lines.append("")
    lines.append("# port budgets")
    lines.append("# each budget counts from the clock at the block's port, so the block's clock arrival at its register")
    lines.append("# nearest the mean arrival is added in: inputs start at its late arrival (-max) and early arrival (-min),")
    lines.append("# and outputs end at its early arrival (-max) and late arrival (-min)")
    for pin, (clock, early, late) in arrival.items():
        lines.append(f"# {clock} at {pin}: early {number(early)} ps, late {number(late)} ps")
    for label, options_ports in budgets.items():
        lines.append("")
        lines.append(f"# {label}")
        for options, ports in options_ports.items():
            names = " ".join(port_sets(ports, all_ports))
            lines.append(f"{options} [get_ports {{{names}}}]")
    lines.append("")
    lines.append("# resets")
    lines.append("# core_rst_n and cfg_rst_n are asynchronous and synchronized inside, so each is bounded by one period of its")
    lines.append("# own clock and has no hold check")
    lines.extend(sections["resets"])
    lines.append("")
    lines.append("# drivers, loads and on-chip variation as the block was timed")
    lines.append("# the block's timing views need the same cell derate on its instance, because their clock-to-output arcs")
    lines.append("# are written without it, while their setup and hold arcs already hold it")
    for options, ports in port_lines.items():
        names = " ".join(port_sets(ports, all_ports))
        lines.append(f"{options} [get_ports {{{names}}}]")
    lines.extend(sections["environment"])
    with open(args.output, "w") as target:
        target.write("\n".join(lines) + "\n")


def slack_table(path):
    table = {}
    with open(path) as source:
        for line in source:
            port, direction, setup, hold = line.rstrip("\n").split("\t")
            table[port] = (direction, float(setup), float(hold))
    return table


def compare(args):
    reference = slack_table(args.reference)
    plain = slack_table(args.plain)
    if set(reference) != set(plain):
        fail(f"{args.plain}: ports differ from {args.reference}")
    groups = OrderedDict()
    misses = []
    for port, (direction, setup, hold) in reference.items():
        _, plain_setup, plain_hold = plain[port]
        group = groups.setdefault(split_bus(port)[0], [direction, setup, hold, plain_setup, plain_hold, 0.0])
        group[1:5] = [min(group[1], setup), min(group[2], hold), min(group[3], plain_setup), min(group[4], plain_hold)]
        for side, before, after in (("setup", setup, plain_setup), ("hold", hold, plain_hold)):
            if before == after:
                continue
            change = after - before
            group[5] = change if abs(change) > abs(group[5]) else group[5]
            # inputs must time exactly as before, and outputs may only lose the credit for the clock path
            # that the register shares with the reference register inside the block
            if args.report:
                continue
            if abs(change) > args.tolerance if direction == "input" else change > args.tolerance:
                misses.append(f"{port} {side} {before:.2f} ps with the reference pin, {after:.2f} ps plain")
    with open(args.output, "w") as target:
        first, second = args.names
        target.write(f"port\tdirection\t{first}_setup\t{first}_hold\t{second}_setup\t{second}_hold\tlargest_change\n")
        for name, values in groups.items():
            target.write("\t".join([name, values[0]] + [f"{value:.2f}" for value in values[1:]]) + "\n")
    for miss in misses[:10]:
        print(f"handoff-sdc: FAIL {args.label}: {miss}")
    if misses:
        fail(f"{args.label}: {len(misses)} port checks differ")
    worst = min(values[5] for values in groups.values())
    if args.report:
        print(f"handoff-sdc: {args.label} {args.names[1]} against {args.names[0]}, port slack changes by at most "
              f"{max(abs(values[5]) for values in groups.values()):.2f} ps, table {args.output}")
    else:
        print(f"handoff-sdc: {args.label} plain constraints time every input as before, outputs at most {-worst:.2f} ps worse")


def main():
    parser = argparse.ArgumentParser(description="plain constraints of one mode and corner for the chip")
    commands_parser = parser.add_subparsers(dest="command", required=True)
    writer = commands_parser.add_parser("write")
    writer.add_argument("--raw", required=True)
    writer.add_argument("--reference", required=True)
    writer.add_argument("--slack", required=True, help="port table of the session, for the full port list")
    writer.add_argument("--design", required=True)
    writer.add_argument("--mode", required=True)
    writer.add_argument("--corner", required=True)
    writer.add_argument("--source", required=True, help="what the file was written from, for its first line")
    writer.add_argument("--output", required=True)
    checker = commands_parser.add_parser("compare")
    checker.add_argument("--reference", required=True, help="port slack with the project's constraints")
    checker.add_argument("--plain", required=True, help="port slack with the plain file")
    checker.add_argument("--label", required=True)
    checker.add_argument("--tolerance", type=float, default=0.5)
    checker.add_argument("--names", nargs=2, default=["reference", "plain"], help="names of the two tables' columns")
    checker.add_argument("--report", action="store_true", help="write the table alone, with no limit")
    checker.add_argument("--output", required=True)
    args = parser.parse_args()
    write(args) if args.command == "write" else compare(args)


if __name__ == "__main__":
    main()

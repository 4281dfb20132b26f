"""Compare the clock arrivals that two timers give on the same top level, pin by pin and net by net."""

import sys
from pathlib import Path


def read(path):
    nets = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in ("driver", "load"):
            sys.exit(f"clock-compare: FAIL unparsed line {number} of {path}: {line}")
        net, role, pin, early, late = fields
        entry = nets.setdefault(net, {"driver": None, "loads": {}})
        times = None if early == "-" else (float(early), float(late))
        if role == "driver":
            entry["driver"] = (pin, times)
        else:
            entry["loads"][pin] = times
    if not nets:
        sys.exit(f"clock-compare: FAIL no clock nets in {path}")
    return nets


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def delays(nets):
    """Late delay of each net's wire (to its slowest load) and of the cell that drives it, and every load's arrival."""
    arrival = {}
    for entry in nets.values():
        arrival.update(entry["loads"])
    result = {}
    for net, entry in nets.items():
        driver, times = entry["driver"]
        if times is None:
            result[net] = (driver, None, None)
            continue
        late = times[1]
        wire = max(load[1] - late for load in entry["loads"].values())
        inputs = [load[1] for pin, load in arrival.items() if instance(pin) == instance(driver) and pin != driver]
        cell = late - max(inputs) if inputs else None
        result[net] = (driver, wire, cell)
    return result


def main():
    first, second, out = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    names = [path.stem.rsplit("_", 1)[0] for path in (first, second)]
    for path in (first, second):
        if not path.is_file():
            sys.exit(f"clock-compare: FAIL missing file {path}")
    nets = [read(first), read(second)]
    if set(nets[0]) != set(nets[1]):
        sys.exit(f"clock-compare: FAIL the timers find different clock nets: {sorted(set(nets[0]) ^ set(nets[1]))[:5]}")

    # clock pins of registers and partitions: loads whose cell drives no clock net
    drivers = {instance(entry["driver"][0]) for entry in nets[0].values()}
    sinks = {}
    for net, entry in nets[0].items():
        for pin, times in entry["loads"].items():
            if instance(pin) not in drivers:
                other = nets[1][net]["loads"].get(pin)
                if other is None:
                    sys.exit(f"clock-compare: FAIL {pin} has no arrival from {names[1]}")
                sinks[pin] = (sum(times) / 2, sum(other) / 2)
    with open(f"{out}_pins.tsv", "w") as table:
        table.write(f"pin\t{names[0]}\t{names[1]}\tdifference\n")
        for pin, (one, two) in sorted(sinks.items()):
            table.write(f"{pin}\t{one:.2f}\t{two:.2f}\t{two - one:.2f}\n")

    # nets, the largest difference first
    one, two = delays(nets[0]), delays(nets[1])
    rows = []
    for net in nets[0]:
        driver, wire_one, cell_one = one[net]
        _, wire_two, cell_two = two[net]
        cell = None if cell_one is None or cell_two is None else cell_two - cell_one
        wire = None if wire_one is None or wire_two is None else wire_two - wire_one
        rows.append((net, driver, wire_one, wire_two, cell_one, cell_two, wire, cell))
    rows.sort(key=lambda row: -abs(row[6] or 0.0) - abs(row[7] or 0.0))
    figure = lambda value: "" if value is None else f"{value:.2f}"
    with open(f"{out}_nets.tsv", "w") as table:
        table.write(f"net\tdriver\twire {names[0]}\twire {names[1]}\tcell {names[0]}\tcell {names[1]}\twire difference\tcell difference\n")
        for row in rows:
            table.write("\t".join(row[:2] + tuple(figure(value) for value in row[2:])) + "\n")

    differences = [two - one for one, two in sinks.values()]
    worst = max(sinks, key=lambda pin: abs(sinks[pin][1] - sinks[pin][0]))
    print(f"clock-compare: {out}: {len(sinks)} clock pins, {names[1]} minus {names[0]} from "
          f"{min(differences):.2f} to {max(differences):.2f} ps, mean {sum(differences) / len(differences):.2f} ps, "
          f"largest at {worst}; {len(rows)} nets, largest difference on {rows[0][0]} (wire {figure(rows[0][6])} ps, cell {figure(rows[0][7])} ps)")


main()

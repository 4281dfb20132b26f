#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile

# random patterns a net
WIDTH = 4096
MASK = (1 << WIDTH) - 1

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)


def text_of(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False


# pin directions and output functions of every cell in the Liberty files
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = text_of(path)
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text))
        for index, match in enumerate(starts):
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            cell = Cell(match.group(1))
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            pins = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body))
            for pin_index, pin in enumerate(pins):
                block = body[pin.end():pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", block)
                if not direction:
                    continue
                name = pin.group(2).split("[")[0]
                cell.directions.setdefault(name, direction.group(1))
                function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", block)
                if function and direction.group(1) == "output" and not cell.sequential:
                    cell.functions[name] = function.group(1)
            cells.setdefault(cell.name, cell)
    return cells


# a Liberty function as a Python expression over the pin values
def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"value[{match.group(1)!r}]", expression)
    expression = re.sub(r"(?<![\w\[])1(?![\w\]])", "MASK", expression)
    return compile(f"({expression}) & MASK", "<function>", "eval")


class Gate:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}

    def direction(self, pin):
        return self.cell.directions.get(pin.split("[")[0])

    def inputs(self):
        return [(pin, net) for pin, net in self.pins.items() if self.direction(pin) == "input"]

    def outputs(self):
        return [(pin, net) for pin, net in self.pins.items() if self.direction(pin) == "output"]

    def is_leaf(self):
        return self.cell.sequential or not self.cell.functions or self.cell.name.startswith("TIE")


class Netlist:
    def __init__(self, path, cells):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text_of(path), flags=re.S)
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
        if not module:
            sys.exit(f"{path}: no module")
        body = module.group(3)
        if re.search(r"^\s*assign\b", body, re.M):
            sys.exit(f"{path}: assign statements are not read")
        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, name in PORT.findall(body):
            low, high = (0, -1) if msb == "" else sorted((int(msb), int(lsb)))
            names = [name] if msb == "" else [f"{name}[{bit}]" for bit in range(low, high + 1)]
            (self.inputs if direction == "input" else self.outputs).update(names)
        self.gates = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(body):
            cell_name, name = match.group(1), match.group(2).strip().lstrip("\\")
            if cell_name in ("module", "input", "output", "wire"):
                continue
            if cell_name not in cells:
                sys.exit(f"{path}: no Liberty cell {cell_name} for {name}")
            gate = Gate(cells[cell_name], name)
            for pin, expression in CONNECTION.findall(match.group(3)):
                expression = expression.strip()
                if expression == "":
                    continue
                if expression.startswith("{"):
                    items = [item.strip() for item in expression.strip("{}").split(",")]
                    names = [f"{pin}[{len(items) - 1 - position}]" for position in range(len(items))]
                else:
                    items, names = [expression], [pin]
                for pin_name, item in zip(names, items):
                    net = item.lstrip("\\").strip()
                    if "'" in net:
                        sys.exit(f"{path}: constant {net} on {name}/{pin_name}")
                    gate.pins[pin_name] = net
            self.gates[name] = gate
            for pin_name, net in gate.outputs():
                if net in self.driver:
                    sys.exit(f"{path}: net {net} has two drivers")
                self.driver[net] = (name, pin_name)
            for pin_name, net in gate.inputs():
                self.loads.setdefault(net, []).append((name, pin_name))

    def registers(self):
        return {name: gate for name, gate in self.gates.items() if gate.is_leaf() and not gate.cell.name.startswith("TIE")}


def leaf(name):
    return int.from_bytes(hashlib.sha256(name.encode()).digest(), "big") & MASK


# values of every net under random patterns, with register and block outputs and input ports as leaves
# named alike in every netlist, so that equal values mean equal functions of the same leaves
def simulate(netlist):
    compiled = {}
    values = {port: leaf(f"port {port}") for port in netlist.inputs}
    for name, gate in netlist.gates.items():
        if not gate.is_leaf():
            continue
        for pin, net in gate.outputs():
            if gate.cell.name.startswith("TIEHI"):
                values[net] = MASK
            elif gate.cell.name.startswith("TIELO"):
                values[net] = 0
            else:
                values[net] = leaf(f"{name}/{pin}")

    for start in list(netlist.driver) + list(netlist.loads):
        stack = [start]
        visiting = set()
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net not in netlist.driver:
                values[net] = leaf(f"undriven {net}")
                stack.pop()
                continue
            gate = netlist.gates[netlist.driver[net][0]]
            missing = [pin_net for _, pin_net in gate.inputs() if pin_net not in values]
            if missing:
                if net in visiting:
                    sys.exit(f"combinational loop through {gate.name}")
                visiting.add(net)
                stack.extend(missing)
                continue
            inputs = {pin: values[pin_net] for pin, pin_net in gate.inputs()}
            for pin, pin_net in gate.outputs():
                key = (gate.cell.name, pin)
                if key not in compiled:
                    compiled[key] = compile_function(gate.cell.functions[pin])
                values[pin_net] = eval(compiled[key], {"MASK": MASK}, {"value": inputs})
            stack.pop()
    return values


# the same functions as SMT terms, with leaves named alike in every netlist
class Terms:
    def __init__(self):
        self.lines = []
        self.cache = {}
        self.leaves = {}

    def leaf(self, name):
        if name not in self.leaves:
            self.leaves[name] = f"v{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[name]} Bool)")
        return Term(self, self.leaves[name])

    def make(self, operator, *arguments):
        key = (operator, arguments)
        if key not in self.cache:
            name = f"t{len(self.cache)}"
            self.lines.append(f"(define-fun {name} () Bool ({operator} {' '.join(arguments)}))")
            self.cache[key] = name
        return Term(self, self.cache[key])


class Term:
    def __init__(self, terms, name):
        self.terms = terms
        self.name = name

    def _other(self, other):
        if isinstance(other, Term):
            return other.name
        return "true" if other else "false"

    def __and__(self, other):
        if other is True or (isinstance(other, int) and other == MASK):
            return self
        return self.terms.make("and", self.name, self._other(other))

    __rand__ = __and__

    def __or__(self, other):
        return self.terms.make("or", self.name, self._other(other))

    __ror__ = __or__

    def __xor__(self, other):
        return self.terms.make("xor", self.name, self._other(other))

    __rxor__ = __xor__

    def __invert__(self):
        return self.terms.make("not", self.name)


def symbolic(netlist, terms, compiled, cache, net):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in cache:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if driver is None:
            cache[current] = terms.leaf(f"port {current}" if current in netlist.inputs else f"undriven {current}")
            stack.pop()
            continue
        gate = netlist.gates[driver[0]]
        if gate.is_leaf():
            for pin, pin_net in gate.outputs():
                if gate.cell.name.startswith("TIE"):
                    cache[pin_net] = Term(terms, "true" if gate.cell.name.startswith("TIEHI") else "false")
                else:
                    cache[pin_net] = terms.leaf(f"{gate.name}/{pin}")
            stack.pop()
            continue
        missing = [pin_net for _, pin_net in gate.inputs() if pin_net not in cache]
        if missing:
            stack.extend(missing)
            continue
        inputs = {pin: cache[pin_net] for pin, pin_net in gate.inputs()}
        for pin, pin_net in gate.outputs():
            key = (gate.cell.name, pin)
            if key not in compiled:
                compiled[key] = compile_function(gate.cell.functions[pin])
            cache[pin_net] = eval(compiled[key], {"MASK": MASK}, {"value": inputs})
        stack.pop()
    return cache[net]


# each pair proved equal, or not, by the SMT solver within its resource limit
def prove(pairs, terms, effort, threads):
    if not pairs:
        return []
    results = [None] * len(pairs)
    chunks = [list(range(index, len(pairs), threads)) for index in range(threads)]
    with tempfile.TemporaryDirectory() as folder:
        processes = []
        for number, chunk in enumerate(chunks):
            if not chunk:
                continue
            path = os.path.join(folder, f"check{number}.smt2")
            with open(path, "w") as out:
                out.write(f"(set-option :rlimit {effort})\n")
                out.write("\n".join(terms.lines) + "\n")
                for index in chunk:
                    first, second = pairs[index]
                    out.write(f"(push)(assert (not (= {first.name} {second.name})))(check-sat)(pop)\n")
            processes.append((chunk, subprocess.Popen(["z3", "-smt2", path], stdout=subprocess.PIPE, text=True)))
        for chunk, process in processes:
            answers = process.communicate()[0].split()
            if len(answers) != len(chunk):
                sys.exit(f"the SMT solver gave {len(answers)} answers to {len(chunk)} checks")
            for index, answer in zip(chunk, answers):
                results[index] = {"unsat": "equal", "sat": "different"}.get(answer, "undecided")
    return results


def braced(words):
    return "{" + " ".join("{" + str(word) + "}" for word in words) + "}"


def structure(netlist):
    hashes = {port: f"port {port}" for port in netlist.inputs}
    for name, gate in netlist.gates.items():
        if gate.is_leaf():
            for pin, net in gate.outputs():
                hashes[net] = gate.cell.name[:6] if gate.cell.name.startswith("TIE") else f"{name}/{pin}"

    def of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in hashes:
                stack.pop()
                continue
            if current not in netlist.driver:
                hashes[current] = f"undriven {current}"
                stack.pop()
                continue
            gate = netlist.gates[netlist.driver[current][0]]
            missing = [pin_net for _, pin_net in gate.inputs() if pin_net not in hashes]
            if missing:
                stack.extend(missing)
                continue
            kind = re.sub(r"x\d+(p\d+)?[A-Za-z]*_ASAP7.*", "", gate.cell.name)
            inputs = tuple(sorted((pin, hashes[pin_net]) for pin, pin_net in gate.inputs()))
            for pin, pin_net in gate.outputs():
                hashes[pin_net] = hashlib.sha1(repr((kind, pin, inputs)).encode()).hexdigest()
            stack.pop()
        return hashes[net]
    return of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the start")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the start database")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tap-ports", nargs="*", default=[], help="output ports whose registers feed the cones through taps")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--effort", type=int, default=5000000,
                        help="solver resource limit of a check, which unlike a time limit gives the same answers on every run")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    layout = Netlist(args.layout, cells)
    old_values = simulate(old)
    new_values = simulate(new)
    layout_values = simulate(layout)
    old_registers = old.registers()
    new_registers = new.registers()
    layout_registers = layout.registers()
    terms = Terms()
    compiled = {}
    old_terms, new_terms, layout_terms = {}, {}, {}

    # a register input is changed when a pattern tells the two netlists apart, unchanged when its cone
    # has the same structure over the same leaves, and otherwise the solver decides
    added = sorted(set(new_registers) - set(old_registers))
    dropped = sorted(set(old_registers) - set(new_registers))
    old_structure = structure(old)
    new_structure = structure(new)
    changed = []
    verdicts = {"pattern": 0, "structure": 0, "proved": 0, "undecided": 0}
    candidates = []
    for name in sorted(set(new_registers) & set(old_registers)):
        if name not in layout_registers:
            sys.exit(f"register {name} is not in the start database")
        new_gate, old_gate = new_registers[name], old_registers[name]
        for pin, net in new_gate.inputs():
            old_net = old_gate.pins.get(pin)
            if old_net is None:
                sys.exit(f"register {name} has no pin {pin} in the start")
            if "CLK" in pin:
                if old_structure(old_net) != new_structure(net):
                    sys.exit(f"register {name} changes its clock")
                continue
            if old_values[old_net] != new_values[net]:
                changed.append((name, pin))
                verdicts["pattern"] += 1
            elif old_structure(old_net) == new_structure(net):
                verdicts["structure"] += 1
            else:
                candidates.append((name, pin))
    pairs = [(symbolic(old, terms, compiled, old_terms, old_registers[name].pins[pin]),
              symbolic(new, terms, compiled, new_terms, new_registers[name].pins[pin])) for name, pin in candidates]
    undecided = []
    for (name, pin), result in zip(candidates, prove(pairs, terms, args.effort, args.threads)):
        if result == "different":
            changed.append((name, pin))
        elif result == "equal":
            verdicts["proved"] += 1
        else:
            undecided.append((name, pin))
    verdicts["undecided"] = len(undecided)
    verdicts["pattern"] = len(changed)
    changed.sort()
    for name in added:
        if not new_registers[name].cell.name.startswith("DFFHQN"):
            sys.exit(f"added register {name} is a {new_registers[name].cell.name}, which has no scan twin here")

    # nets of the start database by value, each at the root of its buffers
    depth = {}
    for net, (gate_name, pin) in layout.driver.items():
        gate = layout.gates[gate_name]
        if gate.is_leaf() or len(gate.outputs()) != 1:
            depth[net] = 0
        elif any(layout_values[input_net] == layout_values[net] for _, input_net in gate.inputs()):
            depth[net] = 1
        else:
            depth[net] = 0
    existing = {}
    for net, (gate_name, pin) in sorted(layout.driver.items(), key=lambda item: (depth[item[0]], item[0])):
        value = layout_values[net]
        if value in (0, MASK) or layout.gates[gate_name].cell.name.startswith("TIE"):
            continue
        if depth[net] == 1 and any(layout.driver.get(input_net) for _, input_net in layout.gates[gate_name].inputs()):
            continue
        existing.setdefault(value, (gate_name, pin, net))

    # registers of the tapped ports, whose outputs reach the cones through a tap buffer
    taps = {}
    for port in sorted(new.outputs):
        if port.split("[")[0] not in args.tap_ports:
            continue
        net = port
        while net in new.driver and not new.gates[new.driver[net][0]].is_leaf():
            gate = new.gates[new.driver[net][0]]
            if len(gate.inputs()) != 1:
                sys.exit(f"port {port} is driven through {gate.cell.name} {gate.name}")
            net = gate.inputs()[0][1]
        if net not in new.driver:
            sys.exit(f"port {port} has no register")
        register, pin = new.driver[net]
        if register not in layout_registers:
            sys.exit(f"port register {register} is not in the start database")
        register_value = leaf(f"{register}/{pin}")
        if (MASK ^ register_value) not in existing:
            sys.exit(f"no net of the start database carries the complement of {register}/{pin}")
        taps[register] = (pin, register_value, existing[MASK ^ register_value][:2])
    tap_values = {}
    for register, (pin, value, _) in taps.items():
        tap_values[value] = (register, "inverted")
        tap_values[MASK ^ value] = (register, "true")

    # cones from the inputs of the added and changed registers back to register outputs, ports and
    # nets that the start already has; a start net is taken only where the solver proves it equal
    def created(net):
        return args.prefix + re.sub(r"\W", "_", net).strip("_")

    refused = set()
    proved = set()
    while True:
        copied = {}
        reference = {}
        ends = {"register": 0, "start": 0, "tap": 0}
        matches = []

        def resolve(net):
            if net in reference:
                return reference[net]
            value = new_values[net]
            driver = new.driver.get(net)
            if value in tap_values:
                found = ["tap", *tap_values[value]]
                ends["tap"] += 1
            elif driver and driver[0] in added:
                found = ["net", created(net)]
            elif driver and new.gates[driver[0]].is_leaf() and not new.gates[driver[0]].cell.name.startswith("TIE"):
                if driver[0] not in layout.gates:
                    sys.exit(f"cone end {driver[0]} is not in the start database")
                found = ["start", *driver]
                ends["register"] += 1
            elif value in existing and net not in refused:
                found = ["start", *existing[value][:2]]
                ends["start"] += 1
                if net not in proved:
                    matches.append((net, existing[value][2]))
            elif driver is None and net in new.inputs:
                sys.exit(f"input port {net} has no buffer in the start database")
            elif driver:
                copied[driver[0]] = new.gates[driver[0]]
                found = ["net", created(net)]
            else:
                sys.exit(f"net {net} of the new netlist has no driver")
            reference[net] = found
            return found

        pending = [net for name in added for pin, net in new_registers[name].inputs() if "CLK" not in pin]
        pending += [new_registers[name].pins[pin] for name, pin in changed]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if resolve(net)[0] == "net" and net in new.driver and new.driver[net][0] in copied:
                pending.extend(input_net for _, input_net in copied[new.driver[net][0]].inputs())
        if not matches:
            break
        pairs = [(symbolic(new, terms, compiled, new_terms, net), symbolic(layout, terms, compiled, layout_terms, start))
                 for net, start in matches]
        for (net, _), result in zip(matches, prove(pairs, terms, args.effort, args.threads)):
            (proved if result == "equal" else refused).add(net)

    def pins_of(gate):
        pairs = []
        for pin, net in sorted(gate.pins.items()):
            if gate.direction(pin) == "output":
                if net in reference and reference[net][0] == "net":
                    pairs.append([pin, "net", reference[net][1]])
            elif "CLK" in pin and gate.name in added:
                continue
            else:
                pairs.append([pin, *resolve(net)])
        return " ".join(braced(pair) for pair in pairs)

    with open(args.tcl, "w") as out:
        out.write(f"# generated by eco/cones.py from {args.new}, {args.old} and {args.layout}\n")
        out.write("set eco_gates {\n")
        for name in sorted(copied):
            out.write(f"  {{{created(name)} {copied[name].cell.name} {{{pins_of(copied[name])}}}}}\n")
        out.write("}\nset eco_registers {\n")
        for name in added:
            out.write(f"  {{{{{name}}} {new_registers[name].cell.name} {{{pins_of(new_registers[name])}}}}}\n")
        out.write("}\nset eco_changed {\n")
        for name, pin in changed:
            out.write(f"  {{{{{name}}} {pin} {braced(resolve(new_registers[name].pins[pin]))}}}\n")
        out.write("}\nset eco_taps {\n")
        for register, (pin, _, (root, root_pin)) in sorted(taps.items()):
            out.write(f"  {{{{{register}}} {pin} {{{root}}} {root_pin}}}\n")
        out.write("}\n")

    def counts(netlist):
        flops = sum(1 for gate in netlist.gates.values() if gate.cell.sequential and gate.cell.name.startswith("DFF"))
        logic = sum(1 for gate in netlist.gates.values() if not gate.is_leaf())
        return f"{len(netlist.gates)} cells, {flops} flops, {logic} logic cells"

    lines = [
        f"new netlist: {counts(new)}",
        f"start netlist: {counts(old)}",
        f"added registers: {len(added)}",
        f"changed registers: {len(set(name for name, _ in changed))} ({len(changed)} pins)",
        f"register inputs: {verdicts['pattern']} told apart by a pattern or the solver, {verdicts['structure']} of equal structure, "
        f"{verdicts['proved']} proved equal, {verdicts['undecided']} undecided and taken as unchanged",
        f"copied gates: {len(copied)}",
        f"cone cells: {len(copied) + len(added)} (copied gates and added registers)",
        f"cone ends: {ends['register']} start register outputs, {ends['start']} start nets proved equal "
        f"({len(refused)} refused), {ends['tap']} tap nets",
        f"tapped registers: {len(taps)}",
        f"start registers missing from the new netlist: {len(dropped)}",
    ]
    lines += [f"changed: {name}/{pin}" for name, pin in changed]
    lines += [f"undecided: {name}/{pin}" for name, pin in undecided]
    lines += [f"dropped: {name}" for name in dropped]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join("cones: " + line for line in lines[:10]))


if __name__ == "__main__":
    main()

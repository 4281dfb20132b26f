import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("changes")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--prefix", default="eco2_", help="start of the names of new nets")
args = parser.parse_args()


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


# change list rows: instance, pin, net
changes = []
for number, line in enumerate(open(args.changes), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 3 or not all(fields):
        sys.exit("%s:%d: not 'instance<TAB>pin<TAB>net'" % (args.changes, number))
    changes.append(tuple(fields))

pins = {}
for instance, pin, net in changes:
    if (instance, pin) in pins:
        sys.exit("%s/%s is listed twice" % (instance, pin))
    pins[(instance, pin)] = net

text = open(args.netlist).read()
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\(", text)
if not header:
    sys.exit("no module %s in %s" % (args.top, args.netlist))
end = text.find("endmodule", header.end())
body = text[header.end():end]

# instances: cell, name, connections
instance_pattern = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\((.*?)\);", re.M | re.S)
nets = set(re.findall(r"\.\w+\(([^()]*)\)", body))
declared = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", body, re.M))
applied = set()


def rewrite(match):
    indent, cell, name, connections = match.groups()
    plain = name[1:] if name.startswith("\\") else name
    if cell in ("module", "wire", "input", "output", "assign"):
        return match.group(0)
    listed = {pin: net for (instance, pin), net in pins.items() if instance == plain}
    if not listed:
        return match.group(0)
    ports = re.findall(r"\.(\w+)\(([^()]*)\)", connections)
    ports = [(pin, listed.get(pin, net.strip())) for pin, net in ports]
    present = {pin for pin, _ in ports}
    ports += [(pin, net) for pin, net in sorted(listed.items()) if pin not in present]
    for pin in listed:
        applied.add((plain, pin))
    joined = ",\n    ".join(".%s(%s)" % (pin, escape(net).rstrip() if net.startswith(args.prefix) else net) for pin, net in ports)
    return "%s%s %s (%s);" % (indent, cell, name, joined)


body = instance_pattern.sub(rewrite, body)
missing = sorted(set(pins) - applied)
if missing:
    sys.exit("no instance for %s" % ", ".join("%s/%s" % item for item in missing))

# new nets are declared as wires
new_nets = sorted({net for net in pins.values() if net not in nets and net not in declared})
unknown = [net for net in new_nets if not net.startswith(args.prefix)]
if unknown:
    sys.exit("nets neither in the netlist nor new: %s" % ", ".join(unknown))
declarations = "".join("  wire %s;\n" % net for net in new_nets)
first_instance = instance_pattern.search(body)
body = body[:first_instance.start()] + "\n" + declarations + body[first_instance.start():]

open(args.output, "w").write(text[:header.end()] + body + text[end:])
print("%d pins changed, %d nets added" % (len(pins), len(new_nets)))

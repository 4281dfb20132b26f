import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("no module %s in %s" % (args.top, args.netlist))
body_end = text.find("endmodule", header.end())
body = text[header.end():body_end]

# ports off the port list, kept as wires
names = [name.strip() for name in header.group(1).split(",")]
for port in args.port:
    if names.count(port) != 1:
        sys.exit("port %s is not in the port list of %s" % (port, args.top))
    names.remove(port)

    # the declaration becomes a wire of the same range
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
    if count != 1:
        sys.exit("port %s has %d output declarations in %s" % (port, count, args.top))

ports = ",\n    ".join(names)
text = text[:header.start()] + "module %s (%s);" % (args.top, ports) + body + text[body_end:]
open(args.copy, "w").write(text)
print("%s: %s taken off the ports of %s" % (args.copy, " ".join(args.port), args.top))

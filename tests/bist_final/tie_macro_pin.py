import argparse
import re
import sys


def fail(message):
    print(f"tie: error: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with one pin, or one bit of a bus pin, of one macro instance tied to 0.")
    parser.add_argument("netlist")
    parser.add_argument("instance", help="instance name without the escape, such as u_error_memory.g_64x64.u_macro")
    parser.add_argument("pin", help="PIN, or PIN[BIT] for one bit of a bus")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    # the instance statement, from its escaped name to the end of its connections
    names = [match.start() for match in re.finditer(re.escape("\\" + args.instance) + r"\s", text)]
    if len(names) != 1:
        fail(f"{len(names)} instances named {args.instance} in {args.netlist}")
    start = names[0]
    end = text.find(");", start)
    if end < 0:
        fail(f"no end of the statement of {args.instance}")
    statement = text[start:end + 2]

    pin = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", args.pin)
    if not pin:
        fail(f"pin {args.pin} not understood")
    connections = list(re.finditer(r"\." + pin.group(1) + r"\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)", statement))
    if len(connections) != 1:
        fail(f"{len(connections)} connections of pin {pin.group(1)} on {args.instance}")
    connection = connections[0]
    value = connection.group(1)

    if pin.group(2) is None:
        if value.startswith("{"):
            fail(f"pin {pin.group(1)} is a bus, so a bit must be named")
        old = value
        new = "1'b0"
    else:
        if not value.startswith("{"):
            fail(f"pin {pin.group(1)} is not connected as a concatenation")
        nets = [net.strip() for net in value[1:-1].split(",")]
        bit = int(pin.group(2))
        if bit >= len(nets):
            fail(f"pin {pin.group(1)} has {len(nets)} bits, not bit {bit}")
        # a concatenation lists the most significant bit first
        index = len(nets) - 1 - bit
        old = nets[index]
        nets[index] = "1'b0"
        new = "{" + ", ".join(nets) + "}"

    if old in ("1'b0", "1'h0"):
        fail(f"{args.instance}.{args.pin} is tied to 0 already")
    statement = statement[:connection.start(1)] + new + statement[connection.end(1):]
    with open(args.output, "w") as output:
        output.write(text[:start] + statement + text[end + 2:])
    print(f"tie: {args.instance}.{args.pin} was {old}, now 1'b0")


if __name__ == "__main__":
    main()

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with the SI pin of the middle flop of one chain moved to its SE net.")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="flop listing written by trace_chains.py")
    parser.add_argument("chain", type=int)
    parser.add_argument("output")
    arguments = parser.parse_args()

    flops = None
    for line in open(arguments.chains):
        words = line.split()
        if words[:2] == ["chain", str(arguments.chain)]:
            flops = [flop for flop in words[3:] if "/" not in flop]
    if not flops:
        print(f"break: chain {arguments.chain} has no flops of this netlist's own")
        return 1
    flop = flops[len(flops) // 2]

    text = open(arguments.netlist).read()
    start = re.search(r"\s" + re.escape(flop) + r"\s+\(", text)
    if not start:
        print(f"break: no instance {flop}")
        return 1
    end = text.index(");", start.end())
    block = text[start.end():end]
    enable = re.search(r"\.SE\(([^)]*)\)", block)
    scan_in = re.search(r"\.SI\(([^)]*)\)", block)
    if not enable or not scan_in:
        print(f"break: {flop} has no SE or SI connection")
        return 1
    block = block[:scan_in.start()] + f".SI({enable.group(1)})" + block[scan_in.end():]
    open(arguments.output, "w").write(text[:start.end()] + block + text[end:])
    print(f"break: chain {arguments.chain}, flop {len(flops) // 2 + 1} of {len(flops)} ({flop}): "
          f"SI moved from {scan_in.group(1)} to the scan enable net {enable.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

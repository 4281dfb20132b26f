#!/usr/bin/env python3
import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def read_touched(path):
    names = {plain(line.strip()) for line in open(path) if line.strip()}
    if not names:
        sys.exit(f"{path}: no touched nets")
    return names


# the lines of a DEF, with the span of each statement of one section
def statements(lines, section):
    spans = {}
    start = None
    inside = False
    for index, line in enumerate(lines):
        if line.startswith(section + " "):
            inside = True
            continue
        if line.startswith("END " + section):
            return spans
        if not inside:
            continue
        if line.lstrip().startswith("- ") and start is None:
            start = index
        if start is not None and line.rstrip().endswith(";"):
            name = plain(lines[start].split()[1])
            spans[name] = (start, index + 1)
            start = None
    sys.exit(f"no {section} section")


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def via_names(lines):
    names = {}
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if inside and line.lstrip().startswith("- "):
            names[line.split()[1]] = index
    return names


def main():
    parser = argparse.ArgumentParser(description="put the routed wiring of the touched nets into the patched DEF")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = read_touched(args.touched)
    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    patched_nets = statements(patched, "NETS")
    routed_nets = statements(routed, "NETS")

    # the scratch session writes every other net as special, with its pins alone in NETS
    extra = [name for name, span in routed_nets.items()
             if name not in touched and any("+ ROUTED" in line for line in routed[slice(*span)])]
    if extra:
        sys.exit(f"untouched nets with regular wiring in the routed DEF: {sorted(extra)[:10]}")
    errors = []
    new_text = {}
    for name in sorted(touched):
        if name not in patched_nets or name not in routed_nets:
            errors.append(f"{name}: missing from the {'patched' if name not in patched_nets else 'routed'} DEF")
            continue
        old = "".join(patched[slice(*patched_nets[name])])
        new = "".join(routed[slice(*routed_nets[name])])
        if "+ ROUTED" in old or "+ FIXED" in old:
            errors.append(f"{name}: wiring in the patched DEF")
        if "+ ROUTED" not in new and len(connections(new)) > 1:
            errors.append(f"{name}: no wiring in the routed DEF")
        if connections(old) != connections(new):
            errors.append(f"{name}: pins differ between the patched and the routed DEF")
        new_text[name] = new

    # vias that the router defined and the patched DEF lacks
    known = via_names(patched)
    defined = via_names(routed)
    used = set()
    for text in new_text.values():
        used.update(re.findall(r"\)\s+(\S+)(?=\s|$)", text))
    missing = sorted(name for name in used if name in defined and name not in known)
    if missing:
        errors.append(f"vias defined by the router only: {missing}")
    if errors:
        sys.exit("\n".join(errors))

    starts = {span[0]: name for name, span in patched_nets.items() if name in touched}
    with open(args.out, "w") as out:
        index = 0
        while index < len(patched):
            name = starts.get(index)
            if name is None:
                out.write(patched[index])
                index += 1
            else:
                out.write(new_text[name])
                index = patched_nets[name][1]
    print(f"spliced {len(new_text)} touched nets into {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "GROUPS")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def plain(name):
    return name.replace("\\", "")


# statements of each section as token lists, and the lines outside sections (outline, rows, tracks)
def read_def(path):
    sections = {name: {} for name in SECTIONS}
    header = collections.Counter()
    section = None
    tokens = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"{path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS:
                    section = words[0]
                elif words[0] not in ("END",) and words[0] not in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS"):
                    header[" ".join(words)] += 1
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if tokens:
                    sys.exit(f"{path}: statement not ended in {section}: {' '.join(tokens[:6])}")
                section = None
                continue
            tokens.extend(words)
            if tokens[-1] == ";" or tokens[-1].endswith(";"):
                if tokens[0] != "-" or len(tokens) < 2:
                    sys.exit(f"{path}: unparsed statement in {section}: {' '.join(tokens[:6])}")
                name = plain(tokens[1])
                if name in sections[section]:
                    sys.exit(f"{path}: {section} holds {name} twice")
                sections[section][name] = tokens
                tokens = []
    if section is not None:
        sys.exit(f"{path}: section {section} not ended")
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if not sections[name]:
            sys.exit(f"{path}: no {name}")
    return header, sections


# a net's pins, its other attributes, and its wiring as a count of elements, each a layer with its points,
# vias and rectangles, the points' stars written out
def split_net(tokens):
    body = tokens[2:]
    if body[-1] == ";":
        body = body[:-1]
    pins = []
    index = 0
    while index < len(body) and body[index] == "(":
        end = body.index(")", index)
        pins.append(" ".join(plain(word) for word in body[index + 1:end]))
        index = end + 1
    attributes = []
    elements = collections.Counter()
    kind = None
    element = None
    while index < len(body):
        word = body[index]
        if word == "+" and index + 1 < len(body) and body[index + 1] in WIRING:
            kind = body[index + 1]
            element = [kind]
            index += 2
            continue
        if word == "NEW" and kind is not None:
            elements[tuple(element)] += 1
            element = [kind]
            index += 1
            continue
        if element is not None and word == "+":
            elements[tuple(element)] += 1
            element = None
            kind = None
        if element is None:
            attributes.append(word)
        else:
            element.append(word)
        index += 1
    if element is not None:
        elements[tuple(element)] += 1
    return sorted(pins), " ".join(attributes), collections.Counter({expand(key): count for key, count in elements.items()})


def expand(element):
    words = list(element)
    result = []
    last = None
    index = 0
    while index < len(words):
        if words[index] == "(":
            end = words.index(")", index)
            inner = words[index + 1:end]
            if len(inner) >= 2 and words[index - 1] != "RECT":
                x = last[0] if inner[0] == "*" and last else inner[0]
                y = last[1] if inner[1] == "*" and last else inner[1]
                inner = [x, y] + inner[2:]
                last = (x, y)
            result.append("(" + " ".join(inner) + ")")
            index = end + 1
        else:
            result.append(words[index])
            index += 1
    return tuple(result)


# layers of each via: the technology's from its LEF, and the DEF's own
def read_tech_vias(path):
    vias = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = set()
        elif name and words[:1] == ["LAYER"]:
            vias[name].add(words[1])
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    if not vias:
        sys.exit(f"{path}: no vias")
    return vias


def def_vias(sections):
    vias = {}
    for name, tokens in sections["VIAS"].items():
        layers = set()
        for index, word in enumerate(tokens):
            if word == "LAYERS":
                layers.update(tokens[index + 1:index + 4])
            elif word in ("RECT", "POLYGON"):
                layers.add(tokens[index + 1])
        vias[name] = layers
    return vias


# layers and length of a net's wiring
def geometry(elements, vias):
    layers = set()
    length = 0
    for element, count in elements.items():
        layer = element[1]
        layers.add(layer)
        points = []
        for index, word in enumerate(element[2:], start=2):
            if word.startswith("("):
                if element[index - 1] == "RECT":
                    continue
                values = word[1:-1].split()
                points.append((int(values[0]), int(values[1])))
            elif word in vias:
                layers.update(vias[word])
            elif word not in ("RECT", "TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL") and not re.fullmatch(r"[0-9]+", word) \
                    and not (index > 2 and element[index - 1] in ("TAPERRULE", "STYLE", "MASK")):
                raise ValueError(f"unknown word {word} in wiring {' '.join(element)}")
        for first, second in zip(points, points[1:]):
            length += (abs(first[0] - second[0]) + abs(first[1] - second[1])) * count
    return layers, length


# the elements of some wiring that lie on a frozen layer, vias by their layers
def frozen_elements(elements, vias, frozen):
    return collections.Counter({element: count for element, count in elements.items()
                                if geometry(collections.Counter({element: 1}), vias)[0] & frozen})


def main():
    parser = argparse.ArgumentParser(description="compare the start's final DEF with the metal-only variant's")
    parser.add_argument("--start", required=True)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--frozen-layers", nargs="+", required=True)
    parser.add_argument("--routed", required=True, help="touched nets routed again, on the layers up to --top-layer")
    parser.add_argument("--pruned", required=True, help="touched nets that only lost wiring")
    parser.add_argument("--routed-layers", nargs="+", required=True)
    args = parser.parse_args()

    touched = {plain(line.strip()) for line in open(args.touched) if line.strip()}
    if not touched:
        sys.exit(f"{args.touched}: no touched nets")
    frozen = set(args.frozen_layers)
    routed = {plain(line.strip()) for line in open(args.routed) if line.strip()}
    pruned = {plain(line.strip()) for line in open(args.pruned) if line.strip()}
    if routed | pruned != touched or routed & pruned:
        sys.exit("the routed and pruned nets do not split the touched nets")
    start_header, start = read_def(args.start)
    variant_header, variant = read_def(args.variant)
    vias = read_tech_vias(args.tech_lef)
    vias.update(def_vias(start))
    vias.update(def_vias(variant))
    units = 1000.0
    for line in start_header:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))

    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    # outline, rows, tracks and grid, and the sections that must match statement by statement
    for line in sorted(set(start_header) | set(variant_header)):
        if start_header[line] != variant_header[line]:
            fail(f"header line differs: {line}")
    for section, what in (("COMPONENTS", "component"), ("PINS", "pin"), ("SPECIALNETS", "special net"),
                          ("REGIONS", "region"), ("NONDEFAULTRULES", "rule"), ("VIAS", "via")):
        old = start[section]
        new = variant[section]
        for name in sorted(set(old) | set(new)):
            if name not in new:
                fail(f"{what} {name} is missing from the variant")
            elif name not in old:
                fail(f"{what} {name} is new in the variant")
            elif old[name] != new[name]:
                fail(f"{what} {name} differs: start {' '.join(old[name])[:200]} variant {' '.join(new[name])[:200]}")
    for name in sorted(set(start["GROUPS"]) | set(variant["GROUPS"])):
        old = start["GROUPS"].get(name)
        new = variant["GROUPS"].get(name)
        if old is None or new is None or sorted(old) != sorted(new):
            fail(f"group {name} differs in members or region")

    # nets: untouched ones exactly as they were, touched ones off the frozen layers
    changed = []
    touched_rows = []
    masks = set()
    for name in sorted(set(start["NETS"]) | set(variant["NETS"])):
        old = split_net(start["NETS"][name]) if name in start["NETS"] else None
        new = split_net(variant["NETS"][name]) if name in variant["NETS"] else None
        if old != new:
            changed.append(name)
        if name not in touched:
            if old is None or new is None:
                fail(f"net {name} is {'new in' if old is None else 'missing from'} the variant and not touched")
            elif old != new:
                parts = [part for part, first, second in zip(("pins", "attributes", "wiring"), old, new) if first != second]
                detail = ""
                if old[2] != new[2]:
                    removed = list((old[2] - new[2]).elements())[:2]
                    added = list((new[2] - old[2]).elements())[:2]
                    detail = f" (start only {[' '.join(item) for item in removed]}, variant only {[' '.join(item) for item in added]})"
                fail(f"untouched net {name} differs in {', '.join(parts)}{detail}")
            continue
        if new is None:
            fail(f"touched net {name} is missing from the variant")
            continue
        try:
            new_layers, new_length = geometry(new[2], vias)
            difference = (new[2] - old[2]) + (old[2] - new[2]) if old else new[2]
            masks.update(geometry(difference, vias)[0])
            old_frozen = frozen_elements(old[2] if old else collections.Counter(), vias, frozen)
            new_frozen = frozen_elements(new[2], vias, frozen)
            added = sorted(geometry(new_frozen - old_frozen, vias)[0] & frozen)
            removed = sorted(geometry(old_frozen - new_frozen, vias)[0] & frozen)
        except ValueError as error:
            sys.exit(f"net {name}: {error}")
        if new_frozen != old_frozen:
            fail(f"touched net {name} changed its wiring on the frozen layers: added on {added}, removed on {removed}")
        if name in routed and not new_layers <= set(args.routed_layers):
            fail(f"routed net {name} has wiring on {sorted(new_layers - set(args.routed_layers), key=layer_order)}")
        if name in pruned and old and new[2] - old[2]:
            fail(f"pruned net {name} has wiring that the start lacks: {[' '.join(item) for item in list((new[2] - old[2]).elements())[:2]]}")
        touched_rows.append((name, len(new[0]), sorted(new_layers, key=layer_order), new_length / units))
    for name in sorted(touched - set(variant["NETS"]) - set(start["NETS"])):
        fail(f"touched net {name} is in neither DEF")

    print("touched nets")
    print(f"  {'net':40s} {'pins':>4s} {'length um':>10s}  layers")
    for name, pins, layers, length in touched_rows:
        print(f"  {name:40s} {pins:4d} {length:10.3f}  {' '.join(layers)}")
    print(f"changed nets {len(changed)}: {' '.join(changed)}")
    print(f"masks the change touches: {' '.join(sorted(masks, key=layer_order))}")
    print(f"components {len(variant['COMPONENTS'])}, pins {len(variant['PINS'])}, special nets {len(variant['SPECIALNETS'])}, "
          f"nets {len(variant['NETS'])} compared")
    if len(changed) != len(touched):
        fail(f"{len(changed)} nets changed against {len(touched)} touched nets in the change list")
    if failures:
        print(f"compare: FAIL, {len(failures)} differences")
        sys.exit(1)
    print("compare: PASS")


def layer_order(name):
    match = re.fullmatch(r"([A-Za-z]+)([0-9]+)", name)
    if not match:
        return (9, 0, name)
    return (int(match.group(2)), 0 if match.group(1) == "M" else 1, name)


if __name__ == "__main__":
    main()

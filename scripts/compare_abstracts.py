#!/usr/bin/env python3
"""Fail unless a block's abstract has the reference abstract's outline and pins.

The size, class, origin and symmetry, and every pin with its direction, use, other attributes and port shapes
(supply pins included) must be the same. Obstructions are counted and not compared, since a layout that
differs inside keeps its pins.
"""
import argparse
import re
import sys
from collections import Counter

# coordinates compared in tenths of a nanometre, finer than any LEF's database unit
SCALE = 10000
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")


class ParseError(Exception):
    pass


def tokens(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                yield number, word


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = list(tokens(path))
        self.index = 0

    def next(self):
        if self.index >= len(self.words):
            raise ParseError("%s ends inside a section" % self.path)
        self.index += 1
        return self.words[self.index - 1][1]

    def line(self):
        return self.words[min(self.index, len(self.words) - 1)][0] if self.words else 0

    def statement(self, first):
        words = [first]
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_to(self, end):
        words = []
        while True:
            word = self.next()
            if word == "END" and self.words[self.index][1] == end:
                self.index += 1
                return words
            words.append(word)


def number(text, reader):
    try:
        return round(float(text) * SCALE)
    except ValueError:
        raise ParseError("%s:%d: '%s' is no number" % (reader.path, reader.line(), text))


def geometry(reader):
    """Shapes of a PORT or OBS up to its END, as (layer, kind, coordinates)."""
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        words = reader.statement(word)
        if words[0] == "LAYER":
            layer = words[1]
            continue
        if words[0] == "CLASS":
            shapes.append(("CLASS", words[1], ()))
            continue
        if words[0] not in ("RECT", "POLYGON", "VIA"):
            raise ParseError("%s:%d: %s in a port or obstruction does not parse" % (reader.path, reader.line(), words[0]))
        values = words[1:]
        mask = ()
        if values[:1] == ["MASK"]:
            mask = (values[1],)
            values = values[2:]
        if words[0] == "VIA":
            shapes.append(("VIA", values[-1], mask + tuple(number(value, reader) for value in values[:-1])))
        else:
            if layer is None:
                raise ParseError("%s:%d: %s before any LAYER" % (reader.path, reader.line(), words[0]))
            shapes.append((layer, words[0], mask + tuple(number(value, reader) for value in values)))


def read_lef(path):
    reader = Reader(path)
    macros = {}
    vias = {}
    while reader.index < len(reader.words):
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            macro = {"statements": {}, "pins": {}, "obstructions": 0}
            while True:
                word = reader.next()
                if word == "END":
                    if reader.next() != name:
                        raise ParseError("%s:%d: MACRO %s ends under another name" % (path, reader.line(), name))
                    break
                if word == "PIN":
                    pin_name = reader.next()
                    pin = {"attributes": [], "shapes": []}
                    while True:
                        word = reader.next()
                        if word == "END":
                            if reader.next() != pin_name:
                                raise ParseError("%s:%d: PIN %s ends under another name" % (path, reader.line(), pin_name))
                            break
                        if word == "PORT":
                            pin["shapes"] += geometry(reader)
                        else:
                            pin["attributes"].append(" ".join(reader.statement(word)))
                    if pin_name in macro["pins"]:
                        raise ParseError("%s: PIN %s appears twice" % (path, pin_name))
                    macro["pins"][pin_name] = pin
                elif word == "OBS":
                    macro["obstructions"] += len(geometry(reader))
                elif word in MACRO_STATEMENTS:
                    macro["statements"][word] = " ".join(reader.statement(word)[1:])
                else:
                    raise ParseError("%s:%d: %s in MACRO %s does not parse" % (path, reader.line(), word, name))
            macros[name] = macro
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_to(word)
        elif word in ("SITE", "VIA", "VIARULE"):
            name = reader.next()
            definition = reader.skip_to(name)
            if word == "VIA":
                vias[name] = " ".join(definition)
        elif word == "END":
            if reader.next() != "LIBRARY":
                raise ParseError("%s:%d: END outside a section" % (path, reader.line()))
        else:
            reader.statement(word)
    return macros, vias


def use_of(pin):
    for attribute in pin["attributes"]:
        if attribute.startswith("USE "):
            return attribute.split()[1]
    return "SIGNAL"


def compare(reference, changed, reference_vias, changed_vias):
    differences = []
    for statement in MACRO_STATEMENTS:
        left = reference["statements"].get(statement)
        right = changed["statements"].get(statement)
        if left != right:
            differences.append("%s %s, reference %s" % (statement, right, left))
    if "SIZE" not in reference["statements"]:
        differences.append("the reference has no SIZE")

    missing = sorted(set(reference["pins"]) - set(changed["pins"]))
    extra = sorted(set(changed["pins"]) - set(reference["pins"]))
    if missing:
        differences.append("%d pins missing, the first %s" % (len(missing), ", ".join(missing[:3])))
    if extra:
        differences.append("%d pins added, the first %s" % (len(extra), ", ".join(extra[:3])))
    shapes = 0
    for pin_name in sorted(set(reference["pins"]) & set(changed["pins"])):
        left = reference["pins"][pin_name]
        right = changed["pins"][pin_name]
        if Counter(left["attributes"]) != Counter(right["attributes"]):
            differences.append("pin %s: %s, reference %s" % (pin_name, "; ".join(right["attributes"]),
                                                            "; ".join(left["attributes"])))
        if not left["shapes"]:
            differences.append("pin %s has no port shapes in the reference" % pin_name)
        if Counter(left["shapes"]) != Counter(right["shapes"]):
            lost = list((Counter(left["shapes"]) - Counter(right["shapes"])).elements())
            gained = list((Counter(right["shapes"]) - Counter(left["shapes"])).elements())
            differences.append("pin %s: port shapes differ, %d of the reference's not found (the first %s), %d new "
                               "(the first %s)" % (pin_name, len(lost), describe(lost[:1]), len(gained),
                                                   describe(gained[:1])))
        shapes += len(left["shapes"])
        for via in sorted({kind for layer, kind, values in left["shapes"] if layer == "VIA"}):
            if reference_vias.get(via) != changed_vias.get(via):
                differences.append("pin %s: via %s is defined differently" % (pin_name, via))
    supply = [pin_name for pin_name, pin in reference["pins"].items() if use_of(pin) in ("POWER", "GROUND")]
    return differences, shapes, supply


def describe(shapes):
    return ", ".join("%s %s %s" % (layer, kind, " ".join("%g" % (value / SCALE) if isinstance(value, int) else value
                                                         for value in values))
                     for layer, kind, values in shapes) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the abstract whose outline and pins must be kept")
    parser.add_argument("--changed", required=True, help="the abstract of the layout laid out again")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    try:
        reference, reference_vias = read_lef(args.reference)
        changed, changed_vias = read_lef(args.changed)
    except (OSError, ParseError) as error:
        print("compare-abstracts: FAIL %s" % error)
        return 1
    for path, macros in ((args.reference, reference), (args.changed, changed)):
        if args.macro not in macros:
            print("compare-abstracts: FAIL %s has no MACRO %s" % (path, args.macro))
            return 1

    differences, shapes, supply = compare(reference[args.macro], changed[args.macro], reference_vias, changed_vias)
    old, new = reference[args.macro], changed[args.macro]
    print("compare-abstracts: %s against %s" % (args.changed, args.reference))
    print("compare-abstracts: SIZE %s, %d pins (%d of them supply pins, %s), %d port shapes compared; obstructions "
          "not compared (%d shapes in the reference, %d in the other)" % (
              old["statements"].get("SIZE", "none"), len(old["pins"]), len(supply), " ".join(sorted(supply)) or "none",
              shapes, old["obstructions"], new["obstructions"]))
    for line in differences[:10]:
        print("compare-abstracts: FAIL %s" % line)
    if differences:
        print("compare-abstracts: FAIL %d differences" % len(differences))
        return 1
    if not old["pins"] or not supply:
        print("compare-abstracts: FAIL the reference has %d pins and %d supply pins" % (len(old["pins"]), len(supply)))
        return 1
    print("compare-abstracts: PASS, the outline and every pin are the reference's")
    return 0


if __name__ == "__main__":
    sys.exit(main())

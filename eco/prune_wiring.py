import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_in", required=True)
parser.add_argument("--start", required=True, help="DEF before the pins moved, for the pins that each net lost")
parser.add_argument("--nets", required=True, help="file with one net a line")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

ORIENTATIONS = {"N", "S", "FN", "FS"}

# a patch lies beside the wire end or via that it widens, within half a wire width of its centre
PATCH_MARGIN = 40


# pin rectangles of each macro on the routing layers, from the LEFs
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0.0, 0.0), "pins": {}}
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = []
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and layer and words[0] == "RECT":
                macros[macro]["pins"][pin].append((layer, tuple(float(value) for value in words[1:5])))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return macros


def place(rect, origin, orientation, size, units):
    x0, y0 = origin
    width, height = size
    left, bottom, right, top = rect
    if orientation == "N":
        box = (left, bottom, right, top)
    elif orientation == "FS":
        box = (left, height - top, right, height - bottom)
    elif orientation == "S":
        box = (width - right, height - top, width - left, height - bottom)
    elif orientation == "FN":
        box = (width - right, bottom, width - left, top)
    return (x0 + round(box[0] * units), y0 + round(box[1] * units), x0 + round(box[2] * units), y0 + round(box[3] * units))


# sections of a DEF: components and the statements of nets
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M):
        components[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
    ports = {}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        shapes = []
        for port in re.split(r"\+ PORT", match.group(3))[1:]:
            place_at = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if place_at.group(3) != "N":
                sys.exit("port %s has orientation %s" % (match.group(1), place_at.group(3)))
            x, y = int(place_at.group(1)), int(place_at.group(2))
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
        ports[match.group(1)] = shapes
    components["PIN"] = ports
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    statements = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:end], re.M | re.S):
        statements[match.group(1)] = (start + match.start(), start + match.end(), match.group(0))
    return text, units, components, statements


def connections(statement):
    head = statement.split("+")[0]
    return set(re.findall(r"\( (\S+) (\S+) \)", head))


def elements(statement):
    # each routing element: its text, layer, kind and geometry
    routing = re.search(r"\+ ROUTED (.*)", statement, re.S)
    if not routing:
        return []
    items = []
    for chunk in re.split(r"\s+NEW\s+", routing.group(1).rstrip(" ;\n")):
        chunk = chunk.strip()
        words = chunk.replace("(", " ").replace(")", " ").split()
        layer = words[0]
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", chunk)
        coordinates = []
        for x, y in points:
            x = coordinates[-1][0] if x == "*" else int(x)
            y = coordinates[-1][1] if y == "*" else int(y)
            coordinates.append((x, y))
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", chunk)
        via = re.search(r"\)\s+(\w+)\s*$", chunk)
        if rect:
            x, y = coordinates[0]
            dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
            items.append({"text": chunk, "layer": layer, "kind": "rect", "box": (x + dx1, y + dy1, x + dx2, y + dy2)})
        elif via and len(coordinates) == 1:
            items.append({"text": chunk, "layer": layer, "kind": "via", "name": via.group(1), "point": coordinates[0]})
        elif len(coordinates) == 2:
            items.append({"text": chunk, "layer": layer, "kind": "wire", "ends": coordinates})
        elif len(coordinates) == 1:
            items.append({"text": chunk, "layer": layer, "kind": "point", "point": coordinates[0]})
        else:
            sys.exit("unread routing element: %s" % chunk)
    return items


def via_layers(name, layer):
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if not match:
        sys.exit("via %s is not one of the kit's VIAnm" % name)
    return ("M" + match.group(1), "M" + match.group(2))


def on_segment(point, ends, slack=0):
    (x1, y1), (x2, y2) = ends
    x, y = point
    return min(x1, x2) - slack <= x <= max(x1, x2) + slack and min(y1, y2) - slack <= y <= max(y1, y2) + slack and (
        x1 == x2 == x or y1 == y2 == y or (slack and (abs(x - x1) <= slack or abs(y - y1) <= slack)))


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def overlaps(first, second, margin=0):
    return (first[0] - margin <= second[2] and second[0] - margin <= first[2]
            and first[1] - margin <= second[3] and second[1] - margin <= first[3])


def footprint(item, layer):
    # the shape's box on one layer, as a rectangle, or None
    if item["kind"] == "rect":
        return item["box"] if item["layer"] == layer else None
    if item["kind"] == "wire":
        if item["layer"] != layer:
            return None
        (x1, y1), (x2, y2) = item["ends"]
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if item["kind"] in ("via", "point"):
        layers = via_layers(item["name"], item["layer"]) if item["kind"] == "via" else (item["layer"],)
        if layer not in layers:
            return None
        x, y = item["point"]
        return (x, y, x, y)


def touching(first, second):
    layers = {first["layer"], second["layer"]}
    for item in (first, second):
        if item["kind"] == "via":
            layers.update(via_layers(item["name"], item["layer"]))
    for layer in layers:
        a = footprint(first, layer)
        b = footprint(second, layer)
        if a and b and overlaps(a, b, PATCH_MARGIN):
            return True
    return False


def pin_boxes(terminal, components, macros, units):
    instance, pin = terminal
    if instance == "PIN":
        if pin not in components["PIN"]:
            sys.exit("no port %s" % pin)
        return components["PIN"][pin]
    master, origin, orientation = components[instance]
    if orientation not in ORIENTATIONS:
        sys.exit("%s has orientation %s" % (instance, orientation))
    shapes = macros[master]["pins"].get(pin)
    if not shapes:
        sys.exit("%s (%s) has no pin %s in the LEFs" % (instance, master, pin))
    return [(layer, place(rect, origin, orientation, macros[master]["size"], units)) for layer, rect in shapes]


def touches_pin(item, boxes):
    for layer, box in boxes:
        shape = footprint(item, layer)
        if shape and overlaps(shape, box):
            return True
    return False


macros = read_lefs(args.lef)
text, units, components, statements = read_def(args.def_in)
_, _, _, start_statements = read_def(args.start)
names = [line.strip() for line in open(args.nets) if line.strip()]
report = []
replacements = []

for name in names:
    if name not in statements or name not in start_statements:
        sys.exit("net %s is not in both DEFs" % name)
    begin, end, statement = statements[name]
    kept_pins = connections(statement)
    lost_pins = connections(start_statements[name][2]) - kept_pins
    gained = kept_pins - connections(start_statements[name][2])
    if gained:
        sys.exit("net %s gained %s, so it is routed again, never pruned" % (name, ", ".join("/".join(pin) for pin in sorted(gained))))
    items = elements(statement)
    kept_boxes = [pin_boxes(pin, components, macros, units) for pin in sorted(kept_pins)]
    lost_boxes = [pin_boxes(pin, components, macros, units) for pin in sorted(lost_pins)]

    # each shape joins the points where it ends, and every such point that lies on a wire of its layer;
    # shapes come off while one of their points at most joins anything else, unless they reach a kept pin
    anchored = {index for index, item in enumerate(items) if any(touches_pin(item, boxes) for boxes in kept_boxes)}
    patches = {index for index, item in enumerate(items) if item["kind"] == "rect"}
    ends = {}
    for index, item in enumerate(items):
        if item["kind"] == "wire":
            ends[index] = {(item["layer"], point) for point in item["ends"]}
        elif item["kind"] == "via":
            ends[index] = {(layer, item["point"]) for layer in via_layers(item["name"], item["layer"])}
        elif item["kind"] == "point":
            ends[index] = {(item["layer"], item["point"])}
    points = set().union(*ends.values()) if ends else set()
    nodes = {index: set(found) for index, found in ends.items()}
    for index, item in enumerate(items):
        if item["kind"] == "wire":
            nodes[index] |= {node for node in points if node[0] == item["layer"] and on_segment(node[1], item["ends"])}
    users = {}
    for index, found in nodes.items():
        for node in found:
            users.setdefault(node, set()).add(index)
    alive = set(nodes)
    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            if index in anchored:
                continue
            joined = [node for node in nodes[index] if len(users[node] & alive) > 1]
            if len(joined) <= 1:
                alive.discard(index)
                changed = True
    neighbours = {index: set() for index in range(len(items))}
    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if touching(items[first], items[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    alive |= {index for index in patches if index in anchored or neighbours[index] & alive}

    # what stays must join every kept pin as one tree and touch no pin that left
    for pin, boxes in zip(sorted(kept_pins), kept_boxes):
        reached = any(touches_pin(item, boxes) for item in items)
        if reached and not any(touches_pin(items[index], boxes) for index in alive):
            sys.exit("net %s: no wiring left at %s/%s" % (name, *pin))
    for pin, boxes in zip(sorted(lost_pins), lost_boxes):
        for index in alive:
            if touches_pin(items[index], boxes):
                sys.exit("net %s: kept wiring %s still touches %s/%s, which left the net" % (name, items[index]["text"], *pin))
    if alive:
        seen = {min(alive)}
        frontier = [min(alive)]
        while frontier:
            index = frontier.pop()
            for other in neighbours[index] & alive:
                if other not in seen:
                    seen.add(other)
                    frontier.append(other)
        if seen != alive:
            sys.exit("net %s: the wiring left is not in one piece, %d of its %d shapes are cut off" % (name, len(alive) - len(seen), len(alive)))

    removed = [items[index] for index in sorted(set(range(len(items))) - alive)]
    layers = sorted({item["layer"] for item in removed} | {
        "V" + via_layers(item["name"], item["layer"])[0][1:] for item in removed if item["kind"] == "via"})
    report.append("%s\tlost %d pins\tremoved %d of %d shapes\tlayers %s" % (
        name, len(lost_pins), len(removed), len(items), " ".join(layers) or "-"))
    if not removed:
        continue
    kept = [items[index]["text"] for index in sorted(alive)]
    head = statement[:statement.index("+ ROUTED")] if "+ ROUTED" in statement else statement.rstrip(" ;\n") + " "
    body = ""
    if kept:
        body = "+ ROUTED " + "\n  NEW ".join(kept)
    new_statement = head.rstrip() + ("\n  " + body if body else "") + " ;"
    replacements.append((begin, end, new_statement))

pieces = []
cursor = 0
for begin, end, new_statement in sorted(replacements):
    pieces += [text[cursor:begin], new_statement]
    cursor = end
pieces.append(text[cursor:])
open(args.out, "w").write("".join(pieces))
open(args.report, "w").write("\n".join(report) + "\n")
print("\n".join(report))

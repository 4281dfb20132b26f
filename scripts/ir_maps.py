#!/usr/bin/env python3
"""Static IR drop maps of both levels at 1.25 times the measured peak power."""

import argparse
import csv
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy as np

# the requirement's static drop on each rail at 1.25 times peak power
REQUIRED_SCALE = 1.25
REQUIRED_DROP_MV = 19.0

COLUMNS = ("Instance", "X location", "Y location", "Voltage")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class InputError(Exception):
    pass


def read_die(def_path):
    if not os.path.isfile(def_path):
        raise InputError(f"{def_path}: no such file")
    design = units = die = components = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    raise InputError(f"{def_path}: DIEAREA is not a rectangle: {line.strip()}")
                die = numbers
            elif words[0] == "COMPONENTS":
                components = int(words[1])
                break
    if design is None or units is None or die is None or components is None:
        raise InputError(f"{def_path}: DESIGN, UNITS, DIEAREA or COMPONENTS missing")
    return design, units, [value / units for value in die], components


def read_blocks(def_path, units, macro, size):
    width, height = size
    blocks = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match and match.group(2) == macro:
                    x = int(match.group(3)) / units
                    y = int(match.group(4)) / units
                    rotated = match.group(5) in ("E", "W", "FE", "FW")
                    w, h = (height, width) if rotated else (width, height)
                    blocks.append((match.group(1), x, y, x + w, y + h))
    return blocks


def read_log(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    fields = {}
    with open(path) as handle:
        for line in handle:
            name, colon, value = line.partition(":")
            if colon:
                fields[name.strip()] = value.split()
    result = {}
    for key, name in (("power_w", "Total power"), ("supply_v", "Supply voltage"), ("worst_v", "Worstcase IR drop")):
        try:
            result[key] = float(fields[name][0])
        except (KeyError, IndexError, ValueError):
            raise InputError(f"{path}: no '{name}' line with a number")
    return result


def read_voltages(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path}: empty, no header")
        header = [name.strip() for name in header]
        for column in COLUMNS:
            if column not in header:
                raise InputError(f"{path}: no column '{column}' in the header")
        index = [header.index(column) for column in COLUMNS]
        for row in reader:
            if len(row) != len(header):
                raise InputError(f"{path}:{reader.line_num}: line does not parse, "
                                 f"{len(row)} fields against {len(header)}")
            try:
                x, y, volt = (float(row[index[k]]) for k in (1, 2, 3))
            except ValueError:
                raise InputError(f"{path}:{reader.line_num}: line does not parse: {','.join(row)}")
            if not all(math.isfinite(value) for value in (x, y, volt)):
                raise InputError(f"{path}:{reader.line_num}: value not finite: {','.join(row)}")
            names.append(row[index[0]])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        raise InputError(f"{path}: the rail has no terminals")
    return np.array(names, dtype=object), np.array(xs), np.array(ys), np.array(volts)


def read_share(design, limits_dir):
    path = os.path.join(limits_dir, f"{design}.limits.toml")
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path}: no [limits] ir_drop_pct")


def grid_map(die, xs, ys, drops, bin_um):
    x0, y0, x1, y1 = die
    nx = max(1, round((x1 - x0) / bin_um))
    ny = max(1, round((y1 - y0) / bin_um))
    dx = (x1 - x0) / nx
    dy = (y1 - y0) / ny

    # terminals on the die edge belong to the last bin
    slack = 0.01
    outside = (xs < x0 - slack) | (xs > x1 + slack) | (ys < y0 - slack) | (ys > y1 + slack)
    if outside.any():
        first = np.flatnonzero(outside)[0]
        raise InputError(f"{outside.sum()} terminals outside the die, first at ({xs[first]}, {ys[first]})")
    ix = np.clip(((xs - x0) / dx).astype(int), 0, nx - 1)
    iy = np.clip(((ys - y0) / dy).astype(int), 0, ny - 1)

    worst = np.full((ny, nx), -np.inf)
    np.maximum.at(worst, (iy, ix), drops)
    count = np.zeros((ny, nx), dtype=int)
    np.add.at(count, (iy, ix), 1)
    worst[count == 0] = np.nan
    return worst, count, dx, dy


def write_grid_csv(path, die, worst, count, dx, dy, scale):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["x_min_um", "y_min_um", "x_max_um", "y_max_um", "terminals",
                         "worst_drop_mv", f"worst_drop_mv_at_{scale:g}x"])
        for iy, ix in zip(*np.nonzero(count)):
            x = die[0] + ix * dx
            y = die[1] + iy * dy
            drop = worst[iy, ix]
            writer.writerow([f"{x:.3f}", f"{y:.3f}", f"{x + dx:.3f}", f"{y + dy:.3f}", count[iy, ix],
                             f"{drop:.4f}", f"{drop * scale:.4f}"])


# 5 x 7 glyphs, one byte a row, bit 4 leftmost, and two more rows for descenders
GLYPHS = {
    " ": "00000000000000", "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F",
    "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E",
    "7": "1F010204080808", "8": "0E11110E11110E", "9": "0E11110F01020C",
    "A": "0E1111111F1111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F",
    "a": "00000E010F110F", "b": "1010161911111E", "c": "00000E1010110E", "d": "01010D1311110F",
    "e": "00000E111F100E", "f": "0609081C080808", "g": "00000F1111110F010E", "h": "10101619111111",
    "i": "04000C0404040E", "j": "02000602020202120C", "k": "10101214181412", "l": "0C04040404040E",
    "m": "00001A15151111", "n": "00001619111111", "o": "00000E1111110E", "p": "00001E1111111E1010",
    "q": "00000F1111110F0101", "r": "00001619101010", "s": "00000E100E011E", "t": "08081C08080906",
    "u": "0000111111130D", "v": "00001111110A04", "w": "0000111115150A", "x": "0000110A040A11",
    "y": "0000111111110F010E", "z": "00001F0204081F",
    ".": "00000000000C0C", ",": "000000000C0408", "-": "0000001F000000", "_": "0000000000001F",
    "(": "02040808080402", ")": "08040202020408", "%": "18190204081303", ":": "000C0C000C0C00",
    "/": "00010204081000", "=": "00001F001F0000", "+": "0004041F040400", ";": "000C0C000C0408",
    "?": "0E110102040004",
}
FONT_SCALE = 2
CHAR_WIDTH = 6 * FONT_SCALE
CHAR_HEIGHT = 10 * FONT_SCALE


def glyph(char):
    code = GLYPHS.get(char, GLYPHS["?"]).ljust(18, "0")
    rows = [int(code[2 * k:2 * k + 2], 16) for k in range(9)]
    bits = np.array([[(row >> (4 - col)) & 1 for col in range(5)] for row in rows], dtype=bool)
    return np.kron(bits, np.ones((FONT_SCALE, FONT_SCALE), dtype=bool))


def draw_text(image, x, y, text, color=(0, 0, 0)):
    for char in text:
        bits = glyph(char)
        height, width = bits.shape
        top, left = int(y), int(x)
        if 0 <= top and top + height <= image.shape[0] and 0 <= left and left + width <= image.shape[1]:
            image[top:top + height, left:left + width][bits] = color
        x += CHAR_WIDTH


def draw_box(image, left, top, right, bottom, color=(0, 0, 0)):
    image[top, left:right + 1] = color
    image[bottom, left:right + 1] = color
    image[top:bottom + 1, left] = color
    image[top:bottom + 1, right] = color


# anchors of a dark-to-bright scale, so that more drop reads brighter
COLOR_ANCHORS = np.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)
EMPTY_COLOR = (215, 215, 215)


def colorize(values, top):
    position = np.clip(values / top, 0.0, 1.0) * (len(COLOR_ANCHORS) - 1)
    low = np.clip(np.floor(position).astype(int), 0, len(COLOR_ANCHORS) - 2)
    fraction = (position - low)[..., None]
    return (COLOR_ANCHORS[low] * (1 - fraction) + COLOR_ANCHORS[low + 1] * fraction).round().astype(np.uint8)


def nice_step(span, count):
    raw = span / count
    power = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, die, worst_scaled, titles, share_mv, blocks, nodes):
    ny, nx = worst_scaled.shape
    pixel = max(1, min(840 // nx, 640 // ny))
    map_width, map_height = nx * pixel, ny * pixel
    left, top = 84, 16 + (len(titles) + 1) * (CHAR_HEIGHT + 4) + 4
    bar_left = left + map_width + 24
    width = max(bar_left + 24 + 10 * CHAR_WIDTH, 16 + max(len(title) for title in titles) * CHAR_WIDTH)
    height = top + map_height + 2 * CHAR_HEIGHT + 24
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    # scale top, a round number at or above the worst and the share
    peak = max(np.nanmax(worst_scaled), share_mv)
    step = nice_step(peak, 5)
    scale_top = step * math.ceil(peak / step)

    # drop, north up
    cells = np.empty((ny, nx, 3), dtype=np.uint8)
    empty = np.isnan(worst_scaled)
    cells[~empty] = colorize(worst_scaled[~empty], scale_top)
    cells[empty] = EMPTY_COLOR
    cells = np.repeat(np.repeat(cells[::-1], pixel, axis=0), pixel, axis=1)
    image[top:top + map_height, left:left + map_width] = cells

    x0, y0, x1, y1 = die

    def to_pixel(x, y):
        column = left + (x - x0) / (x1 - x0) * map_width
        row = top + map_height - (y - y0) / (y1 - y0) * map_height
        return int(round(column)), int(round(row))

    # hardened blocks and the node at which the analysis gives each its voltage
    for name, bx0, by0, bx1, by1 in blocks:
        column0, row1 = to_pixel(bx0, by0)
        column1, row0 = to_pixel(bx1, by1)
        draw_box(image, max(column0, left), max(row0, top), min(column1, left + map_width - 1),
                 min(row1, top + map_height - 1))
    for name, x, y, drop in nodes:
        column, row = to_pixel(x, y)
        image[row - 6:row + 7, column - 6:column + 7] = 0
        image[row - 5:row + 6, column - 5:column + 6] = colorize(np.array(drop), scale_top)
        label = f"{drop:.1f}"
        draw_text(image, column - len(label) * CHAR_WIDTH // 2, row + 10, label)

    # die outline and axes in um
    draw_box(image, left - 1, top - 1, left + map_width, top + map_height)
    step_um = nice_step(max(x1 - x0, y1 - y0), 6)
    tick = math.ceil(x0 / step_um) * step_um
    while tick <= x1 + 1e-6:
        column, row = to_pixel(tick, y0)
        image[top + map_height + 1:top + map_height + 6, column] = 0
        label = f"{tick:g}"
        draw_text(image, column - len(label) * CHAR_WIDTH // 2, top + map_height + 8, label)
        tick += step_um
    tick = math.ceil(y0 / step_um) * step_um
    while tick <= y1 + 1e-6:
        column, row = to_pixel(x0, tick)
        image[row, left - 6:left - 1] = 0
        label = f"{tick:g}"
        draw_text(image, left - 8 - len(label) * CHAR_WIDTH, row - CHAR_HEIGHT // 2, label)
        tick += step_um
    draw_text(image, left + map_width - 6 * CHAR_WIDTH, top + map_height + 8 + CHAR_HEIGHT + 4, "x (um)")
    draw_text(image, 4, top - CHAR_HEIGHT - 4, "y (um)")

    # color bar in mV, with the level's share marked
    levels = np.linspace(scale_top, 0, map_height)
    image[top:top + map_height, bar_left:bar_left + 20] = colorize(levels, scale_top)[:, None, :]
    draw_box(image, bar_left - 1, top - 1, bar_left + 20, top + map_height)
    value = 0.0
    while value <= scale_top + 1e-9:
        row = top + map_height - 1 - int(round(value / scale_top * (map_height - 1)))
        image[row, bar_left + 21:bar_left + 26] = 0
        draw_text(image, bar_left + 30, row - CHAR_HEIGHT // 2, f"{value:g}")
        value += step
    row = top + map_height - 1 - int(round(share_mv / scale_top * (map_height - 1)))
    image[row - 1:row + 2, bar_left - 4:bar_left + 24] = (220, 0, 0)
    draw_text(image, bar_left - 4, top - CHAR_HEIGHT - 4, "mV")
    draw_text(image, bar_left + 30, row + CHAR_HEIGHT // 2, "share", (220, 0, 0))

    for number, title in enumerate(titles):
        draw_text(image, 8, 8 + number * (CHAR_HEIGHT + 4), title)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="sign-off run folder of the top")
    parser.add_argument("--partition", required=True, help="sign-off run folder of the partition")
    parser.add_argument("--out", required=True, help="folder for the maps, grids and summary")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--bin", type=float, default=2.0, help="map bin in um")
    parser.add_argument("--limits-dir", default=os.path.join(REPOSITORY, "signoff"),
                        help="folder of the locked NAME.limits.toml files")
    parser.add_argument("--allow-excess", action="store_true",
                        help="print FAIL lines for limits exceeded but exit 0, while the grid is still open")
    args = parser.parse_args()

    try:
        report = make_maps(args)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 2
    failures = [line for line in report if line.startswith("FAIL")]
    if failures and not args.allow_excess:
        return 1
    return 0


def make_maps(args):
    os.makedirs(args.out, exist_ok=True)
    scale = REQUIRED_SCALE
    levels = {}

    # partition first, since the top draws its outline
    for level in ("partition", "top"):
        folder = getattr(args, level)
        if not os.path.isdir(folder):
            raise InputError(f"{folder}: no such sign-off run folder")
        def_path = os.path.join(folder, "layout", "final.def")
        design, units, die, components = read_die(def_path)
        blocks = []
        if level == "top":
            partition = levels["partition"]
            size = (partition["die"][2] - partition["die"][0], partition["die"][3] - partition["die"][1])
            blocks = read_blocks(def_path, units, partition["design"], size)
            if not blocks:
                raise InputError(f"{def_path}: no instance of {partition['design']}")
        levels[level] = {"folder": folder, "design": design, "die": die, "blocks": blocks,
                         "share_pct": read_share(design, args.limits_dir), "rails": {}}

        for rail in args.rails:
            log = read_log(os.path.join(folder, "ir", f"{rail}.log"))
            names, xs, ys, volts = read_voltages(os.path.join(folder, "ir", f"{rail}.voltage.csv"))
            if log["supply_v"] > 0:
                drops = (log["supply_v"] - volts) * 1000.0
            else:
                drops = (volts - log["supply_v"]) * 1000.0
            worst = int(np.argmax(drops))

            # every instance has one terminal on each rail, so a short count means lost lines
            instances = len(set(names))
            if instances != components:
                raise InputError(f"{folder}/ir/{rail}.voltage.csv: {instances} instances with terminals "
                                 f"against {components} in the layout")

            # the log gives the worst to three digits, so a file whose worst differs was altered
            logged_mv = log["worst_v"] * 1000.0
            if abs(drops[worst] - logged_mv) > 0.006 * logged_mv + 0.001:
                raise InputError(f"{folder}/ir/{rail}.voltage.csv: worst drop {drops[worst]:.3f} mV, "
                                 f"but the run's log gives {logged_mv:.3f} mV")

            block_names = {block[0] for block in blocks}
            on_blocks = np.array([name in block_names for name in names], dtype=bool)
            nodes = [(names[k], xs[k], ys[k], drops[k] * scale) for k in np.flatnonzero(on_blocks)]
            cells = np.flatnonzero(~on_blocks)
            worst_cell = int(cells[np.argmax(drops[cells])]) if blocks and cells.size else None

            grid, count, dx, dy = grid_map(die, xs, ys, drops, args.bin)
            stem = os.path.join(args.out, f"ir_{level}_{rail}")
            write_grid_csv(stem + ".csv", die, grid, count, dx, dy, scale)
            levels[level]["rails"][rail] = {
                "power_mw": log["power_w"] * 1000.0, "supply_v": log["supply_v"], "terminals": len(drops),
                "worst_mv": drops[worst], "at": (names[worst], xs[worst], ys[worst]),
                "worst_cell": None if worst_cell is None else
                (drops[worst_cell], names[worst_cell], xs[worst_cell], ys[worst_cell]),
                "grid": grid, "nodes": nodes, "bin": (dx, dy), "png": stem + ".png",
            }

    supplies = [rail["supply_v"] for level in levels.values() for rail in level["rails"].values()]
    supply = max(supplies)
    if supply <= 0:
        raise InputError("no rail with a supply above 0 V in the logs")

    # maps, each against its own level's share at 1.25 times
    for name, level in levels.items():
        share_mv = level["share_pct"] / 100.0 * supply * 1000.0 * scale
        for rail_name, rail in level["rails"].items():
            at_name, at_x, at_y = rail["at"]
            titles = [
                f"{level['design']} {rail_name}, static drop at {scale:g} x measured power (mV), "
                f"{rail['bin'][0]:.2f} x {rail['bin'][1]:.2f} um bins",
                f"worst {rail['worst_mv'] * scale:.2f} mV at {at_name} ({at_x:.1f}, {at_y:.1f}); "
                f"{rail['worst_mv']:.2f} mV at {rail['power_mw']:.3g} mW",
            ]
            if rail["nodes"]:
                titles.append("boxes: partition instances, each seen at one node; gray: no terminal")
            else:
                titles.append("gray: no terminal in the bin; each macro is seen at one node")
            draw_map(rail["png"], level["die"], rail["grid"] * scale, titles, share_mv, level["blocks"], rail["nodes"])

    report = summary(args, levels, supply, scale)
    with open(os.path.join(args.out, "ir_maps.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return report


def summary(args, levels, supply, scale):
    lines = [
        f"Static IR drop at {scale:g} times the measured power of the peak workload, supply {supply:.2f} V.",
        f"A static grid is linear in its currents, so every drop at {scale:g} times the power is {scale:g} times",
        "the drop that the sign-off run measured at its own power. Each map bin holds the worst terminal in it.",
        "",
    ]
    for name, level in levels.items():
        lines.append(f"{name}: {level['design']}, run {level['folder']}, share {level['share_pct']:.2f}% at 1x")
    lines.append("")

    header = f"{'level':<10} {'rail':<5} {'power mW':>9} {'terminals':>9} {'1x mV':>7} {'1x %':>6} " \
             f"{'1.25x mV':>9}  worst at"
    lines.append(header.replace("1.25x", f"{scale:g}x"))
    checks = []
    for name, level in levels.items():
        for rail_name, rail in level["rails"].items():
            at_name, at_x, at_y = rail["at"]
            percent = rail["worst_mv"] / (supply * 1000.0) * 100.0
            lines.append(f"{name:<10} {rail_name:<5} {rail['power_mw']:>9.3g} {rail['terminals']:>9} "
                         f"{rail['worst_mv']:>7.2f} {percent:>6.3f} {rail['worst_mv'] * scale:>9.2f}  "
                         f"{at_name} ({at_x:.3f}, {at_y:.3f})")
            verdict = "PASS" if percent <= level["share_pct"] else "FAIL"
            checks.append(f"{verdict} {name} {rail_name}: {percent:.3f}% of {supply:.2f} V at 1x "
                          f"(share {level['share_pct']:.2f}%)")
            if rail["worst_cell"]:
                drop, cell, x, y = rail["worst_cell"]
                lines.append(f"{'':<10} {'':<5} {'cells of the top only':>37} {drop:>7.2f} "
                             f"{drop / (supply * 1000.0) * 100.0:>6.3f} {drop * scale:>9.2f}  {cell} ({x:.3f}, {y:.3f})")
    lines.append("")

    for rail_name in args.rails:
        top = levels["top"]["rails"][rail_name]["worst_mv"]
        partition = levels["partition"]["rails"][rail_name]["worst_mv"]
        combined = (top + partition) * scale
        verdict = "PASS" if combined <= REQUIRED_DROP_MV else "FAIL"
        checks.append(f"{verdict} combined {rail_name}: {combined:.2f} mV at {scale:g}x "
                      f"(top {top * scale:.2f} + partition {partition * scale:.2f}), "
                      f"limit {REQUIRED_DROP_MV:g} mV")
    lines.append("The combined worst adds the top's worst (bumps to partition pins) and the partition's worst")
    lines.append("(pins to cells), wherever each lies.")
    lines.append("")
    return lines + checks


if __name__ == "__main__":
    sys.exit(main())

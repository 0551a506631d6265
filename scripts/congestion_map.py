#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys


class MapError(Exception):
    pass


# REGIONS
# Name, module paths, and whether the named flops count or only the cells attributed to them.
# The beam slots' read muxes have no register of their own. They are the logic that feeds the
# weight stage register.
REGIONS = [
    ("occupancy banks", r"u_alloc\.u_check\.bank\[\d+\]\.u_occupancy(\..*)?", "all"),
    ("occupancy check", r"u_alloc\.u_check(\.u_view)?(\.u_gate)?", "all"),
    ("candidate masks", r"u_alloc\.u_mask(\..*)?", "all"),
    ("candidate search", r"u_alloc\.u_candidate(\..*)?", "all"),
    ("subframe state", r"u_alloc\.u_subframe(\..*)?", "all"),
    ("lane 0 sums", r"u_precoder\.u_lane0\.u_sums(\..*)?", "all"),
    ("lane 1 sums", r"u_precoder\.u_lane1\.u_sums(\..*)?", "all"),
    ("lane scaling", r"u_precoder\.u_lane[01]\.u_data(\..*)?", "all"),
    ("beam slot registers", r"u_precoder\.u_slots(\..*)?", "all"),
    ("beam slot read muxes", r"u_precoder\.u_stage_weights(\..*)?", "attributed"),
]

# A region's tiles are the fewest that hold this share of its cells, so that a few buffers placed
# far away do not decide its worst usage.
REGION_SHARE = 0.9

# Below one free track a layer is taken as blocked in that tile. Guides there are pin access
# into the SRAMs, whose pins lie inside their obstructions.
MIN_CAPACITY = 1.0


# TABLES
def read_table(path, columns, types):
    if not os.path.isfile(path):
        raise MapError(f"{path} is missing")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            raise MapError(f"{path}:1: header {header}, expected {columns}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise MapError(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
            try:
                rows.append({name: kind(value) for name, kind, value in zip(columns, types, fields)})
            except ValueError as error:
                raise MapError(f"{path}:{number}: {error}") from None
    if not rows:
        raise MapError(f"{path} has no rows")
    return rows


def read_grid(path):
    rows = read_table(path, ["key", "value"], [str, str])
    grid = {row["key"]: row["value"] for row in rows}
    for key in ("die", "gcell", "tiles", "tile_gcells", "layers", "layer_adjustment", "database"):
        if key not in grid:
            raise MapError(f"{path}: no {key}")
    try:
        grid["die"] = [float(value) for value in grid["die"].split()]
        grid["tiles"] = [int(value) for value in grid["tiles"].split()]
        grid["gcell"] = float(grid["gcell"])
        grid["tile_gcells"] = int(grid["tile_gcells"])
        grid["layer_adjustment"] = float(grid["layer_adjustment"])
    except ValueError as error:
        raise MapError(f"{path}: {error}") from None
    grid["layers"] = grid["layers"].split()
    if len(grid["die"]) != 4 or len(grid["tiles"]) != 2:
        raise MapError(f"{path}: die or tiles malformed")
    return grid


def load(tables):
    grid = read_grid(os.path.join(tables, "grid.tsv"))
    columns, rows = grid["tiles"]
    layers = read_table(
        os.path.join(tables, "layers.tsv"),
        ["tile_x", "tile_y", "layer", "direction", "tracks", "blocked_tracks", "capacity", "demand",
         "grid_capacity", "grid_usage", "grid_peak"],
        [int, int, str, str, int, float, float, float, float, float, float])
    tiles = read_table(
        os.path.join(tables, "tiles.tsv"),
        ["tile_x", "tile_y", "x_min", "y_min", "x_max", "y_max", "cells", "cell_area_um2", "free_area_um2",
         "utilization"],
        [int, int, float, float, float, float, int, float, float, float])
    units = read_table(
        os.path.join(tables, "units.tsv"),
        ["tile_x", "tile_y", "unit", "named", "attributed", "area_um2"],
        [int, int, str, int, int, float])
    groups = read_table(
        os.path.join(tables, "groups.tsv"),
        ["tile_x", "tile_y", "module", "named", "attributed", "area_um2"],
        [int, int, str, int, int, float])
    macros = read_table(
        os.path.join(tables, "macros.tsv"),
        ["name", "master", "x_min", "y_min", "x_max", "y_max"],
        [str, str, float, float, float, float])

    tile = {}
    for row in tiles:
        key = (row["tile_x"], row["tile_y"])
        row["layers"] = {}
        row["units"] = {}
        row["modules"] = {}
        tile[key] = row
    if len(tile) != columns * rows:
        raise MapError(f"tiles.tsv holds {len(tile)} tiles, the grid {columns} x {rows}")
    for row in layers:
        key = (row["tile_x"], row["tile_y"])
        if key not in tile or row["layer"] not in grid["layers"]:
            raise MapError(f"layers.tsv: unknown tile {key} or layer {row['layer']}")
        tile[key]["layers"][row["layer"]] = row
    for key, row in tile.items():
        missing = [name for name in grid["layers"] if name not in row["layers"]]
        if missing:
            raise MapError(f"layers.tsv: tile {key} lacks {' '.join(missing)}")
    for source, field, target in ((units, "unit", "units"), (groups, "module", "modules")):
        for row in source:
            key = (row["tile_x"], row["tile_y"])
            if key not in tile:
                raise MapError(f"{target}: unknown tile {key}")
            tile[key][target][row[field]] = row
    return grid, tile, macros


# USAGE
def add_usage(grid, tile):
    pin_access = 0
    for row in tile.values():
        row["usage"] = {}
        worst = None
        for name in grid["layers"]:
            layer = row["layers"][name]
            if layer["capacity"] < MIN_CAPACITY:
                pin_access += layer["demand"] > 0
                continue
            usage = layer["demand"] / layer["capacity"]
            row["usage"][name] = usage
            if worst is None or usage > worst[0]:
                worst = (usage, name)
        row["worst"] = worst
    return pin_access


def ranked(tile):
    rows = [row for row in tile.values() if row["worst"]]
    return sorted(rows, key=lambda row: (-row["worst"][0], row["tile_x"], row["tile_y"]))


def tile_of(tile, x, y):
    for row in tile.values():
        if row["x_min"] <= x < row["x_max"] and row["y_min"] <= y < row["y_max"]:
            return row
    raise MapError(f"no tile holds ({x:.3f}, {y:.3f})")


# ROUTER REPORT
def read_router_report(path):
    if not os.path.isfile(path):
        raise MapError(f"{path} is missing")
    entries = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, start=1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                current = {"type": text.split(":", 1)[1].strip(), "line": number}
                entries.append(current)
                continue
            if current is None:
                raise MapError(f"{path}:{number}: text before the first violation")
            if text.startswith("srcs:"):
                current["nets"] = len(text.split()) - 1
            elif text.startswith("comment:"):
                found = re.fullmatch(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", text)
                if not found:
                    raise MapError(f"{path}:{number}: cannot read '{text}'")
                current["capacity"], current["usage"], current["overflow"] = map(int, found.groups())
            elif text.startswith("bbox"):
                found = re.fullmatch(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", text)
                if not found:
                    raise MapError(f"{path}:{number}: cannot read '{text}'")
                current["box"] = [float(value) for value in found.groups()[:4]]
                current["layer"] = found.group(5)
            else:
                raise MapError(f"{path}:{number}: cannot read '{text}'")
    for entry in entries:
        if "box" not in entry or "capacity" not in entry:
            raise MapError(f"{path}:{entry['line']}: violation without bbox or comment")
    return entries


# PICTURE
FONT = {
    " ": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02),
    "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E),
    "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x11, 0x1F, 0x11, 0x11),
    "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E),
    "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F),
    "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F),
    "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11),
    "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D),
    "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A),
    "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04),
    "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C),
    ",": (0x00, 0x00, 0x00, 0x00, 0x0C, 0x04, 0x08),
    "-": (0x00, 0x00, 0x00, 0x1F, 0x00, 0x00, 0x00),
    ":": (0x00, 0x0C, 0x0C, 0x00, 0x0C, 0x0C, 0x00),
    "/": (0x00, 0x01, 0x02, 0x04, 0x08, 0x10, 0x00),
    "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08),
    ">": (0x08, 0x04, 0x02, 0x01, 0x02, 0x04, 0x08),
    "<": (0x02, 0x04, 0x08, 0x10, 0x08, 0x04, 0x02),
    "=": (0x00, 0x00, 0x1F, 0x00, 0x1F, 0x00, 0x00),
    "+": (0x00, 0x04, 0x04, 0x1F, 0x04, 0x04, 0x00),
    "_": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x1F),
}

SCALE = [
    (0.0, (30, 30, 110)),
    (0.3, (30, 110, 200)),
    (0.5, (40, 180, 150)),
    (0.65, (120, 200, 60)),
    (0.8, (240, 220, 40)),
    (0.9, (245, 140, 30)),
    (1.0, (215, 30, 30)),
]
OVER = (190, 0, 190)
SCALE_TOP = 1.2


def colour(usage):
    if usage > 1.0:
        return OVER
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(0, min(x0, x1)), min(self.width, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height, max(y0, y1))
        row = bytes(rgb) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(row)] = row

    def frame(self, x0, y0, x1, y1, rgb, width=1):
        self.fill(x0, y0, x1, y0 + width, rgb)
        self.fill(x0, y1 - width, x1, y1, rgb)
        self.fill(x0, y0, x0 + width, y1, rgb)
        self.fill(x1 - width, y0, x1, y1, rgb)

    def text(self, x, y, words, rgb=(0, 0, 0), size=1):
        for character in words.upper():
            if character not in FONT:
                raise MapError(f"no glyph for '{character}'")
            for row, bits in enumerate(FONT[character]):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * size, y + row * size, x + (column + 1) * size, y + (row + 1) * size, rgb)
            x += 6 * size
        return x

    def ppm(self):
        return b"P6\n%d %d\n255\n" % (self.width, self.height) + bytes(self.pixels)


def draw(grid, tile, macros, router, path):
    width = 800
    left, top = 16, 44
    map_width = 620
    x_min, y_min, x_max, y_max = grid["die"]
    scale = map_width / (x_max - x_min)
    map_height = round((y_max - y_min) * scale)
    height = top + map_height + 56
    canvas = Canvas(width, height)

    def screen_x(x):
        return left + round((x - x_min) * scale)

    def screen_y(y):
        return top + map_height - round((y - y_min) * scale)

    # Title
    tile_size = grid["gcell"] * grid["tile_gcells"]
    canvas.text(left, 8, f"epdcch_compact global route: worst layer usage per {tile_size:.2f} um tile", size=2)
    canvas.text(left, 28, "demand over capacity on M2-M7, capacity less blockages and the 25% adjustment")

    # Tiles, macros and router edges
    for row in tile.values():
        rgb = colour(row["worst"][0]) if row["worst"] else (200, 200, 200)
        canvas.fill(screen_x(row["x_min"]), screen_y(row["y_max"]), screen_x(row["x_max"]), screen_y(row["y_min"]), rgb)
    for macro in macros:
        x0, y0, x1, y1 = screen_x(macro["x_min"]), screen_y(macro["y_max"]), screen_x(macro["x_max"]), screen_y(macro["y_min"])
        canvas.frame(x0 - 1, y0 - 1, x1 + 1, y1 + 1, (0, 0, 0))
        canvas.frame(x0, y0, x1, y1, (255, 255, 255), 2)
    canvas.frame(screen_x(x_min) - 2, screen_y(y_max) - 2, screen_x(x_max) + 2, screen_y(y_min) + 2, (0, 0, 0), 2)
    for entry in router:
        x = screen_x((entry["box"][0] + entry["box"][2]) / 2)
        y = screen_y((entry["box"][1] + entry["box"][3]) / 2)
        canvas.frame(x - 6, y - 6, x + 7, y + 7, (255, 255, 255), 2)
        canvas.frame(x - 4, y - 4, x + 5, y + 5, (0, 0, 0), 2)

    # Colour bar
    bar_x = left + map_width + 40
    bar_top = top + 10
    bar_height = map_height - 40
    for step in range(bar_height):
        usage = SCALE_TOP * (1 - step / bar_height)
        canvas.fill(bar_x, bar_top + step, bar_x + 24, bar_top + step + 1, colour(usage))
    canvas.frame(bar_x - 1, bar_top - 1, bar_x + 25, bar_top + bar_height + 1, (0, 0, 0))
    for tick in range(0, 121, 20):
        y = bar_top + round(bar_height * (1 - tick / 100 / SCALE_TOP))
        canvas.fill(bar_x + 25, y, bar_x + 31, y + 1, (0, 0, 0))
        canvas.text(bar_x + 34, y - 3, f"{tick}%")
    canvas.text(bar_x - 8, top - 4, "USAGE")

    # Legend
    legend_y = top + map_height + 14
    canvas.frame(left, legend_y, left + 14, legend_y + 10, (0, 0, 0))
    canvas.frame(left + 1, legend_y + 1, left + 13, legend_y + 9, (255, 255, 255), 2)
    canvas.text(left + 22, legend_y + 2, "SRAM macro outline")
    marker_x = left + 200
    canvas.frame(marker_x, legend_y - 1, marker_x + 13, legend_y + 12, (255, 255, 255), 2)
    canvas.frame(marker_x + 2, legend_y + 1, marker_x + 11, legend_y + 10, (0, 0, 0), 2)
    canvas.text(marker_x + 22, legend_y + 2, "router gcell edge over adjusted capacity")
    canvas.fill(left, legend_y + 22, left + 14, legend_y + 32, OVER)
    canvas.text(left + 22, legend_y + 24, "over 100% of the adjusted capacity")

    ppm_path = os.path.splitext(path)[0] + ".ppm"
    with open(ppm_path, "wb") as picture:
        picture.write(canvas.ppm())
    try:
        subprocess.run(["convert", ppm_path, "-define", "png:exclude-chunks=date,time", path], check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise MapError(f"convert failed on {ppm_path}: {error}") from None
    os.remove(ppm_path)


# SUMMARY
def percent(value):
    return "-" if value is None else f"{100 * value:.0f}%"


def box_text(row):
    return f"({row['x_min']:.1f}, {row['y_min']:.1f})-({row['x_max']:.1f}, {row['y_max']:.1f})"


def top_units(row, macros, count=4):
    total = sum(unit["area_um2"] for unit in row["units"].values())
    words = []
    if total > 0:
        units = sorted(row["units"].items(), key=lambda item: -item[1]["area_um2"])[:count]
        words.append(", ".join(f"{name} {100 * unit['area_um2'] / total:.0f}%" for name, unit in units))
    else:
        words.append("no cells")
    for macro in macros:
        if (macro["x_min"] < row["x_max"] and row["x_min"] < macro["x_max"] and macro["y_min"] < row["y_max"]
                and row["y_min"] < macro["y_max"]):
            words.append("over " + re.sub(r"(\.u_sram)?\.u_macro$", "", macro["name"]))
    return ", ".join(words)


def region_cells(row, pattern, which):
    count = 0
    for module, entry in row["modules"].items():
        if pattern.fullmatch(module):
            count += entry["attributed"] + (entry["named"] if which == "all" else 0)
    return count


def summarize(grid, tile, macros, router, pin_access, path):
    layers = grid["layers"]
    order = ranked(tile)
    rank = {(row["tile_x"], row["tile_y"]): index + 1 for index, row in enumerate(order)}
    lines = []
    tile_size = grid["gcell"] * grid["tile_gcells"]
    lines.append(f"Congestion map of {grid['database']}")
    lines.append(f"Tiles of {grid['tile_gcells']} x {grid['tile_gcells']} gcells ({tile_size:.2f} um), "
                 f"{grid['tiles'][0]} x {grid['tiles'][1]}. Usage is guide demand over the tracks left by "
                 f"blockages, less the {100 * grid['layer_adjustment']:.0f}% layer adjustment.")
    lines.append(f"Worst layer usage over {len(order)} tiles: median {percent(order[len(order) // 2]['worst'][0])}, "
                 f"90th percentile {percent(order[len(order) // 10]['worst'][0])}.")
    lines.append("")

    lines.append("TEN MOST USED TILES")
    header = f"{'rank':>4}  {'tile':<8} {'location (um)':<30} {'worst':<9}" + "".join(f"{name:>6}" for name in layers)
    lines.append(header + f"{'util':>6}  units by cell area")
    for index, row in enumerate(order[:10], start=1):
        usage = "".join(f"{percent(row['usage'].get(name)):>6}" for name in layers)
        worst = f"{percent(row['worst'][0])} {row['worst'][1]}"
        lines.append(f"{index:>4}  {row['tile_x']:>2},{row['tile_y']:<5} {box_text(row):<30} {worst:<9}{usage}"
                     f"{percent(row['utilization']):>6}  {top_units(row, macros)}")
    lines.append("")

    lines.append("NAMED REGIONS")
    lines.append(f"Tiles are the fewest that hold {100 * REGION_SHARE:.0f}% of the region's cells. Mean usage is "
                 f"weighted by the region's cells, utilization is all cell area over free area in those tiles.")
    for name, expression, which in REGIONS:
        pattern = re.compile(expression)
        counts = [(region_cells(row, pattern, which), row) for row in tile.values()]
        counts = sorted((item for item in counts if item[0] > 0), key=lambda item: (-item[0], item[1]["tile_x"],
                                                                                    item[1]["tile_y"]))
        total = sum(count for count, _ in counts)
        if total == 0:
            raise MapError(f"region {name} ({expression}) has no cells")
        chosen = []
        held = 0
        for count, row in counts:
            if held >= REGION_SHARE * total:
                break
            chosen.append((count, row))
            held += count
        worst = max(chosen, key=lambda item: item[1]["worst"][0])[1]
        mean = sum(count * row["worst"][0] for count, row in chosen) / held
        area = sum(row["cell_area_um2"] for _, row in chosen)
        free = sum(row["free_area_um2"] for _, row in chosen)
        x0 = min(row["x_min"] for _, row in chosen)
        y0 = min(row["y_min"] for _, row in chosen)
        x1 = max(row["x_max"] for _, row in chosen)
        y1 = max(row["y_max"] for _, row in chosen)
        lines.append(f"{name} ({expression}, {'named and attributed' if which == 'all' else 'attributed'} cells): "
                     f"{total} cells in {len(counts)} tiles, {held} in {len(chosen)} tiles within "
                     f"({x0:.1f}, {y0:.1f})-({x1:.1f}, {y1:.1f})")
        lines.append(f"    worst {percent(worst['worst'][0])} {worst['worst'][1]} at tile {worst['tile_x']},{worst['tile_y']} "
                     f"(rank {rank[(worst['tile_x'], worst['tile_y'])]}), mean {percent(mean)}, "
                     f"utilization {percent(area / free if free > 0 else None)}")
        lines.append("    tiles: " + ", ".join(f"{row['tile_x']},{row['tile_y']} {count} cells {percent(row['worst'][0])}"
                                               for count, row in chosen[:8])
                     + (", ..." if len(chosen) > 8 else ""))
    lines.append("")

    lines.append("OVER CAPACITY")
    over = [row for row in order if row["worst"][0] > 1.0]
    lines.append(f"Tiles over 100% on any layer: {len(over)}")
    for row in over:
        lines.append(f"    {row['tile_x']},{row['tile_y']} {box_text(row)} {percent(row['worst'][0])} {row['worst'][1]}")
    peaks = [row for row in tile.values() if any(row["layers"][name]["grid_peak"] > 1.0 for name in layers)]
    lines.append(f"Tiles holding a gcell over its adjusted capacity in the router's own grid: {len(peaks)}")
    lines.append(f"Tile layers under {MIN_CAPACITY:.0f} free track with guide demand (pin access into SRAMs, "
                 f"left out): {pin_access}")
    lines.append("")

    lines.append("ROUTER'S OVER-CAPACITY GCELL EDGES")
    hot_rank = max(10, math.ceil(0.05 * len(order)))
    lines.append(f"A tile counts as hot when it ranks among the {hot_rank} most used (top 5% or top ten).")
    hot = 0
    for entry in router:
        x = (entry["box"][0] + entry["box"][2]) / 2
        y = (entry["box"][1] + entry["box"][3]) / 2
        row = tile_of(tile, x, y)
        place = rank[(row["tile_x"], row["tile_y"])]
        direction = "H" if entry["type"].lower().startswith("horizontal") else "V"
        same = [name for name in layers if row["layers"][name]["direction"] == direction]
        usage = " ".join(f"{name} {percent(row['usage'].get(name))}" for name in same)
        peak = max(row["layers"][name]["grid_peak"] for name in same)
        verdict = "hot" if place <= hot_rank else "NOT HOT"
        hot += place <= hot_rank
        lines.append(f"{entry['type']} at ({x:.2f}, {y:.2f}), usage {entry['usage']} of {entry['capacity']}: tile "
                     f"{row['tile_x']},{row['tile_y']} rank {place}, worst {percent(row['worst'][0])} "
                     f"{row['worst'][1]}, {usage}, router's grid peak {percent(peak)}: {verdict}")
    if router:
        lines.append(f"{hot} of {len(router)} over-capacity edges lie in hot tiles.")
    else:
        lines.append("The router reports no gcell edge over its adjusted capacity.")

    with open(path, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    return hot == len(router)


def main():
    parser = argparse.ArgumentParser(description="Heat map and summary of the global route congestion tables.")
    parser.add_argument("--tables", default="build/congestion")
    parser.add_argument("--router-report", default="build/epdcch_compact/reports/global_route_congestion.rpt")
    parser.add_argument("--out", default="build/congestion")
    arguments = parser.parse_args()

    try:
        grid, tile, macros = load(arguments.tables)
        pin_access = add_usage(grid, tile)
        if not ranked(tile):
            raise MapError("no tile has routing capacity")
        router = read_router_report(arguments.router_report)
        os.makedirs(arguments.out, exist_ok=True)
        draw(grid, tile, macros, router, os.path.join(arguments.out, "compact_congestion.png"))
        all_hot = summarize(grid, tile, macros, router, pin_access, os.path.join(arguments.out, "summary.txt"))
    except MapError as error:
        print(f"congestion map: {error}", file=sys.stderr)
        return 1
    print(f"congestion map: wrote {arguments.out}/compact_congestion.png and {arguments.out}/summary.txt")
    if not all_hot:
        print("congestion map: some of the router's over-capacity edges are not in hot tiles", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

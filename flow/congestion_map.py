# ------------------------------------------------------------------
# congestion_map.py
# Routed track usage map of a DEF
# ------------------------------------------------------------------

# Usage: python3 flow/congestion_map.py IN.def OUT.png [--tile UM]
#            [--width PIXELS] [--lef FILE_OR_FOLDER ...]
# Each tile shows the busiest of M2 to M7: routed wire length on that
# layer over the length its tracks offer in the tile. White is empty,
# yellow half used, red full. Supply wires are left out. Macro outlines
# (black) and the core outline (dark blue) are drawn over the tiles, and
# a colour scale from 0 to 100% sits below the map.

import argparse
import math
import os
import re
import struct
import sys
import zlib


def fail(message):
    sys.exit(f"congestion_map: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--tile", type=float, default=1.08, help="tile edge in um (default four rows, 1.08)")
parser.add_argument("--width", type=int, default=1200, help="least image width in pixels")
parser.add_argument("--lef", action="append", default=[],
                    help="LEF file or folder of LEF files (default $FLOW_HOME/platforms/asap7/lef)")
arguments = parser.parse_args()
tile = arguments.tile
if tile <= 0:
    fail(f"tile of {tile} um")

# ------------------------------------------------------------------
# Track pitch and preferred direction of each signal layer (um)
# ------------------------------------------------------------------

tracks = {
    "M2": (0.270 / 7, "H"),
    "M3": (0.036, "V"),
    "M4": (0.048, "H"),
    "M5": (0.048, "V"),
    "M6": (0.064, "H"),
    "M7": (0.064, "V"),
}

# ------------------------------------------------------------------
# Masters from the LEF files
# ------------------------------------------------------------------

lef_paths = arguments.lef
if not lef_paths:
    if not os.environ.get("FLOW_HOME"):
        fail("no --lef given and FLOW_HOME is not set")
    lef_paths = [os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")]
lef_files = []
for path in lef_paths:
    if os.path.isdir(path):
        lef_files += sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(".lef"))
    elif os.path.isfile(path):
        lef_files.append(path)
    else:
        fail(f"LEF path {path} does not exist")
if not lef_files:
    fail(f"no LEF files in {' '.join(lef_paths)}")

# A macro's CLASS and SIZE, from MACRO to its own END. MACRO lines inside
# PROPERTYDEFINITIONS are indented and so never match.
masters = {}
macro_statement = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)
for path in lef_files:
    for match in macro_statement.finditer(open(path).read()):
        name, body = match.groups()
        kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if kind is None or size is None:
            fail(f"MACRO {name} in {path} has no CLASS or SIZE")
        masters[name] = (kind.group(1), float(size.group(1)), float(size.group(2)))

# ------------------------------------------------------------------
# Die, core rows and macros from the DEF
# ------------------------------------------------------------------

text = open(arguments.source).read()
if not re.search(r"^END DESIGN", text, re.M):
    fail(f"{arguments.source} has no END DESIGN line, so it is truncated")
match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if match is None:
    fail(f"{arguments.source} has no UNITS DISTANCE MICRONS")
units = int(match.group(1))

match = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
if match is None:
    fail(f"{arguments.source} has no DIEAREA")
corners = [(int(x) / units, int(y) / units) for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", match.group(1))]
die = [min(x for x, _ in corners), min(y for _, y in corners), max(x for x, _ in corners), max(y for _, y in corners)]

# The DEF holds no site size, so a row's width comes from its step and
# its height from the pitch between rows.
rows_found = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
if len(rows_found) < 2:
    fail(f"{arguments.source} has {len(rows_found)} ROW statements, too few for a core outline")
row_bottoms = sorted({int(y) for _, y, _, _, _, _ in rows_found})
row_pitch = min(upper - lower for lower, upper in zip(row_bottoms, row_bottoms[1:]))
core = [
    min(int(x) for x, _, _, _, _, _ in rows_found) / units,
    row_bottoms[0] / units,
    max(int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows_found) / units,
    (row_bottoms[-1] + row_pitch) / units,
]


def section(name):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if start is None or end is None or end.start() < start.end():
        fail(f"{arguments.source} has no complete {name} section")
    return int(start.group(1)), text[start.end():end.start()]


component_count, components = section("COMPONENTS")
component_statement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
placement = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
macros = []
seen = 0
for match in component_statement.finditer(components):
    seen += 1
    instance, master, rest = match.groups()
    if master not in masters:
        fail(f"no LEF in {' '.join(lef_paths)} holds MACRO {master} of {instance}")
    kind, width, height = masters[master]
    if kind != "BLOCK":
        continue
    where = placement.search(rest)
    if where is None:
        fail(f"macro {instance} is not placed")
    x, y, orientation = where.groups()
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    elif orientation not in ("N", "S", "FN", "FS"):
        fail(f"macro {instance} has orientation {orientation}")
    macros.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
if seen != component_count:
    fail(f"COMPONENTS says {component_count} but {seen} were read")

# ------------------------------------------------------------------
# Wire length of each layer in each tile
# ------------------------------------------------------------------

# Wires are cut into tiles in integer DEF units, since a float boundary
# can round below itself and stall the walk along a wire.
step = round(tile * units)
if abs(step - tile * units) > 1e-6:
    fail(f"tile of {tile} um is not a whole number of DEF units")
origin = (round(die[0] * units), round(die[1] * units))
columns = math.ceil((die[2] - die[0]) * units / step - 1e-9)
rows = math.ceil((die[3] - die[1]) * units / step - 1e-9)
used = {layer: [[0] * columns for _ in range(rows)] for layer in tracks}


def add(layer, x1, y1, x2, y2):
    if layer not in used:
        return
    if x1 == x2:
        low, high = sorted((y1, y2))
        column = min(columns - 1, max(0, (x1 - origin[0]) // step))
        position = low
        while position < high:
            row = (position - origin[1]) // step
            end = high if row >= rows - 1 else min(high, origin[1] + (row + 1) * step)
            used[layer][min(rows - 1, max(0, row))][column] += end - position
            position = end
    else:
        low, high = sorted((x1, x2))
        row = min(rows - 1, max(0, (y1 - origin[1]) // step))
        position = low
        while position < high:
            column = (position - origin[0]) // step
            end = high if column >= columns - 1 else min(high, origin[0] + (column + 1) * step)
            used[layer][row][min(columns - 1, max(0, column))] += end - position
            position = end


# Signal nets only: the NETS section, not SPECIALNETS
_, nets = section("NETS")
point = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")
segments = 0
for statement in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+([^\n]*)", nets):
    layer, rest = statement.groups()
    previous = None
    for match in point.finditer(rest.split(" RECT ")[0]):
        x, y = match.groups()
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        if previous is not None:
            add(layer, previous[0], previous[1], x, y)
            segments += 1
        previous = (x, y)
if segments == 0:
    fail(f"{arguments.source} has no routed wires in NETS")

# ------------------------------------------------------------------
# Usage of the busiest layer in each tile
# ------------------------------------------------------------------

# Edge tiles are cut by the die and get the capacity of their own area.
tile_widths = [min(tile, die[2] - die[0] - column * tile) for column in range(columns)]
tile_heights = [min(tile, die[3] - die[1] - row * tile) for row in range(rows)]
usage = [[0.0] * columns for _ in range(rows)]
for layer, (pitch, direction) in tracks.items():
    values = []
    for row in range(rows):
        for column in range(columns):
            across, along = (tile_heights[row], tile_widths[column]) if direction == "H" else (tile_widths[column], tile_heights[row])
            ratio = used[layer][row][column] / units / (across / pitch * along)
            usage[row][column] = max(usage[row][column], ratio)
            values.append(ratio)
    values.sort()
    print(f"congestion_map: {layer} mean {100 * sum(values) / len(values):.1f}% "
          f"99th {100 * values[int(0.99 * (len(values) - 1))]:.1f}% max {100 * values[-1]:.1f}%")

# ------------------------------------------------------------------
# Picture, north up
# ------------------------------------------------------------------


def colour(ratio):
    ratio = min(1.0, max(0.0, ratio))
    if ratio < 0.5:
        return (255, 255, int(255 * (1 - 2 * ratio)))
    return (255, int(255 * (2 - 2 * ratio)), 0)


scale = max(1, math.ceil(arguments.width / columns))
map_width = columns * scale
map_height = rows * scale
scale_top = map_height + 12
scale_height = 16
label_top = scale_top + scale_height + 6
height = label_top + 14 + 6
pixels = [bytearray(b"\xff\xff\xff" * map_width) for _ in range(height)]


def put(x, y, rgb):
    if 0 <= x < map_width and 0 <= y < height:
        pixels[y][3 * x:3 * x + 3] = bytes(rgb)


for row in range(rows):
    for column in range(columns):
        block = bytes(colour(usage[row][column])) * scale
        for y in range((rows - 1 - row) * scale, (rows - row) * scale):
            pixels[y][3 * column * scale:3 * (column + 1) * scale] = block


def frame(left, top, right, bottom, rgb):
    for x in range(left, right + 1):
        put(x, top, rgb)
        put(x, bottom, rgb)
    for y in range(top, bottom + 1):
        put(left, y, rgb)
        put(right, y, rgb)


# Outlines one pixel wide on the rectangle's own edges
def outline(rectangle, rgb):
    frame(round((rectangle[0] - die[0]) / tile * scale),
          round((die[3] - rectangle[3]) / tile * scale),
          min(map_width - 1, round((rectangle[2] - die[0]) / tile * scale)),
          min(map_height - 1, round((die[3] - rectangle[1]) / tile * scale)),
          rgb)


outline(core, (32, 48, 128))
for rectangle in macros:
    outline(rectangle, (0, 0, 0))

# Colour scale under the map, ticks and labels at 0, 25, 50, 75 and 100%
scale_left = map_width // 4
scale_width = map_width // 2
for x in range(scale_width):
    rgb = colour(x / (scale_width - 1))
    for y in range(scale_top, scale_top + scale_height):
        put(scale_left + x, y, rgb)
frame(scale_left, scale_top, scale_left + scale_width - 1, scale_top + scale_height - 1, (0, 0, 0))

# Digits of three by five pixels, drawn twice their size
glyphs = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "5": ["111", "100", "111", "001", "111"],
    "7": ["111", "001", "010", "010", "010"],
    "%": ["101", "001", "010", "100", "101"],
}
for percent in (0, 25, 50, 75, 100):
    x_tick = scale_left + round(percent / 100 * (scale_width - 1))
    for y in range(scale_top + scale_height, scale_top + scale_height + 4):
        put(x_tick, y, (0, 0, 0))
    label = f"{percent}%"
    x_text = x_tick - len(label) * 4 + 1
    for index, character in enumerate(label):
        for glyph_row, bits in enumerate(glyphs[character]):
            for glyph_column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(2):
                        for dx in range(2):
                            put(x_text + index * 8 + 2 * glyph_column + dx, label_top + 2 * glyph_row + dy, (0, 0, 0))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(line) for line in pixels)
header = struct.pack(">IIBBBBB", map_width, height, 8, 2, 0, 0, 0)
with open(arguments.target, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"congestion_map: {len(macros)} macros, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
print(f"congestion_map: {arguments.target} {map_width} x {height}, tiles of {tile} um, {scale} pixels a tile")

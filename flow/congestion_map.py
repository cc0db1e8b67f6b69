# ------------------------------------------------------------------
# congestion_map.py
# Routed track usage map of a DEF
# ------------------------------------------------------------------

# Usage: python3 flow/congestion_map.py IN.def OUT.png [TILE_UM]
# Each tile shows the busiest of M2 to M7: routed wire length on that
# layer over the length its tracks offer in the tile. White is empty,
# yellow half used, red full. Supply wires are left out.

import re
import struct
import sys
import zlib

source, target = sys.argv[1], sys.argv[2]
tile = float(sys.argv[3]) if len(sys.argv) > 3 else 4.32

# Track pitch and preferred direction of each signal layer (um)
tracks = {
    "M2": (0.270 / 7, "H"),
    "M3": (0.036, "V"),
    "M4": (0.048, "H"),
    "M5": (0.048, "V"),
    "M6": (0.064, "H"),
    "M7": (0.064, "V"),
}

text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
columns = int((die[2] - die[0]) / tile) + 1
rows = int((die[3] - die[1]) / tile) + 1
used = {layer: [[0.0] * columns for _ in range(rows)] for layer in tracks}


def add(layer, x1, y1, x2, y2):
    if layer not in used:
        return
    if x1 == x2:
        low, high = sorted((y1, y2))
        column = min(columns - 1, int((x1 - die[0]) / tile))
        position = low
        while position < high:
            row = min(rows - 1, int((position - die[1]) / tile))
            end = min(high, die[1] + (row + 1) * tile)
            used[layer][row][column] += end - position
            position = end
    else:
        low, high = sorted((x1, x2))
        row = min(rows - 1, int((y1 - die[1]) / tile))
        position = low
        while position < high:
            column = min(columns - 1, int((position - die[0]) / tile))
            end = min(high, die[0] + (column + 1) * tile)
            used[layer][row][column] += end - position
            position = end


# Signal nets only: the NETS section, not SPECIALNETS
nets = text[text.index("\nNETS "):text.index("END NETS")]
point = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")
for statement in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+([^\n]*)", nets):
    layer, rest = statement.groups()
    previous = None
    for match in point.finditer(rest.split(" RECT ")[0]):
        x, y = match.groups()
        x = previous[0] if x == "*" else int(x) / units
        y = previous[1] if y == "*" else int(y) / units
        if previous is not None:
            add(layer, previous[0], previous[1], x, y)
        previous = (x, y)

# Usage of the busiest layer in each tile
usage = [[0.0] * columns for _ in range(rows)]
for layer, (pitch, direction) in tracks.items():
    capacity = (tile / pitch) * tile
    values = []
    for row in range(rows):
        for column in range(columns):
            ratio = used[layer][row][column] / capacity
            usage[row][column] = max(usage[row][column], ratio)
            values.append(ratio)
    values.sort()
    print(f"congestion_map: {layer} mean {100 * sum(values) / len(values):.1f}% "
          f"99th {100 * values[int(0.99 * (len(values) - 1))]:.1f}% max {100 * values[-1]:.1f}%")

# PNG, north up, 4 pixels a tile
scale = 4
raw = bytearray()
for row in reversed(range(rows)):
    line = bytearray([0])
    for column in range(columns):
        ratio = min(1.0, usage[row][column])
        if ratio < 0.5:
            colour = (255, 255, int(255 * (1 - 2 * ratio)))
        else:
            colour = (255, int(255 * (2 - 2 * ratio)), 0)
        line += bytes(colour) * scale
    raw += bytes(line) * scale


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)
with open(target, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))
print(f"congestion_map: {target} {columns * scale} x {rows * scale}, tiles of {tile} um")

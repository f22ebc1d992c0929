#!/usr/bin/env python3
# ====================================================================
# congestion.py    Global route usage map as a picture
# ====================================================================

import argparse
import struct
import zlib
from collections import defaultdict

# Direction and track pitch in um of the ASAP7 routing layers. M2 has
# seven tracks in each 0.27 um row.
LAYERS = {
    "M2": ("H", 0.270 / 7),
    "M3": ("V", 0.036),
    "M4": ("H", 0.048),
    "M5": ("V", 0.048),
    "M6": ("H", 0.064),
    "M7": ("V", 0.064),
}
MACRO_LAYERS = {"M2", "M3", "M4"}


def read_segments(path, dbu):
    segments = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 6 or words[2] != words[5]:
                continue
            x0, y0, layer, x1, y1 = int(words[0]), int(words[1]), words[2], int(words[3]), int(words[4])
            if layer in LAYERS and (x0, y0) != (x1, y1):
                segments.append((layer, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))
    return segments


def read_boxes(path):
    die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "die":
                die = tuple(float(v) for v in words[1:5])
            elif words and words[0] == "macro":
                macros.append(tuple(float(v) for v in words[2:6]))
    return die, macros


def layer_adjustments(text):
    """'M2-M3 0.25 M4-M7 0.15' as a value for each layer"""
    words = text.split()
    found = {}
    for span, value in zip(words[0::2], words[1::2]):
        first, _, last = span.partition("-")
        low, high = int(first[1:]), int((last or first)[1:])
        for number in range(low, high + 1):
            found[f"M{number}"] = float(value)
    return found


def usage_map(segments, die, macros, tile, adjustment):
    columns = int((die[2] - die[0]) / tile) + 1
    rows = int((die[3] - die[1]) / tile) + 1
    demand = defaultdict(float)
    for layer, x0, y0, x1, y1 in segments:
        direction = LAYERS[layer][0]
        if direction == "H":
            row = int((y0 - die[1]) / tile)
            low, high = sorted((x0, x1))
            start = int((low - die[0]) / tile)
            for column in range(start, int((high - die[0]) / tile) + 1):
                left = die[0] + column * tile
                covered = min(high, left + tile) - max(low, left)
                demand[(column, row, "H")] += max(0.0, covered)
        else:
            column = int((x0 - die[0]) / tile)
            low, high = sorted((y0, y1))
            start = int((low - die[1]) / tile)
            for row in range(start, int((high - die[1]) / tile) + 1):
                bottom = die[1] + row * tile
                covered = min(high, bottom + tile) - max(low, bottom)
                demand[(column, row, "V")] += max(0.0, covered)

    usage = {}
    for column in range(columns):
        for row in range(rows):
            x = die[0] + (column + 0.5) * tile
            y = die[1] + (row + 0.5) * tile
            over_macro = any(m[0] <= x <= m[2] and m[1] <= y <= m[3] for m in macros)
            worst = 0.0
            for direction in ("H", "V"):
                capacity = sum(tile / pitch * tile * (1.0 - adjustment.get(layer, 0.0))
                               for layer, (way, pitch) in LAYERS.items()
                               if way == direction and not (over_macro and layer in MACRO_LAYERS))
                if capacity > 0:
                    worst = max(worst, demand[(column, row, direction)] / capacity)
            usage[(column, row)] = worst
    return usage, columns, rows


def colour(value):
    # Blue through green and yellow to red at full use, white beyond
    stops = [(0.0, (20, 20, 80)), (0.4, (30, 160, 60)), (0.7, (230, 210, 40)),
             (0.9, (230, 60, 30)), (1.0, (255, 255, 255))]
    value = max(0.0, min(1.0, value))
    for (a, low), (b, high) in zip(stops, stops[1:]):
        if value <= b:
            share = (value - a) / (b - a)
            return tuple(int(l + (h - l) * share) for l, h in zip(low, high))
    return stops[-1][1]


def write_png(path, usage, columns, rows, scale):
    width, height = columns * scale, rows * scale
    lines = []
    for pixel_row in range(height):
        row = rows - 1 - pixel_row // scale
        line = bytearray([0])
        for pixel_column in range(width):
            column = pixel_column // scale
            edge = pixel_column % scale == 0 or pixel_row % scale == 0
            rgb = colour(usage[(column, row)])
            if edge:
                rgb = tuple(int(c * 0.8) for c in rgb)
            line.extend(rgb)
        lines.append(bytes(line))
    raw = b"".join(lines)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("segments")
    parser.add_argument("boxes")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--tile", type=float, default=2.16)
    parser.add_argument("--adjustment", default="M2-M7 0.25", help="layer ranges and their adjustment")
    parser.add_argument("--scale", type=int, default=8)
    args = parser.parse_args()

    die, macros = read_boxes(args.boxes)
    segments = read_segments(args.segments, args.dbu)
    usage, columns, rows = usage_map(segments, die, macros, args.tile, layer_adjustments(args.adjustment))
    write_png(args.output, usage, columns, rows, args.scale)

    ranked = sorted(usage.items(), key=lambda item: -item[1])
    full = sum(1 for value in usage.values() if value > 0.9)
    print(f"congestion: {columns} x {rows} tiles of {args.tile} um, {full} over 90% of their tracks "
          f"after the adjustment {args.adjustment}")
    for (column, row), value in ranked[:10]:
        x = die[0] + column * args.tile
        y = die[1] + row * args.tile
        print(f"  ({x:6.1f} {y:6.1f}) um  {value * 100:5.1f}%")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# congestion_map.py  GCell usage map of one routing layer
# ------------------------------------------------------------------------------

import struct
import sys
import zlib

import numpy as np

WIDTH_GOAL = 600

NO_ROOM   = (40, 40, 40)
OVER      = (255, 0, 255)
MACRO     = (0, 90, 200)
WORST     = (0, 200, 220)
BLANK     = (255, 255, 255)
TICK      = (0, 0, 0)

# Region ramp, from no use through half the limit to the limit
RAMP = ((255, 255, 178), (253, 141, 60), (189, 0, 38))


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def read_table(path, layer):
    columns = rows = limit = None
    layers = []
    macros = []
    worst = {}
    cells = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "grid" and len(fields) == 3:
                    columns, rows = int(fields[1]), int(fields[2])
                elif fields[0] == "layers":
                    layers = fields[1:]
                elif fields[0] == "limit" and len(fields) == 2:
                    limit = float(fields[1])
                elif fields[0] == "macro" and len(fields) == 5:
                    macros.append([int(value) for value in fields[1:]])
                elif fields[0] == "worst" and len(fields) == 4:
                    worst[fields[1]] = (int(fields[3]), int(fields[2]))
                elif layers and len(fields) == 3 + 2 * len(layers):
                    cells.append([int(value) for value in fields])
                else:
                    fail(f"{path} line {number} not understood")
            except ValueError:
                fail(f"{path} line {number} not understood")

    if columns is None or limit is None or not layers:
        fail(f"{path} lacks the grid, layers or limit line")
    if layer not in layers:
        fail(f"layer {layer} not in {path}")
    if len(cells) != columns * rows:
        fail(f"{path} holds {len(cells)} GCells, the grid {columns * rows}")

    data = np.array(cells, dtype=np.int64)
    index = 3 + 2 * layers.index(layer)
    wires = np.zeros((rows, columns), dtype=np.int64)
    free = np.zeros((rows, columns), dtype=np.int64)
    region = np.zeros((rows, columns), dtype=bool)
    wires[data[:, 1], data[:, 0]] = data[:, index]
    free[data[:, 1], data[:, 0]] = data[:, index + 1]
    region[data[:, 1], data[:, 0]] = data[:, 2] != 0
    return wires, free, region, macros, limit, worst.get(layer)


# ------------------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------------------

def ramp(share, limit):
    points = np.array([0.0, limit / 2.0, limit])
    colour = np.empty(share.shape + (3,))
    for channel in range(3):
        colour[..., channel] = np.interp(share, points, [stop[channel] for stop in RAMP])
    return colour


def paint(wires, free, region, limit):
    share = np.where(free > 0, 100.0 * wires / np.maximum(free, 1), 0.0)
    image = np.empty(wires.shape + (3,))

    # Outside the region in grey, darker with use
    grey = 235.0 - 1.5 * np.clip(share, 0.0, 100.0)
    image[...] = grey[..., None]

    inside = region & (free > 0)
    image[inside] = ramp(share, limit)[inside]
    image[free <= 0] = NO_ROOM
    image[region & (wires > 0) & (wires > limit / 100.0 * free)] = OVER
    return image


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

def outline(pixels, row0, column0, row1, column1, colour):
    height, width = pixels.shape[:2]
    row0, row1 = max(row0, 0), min(row1, height - 1)
    column0, column1 = max(column0, 0), min(column1, width - 1)
    pixels[row0, column0:column1 + 1] = colour
    pixels[row1, column0:column1 + 1] = colour
    pixels[row0:row1 + 1, column0] = colour
    pixels[row0:row1 + 1, column1] = colour


def draw(wires, free, region, macros, limit, worst):
    rows, columns = wires.shape
    scale = max(1, WIDTH_GOAL // columns)
    image = paint(wires, free, region, limit)[::-1]
    pixels = np.repeat(np.repeat(image, scale, axis=0), scale, axis=1)

    # Row 0 of the grid is at the bottom of the die, so it is drawn last
    def top(row):
        return (rows - 1 - row) * scale

    for column0, row0, column1, row1 in macros:
        outline(pixels, top(row1), column0 * scale, top(row0) + scale - 1,
                column1 * scale + scale - 1, MACRO)

    if worst is not None:
        row, column = worst
        outline(pixels, top(row) - 2 * scale, (column - 2) * scale,
                top(row) + 3 * scale - 1, (column + 3) * scale - 1, WORST)

    # Colour bar of the region ramp from 0 to 100 %, ticks every 10 % and a
    # long one at the limit
    width = pixels.shape[1]
    steps = np.linspace(0.0, 100.0, width)
    bar = np.repeat(ramp(steps, limit)[None, :, :], 10, axis=0)
    bar[:, steps > limit] = OVER
    ticks = np.full((6, width, 3), BLANK, dtype=float)
    for percent in range(0, 101, 10):
        ticks[:3, min(int(percent / 100.0 * (width - 1)), width - 1)] = TICK
    ticks[:, min(int(limit / 100.0 * (width - 1)), width - 1)] = TICK
    gap = np.full((4, width, 3), BLANK, dtype=float)
    pixels = np.concatenate([pixels, gap, bar, ticks])
    return np.clip(pixels, 0, 255).astype(np.uint8)


def write_png(path, pixels):
    height, width = pixels.shape[:2]
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return (struct.pack(">I", len(body)) + kind + body
                + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", header))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        fail("usage: congestion_map.py TABLE PNG LAYER")
    table, png, layer = sys.argv[1:]
    wires, free, region, macros, limit, worst = read_table(table, layer)
    pixels = draw(wires, free, region, macros, limit, worst)
    write_png(png, pixels)
    print(f"{pixels.shape[1]} x {pixels.shape[0]} pixels, {int(region.sum())} region GCells")


if __name__ == "__main__":
    main()

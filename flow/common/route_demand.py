#!/usr/bin/env python3
"""Vertical track demand of a global route, from its guides."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

PITCH = {"M3": 0.036, "M5": 0.048, "M7": 0.064}


def fail(message):
    print(f"route_demand: {message}", file=sys.stderr)
    sys.exit(1)


def read_guides(path, units):
    boxes = {layer: [] for layer in PITCH}
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")
    index = 0
    nets = 0
    while index < len(lines):
        index += 2
        nets += 1
        while index < len(lines) and lines[index] != ")":
            fields = lines[index].split()
            if len(fields) != 5:
                fail(f"{path}:{index + 1}: unparsed guide line '{lines[index]}'")
            if fields[4] in boxes:
                boxes[fields[4]].append([int(value) / units for value in fields[:4]])
            index += 1
        index += 1
    return nets, {layer: numpy.array(rows).reshape(-1, 4) for layer, rows in boxes.items()}


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True, type=Path)
    parser.add_argument("--units", type=int, default=1000, help="database units per um")
    parser.add_argument("--outline", type=Path, help="the top's outline.mk, for the column's edges")
    parser.add_argument("--column", nargs=2, type=float, metavar=("LEFT", "RIGHT"))
    parser.add_argument("--cuts", nargs="+", type=float, required=True, help="y of each cut line, in um")
    parser.add_argument("--gcell", type=float, default=0.57)
    parser.add_argument("--map", type=Path, help="PNG of the vertical demand over the tracks, one pixel a gcell")
    parser.add_argument("--blocked", nargs=5, action="append", default=[],
                        metavar=("LAYERS", "X0", "Y0", "X1", "Y1"),
                        help="an area whose layers (comma-separated) a macro or halo blocks")
    args = parser.parse_args()
    if not args.guides.exists():
        fail(f"missing {args.guides}")
    nets, boxes = read_guides(args.guides, args.units)
    if args.outline:
        values = dict(re.findall(r"export (\w+) = (.*)", args.outline.read_text()))
        die_width = float(values["DIE_AREA"].split()[2])
        core_left = float(values["CORE_AREA"].split()[0])
        part_width = float(values["PART_WIDTH"])
        args.column = [core_left + part_width, die_width - core_left - part_width]
    if not args.column:
        fail("give --outline or --column")
    left, right = args.column
    print(f"route_demand: {nets} nets in {args.guides}")

    # count the wires that cross each cut line inside the column, by layer
    print(f"{'y um':>8} " + " ".join(f"{layer + ' wires':>9} {layer + ' tracks':>10}" for layer in PITCH)
          + f" {'all wires':>9} {'all tracks':>10}")
    for cut in args.cuts:
        cells = []
        total_wires = 0
        total_tracks = 0
        for layer, pitch in PITCH.items():
            rows = boxes[layer]
            inside = (rows[:, 1] < cut) & (rows[:, 3] > cut) & (rows[:, 0] < right) & (rows[:, 2] > left)
            wires = int(inside.sum())
            free = right - left
            for names, *corners in args.blocked:
                x0, y0, x1, y1 = map(float, corners)
                if layer in names.split(",") and y0 < cut < y1:
                    free -= max(0.0, min(x1, right) - max(x0, left))
            tracks = int(free / pitch)
            cells.append(f"{wires:>9} {tracks:>10}")
            total_wires += wires
            total_tracks += tracks
        print(f"{cut:8.1f} " + " ".join(cells) + f" {total_wires:>9} {total_tracks:>10}")

    # map the demand over the nominal tracks of each gcell, all vertical layers
    if args.map:
        width = max(float(rows[:, 2].max()) for rows in boxes.values() if len(rows))
        height = max(float(rows[:, 3].max()) for rows in boxes.values() if len(rows))
        columns = int(round(width / args.gcell))
        rows_count = int(round(height / args.gcell))
        demand = numpy.zeros((rows_count, columns))
        tracks = sum(args.gcell / pitch for pitch in PITCH.values())
        for layer in PITCH:
            for x0, y0, x1, y1 in boxes[layer]:
                c0, c1 = int(round(x0 / args.gcell)), int(round(x1 / args.gcell))
                r0, r1 = int(round(y0 / args.gcell)), int(round(y1 / args.gcell))
                demand[r0:r1, c0:c1] += 1
        ratio = numpy.clip(demand / tracks, 0, 1)[::-1]
        pixels = numpy.empty(ratio.shape + (3,), dtype=numpy.uint8)
        pixels[..., 0] = (255 * numpy.clip(2 * ratio, 0, 1)).astype(numpy.uint8)
        pixels[..., 1] = (255 * numpy.clip(2 - 2 * ratio, 0, 1)).astype(numpy.uint8)
        pixels[..., 2] = 40
        pixels[ratio == 0] = 255
        write_png(args.map, pixels)
        print(f"route_demand: map in {args.map} ({columns} x {rows_count}), red at {tracks:.0f} wires a gcell")


if __name__ == "__main__":
    main()

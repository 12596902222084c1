#!/usr/bin/env python3
"""Outline of a level from its synthesized area."""

import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.54
SRAM_LEF = Path("/opt/orfs/flow/platforms/asap7/lef/fakeram_256x64.lef")
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
CORE_MARGIN_X = 0.432
CORE_MARGIN_Y = 0.54

# Usable vertical tracks per um in a pin channel: M3 and M5 at half their capacity,
# since the cells' pin access and the M5 straps take the rest.
CHANNEL_TRACKS_PER_UM = 0.5 * (1 / 0.036 + 1 / 0.048)
CHANNEL_HALO = 2.0
EAST_STRIP_MIN = 12.0

# Top level, from the floorplan: column and the plain channels between partitions.
COLUMN_WIDTH = 55.0
PLAIN_CHANNEL = 12.0

# Make the top's column 6 um wider than the partition's shape assumes. At global route
# the strips beside the chooser carried up to 535 vertical wires on about 490 usable
# tracks, and each strip needs 2.2 um more at 90% use. The die then comes out 1.527.
TOP_COLUMN_WIDTH = 61.0

# Scan twin of each flop adds this area (SDFHx1 against DFFHQNx1, alike for x2, x3).
SCAN_EXTRA_AREA = 0.0729


def fail(message):
    print(f"outline: {message}", file=sys.stderr)
    sys.exit(1)


def snap(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def synth_area(work, design):
    report = work / "reports/asap7" / design / "base/synth_stat.txt"
    if not report.exists():
        fail(f"missing {report}")
    text = report.read_text()
    total = re.search(rf"Chip area for module '\\{design}': ([\d.]+)", text)
    if not total:
        fail(f"no chip area in {report}")
    cells = {}
    for count, area, name in re.findall(r"^\s+(\d+)\s+([\d.E+]+)\s+(\S+)$", text, re.M):
        cells[name] = (int(count), float(area))
    cells.pop("cells", None)
    macros = {name: value for name, value in cells.items() if not name.endswith(("_L", "_R", "_SL"))}
    macro_lib_area = sum(area for count, area in macros.values())
    flops = sum(count for name, (count, area) in cells.items() if name.startswith("DFF"))
    standard = float(total.group(1)) - macro_lib_area
    return standard, flops, macros


def lef_size(path, macro):
    text = path.read_text()
    block = text[text.index(f"MACRO {macro}"):]
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block).groups()
    return float(width), float(height)


def sram_signal_pins(path):
    text = path.read_text()
    return len(re.findall(r"USE SIGNAL", text))


def partition(args):
    standard, flops, macros = synth_area(args.work, "bpu_part")
    sram_width, sram_height = lef_size(SRAM_LEF, "fakeram_256x64")
    srams = macros.get("fakeram_256x64", (0, 0))[0]
    if srams != 10:
        fail(f"expected 10 SRAMs, synthesis has {srams}")
    scan_standard = standard + flops * SCAN_EXTRA_AREA
    macro_area = srams * sram_width * sram_height
    core_area = (scan_standard + macro_area) / UTILIZATION

    # size the pin channels from the pins that face them
    pins = sram_signal_pins(SRAM_LEF)
    west_channel = snap(pins / CHANNEL_TRACKS_PER_UM + CHANNEL_HALO, SITE_WIDTH * 4)
    pair_channel = snap(2 * pins / CHANNEL_TRACKS_PER_UM + CHANNEL_HALO, SITE_WIDTH * 4)
    pair_width = 2 * sram_width
    minimum_width = west_channel + 3 * pair_width + 2 * pair_channel + EAST_STRIP_MIN

    # Shape the partition so that the top comes out 3:2 with the column and the plain
    # channels at their planned widths: 2 (w + mx) + column = 1.5 (2 (h + my) + channel).
    a = 1.5
    b = 1.5 * (2 * CORE_MARGIN_Y + PLAIN_CHANNEL / 2) - 2 * CORE_MARGIN_X - COLUMN_WIDTH / 2
    core_height = (-b + math.sqrt(b * b + 4 * a * core_area)) / (2 * a)
    core_height = round(core_height / (2 * ROW_HEIGHT)) * 2 * ROW_HEIGHT
    core_width = snap(core_area / core_height, SITE_WIDTH * 4)
    if core_width < minimum_width:
        fail(f"core width {core_width:.2f} is below the {minimum_width:.2f} um that the SRAM columns need")
    if core_height < 2 * sram_height + 12:
        fail(f"core height {core_height:.2f} leaves no band between the SRAM rows")
    die_width = core_width + 2 * CORE_MARGIN_X
    die_height = core_height + 2 * CORE_MARGIN_Y
    utilization = (scan_standard + macro_area) / (core_width * core_height)

    print(f"bpu_part: standard cells {standard:.1f} um2, {flops} flops, with scan {scan_standard:.1f} um2")
    print(f"bpu_part: {srams} SRAMs {macro_area:.1f} um2, {pins} signal pins each")
    print(f"bpu_part: channels west {west_channel:.2f} um, between pairs {pair_channel:.2f} um")
    print(f"bpu_part: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"utilization {100 * utilization:.1f}%")
    return [
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {CORE_MARGIN_X:.3f} {CORE_MARGIN_Y:.3f} "
        f"{die_width - CORE_MARGIN_X:.3f} {die_height - CORE_MARGIN_Y:.3f}",
        f"export PART_WEST_CHANNEL = {west_channel:.3f}",
        f"export PART_PAIR_CHANNEL = {pair_channel:.3f}",
    ]


def top(args):
    part = (args.work / "bpu_part/outline.mk")
    if not part.exists():
        fail(f"missing {part}; run make part-outline first")
    die = re.search(r"DIE_AREA = 0 0 ([\d.]+) ([\d.]+)", part.read_text())
    part_width, part_height = map(float, die.groups())
    standard, flops, macros = synth_area(args.work, "bpu")
    die_width = snap(2 * part_width + TOP_COLUMN_WIDTH, SITE_WIDTH * 8)
    # Keep half the height on 0.064 um, so that the sensor at the centre has its M6 pins
    # on tracks.
    die_height = math.floor(round((2 * part_height + PLAIN_CHANNEL) / 0.128, 6)) * 0.128
    column = die_width - 2 * part_width
    scan_standard = standard + flops * SCAN_EXTRA_AREA
    print(f"bpu: standard cells {standard:.1f} um2, {flops} flops, with scan {scan_standard:.1f} um2")
    print(f"bpu: die {die_width:.3f} x {die_height:.3f} um (ratio {die_width / die_height:.3f}), column {column:.3f} um")
    return [
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {CORE_MARGIN_X:.3f} {CORE_MARGIN_Y:.3f} "
        f"{die_width - CORE_MARGIN_X:.3f} {die_height - CORE_MARGIN_Y:.3f}",
        f"export PART_WIDTH = {part_width:.3f}",
        f"export PART_HEIGHT = {part_height:.3f}",
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=["bpu_part", "bpu"])
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    lines = partition(args) if args.design == "bpu_part" else top(args)
    text = "# written by flow/common/outline.py\n" + "\n".join(lines) + "\n"
    if args.out.exists() and args.out.read_text() == text:
        print(f"outline: {args.out} unchanged")
        return
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"outline: wrote {args.out}")


if __name__ == "__main__":
    main()

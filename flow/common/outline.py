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

# Top level: the column between the partitions inside the top's core margins, kept at
# 60.48 um since the first global route overflowed beside the chooser at 55 um (the strips
# there carried up to 535 vertical wires on about 490 usable tracks), and the plain
# channels between the north and south partitions, at most 12 um. The partition's shape
# is chosen so that the top's die comes out 3:2 with these (shape()).
TOP_COLUMN_WIDTH = 60.48
PLAIN_CHANNEL_MAX = 12.0
# and at least 10 um (the first routed top had 10.776 um), so that 3:2 is
# not bought with a channel too narrow for the sensor and test wires beside the halos
PLAIN_CHANNEL_MIN = 10.0
TARGET_RATIO = 1.5
# the top's die width on 8 sites, and its height on 0.128 um so that the sensor at the
# centre has its M6 pins on tracks
TOP_WIDTH_GRID = 8 * SITE_WIDTH
TOP_HEIGHT_GRID = 0.128
# partition pins on M4 tracks: the top places upright copies on 0.048 um and mirrored ones
# 0.024 um off it (flow/bpu/macros.tcl)
M4_PITCH = 0.048

# The partition's core at RTL freeze, on which the top's die, pins and bump plan rest. Both
# speed grades and any later RTL keep it.
FROZEN_CORE = (148.608, 112.860)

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


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def plain_channel(part_height, die_height):
    """The channel between the north and south partitions as flow/bpu/macros.tcl places them."""
    core_top = die_height - CORE_MARGIN_Y
    north_y = snap_down(core_top - part_height, M4_PITCH)
    south_y = snap(CORE_MARGIN_Y + part_height - M4_PITCH / 2, M4_PITCH) - part_height + M4_PITCH / 2
    return north_y - south_y - part_height


def top_die(part_width, part_height):
    """The top's die for a partition die: the column at TOP_COLUMN_WIDTH, and of the heights
    on the grid whose plain channel lies within PLAIN_CHANNEL_MIN and _MAX, the one nearest 3:2."""
    die_width = snap(2 * part_width + 2 * CORE_MARGIN_X + TOP_COLUMN_WIDTH, TOP_WIDTH_GRID)
    best = None
    steps = int(round(2 * part_height / TOP_HEIGHT_GRID))
    for step in range(steps, steps + int(PLAIN_CHANNEL_MAX / TOP_HEIGHT_GRID) + 20):
        die_height = step * TOP_HEIGHT_GRID
        channel = plain_channel(part_height, die_height)
        if channel < PLAIN_CHANNEL_MIN or channel > PLAIN_CHANNEL_MAX:
            continue
        error = abs(die_width / die_height / TARGET_RATIO - 1)
        if best is None or error < best[0]:
            best = (error, die_width, die_height, channel)
    if best is None:
        fail(f"no top die height for a partition of {part_width:.3f} x {part_height:.3f} um")
    return best


def shape(core_area):
    """Of the partition cores on the row and placement grid with at least core_area, the
    one whose top die comes nearest 3:2 (to 0.01%); of equals the widest, which leaves the
    most room beside the SRAM columns, and then the smallest top die."""
    best = None
    for rows in range(200, 600, 2):
        core_height = rows * ROW_HEIGHT
        core_width = snap(core_area / core_height, SITE_WIDTH * 4)
        die = top_die(core_width + 2 * CORE_MARGIN_X, core_height + 2 * CORE_MARGIN_Y)
        key = (round(die[0], 4), -core_width, die[1] * die[2])
        if best is None or key < best[0]:
            best = (key, core_width, core_height, die)
    return best[1:]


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

    # Keep the core of the RTL freeze; the shape search only reports where it would go now
    core_width, core_height = FROZEN_CORE
    searched_width, searched_height, _ = shape(core_area)
    if (round(searched_width, 3), round(searched_height, 3)) != FROZEN_CORE:
        print(f"bpu_part: this synthesis alone would give a core of {searched_width:.3f} x {searched_height:.3f} um; "
              f"the frozen core stands")
    top_shape = top_die(core_width + 2 * CORE_MARGIN_X, core_height + 2 * CORE_MARGIN_Y)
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
    error, top_width, top_height, channel = top_shape
    print(f"bpu_part: gives a top die of {top_width:.3f} x {top_height:.3f} um (ratio {top_width / top_height:.4f}), "
          f"plain channels {channel:.3f} um")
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
    error, die_width, die_height, channel = top_die(part_width, part_height)
    column = die_width - 2 * CORE_MARGIN_X - 2 * part_width
    scan_standard = standard + flops * SCAN_EXTRA_AREA
    print(f"bpu: standard cells {standard:.1f} um2, {flops} flops, with scan {scan_standard:.1f} um2")
    print(f"bpu: die {die_width:.3f} x {die_height:.3f} um (ratio {die_width / die_height:.4f}), "
          f"column {column:.3f} um, plain channels {channel:.3f} um")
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

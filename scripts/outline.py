#!/usr/bin/env python3
"""Core and die outline of sigatoka."""

import argparse
import math
import os
import re
import sys

UTILIZATION = 0.48
ASPECT = 1.5

# Macro sizes from the fakeregfile LEFs (um)
MACRO_WIDTH = 8.36
HEADER_LINE_HEIGHT = 33.6
NDR_HEIGHT = 28.0
HEADER_LINE_COUNT = 12
NDR_COUNT = 2

# Sites are 0.054 x 0.270 um and M4 and M5 tracks 0.048 um apart
WIDTH_STEP = 0.432
HEIGHT_STEP = 2.16
CORE_MARGIN = 2.16

# Macros stand on rows and M4 tracks, so a column steps by 34.56 um
MACRO_PITCH = 34.56

MACRO_HALO = 2.0
CHANNEL = 12.0
SOUTH_BAND = 40.0
WEST_BAND = 0.30


def cell_area_from_report(path):
    if not os.path.isfile(path):
        sys.exit(f"outline: {path} is neither an area nor a report")
    text = open(path).read()
    match = re.search(r"Chip area for (?:top )?module '\\?sigatoka':\s*([0-9.eE+]+)", text)
    if not match:
        sys.exit(f"outline: no chip area for sigatoka in {path}")
    area = float(match.group(1))

    # Remove the macros at the area that the report gives them.
    # Yosys rounds that column, so an area from the netlist is more exact.
    for master in ("fakeregfile_128x64", "fakeregfile_64x64"):
        for count, each in re.findall(rf"^\s*(\d+)\s+([0-9.eE+]+)\s+{master}\s*$", text, re.M):
            area -= float(each)
            print(f"outline: {count} {master} take {float(each):.1f} um2 in {path}")
    return area


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cell_area", help="standard-cell area in um2, or a Yosys stat report")
    args = parser.parse_args()

    try:
        cell_area = float(args.cell_area)
    except ValueError:
        cell_area = cell_area_from_report(args.cell_area)
    if cell_area <= 0:
        sys.exit(f"outline: cell area {cell_area} is not positive")

    macro_area = MACRO_WIDTH * (HEADER_LINE_COUNT * HEADER_LINE_HEIGHT + NDR_COUNT * NDR_HEIGHT)
    print(f"outline: standard cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")

    # Size the core at the target utilization and aspect
    core_area = (cell_area + macro_area) / UTILIZATION
    width = snap_up(math.sqrt(core_area / ASPECT), WIDTH_STEP)
    height = snap_up(width * ASPECT, HEIGHT_STEP)
    utilization = (cell_area + macro_area) / (width * height)
    print(f"outline: core {width:.3f} x {height:.3f} um, {width * height:.0f} um2, "
          f"utilization {100 * utilization:.1f}%")

    # Keep columns of four if the core is tall enough
    def needed_height(depth):
        return depth * MACRO_PITCH + MACRO_HALO + SOUTH_BAND

    def fits_width(depth, width):
        columns = math.ceil(HEADER_LINE_COUNT / depth)
        channel = snap_up(CHANNEL, WIDTH_STEP)
        column_pitch = snap_up(MACRO_WIDTH + CHANNEL, WIDTH_STEP)
        first_column = snap_up(WEST_BAND * width, WIDTH_STEP) + channel
        east_band = width - first_column - (columns - 1) * column_pitch - MACRO_WIDTH
        ndr_pair = channel + (NDR_COUNT - 1) * column_pitch + MACRO_WIDTH + MACRO_HALO
        print(f"outline: {columns} columns of {depth}: first column at {first_column:.1f} um, "
              f"east band {east_band:.1f} um, NDR pair {ndr_pair:.1f} um")
        return east_band >= CHANNEL and ndr_pair <= first_column

    depth = None
    for n in (4, 3, 2):
        print(f"outline: columns of {n} need a core {needed_height(n):.2f} um tall")
        if height >= needed_height(n) and fits_width(n, width):
            depth = n
            break

    # Stretch the core when no column depth fits
    if depth is None:
        depth = 4
        height = snap_up(needed_height(depth), HEIGHT_STEP)
        width = snap_up(core_area / height, WIDTH_STEP)
        utilization = (cell_area + macro_area) / (width * height)
        print(f"outline: core stretched to {width:.3f} x {height:.3f} um, aspect "
              f"{height / width:.2f}, utilization {100 * utilization:.1f}%")
        if not fits_width(depth, width):
            sys.exit("outline: FAIL macro columns fit neither the height nor the width")
    south_band = height - depth * MACRO_PITCH - MACRO_HALO
    print(f"outline: columns of {depth}, south band {south_band:.1f} um")

    die_width = width + 2 * CORE_MARGIN
    die_height = height + 2 * CORE_MARGIN
    print(f"DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}")
    print(f"CORE_AREA = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f} "
          f"{CORE_MARGIN + width:.3f} {CORE_MARGIN + height:.3f}")


if __name__ == "__main__":
    main()

# Core utilization check

import argparse
import os
import sys

try:
    import odb
except ImportError:
    odb = None


def fail(text):
    print(f"utilization: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Cells, taps and macros over the core area")
    parser.add_argument("odb_file", help="OpenROAD database")
    parser.add_argument("--target", type=float,
                        help="target utilization in percent; without it the figure is only reported")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance above the target in points")
    parser.add_argument("--tolerance-below", type=float,
                        help="allowed distance below the target in points; the same as above unless given")
    args = parser.parse_args()
    below = args.tolerance if args.tolerance_below is None else args.tolerance_below

    if odb is None:
        fail("the odb module is missing; run this under openroad -python")
    if not os.path.isfile(args.odb_file):
        fail(f"no file {args.odb_file}")
    print(f"utilization: reading {args.odb_file}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb_file) is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"cannot read {args.odb_file}")
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    def area(box):
        return (box.xMax() - box.xMin()) / units * (box.yMax() - box.yMin()) / units

    core = block.getCoreArea()
    core_area = area(core)
    if core_area <= 0:
        fail("the core area is zero; the database has no floorplan")
    print(f"utilization: core {(core.xMax() - core.xMin()) / units:.3f} x "
          f"{(core.yMax() - core.yMin()) / units:.3f} um, {core_area:.1f} um2")

    # Sum the instance areas by LEF class
    totals = {"cells": [0, 0.0], "taps": [0, 0.0], "macros": [0, 0.0], "fill and decap": [0, 0.0]}
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            group = "macros"
        elif kind == "CORE_WELLTAP":
            group = "taps"
        elif kind == "CORE_SPACER":
            group = "fill and decap"
        elif kind.startswith(("CORE", "ENDCAP")):
            group = "cells"
        else:
            fail(f"instance {inst.getName()} of {master.getName()} has LEF class {kind}")
        if not inst.isPlaced():
            unplaced += 1
        totals[group][0] += 1
        totals[group][1] += master.getWidth() / units * master.getHeight() / units

    for group, (number, group_area) in totals.items():
        print(f"utilization: {group:<15} {number:>7} {group_area:>11.1f} um2 {100.0 * group_area / core_area:>6.2f}%")
    if unplaced:
        print(f"utilization: {unplaced} instances are not placed yet; their area counts all the same")
    if totals["macros"][0] == 0:
        fail("no macro in the database")

    used = totals["cells"][1] + totals["taps"][1] + totals["macros"][1]
    utilization = 100.0 * used / core_area
    if args.target is None:
        print(f"utilization: PASS {utilization:.2f}% (cells, taps and macros over the core), reported only")
        sys.exit(0)
    ok = args.target - below <= utilization <= args.target + args.tolerance
    print(f"utilization: {'PASS' if ok else 'FAIL'} {utilization:.2f}% (cells, taps and macros over the core), "
          f"target {args.target:g}% from {below:g} point below to {args.tolerance:g} above")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()

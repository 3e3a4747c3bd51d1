# Placed-design check

import argparse
import fnmatch
import math
import re
import sys

import odb

UTILIZATION_TARGET = 48.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.05
SYNCHRONIZERS = ["u_core_reset.*", "u_axi_reset.*"]
MACRO_ORIENTATIONS = {"R0", "MY"}

# Plan's pin segments: side, low and high fraction of the edge
PIN_SEGMENTS = [
    (["link_rx_*", "link_up"], "west", 0.30, 1.00),
    (["link_tx_*"], "west", 0.00, 0.30),
    (["mc_req_*"], "east", 0.40, 1.00),
    (["mc_ndr_*", "mc_drs_*", "mc_idle"], "east", 0.00, 0.40),
    (["s_axi_*", "axi_phase", "rst_n", "axi_rst_n", "scan_*", "test_mode", "clk"], "south", 0.00, 1.00),
]
CLOCK_PIN_OFFSET = 0.05

SETTINGS = ["CORE_UTILIZATION_TARGET", "CORE_ASPECT_RATIO_TARGET", "MIN_ROUTING_LAYER",
            "MAX_ROUTING_LAYER", "MACRO_HALO_UM"]

failures = []


def report(check, ok, text):
    print(f"check_placed: {'PASS' if ok else 'FAIL'} {check}: {text}")
    if not ok:
        failures.append(check)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        report("settings", False, f"{path} does not set {', '.join(missing)}")
    return settings


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        print(f"check_placed: FAIL could not read {path}")
        sys.exit(1)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def box_area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def is_synchronizer(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in SYNCHRONIZERS)


def check_floorplan(block, settings):
    core = block.getCoreArea()
    instance_area = sum(box_area(block, rect(inst.getBBox())) for inst in block.getInsts())
    utilization = 100.0 * instance_area / box_area(block, core)
    report("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of the core at floorplan, target {UTILIZATION_TARGET:.0f}% within "
           f"{UTILIZATION_TOLERANCE:.0f} point")
    aspect = core.dy() / core.dx()
    report("aspect", abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE,
           f"core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um, height/width {aspect:.3f}")
    for name, expected in (("CORE_UTILIZATION_TARGET", UTILIZATION_TARGET),
                           ("CORE_ASPECT_RATIO_TARGET", ASPECT_TARGET)):
        if name in settings:
            report("settings", math.isclose(float(settings[name]), expected),
                   f"{name} = {settings[name]}, plan {expected:g}")


def check_macros(block, settings):
    core = block.getCoreArea()
    site_width = block.getRows()[0].getSite().getWidth() if block.getRows() else None
    halo_um = float(settings.get("MACRO_HALO_UM", "nan"))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report("macro count", len(macros) == 14, f"{len(macros)} macros, 14 expected")
    grid = block.getTech().getManufacturingGrid() or 1
    for inst in macros:
        box = rect(inst.getBBox())
        name = inst.getName()
        problems = []
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"status {inst.getPlacementStatus()}")
        if inst.getOrient() not in MACRO_ORIENTATIONS:
            problems.append(f"orientation {inst.getOrient()}")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            problems.append("outside the core")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append("off the manufacturing grid")
        if site_width and (box.xMin() - core.xMin()) % site_width:
            problems.append("off the site grid")
        halo = inst.getHalo()
        if halo is None:
            problems.append("no halo")
        elif min(microns(block, v) for v in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())) + 1e-6 < halo_um:
            problems.append(f"halo under {halo_um} um")
        for other in macros:
            other_box = rect(other.getBBox())
            if other.getName() != name and min(box.xMax(), other_box.xMax()) > max(box.xMin(), other_box.xMin()) \
                    and min(box.yMax(), other_box.yMax()) > max(box.yMin(), other_box.yMin()):
                problems.append(f"overlaps {other.getName()}")
        report("macro", not problems, f"{name} {inst.getOrient()} at "
               f"({microns(block, box.xMin()):.3f}, {microns(block, box.yMin()):.3f})"
               + (f": {', '.join(problems)}" if problems else ""))
    blockages = list(block.getBlockages())
    fences = [region for region in block.getRegions() if region.getRegionType() == "EXCLUSIVE"]
    report("keep-outs", len(blockages) + len(fences) > 0,
           f"{len(blockages)} placement blockages, {len(fences)} exclusive fences beside the macros")


def check_pins(block):
    die = block.getDieArea()
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            report("pins", False, f"{bterm.getName()} has no pin shape")
            continue
        placed[bterm.getName()] = pins[0].getBBox()
    unmatched = set(placed)
    for patterns, side, low, high in PIN_SEGMENTS:
        names = sorted(n for n in placed if any(fnmatch.fnmatchcase(n, p) for p in patterns))
        wrong = []
        for name in names:
            box = placed[name]
            if side == "west":
                ok = box.xMin() == die.xMin()
                position = (box.yCenter() - die.yMin()) / die.dy()
            elif side == "east":
                ok = box.xMax() == die.xMax()
                position = (box.yCenter() - die.yMin()) / die.dy()
            else:
                ok = box.yMin() == die.yMin()
                position = (box.xCenter() - die.xMin()) / die.dx()
            if not ok or not (low - 1e-6 <= position <= high + 1e-6):
                wrong.append(name)
        unmatched -= set(names)
        report("pins", names and not wrong, f"{len(names)} of {' '.join(patterns)} on the {side} edge "
               f"from {low:.0%} to {high:.0%}" + (f", {len(wrong)} outside, first {wrong[0]}" if wrong else ""))
    report("pins", not unmatched, f"{len(unmatched)} ports outside the plan's segments"
           + (f", first {sorted(unmatched)[0]}" if unmatched else ""))
    if "clk" in placed:
        offset = abs(placed["clk"].xCenter() - (die.xMin() + die.xMax()) / 2) / die.dx()
        report("pins", offset <= CLOCK_PIN_OFFSET, f"clk {offset:.1%} of the width from the middle of the south edge")


def scan_enable_nets(block):
    # Follow scan_en through its buffers
    port = block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        return set()
    nets = set()
    pending = [port.getNet()]
    while pending:
        net = pending.pop()
        if net.getName() in nets:
            continue
        nets.add(net.getName())
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and master.startswith("BUF"):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return nets


def check_scan(block):
    enable_nets = scan_enable_nets(block)
    scan = 0
    synchronizers = 0
    plain = []
    loose = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential() or master.getName().startswith("ICG"):
            continue
        name = inst.getName()
        if is_synchronizer(name):
            synchronizers += 1
            if master.getName().startswith("SDF"):
                plain.append(f"{name} (synchronizer made a scan flop)")
        elif master.getName().startswith("SDF"):
            scan += 1
            enable = inst.findITerm("SE").getNet()
            if enable is None or enable.getName() not in enable_nets:
                loose.append(name)
        else:
            plain.append(f"{name} ({master.getName()})")
    report("scan", scan > 0 and not plain, f"{scan} scan flops, {synchronizers} synchronizer stages, "
           f"{len(plain)} others" + (f", first {plain[0]}" if plain else ""))
    report("scan", synchronizers == 4, f"{synchronizers} synchronizer stages kept plain, 4 expected")
    report("scan", not loose, f"{len(loose)} scan enables not on scan_en"
           + (f", first {loose[0]}" if loose else ""))


def check_placement(block):
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report("placement", not unplaced, f"{len(unplaced)} unplaced instances"
           + (f", first {unplaced[0]}" if unplaced else ""))
    unconnected = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND"):
                net = iterm.getNet()
                expected = "VDD" if kind == "POWER" else "VSS"
                if net is None or net.getName() != expected:
                    unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report("supplies", not unconnected, f"{len(unconnected)} supply pins off VDD and VSS"
           + (f", first {unconnected[0]}" if unconnected else ""))


def check_layers(settings):
    for name, expected in (("MIN_ROUTING_LAYER", "M2"), ("MAX_ROUTING_LAYER", "M7")):
        if name in settings:
            report("layers", settings[name] == expected, f"{name} = {settings[name]}, plan {expected}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--settings", required=True, help="flow settings (config.mk)")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    print(f"check_placed: floorplan {arguments.floorplan}")
    check_floorplan(load(arguments.floorplan), settings)
    print(f"check_placed: placed design {arguments.odb}")
    block = load(arguments.odb)
    check_macros(block, settings)
    check_pins(block)
    check_scan(block)
    check_placement(block)
    check_layers(settings)

    if failures:
        print(f"check_placed: FAIL {len(failures)} checks failed: {', '.join(sorted(set(failures)))}")
        sys.exit(1)
    print("check_placed: PASS")


main()

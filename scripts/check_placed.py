# Placed-design check

import argparse
import fnmatch
import math
import re
import sys

import odb

# The outline was sized at 48% on the first synthesis and is held since the
# RTL freeze; release 2.0's output queue took 3,700 cells out of the same die
UTILIZATION_TARGET = 48.0
UTILIZATION_TOLERANCE = 1.0
UTILIZATION_TOLERANCE_BELOW = 2.0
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

# Spare cells: kinds every cluster must hold, area share of the standard
# cells in percent, and the farthest point of the logic area from a cluster
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
SPARE_KINDS = ["nand2", "nor2", "aoi21", "aoi22", "oai21", "oai22", "inv", "buf", "ao22", "sdfh"]
SPARE_SHARE = (0.8, 1.5)
SPARE_REACH_UM = 25.0
SPARE_SAMPLE_UM = 2.0
CORE_CLOCK = "core_clk"
FILL_TYPES = {"CORE_WELLTAP", "CORE_SPACER"}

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
    report("utilization", UTILIZATION_TARGET - UTILIZATION_TOLERANCE_BELOW <= utilization
           <= UTILIZATION_TARGET + UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of the core at floorplan, target {UTILIZATION_TARGET:.0f}% from "
           f"{UTILIZATION_TOLERANCE_BELOW:.0f} points below to {UTILIZATION_TOLERANCE:.0f} above")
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


def keep_out_boxes(block):
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            halo = inst.getHalo()
            margins = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo is not None else (0, 0, 0, 0)
            boxes.append((box.xMin() - margins[0], box.yMin() - margins[1],
                          box.xMax() + margins[2], box.yMax() + margins[3]))
    for region in block.getRegions():
        for box in region.getBoundaries():
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def tie_driven(net):
    if net is None:
        return False
    return any(iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("TIE")
               for iterm in net.getITerms())


def on_core_clock(net):
    # Follow the clock back through tree buffers and clock gates
    for _ in range(32):
        if net is None:
            return False
        if net.getName() == CORE_CLOCK:
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A" if master.startswith("BUF") else None
        if pin is None:
            return False
        net = inst.findITerm(pin).getNet()
    return False


# Spares that a metal-only ECO used, from its list (eco/stage_map.py): the
# name, master and function, then PIN=NET for the output and each used input
def read_used_spares(path):
    used = {}
    if path is None:
        return used
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if not words:
                    continue
                pins = dict(word.split("=", 1) for word in words[3:] if "=" in word)
                if len(words) < 4 or len(pins) != len(words) - 3:
                    report("spares", False, f"cannot read the ECO list line '{line.strip()}' of {path}")
                    continue
                used[words[0]] = {"master": words[1], "function": words[2], "pins": pins}
    except OSError:
        report("spares", False, f"cannot read the ECO list {path}")
    return used


def check_spares(block, used=None):
    used = used or {}
    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    misnamed = [inst.getName() for inst in spares if not SPARE_NAME.match(inst.getName())]
    clusters = {}
    kinds = {}
    for inst in spares:
        match = SPARE_NAME.match(inst.getName())
        if match:
            clusters.setdefault(int(match.group(1)), []).append(inst)
            kinds[match.group(2)] = kinds.get(match.group(2), 0) + 1
    counts = ", ".join(f"{kinds.get(kind, 0)} {kind}" for kind in SPARE_KINDS + sorted(set(kinds) - set(SPARE_KINDS)))
    report("spares", spares and not misnamed, f"{len(spares)} spare cells: {counts}"
           + (f"; {len(misnamed)} misnamed, first {misnamed[0]}" if misnamed else ""))

    # Check that every cluster holds each kind and a tie cell
    incomplete = []
    for number, members in sorted(clusters.items()):
        held = {SPARE_NAME.match(inst.getName()).group(2) for inst in members}
        missing = [kind for kind in SPARE_KINDS if kind not in held]
        if missing or not any(inst.getMaster().getName().startswith("TIE") for inst in members):
            incomplete.append(f"{number} ({' '.join(missing) or 'tie'})")
    report("spares", clusters and not incomplete, f"{len(clusters)} clusters, {len(incomplete)} lack a kind"
           + (f", first {incomplete[0]}" if incomplete else ""))

    # Weigh the spare area against the standard cells
    def area(inst):
        master = inst.getMaster()
        return microns(block, master.getWidth()) * microns(block, master.getHeight())
    cell_area = sum(area(inst) for inst in block.getInsts()
                    if not inst.getMaster().isBlock() and inst.getMaster().getType() not in FILL_TYPES)
    spare_area = sum(area(inst) for inst in spares)
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    report("spares", SPARE_SHARE[0] <= share <= SPARE_SHARE[1], f"{spare_area:.1f} um2, {share:.2f}% of "
           f"{cell_area:.1f} um2 of standard cells, {SPARE_SHARE[0]}% to {SPARE_SHARE[1]}% required")

    # Check that each spare is fixed on a free row site, clear of macros, halos and fences
    rows = {}
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getSite().getWidth(), row.getOrient()))
    keep_outs = keep_out_boxes(block)
    fixed = {}
    for inst in block.getInsts():
        if inst.isFixed() and not inst.getMaster().isBlock():
            box = inst.getBBox()
            fixed.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getName()))
    misplaced = []
    fenced = []
    for inst in spares:
        box = inst.getBBox()
        name = inst.getName()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            misplaced.append(f"{name} {inst.getPlacementStatus()}")
            continue
        if not any(left <= box.xMin() and box.xMax() <= right and (box.xMin() - left) % site == 0
                   and orient == inst.getOrient() for left, right, site, orient in rows.get(box.yMin(), [])):
            misplaced.append(f"{name} off the rows")
        if any(other != name and box.xMin() < right and box.xMax() > left
               for left, right, other in fixed.get(box.yMin(), [])):
            misplaced.append(f"{name} overlaps a fixed cell")
        if inst.getGroup() is not None or any(overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), keep_out)
                                              for keep_out in keep_outs):
            fenced.append(name)
    report("spares", not misplaced, f"{len(spares) - len(misplaced)} of {len(spares)} fixed on free sites of the rows"
           + (f", first {misplaced[0]}" if misplaced else ""))
    report("spares", not fenced, f"{len(fenced)} inside a macro halo or fence"
           + (f", first {fenced[0]}" if fenced else ""))

    # Find the point of the logic area farthest from a cluster
    centres = []
    for members in clusters.values():
        boxes = [rect(inst.getBBox()) for inst in members]
        centres.append((sum(box.xCenter() for box in boxes) / len(boxes),
                        sum(box.yCenter() for box in boxes) / len(boxes)))
    core = block.getCoreArea()
    step = round(SPARE_SAMPLE_UM * block.getDbUnitsPerMicron())
    farthest = (0.0, None)
    for y in range(core.yMin() + step // 2, core.yMax(), step):
        for x in range(core.xMin() + step // 2, core.xMax(), step):
            if centres and not any(overlaps((x, y, x + 1, y + 1), keep_out) for keep_out in keep_outs):
                distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
                if distance > farthest[0]:
                    farthest = (distance, (x, y))
    reach = microns(block, farthest[0])
    where = f" at ({microns(block, farthest[1][0]):.1f}, {microns(block, farthest[1][1]):.1f})" if farthest[1] else ""
    report("spares", centres and reach <= SPARE_REACH_UM, f"logic area within {reach:.1f} um of a cluster{where}, "
           f"at most {SPARE_REACH_UM:.0f} um (Manhattan)")

    # Check the flops' scan pins and tied D, and the gates' tied inputs and open outputs
    enable_nets = scan_enable_nets(block)
    flops = [inst for inst in spares if inst.getMaster().isSequential()]
    enables = {inst.getName(): inst.findITerm("SE").getNet() for inst in flops}
    loose_enable = [name for name, net in enables.items() if net is None or net.getName() not in enable_nets]
    loose_data = [inst.getName() for inst in flops
                  if inst.getName() not in used and not tie_driven(inst.findITerm("D").getNet())]
    loose_clock = [inst.getName() for inst in flops if not on_core_clock(inst.findITerm("CLK").getNet())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    report("spares", flops and not plain, f"{len(flops)} spare flops, {len(plain)} not SDFH"
           + (f", first {plain[0]}" if plain else ""))
    report("spares", not loose_enable, f"{len(loose_enable)} of {len(flops)} spare flops with SE off scan_en"
           + (f", first {loose_enable[0]}" if loose_enable else ""))
    report("spares", not loose_data, f"{len(loose_data)} of {len(flops)} spare flops with D not tied"
           + (f", first {loose_data[0]}" if loose_data else ""))
    report("spares", not loose_clock, f"{len(loose_clock)} of {len(flops)} spare flops with CLK off the core clock"
           + (f", first {loose_clock[0]}" if loose_clock else ""))
    # Check each used spare against the ECO list: same master, each listed
    # pin on its net, every other input still tied
    miswired = []
    for name, entry in sorted(used.items()):
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != entry["master"]:
            miswired.append(f"{name} missing or not {entry['master']}")
            continue
        for pin, net_name in entry["pins"].items():
            iterm = inst.findITerm(pin)
            if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != net_name:
                miswired.append(f"{name}/{pin} not on {net_name}")
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if iterm.isInputSignal() and pin not in entry["pins"] and pin not in ("CLK", "SE", "SI") \
                    and not tie_driven(iterm.getNet()):
                miswired.append(f"{name}/{pin} neither listed nor tied")
    if used:
        report("spares", not miswired, f"{len(used)} spares used by the ECO list, {len(miswired)} miswired"
               + (f", first {miswired[0]}" if miswired else ""))

    untied = []
    driving = []
    for inst in spares:
        if inst.getMaster().isSequential() or inst.getMaster().getName().startswith("TIE") \
                or inst.getName() in used:
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and not tie_driven(iterm.getNet()):
                untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            elif iterm.isOutputSignal() and iterm.getNet() is not None and \
                    (len(iterm.getNet().getITerms()) > 1 or iterm.getNet().getBTerms()):
                driving.append(inst.getName())
    used_gates = [name for name in used if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(2) != "sdfh"]
    gates = len(spares) - len(flops) - len(clusters) - len(used_gates)
    report("spares", not untied and not driving, f"{gates} unused spare gates, {len(untied)} inputs not tied, "
           f"{len(driving)} outputs in use" + (f", first {(untied + driving)[0]}" if untied or driving else ""))


def check_layers(settings):
    for name, expected in (("MIN_ROUTING_LAYER", "M2"), ("MAX_ROUTING_LAYER", "M7")):
        if name in settings:
            report("layers", settings[name] == expected, f"{name} = {settings[name]}, plan {expected}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--settings", required=True, help="flow settings (config.mk)")
    parser.add_argument("--used-spares", help="list of the spares that a metal-only ECO used")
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
    check_spares(block, read_used_spares(arguments.used_spares))
    check_layers(settings)

    if failures:
        print(f"check_placed: FAIL {len(failures)} checks failed: {', '.join(sorted(set(failures)))}")
        sys.exit(1)
    print("check_placed: PASS")


main()

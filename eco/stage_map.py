# Spare-cell mapping of a metal-only ECO

import os
import re
import shlex
import sys
import time

import odb

start = time.time()
input_path = os.environ["ECO_START_DB"]
output_path = os.path.join(os.environ["FLOW_DB"], os.environ["ECO_OUTPUT"] + ".odb")
reports = os.environ["ECO_REPORTS"]
map_path = os.environ["ECO_MAP"]
difference_path = os.environ["ECO_DIFFERENCE"]
prefix = os.environ["ECO_PREFIX"]
os.makedirs(reports, exist_ok=True)


def progress(message):
    print(f"eco_map: {message} ({time.time() - start:.0f} s)", flush=True)


def fail(message):
    print(f"eco_map: FAIL {message}", flush=True)
    sys.exit(1)


# Spare kinds and their pins, with the output last
KINDS = {
    "nand2": ("NAND2x1", ["A", "B"], "Y"),
    "nor2": ("NOR2x1", ["A", "B"], "Y"),
    "aoi21": ("AOI21x1", ["A1", "A2", "B"], "Y"),
    "aoi22": ("AOI22x1", ["A1", "A2", "B1", "B2"], "Y"),
    "oai21": ("OAI21x1", ["A1", "A2", "B"], "Y"),
    "oai22": ("OAI22x1", ["A1", "A2", "B1", "B2"], "Y"),
    "inv": ("INVx2", ["A"], "Y"),
    "buf": ("BUFx2", ["A"], "Y"),
    "ao22": ("AO22x1", ["A1", "A2", "B1", "B2"], "Y"),
    "sdfh": ("SDFHx1", ["D"], "QN"),
}
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
BUFFER = re.compile(r"^(BUF|HB)")


# Read the map
signals = {}
cells = []
flops = []
rewires = []
endpoints = set()
with open(map_path) as handle:
    for number, line in enumerate(handle, 1):
        words = shlex.split(line.split("#")[0].replace("{", "'").replace("}", "'"))
        if not words:
            continue
        keyword = words[0]
        if keyword == "signal" and len(words) in (4, 5):
            signals[words[1]] = {"net": words[2], "driver": words[3], "equal": len(words) == 5 and words[4] == "equal"}
        elif keyword == "cell" and len(words) >= 5 and words[2] in KINDS:
            pins = dict(word.split("=", 1) for word in words[4:])
            cells.append({"group": words[1], "kind": words[2], "output": words[3], "pins": pins, "line": number})
        elif keyword == "flop" and len(words) == 5:
            flops.append({"group": words[1], "kind": "sdfh", "register": words[2], "pins": {"D": words[3]},
                          "output": words[4], "line": number})
        elif keyword == "rewire" and len(words) == 4:
            rewires.append((words[1], words[2], words[3]))
        elif keyword == "endpoint" and len(words) == 2:
            endpoints.add(words[1])
        else:
            fail(f"{map_path}:{number}: cannot read '{line.strip()}'")
for cell in cells:
    names = KINDS[cell["kind"]][1]
    unknown = [pin for pin in cell["pins"] if pin not in names]
    if unknown:
        fail(f"{map_path}:{cell['line']}: {cell['kind']} has no pin {unknown[0]}")
elements = cells + flops
outputs = {element["output"] for element in elements}
for element in elements:
    for signal in element["pins"].values():
        if signal not in signals and signal not in outputs:
            fail(f"{map_path}:{element['line']}: {signal} is neither a signal nor an output")
progress(f"{len(signals)} signals, {len(cells)} gates, {len(flops)} flops, {len(rewires)} rewired pins in {map_path}")

# Check the map against the difference that eco/find_changed_endpoints.py found
found = set()
with open(difference_path) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 3 and words[0] in ("changed", "added"):
            found.add(words[2].strip("{}"))
if found != endpoints:
    fail(f"the map covers {sorted(endpoints)}, the difference is {sorted(found)}")
progress(f"the map covers the {len(found)} changed and added endpoints of {difference_path}")

# Read the near-critical nets of release 2.0
protected = {}
for path in os.environ["ECO_CRITICAL_FILES"].split():
    with open(path) as handle:
        for line in handle:
            name = line.strip()
            if name and not name.startswith("#"):
                protected.setdefault(name, []).append(os.path.basename(path).replace(".txt", ""))
progress(f"{len(protected)} near-critical nets of release 2.0 read")

db = odb.dbDatabase.create()
odb.read_db(db, input_path)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def signal_pins(net):
    return [iterm for iterm in net.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


# Find the signals' nets, and their copies through buffers
def copies(net):
    found = {net.getName(): net}
    pending = [net]
    while pending:
        current = pending.pop()
        driver = current.getFirstOutput()
        if driver is not None and BUFFER.match(driver.getInst().getMaster().getName()):
            inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
            source = inputs[0].getNet() if len(inputs) == 1 else None
            if source is not None and source.getName() not in found:
                found[source.getName()] = source
                pending.append(source)
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and BUFFER.match(inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None and output.getNet().getName() not in found:
                        found[output.getNet().getName()] = output.getNet()
                        pending.append(output.getNet())
    return list(found.values())


for name, signal in signals.items():
    net = block.findNet(signal["net"])
    if net is None:
        fail(f"signal {name}: no net {signal['net']} in {input_path}")
    driver = net.getFirstOutput()
    instance, pin = signal["driver"].rsplit("/", 1)
    if driver is None or driver.getInst().getName() != instance or driver.getMTerm().getName() != pin:
        fail(f"signal {name}: {signal['net']} is not driven by {signal['driver']}")
    signal["choices"] = copies(net) if signal["equal"] else [net]
    progress(f"signal {name}: {signal['net']} from {signal['driver']}, {len(signal['choices'])} choices")

# Index the spare clusters: free cells by kind, and the centre
clusters = {}
for inst in block.getInsts():
    match = SPARE.match(inst.getName())
    if not match:
        continue
    cluster = clusters.setdefault(int(match.group(1)), {"cells": {}, "tie": None, "points": []})
    kind = match.group(2)
    if kind == "tielo":
        cluster["tie"] = inst
        continue
    cluster["points"].append(centre(inst))
    cluster["cells"].setdefault(kind, []).append(inst)
for number, cluster in clusters.items():
    xs = [point[0] for point in cluster["points"]]
    ys = [point[1] for point in cluster["points"]]
    cluster["centre"] = (sum(xs) // len(xs), sum(ys) // len(ys))
    cluster["tie_net"] = cluster["tie"].findITerm("L").getNet() if cluster["tie"] else None
    for kind, insts in cluster["cells"].items():
        insts.sort(key=lambda inst: inst.getName())
        for inst in insts:
            if kind == "sdfh":
                continue
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() != cluster["tie_net"]:
                    fail(f"{inst.getName()} is not a free spare: {iterm.getMTerm().getName()} is on "
                         f"{iterm.getNet().getName() if iterm.getNet() else 'no net'}")
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    fail(f"{inst.getName()} is not a free spare: its output drives {iterm.getNet().getName()}")
progress(f"{len(clusters)} spare clusters")


# Trace a clock pin's net back through the tree's buffers. A core-clock leaf
# reaches the clock mux's output (core_clk) through core_clock_* buffers
# alone; an AXI leaf passes the divider on the way.
def core_clock_leaf(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return False
        if net.getName() == "core_clk":
            return True
        driver = net.getFirstOutput()
        if driver is None or not driver.getInst().getName().startswith("core_clock_"):
            return False
        inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return False
        net = inputs[0].getNet()
    return False


# Pick the cells of each group from one cluster
groups = {}
for element in elements:
    groups.setdefault(element["group"], []).append(element)


def fits(cluster, members, taken):
    need = {}
    for element in members:
        need[element["kind"]] = need.get(element["kind"], 0) + 1
    for kind, count in need.items():
        free = [inst for inst in cluster["cells"].get(kind, []) if inst.getName() not in taken]
        if len(free) < count:
            return None
    picked = {}
    used = set(taken)
    for element in members:
        inst = next(inst for inst in cluster["cells"][element["kind"]] if inst.getName() not in used)
        used.add(inst.getName())
        picked[element["output"]] = inst
    return picked


def wire_cost(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


# Cost of a placement: for each existing signal the growth of its net's
# bounding box, over the copy that costs least, and the bounding box of
# each new net; a near-critical net counts as far. A changed net is routed
# again over its whole length, so a copy also counts its own bounding box:
# in a first build the map took the core reset's widest copies (net10604
# and net9765, 60 um across), whose new routes moved the coupling of two
# clock trunk nets (runs/29-release-2-1-eco.rst).
PROTECTED_PENALTY_UM = 500


def net_points(net):
    return [centre(iterm.getInst()) for iterm in signal_pins(net)]


def assess(placed):
    users = {}
    for element in elements:
        point = placed[element["group"]]
        for signal in element["pins"].values():
            users.setdefault(signal, []).append(point)
    for instance, pin, signal in rewires:
        users.setdefault(signal, []).append(centre(block.findInst(instance)))
    total = 0
    chosen = {}
    for signal, points in users.items():
        if signal in signals:
            best = None
            for net in signals[signal]["choices"]:
                before = net_points(net)
                growth = wire_cost(before + points) - wire_cost(before)
                if len(signals[signal]["choices"]) > 1:
                    growth += wire_cost(before)
                if net.getName() in protected:
                    growth += PROTECTED_PENALTY_UM * units
                if best is None or growth < best[0]:
                    best = (growth, net)
            total += best[0]
            chosen[signal] = best[1]
        else:
            source = next(element for element in elements if element["output"] == signal)
            total += wire_cost(points + [placed[source["group"]]])
    return total, chosen


group_names = sorted(groups)
candidates = {}
for group in group_names:
    members = groups[group]
    options = []
    for number, cluster in sorted(clusters.items()):
        picked = fits(cluster, members, set())
        if picked is None:
            continue
        flops_here = [picked[element["output"]] for element in members if element["kind"] == "sdfh"]
        if not all(core_clock_leaf(inst) for inst in flops_here):
            continue
        options.append(number)
    if not options:
        fail(f"no cluster holds the cells of group {group} on a core-clock leaf")
    candidates[group] = options
    progress(f"group {group}: {len(members)} cells, {len(options)} clusters can take it")

# Search every combination of clusters for the cheapest, with the groups in
# different clusters unless one cluster holds them all
best = None


def search(index, placed, taken_clusters):
    global best
    if index == len(group_names):
        points = {group: clusters[number]["centre"] for group, number in placed.items()}
        cost, chosen = assess(points)
        if best is None or cost < best[0]:
            best = (cost, dict(placed), chosen)
        return
    group = group_names[index]
    for number in candidates[group]:
        if number in taken_clusters:
            continue
        placed[group] = number
        search(index + 1, placed, taken_clusters | {number})
        del placed[group]


search(0, {}, set())
if best is None:
    fail("no combination of clusters takes the groups")
cost, placement, chosen = best
for group in group_names:
    number = placement[group]
    x, y = clusters[number]["centre"]
    progress(f"group {group} in cluster {number} at ({x / units:.1f}, {y / units:.1f}) um")

# Connect the spares. The spare gates and their tie nets are dont-touch,
# which forbids any change of their pins: lift that for the connection and
# set it again after, on the used cells too.
def reconnect(iterm, net):
    inst = iterm.getInst()
    touched = [item for item in (inst, iterm.getNet(), net) if item is not None and item.isDoNotTouch()]
    for item in touched:
        item.setDoNotTouch(False)
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)
    for item in touched:
        item.setDoNotTouch(True)


used = []
nets = {}
changed = set()
for group in group_names:
    cluster = clusters[placement[group]]
    picked = fits(cluster, groups[group], set())
    for element in groups[group]:
        inst = picked[element["output"]]
        element["inst"] = inst
        used.append((element, inst, cluster))
for signal, net in chosen.items():
    nets[signal] = net
for element, inst, cluster in used:
    output_pin = KINDS[element["kind"]][2]
    if element["kind"] == "sdfh":
        net = inst.findITerm("QN").getNet()
        if net is None:
            fail(f"{inst.getName()} has no scan output net")
    else:
        net = odb.dbNet_create(block, prefix + element["output"])
        if net is None:
            fail(f"cannot create the net {prefix + element['output']}")
        reconnect(inst.findITerm(output_pin), net)
    nets[element["output"]] = net
    changed.add(net.getName())
for element, inst, cluster in used:
    for pin, signal in element["pins"].items():
        iterm = inst.findITerm(pin)
        if iterm.getNet() is None or iterm.getNet() != cluster["tie_net"]:
            fail(f"{inst.getName()}/{pin} is not on its tie net")
        reconnect(iterm, nets[signal])
        changed.add(nets[signal].getName())
    changed.add(cluster["tie_net"].getName())
for instance, pin, signal in rewires:
    inst = block.findInst(instance)
    if inst is None or inst.findITerm(pin) is None:
        fail(f"no pin {instance}/{pin}")
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    reconnect(iterm, nets[signal])
    changed.add(old.getName())
    changed.add(nets[signal].getName())
progress(f"{len(used)} spares connected, {len(changed)} nets changed")

# Check the used flops: scan enable, chain and clock as they were
for element, inst, cluster in used:
    if element["kind"] != "sdfh":
        continue
    se = inst.findITerm("SE").getNet()
    si = inst.findITerm("SI").getNet()
    if se is None or not se.getName().startswith("scan_enable") or si is None:
        fail(f"{inst.getName()} is off scan_en or off its chain")
    if not core_clock_leaf(inst):
        fail(f"{inst.getName()} is not on a core-clock leaf")

# Write the ECO list, the changed nets and the used spares
with open(os.path.join(reports, "eco_list.txt"), "w") as handle:
    handle.write(f"# Spare cells used by the ECO, written by eco/stage_map.py from {os.path.basename(map_path)}\n")
    handle.write("# spare master function output inputs\n")
    for element, inst, cluster in used:
        function = element.get("register", element["output"])
        inputs = " ".join(f"{pin}={nets[signal].getName()}" for pin, signal in sorted(element["pins"].items()))
        output_pin = KINDS[element["kind"]][2]
        handle.write(f"{inst.getName()} {inst.getMaster().getName()} {function} "
                     f"{output_pin}={nets[element['output']].getName()} {inputs}\n")
with open(os.path.join(reports, "eco_spares.txt"), "w") as handle:
    handle.write("# Spare cells used by the ECO, written by eco/stage_map.py\n")
    for element, inst, cluster in used:
        handle.write(inst.getName() + "\n")
with open(os.path.join(reports, f"{os.environ['ECO_OUTPUT']}_nets.txt"), "w") as handle:
    handle.write("# Nets whose pins the ECO changed, written by eco/stage_map.py\n")
    for name in sorted(changed):
        handle.write(name + "\n")
listed = sorted(name for name in changed if name in protected)
with open(os.path.join(reports, "eco_protected.txt"), "w") as handle:
    handle.write("# Changed nets on release 2.0's near-critical lists, written by eco/stage_map.py\n")
    for name in listed:
        handle.write(f"{name} {' '.join(protected[name])}\n")
for name in listed:
    progress(f"the changed net {name} is on {', '.join(protected[name])}; it is routed again and its hold reported")
progress(f"{len(listed)} of {len(changed)} changed nets are near-critical in release 2.0")

odb.write_db(db, output_path + ".tmp")
os.replace(output_path + ".tmp", output_path)
print(f"eco_map: {len(used)} spares used in {len(set(placement.values()))} clusters, {len(changed)} nets changed;"
      f" wrote {output_path}")

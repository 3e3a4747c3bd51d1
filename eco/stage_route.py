# ECO route of listed nets
#
# In this OpenROAD version the detailed router routes again every net that
# has a guide, even on a routed database (runs/18-guided-eco.rst), and
# leaves alone a net that has a wire and no guide; the global router routes
# only the nets without a wire and takes the others' wires out of its
# capacity. So the listed nets' wires are taken off, they are routed
# globally, every other net's guides are taken off, and the router routes
# the listed nets in detail against the other nets' regular wires. The
# stage then checks that no other wire changed in the session and copies the
# listed nets' wires and guides into a fresh read of the input, so that the
# other nets keep their wires, guides and access points exactly.
#
# An earlier form held the other nets as special shapes. Its router ended
# without markers on a test case that sign-off's routing check then failed
# with 34 corner-spacing violations, which the router does not check
# against special shapes (runs/22-ndr-eco.rst).

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires

stage = os.environ["ECO_OUTPUT"]
input_path = os.path.join(os.environ["FLOW_DB"], os.environ["ECO_INPUT"] + ".odb")
nets_path = os.environ["ECO_NETS"]
spares_path = os.environ["ECO_SPARES"]
output_path = os.path.join(os.environ["FLOW_DB"], stage + ".odb")
reports = os.environ["BACKEND_REPORTS"]
os.makedirs(reports, exist_ok=True)
drc_report = os.path.join(reports, f"{stage}_drc.rpt")
start = time.time()

# Layers on which a held wire can block the pins of a new cell
PIN_LAYERS = {"M1", "V1", "M2", "V2", "M3"}
PIN_MARGIN_UM = 0.3
ATTEMPTS = 3
ACCESS_ATTEMPTS = 15


def progress(message):
    print(f"eco_route: {message} ({time.time() - start:.0f} s)", flush=True)


def fail(message):
    print(f"eco_route: FAIL {message}", flush=True)
    sys.exit(1)


# Each read keeps its Tech object alive here: the design's block goes with it
techs = []


def load():
    # The design object has a thread count of its own
    tech = Tech()
    techs.append(tech)
    design = Design(tech)
    design.evalTclString("set_thread_count $::env(NUM_CORES)")
    design.evalTclString("source $::env(FLOW_DIR)/load.tcl")
    design.evalTclString("source $::env(FLOW_DIR)/backend_procs.tcl")
    design.evalTclString("read_corner_libraries")
    design.readDb(input_path)
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString("load_constraints")
    return design


def read_names(path):
    names = []
    with open(path) as handle:
        for line in handle:
            name = line.strip()
            if name and not name.startswith("#"):
                names.append(name)
    return names


# The used spare cells. Their outputs were open in release 2.0, so its
# router could run other nets' wires over their pins; they count as new
# cells here.
def new_instances(block):
    found = []
    for name in read_names(spares_path):
        inst = block.findInst(name)
        if inst is None:
            fail(f"the used spare {name} is not in the design")
        found.append(inst)
    if not found:
        fail(f"{spares_path} lists no spare cell")
    return found


# Nets whose wires cross a new cell's pins on the lower layers
def nets_over_new_cells(block, listed):
    margin = int(PIN_MARGIN_UM * block.getDbUnitsPerMicron())
    boxes = []
    for inst in new_instances(block):
        box = inst.getBBox()
        boxes.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    step = 2 * block.getDbUnitsPerMicron()
    grid = {}
    for index, box in enumerate(boxes):
        for gx in range(box[0] // step, box[2] // step + 1):
            for gy in range(box[1] // step, box[3] // step + 1):
                grid.setdefault((gx, gy), []).append(index)
    region = (min(box[0] for box in boxes), min(box[1] for box in boxes),
              max(box[2] for box in boxes), max(box[3] for box in boxes)) if boxes else None
    slack = 20 * block.getDbUnitsPerMicron()
    crossing = set()
    for net in block.getNets():
        if region is None:
            break
        if net.isSpecial() or net.getName() in listed or net.getWire() is None:
            continue
        # Skip a net whose pins lie far outside the used spares' region
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        if pins and (max(pin.xMax() for pin in pins) + slack < region[0]
                     or region[2] < min(pin.xMin() for pin in pins) - slack
                     or max(pin.yMax() for pin in pins) + slack < region[1]
                     or region[3] < min(pin.yMin() for pin in pins) - slack):
            continue
        for layer, shape in wires.wire_boxes(net.getWire()):
            if layer not in PIN_LAYERS:
                continue
            hit = False
            for gx in range(shape[0] // step, shape[2] // step + 1):
                for gy in range(shape[1] // step, shape[3] // step + 1):
                    for index in grid.get((gx, gy), ()):
                        box = boxes[index]
                        if shape[0] < box[2] and box[0] < shape[2] and shape[1] < box[3] and box[1] < shape[3]:
                            hit = True
                            break
                    if hit:
                        break
                if hit:
                    break
            if hit:
                crossing.add(net.getName())
                break
    return len(boxes), crossing


# Nets of the clock trees: forward from the clock ports through every cell
# but a register or register file (a clock gate from its CLK pin only), and
# back from each register, gate and register-file clock pin through
# single-input cells, which takes in the AXI tree behind its divider mux.
# Their wires are never routed here, so that no clock arrival moves.
SINK = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_PINS = {"CLK", "rclk", "wclk"}


def clock_nets(block):
    def is_sink(inst):
        return inst.getMaster().isBlock() or SINK.match(inst.getMaster().getName())

    found = set()
    pending = [block.findBTerm(name).getNet() for name in ("clk", "scan_clk")
               if block.findBTerm(name) is not None and block.findBTerm(name).getNet() is not None]
    while pending:
        net = pending.pop()
        if net.getName() in found:
            continue
        found.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or is_sink(inst):
                continue
            if inst.getMaster().getName().startswith("ICG") and iterm.getMTerm().getName() != "CLK":
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())
    pending = []
    for inst in block.getInsts():
        if not (is_sink(inst) or inst.getMaster().getName().startswith("ICG")):
            continue
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() in CLOCK_PINS and iterm.getNet() is not None:
                pending.append(iterm.getNet())
    while pending:
        net = pending.pop()
        if net.isSpecial():
            continue
        found.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inputs = [other for other in iterm.getInst().getITerms()
                      if other.isInputSignal() and other.getNet() is not None]
            if len(inputs) == 1 and inputs[0].getNet().getName() not in found:
                pending.append(inputs[0].getNet())
    return found


# The clock trunks: nets within TRUNK_DEPTH cells of the clock ports, which
# reach the core tree's level-2 nets (core_clock_level2_*). Their
# coupling sets every register's clock arrival and the port budgets' mean
# arrival. In a trial of release 1.1's ECO whose routes kept the clock wires but not their
# neighbourhood, core_clock_source_net gained 0.65 fF and
# core_clock_level2_4_net 0.74 fF, the core registers' mean arrival moved by
# 2.1 ps at SS and the head gate's clock by 1.9 ps, and the head gate path
# lost 0.4 ps. So their neighbours are kept and their neighbourhood kept
# clear as the near-critical nets' are.
TRUNK_DEPTH = 5


def clock_trunk(block):
    def is_sink(inst):
        return inst.getMaster().isBlock() or SINK.match(inst.getMaster().getName())

    depth = {}
    frontier = [block.findBTerm(name).getNet() for name in ("clk", "scan_clk")
                if block.findBTerm(name) is not None and block.findBTerm(name).getNet() is not None]
    for level in range(TRUNK_DEPTH + 1):
        following = []
        for net in frontier:
            if net.getName() in depth or net.isSpecial():
                continue
            depth[net.getName()] = level
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if not iterm.isInputSignal() or is_sink(inst):
                    continue
                if inst.getMaster().getName().startswith("ICG") and iterm.getMTerm().getName() != "CLK":
                    continue
                following += [output.getNet() for output in inst.getITerms()
                              if output.isOutputSignal() and output.getNet() is not None]
        frontier = following
    return set(depth)


# Nets whose wires lie within KEEP_DISTANCE_UM of a near-critical net of
# release 2.0 on the same layer. In the ECO of release 1.1, routing them
# again moved the capacitance of the scheduler's head gate enable by 0.8 fF
# in a trial and its path by 3.7 ps, so they are held with the near-critical
# nets themselves.
KEEP_DISTANCE_UM = 1.0


def nets_near(block, keep_names):
    margin = int(KEEP_DISTANCE_UM * block.getDbUnitsPerMicron())
    step = 4 * block.getDbUnitsPerMicron()
    grid = {}
    for name in keep_names:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        for layer, shape in wires.wire_boxes(net.getWire()):
            box = (shape[0] - margin, shape[1] - margin, shape[2] + margin, shape[3] + margin)
            for gx in range(box[0] // step, box[2] // step + 1):
                for gy in range(box[1] // step, box[3] // step + 1):
                    grid.setdefault((layer, gx, gy), []).append(box)
    near = set()
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in keep_names:
            continue
        for layer, shape in wires.wire_boxes(net.getWire()):
            if any(shape[0] < box[2] and box[0] < shape[2] and shape[1] < box[3] and box[1] < shape[3]
                   for gx in range(shape[0] // step, shape[2] // step + 1)
                   for gy in range(shape[1] // step, shape[3] // step + 1)
                   for box in grid.get((layer, gx, gy), ())):
                near.add(net.getName())
                break
    return near


# The nets named in the router's markers
def marker_nets(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            if line.strip().startswith("srcs:"):
                for source in line.split()[1:]:
                    if source.startswith("net:"):
                        names.add(source[4:].replace("\\", ""))
    return names


# Close the global router's cells within KEEP_DISTANCE_UM of a near-critical
# net's or a clock trunk's wire on the wire's own layer, from M3 up, so that
# no routed net runs beside it. In a trial of release 1.1's ECO without this, a changed net (_00970_) was routed
# for 7.3 um on the track next to net2193's M6 wire, which added 0.84 fF to
# the head gate path and took 1.3 ps of its setup slack at SS. The regions
# are obstructions for the global route alone, taken out again ahead of the
# detailed route, whose guides then keep the routed nets away; the global
# router's region adjustment changed no capacity here, and an obstruction
# left for the detailed router would lie over the kept wires. M2 stays
# open, since the used spares' pins beside those nets are reached on it.
KEEP_CLEAR_LAYERS = {"M3", "M4", "M5", "M6", "M7"}


def keep_clear(block):
    units = block.getDbUnitsPerMicron()
    margin = int(KEEP_DISTANCE_UM * units)
    die = block.getDieArea()
    tech = block.getTech()
    obstructions = []
    for name in sorted(keep | trunk):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        for layer, shape in wires.wire_boxes(net.getWire()):
            if layer not in KEEP_CLEAR_LAYERS:
                continue
            obstructions.append(odb.dbObstruction_create(
                block, tech.findLayer(layer), max(shape[0] - margin, die.xMin()), max(shape[1] - margin, die.yMin()),
                min(shape[2] + margin, die.xMax()), min(shape[3] + margin, die.yMax())))
    if keep and not obstructions:
        fail("no near-critical wire found to keep clear")
    return obstructions


def route(names, end_iter, attempt):
    design = load()
    block = design.getBlock()
    listed = {}
    for name in names:
        net = block.findNet(name)
        if net is None:
            fail(f"{name} is not in the design")
        if net.isSpecial():
            fail(f"the special net {name} cannot be routed here")
        listed[name] = net

    # Take the listed nets' old wires off
    stale = 0
    for net in listed.values():
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            stale += 1

    # Stop on an unlisted net of two or more pins without a wire, since the
    # global router would route it as well
    held = [net for net in block.getNets() if not net.isSpecial() and net.getName() not in listed]
    unrouted = [net.getName() for net in held
                if net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1]
    if unrouted:
        fail(f"{len(unrouted)} unlisted nets have no wire (first {unrouted[0]})")
    progress(f"attempt {attempt}: {len(listed)} nets to route ({stale} had wires), {len(held)} kept")

    # Set layers and their capacity adjustments as the global route stage does
    design.evalTclString("set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
                         " -clock $::env(BACKEND_CLOCK_LAYERS)")
    adjustments = os.environ["BACKEND_LAYER_ADJUSTMENT"].split()
    for layer, adjustment in zip(adjustments[::2], adjustments[1::2]):
        design.evalTclString(f"set_global_routing_layer_adjustment {layer} {adjustment}")
    obstructions_before = len(list(block.getObstructions()))
    obstructions = keep_clear(block)
    progress(f"attempt {attempt}: {len(obstructions)} regions beside release 2.0's near-critical and clock trunk"
             f" wires closed to the global route")

    # Route the listed nets globally
    congestion = os.path.join(reports, f"{stage}_congestion.rpt")
    overflow = int(design.evalTclString(f"route_and_count_overflow -congestion_report_file {congestion} -verbose"))
    progress(f"attempt {attempt}: global route, total overflow {overflow}")
    if overflow > 0:
        fail(f"{overflow} overflow in the global route, see {congestion}")
    for obstruction in obstructions:
        odb.dbObstruction_destroy(obstruction)
    if len(list(block.getObstructions())) != obstructions_before:
        fail("the obstructions of the global route were not all taken out")
    unguided = [name for name, net in listed.items()
                if net.getITermCount() + net.getBTermCount() > 1 and not net.getGuides()]
    if unguided:
        fail(f"{len(unguided)} listed nets have no guide after the global route (first {unguided[0]})")

    # Take the other nets' guides off, so that the detailed router leaves
    # their wires alone
    for net in held:
        net.clearGuides()

    # Clear the access points that the input's route left in the database.
    # The router writes its own at the end, and over the old ones it crashed
    # in dbITerm::setAccessPoint after routing.
    access_indices = {}
    for inst in block.getInsts():
        access_indices.setdefault(inst.getMaster().getName(), (inst.getMaster(), set()))[1].add(inst.getPinAccessIdx())
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    for master, indices in access_indices.values():
        for index in indices:
            if index >= 0:
                master.clearPinAccess(index)
    for access_point in block.getAccessPoints():
        odb.dbAccessPoint.destroy(access_point)

    # Route the listed nets in detail
    if os.path.exists(drc_report):
        os.remove(drc_report)
    message = design.evalTclString(f"if {{[catch {{detailed_route -output_drc {drc_report} -drc_report_iter_step 5"
                                   f" -droute_end_iter {end_iter} -verbose 1}} message]}} {{set message}}")
    if not os.path.exists(drc_report):
        # A held pin whose access point the router can't place beside the
        # held wires stops it (DRT-1231); its net is routed again with the
        # listed ones in the next attempt
        # The router reports the error and returns, so the session's log
        # is read as well as the caught message
        log_path = os.path.join(os.environ.get("LOG_DIR", ""), os.environ.get("RUN_LOG_NAME_STEM", "") + ".log")
        text = message or ""
        if os.path.exists(log_path):
            with open(log_path) as handle:
                text += handle.read()
        matches = re.findall(r"Pin (\S+) does not have access point", text)
        if matches:
            name = matches[-1]
            instance, pin = name.rsplit("/", 1)
            inst = block.findInst(instance) or block.findInst(instance.replace("\\", ""))
            net = inst.findITerm(pin).getNet() if inst is not None and inst.findITerm(pin) is not None else None
            if net is None:
                fail(f"no access point at {name}, whose net was not found")
            progress(f"attempt {attempt}: no access point at {name}; its net {net.getName()} is routed again")
            return design, listed, held, None, net.getName()
        fail(f"the router wrote no DRC report: {message}")
    with open(drc_report) as handle:
        markers = sum(1 for line in handle if line.startswith("violation type:"))
    progress(f"attempt {attempt}: detailed route, {markers} violations left")
    return design, listed, held, markers, None


# Check the other nets' wires against the input. The detailed router, which
# leaves an unguided net alone as a rule, rewired six of them in one trial of release 1.1's ECO
# while it cleared its last markers, four of them beside the near-critical
# nets. Such a net is accepted as routed again and its new wire kept, unless
# it is a clock net or a near-critical net of release 2.0 itself, which
# stops the stage; the timing after the route shows what a rewired
# neighbour costs.
def check_kept(held, output_block, protected):
    changed = []
    for net in held:
        twin = output_block.findNet(net.getName())
        if twin is None or wires.describe_net(net) != wires.describe_net(twin):
            changed.append(net)
    for net in changed:
        progress(f"the router rewired the unlisted net {net.getName()}")
    forbidden = sorted(net.getName() for net in changed if net.getName() in protected)
    if forbidden:
        fail(f"the router rewired {len(forbidden)} clock nets or near-critical nets: {' '.join(forbidden[:10])}")
    progress(f"wires of {len(held) - len(changed)} of the {len(held)} other nets unchanged in this session,"
             f" {len(changed)} rewired by the router")
    return changed


# Read the net list
names = read_names(nets_path)
if not names:
    design = load()
    odb.write_db(design.getBlock().getDb(), output_path + ".tmp")
    os.replace(output_path + ".tmp", output_path)
    with open(drc_report, "w") as handle:
        handle.write(f"# {stage}: no net to route\n")
    print(f"eco_route: {nets_path} lists no net; wrote {output_path} unchanged")
    sys.exit(0)
progress(f"{len(names)} nets listed in {nets_path}")

# Nets that stay as they are: the clock nets, release 2.0's near-critical
# setup nets (whose neighbourhood the global route also keeps clear) and
# hold nets, and the nets beside those
design = load()
clocks = clock_nets(design.getBlock())
specials = {net.getName() for net in design.getBlock().getNets() if net.isSpecial()}
clock_listed = sorted(set(names) & clocks)
if clock_listed:
    fail(f"{len(clock_listed)} listed nets are clock nets (first {clock_listed[0]})")
keep = set(read_names(os.environ["ECO_KEEP_NETS"]))
hold = set()
for path in os.environ["ECO_HOLD_NETS"].split():
    hold |= set(read_names(path))
protected = keep | hold
# A changed net on the near-critical lists, which the map could not avoid,
# is routed again; its neighbours stay held and its hold is reported
allowed = set(line.split()[0] for line in read_names(os.environ["ECO_PROTECTED"]))
protected_listed = sorted(set(names) & protected)
unexpected = sorted(set(protected_listed) - allowed)
if unexpected:
    fail(f"{len(unexpected)} listed nets are near-critical nets of release 2.0 that the map did not name"
         f" (first {unexpected[0]})")
for name in protected_listed:
    progress(f"the listed net {name} is near-critical in release 2.0 and is routed again")
protected -= set(protected_listed)
trunk = clock_trunk(design.getBlock())
kept = protected | nets_near(design.getBlock(), protected | trunk)
progress(f"{len(keep)} near-critical setup nets and {len(hold - keep)} hold nets of release 2.0, and"
         f" {len(kept - protected - clocks)} nets beside those and beside the {len(trunk)} clock trunk nets,"
         f" stay as they are")

# Route the held nets whose wires cross the used spares' pins again too, since
# the router rarely moves a held wire off a pin that it must reach: without
# that, 351 nets still had 25 markers after 30 passes in a trial of release
# 1.1's ECO (runs/23-release-1-1.rst). The nets
# from the input ports through their port buffers are left to the router,
# since their hold at FF rests on the port budget and their own wire: routed
# again, net2085 (mc_drs_data[55] to a line register) fell from 28.2 to
# 18.5 fF in a trial, and its shift-mode hold at FF from beyond 30 ps to
# 1.6 ps, under release 1.0's 2.3. The router may still rewire such a net
# where it must, and routes it again when it stands in a marker.
def port_input_nets(block):
    found = set()
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getIoType() != "INPUT" or net.isSpecial():
            continue
        found.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            outputs = [other for other in iterm.getInst().getITerms()
                       if other.isOutputSignal() and other.getNet() is not None]
            inputs = [other for other in iterm.getInst().getITerms() if other.isInputSignal()]
            if len(inputs) == 1:
                found.update(other.getNet().getName() for other in outputs)
    return found


ports = port_input_nets(design.getBlock())
cells, crossing = nets_over_new_cells(design.getBlock(), set(names))
released = sorted(crossing - clocks - kept - ports)
progress(f"{len(released)} held nets cross the pins of {cells} used spare cells and are routed again;"
         f" {len(crossing & clocks)} clock nets, {len((crossing - clocks) & kept)} near-critical ones and"
         f" {len((crossing - clocks - kept) & ports)} port-input nets among them stay held")
del design

# Route, and route the held nets of any marker again with the listed ones,
# those beside the near-critical nets too, but never a clock net or a
# near-critical net itself
final_iterations = int(os.environ["BACKEND_ROUTE_ITERATIONS"])
attempt = 0
access_attempts = 0
access_nets = set()
while True:
    attempt += 1
    design, listed, held, markers, blocked = route(names + released, final_iterations, attempt)
    if blocked is not None:
        access_attempts += 1
        if blocked in clocks or blocked in protected or access_attempts > ACCESS_ATTEMPTS:
            fail(f"no access point on {blocked}, which is a clock or near-critical net or one too many")
        released = sorted(set(released) | {blocked})
        access_nets.add(blocked)
        del design
        continue
    if not markers:
        break
    blocking = sorted(name for name in marker_nets(drc_report) - set(listed) - clocks - protected
                      if design.getBlock().findNet(name) is not None and name not in specials)
    if attempt - access_attempts == ATTEMPTS or not blocking:
        fail(f"{markers} violations left, see {drc_report}")
    progress(f"attempt {attempt}: {len(blocking)} held nets in the markers are routed again")
    released = sorted(set(released) | set(blocking))
    del design

# Copy the new wires and guides into a fresh read of the input
output_db = odb.dbDatabase.create()
odb.read_db(output_db, input_path)
output_block = output_db.getChip().getBlock()
rewired = check_kept(held, output_block, clocks | protected)
copied = 0


# A net routed again only for a pin without an access point keeps its old
# wire where no new wire comes within KEEP_DISTANCE_UM of it on a layer.
# In a first build such a scan-enable net, routed again, coupled 0.06 fF
# onto a level-2 clock net and moved the worst setup path by 0.02 ps
# (runs/29-release-2-1-eco.rst).
def near_new_wires(net, new_nets, output_block):
    margin = int(KEEP_DISTANCE_UM * output_block.getDbUnitsPerMicron())
    old = [(layer, box) for layer, box in wires.wire_boxes(output_block.findNet(net).getWire())] \
        if output_block.findNet(net).getWire() is not None else []
    for other in new_nets:
        if other.getWire() is None:
            continue
        for layer, shape in wires.wire_boxes(other.getWire()):
            for old_layer, box in old:
                if layer == old_layer and shape[0] < box[2] + margin and box[0] - margin < shape[2] \
                        and shape[1] < box[3] + margin and box[1] - margin < shape[3]:
                    return True
    return False


restored = set()
for name in sorted(access_nets):
    others = [net for other, net in listed.items() if other not in access_nets]
    if near_new_wires(name, others, output_block):
        progress(f"{name} was routed again for a pin without an access point and keeps its new wire, which"
                 f" lies beside another new wire")
    else:
        restored.add(name)
        progress(f"{name} was routed again for a pin without an access point and keeps its old wire")
for net in rewired:
    wires.copy_wire(net, output_block.findNet(net.getName()))
    if wires.describe_net(net) != wires.describe_net(output_block.findNet(net.getName())):
        fail(f"the copy of {net.getName()} differs from its route")
for name, net in listed.items():
    if name in restored:
        continue
    target = output_block.findNet(name)
    if net.getWire() is None:
        if net.getITermCount() + net.getBTermCount() > 1:
            fail(f"the router left {name} without a wire")
        if target.getWire() is not None:
            odb.dbWire_destroy(target.getWire())
        continue
    wires.copy_wire(net, target)
    wires.copy_guides(net, target)
    copied += 1
    if wires.describe_net(net) != wires.describe_net(target):
        fail(f"the copy of {name} differs from its route")
progress(f"wires and guides of {copied} nets copied into a fresh read of {input_path}")

# List the routed nets for the run record
with open(os.path.join(reports, f"{stage}_routed.txt"), "w") as handle:
    handle.write(f"# Nets routed by {stage} (eco/stage_route.py): listed, held nets routed again (released),"
                 f" and unlisted nets that the router rewired\n")
    for name in sorted(listed):
        if name not in restored:
            handle.write(f"{'listed' if name in names else 'released'} {name}\n")
    for name in sorted(restored):
        handle.write(f"restored {name}\n")
    for name in sorted(net.getName() for net in rewired):
        handle.write(f"rewired {name}\n")

odb.write_db(output_db, output_path + ".tmp")
os.replace(output_path + ".tmp", output_path)
print(f"eco_route: {len(names)} listed nets, {len(listed) - len(names) - len(restored)} released nets and {len(rewired)} rewired"
      f" nets routed, {len(held) - len(rewired)} kept,"
      f" 0 violations; wrote {output_path}")

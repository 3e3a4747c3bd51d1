#!/usr/bin/env python3
"""Power and IR report page"""
import argparse
import collections
import csv
import hashlib
import json
import math
import os
import re
import sys
import textwrap
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True, help="project root")
parser.add_argument("--odb", required=True, help="final database")
parser.add_argument("--signoff", required=True, help="out folder of the full sign-off run")
parser.add_argument("--layout", required=True, help="folder of scripts/power_layout.tcl")
parser.add_argument("--compare", action="append", default=[], help="out folder of a power-only run")
parser.add_argument("--pdn", required=True, help="flow/pdn.tcl")
parser.add_argument("--page", required=True)
parser.add_argument("--images", required=True)
parser.add_argument("--label", default="", help="the build that the database comes from, for the page")
args = parser.parse_args()

RAILS = ("VDD", "VSS")
FOOTPRINT_HALF_UM = 10.0
HEADROOM = 1.25


def fail(message):
    print(f"power_report: FAIL {message}")
    sys.exit(1)


def say(message):
    print(f"power_report: {message}", flush=True)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as file:
        return file.read()


def match(pattern, text, where):
    found = re.search(pattern, text, flags=re.M)
    if not found:
        fail(f"no line matching '{pattern}' in {where}")
    return found


# Sign-off run and its database
signoff_name = os.path.basename(os.path.normpath(args.signoff))
report = json.loads(read(os.path.join(args.signoff, "report.json")))
say(f"sign-off run {signoff_name}, verdict {report['verdict']}")
sha = hashlib.sha256()
with open(args.odb, "rb") as file:
    for chunk in iter(lambda: file.read(1 << 24), b""):
        sha.update(chunk)
recorded = report["inputs"].get("build/backend/db/6_final.odb")
if recorded is None:
    fail(f"{signoff_name} records no build/backend/db/6_final.odb")
if recorded != sha.hexdigest():
    fail(f"{signoff_name} was made from another database than {args.odb}")
say(f"{args.odb} is the database of {signoff_name}")


def check(run_report, name, where):
    if name not in run_report["checks"]:
        fail(f"{where} has no {name} check")
    result = run_report["checks"][name]
    if result["status"] not in ("pass", "open", "fail") or not result.get("figures"):
        fail(f"{name} check of {where} did not run: {result['status']}")
    return result


def figures(result):
    return {name: entry["value"] for name, entry in result["figures"].items()}


def item(result, name, where):
    for entry in result["items"]:
        if entry["name"] == name:
            return entry
    fail(f"no item {name} in {where}")


def power_of(folder, name):
    run_report = json.loads(read(os.path.join(folder, "report.json")))
    if folder != args.signoff:
        export = read(os.path.join(folder, "layout", "export.tcl"))
        database = match(r'^set ::so::odb "(.*)"$', export, f"{name} export.tcl").group(1)
        if os.path.realpath(database) != os.path.realpath(args.odb):
            fail(f"{name} was made from {database}, not {args.odb}")
        if os.path.getmtime(os.path.join(folder, "report.json")) < os.path.getmtime(args.odb):
            fail(f"{name} is older than {args.odb}")
    result = check(run_report, "power", name)
    if result["status"] != "pass":
        fail(f"power check of {name} is {result['status']}")
    values = figures(result)
    annotated = item(result, "annotated", name)["text"]
    pins = int(match(r"of (\d+) pins", annotated, f"{name} annotated item").group(1))
    unannotated = read(os.path.join(folder, "power", "unannotated.txt")).split()
    values["pins"] = pins
    values["annotated_pct"] = 100.0 * (pins - len(unannotated)) / pins
    window = None
    for note in result["notes"]:
        found = re.search(r"counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
        if found:
            window = tuple(float(value) for value in found.groups())
    if window is None:
        fail(f"power check of {name} states no window")
    values["window"] = window
    command = read(os.path.join(folder, "activity", "run.log.cmd"))
    values["run_name"] = ",".join(re.findall(r"\+((?:test|seed)=\S+)", command))
    if not values["run_name"]:
        fail(f"no bench plusargs in the activity command of {name}")
    return values


# Workload activity
workload = power_of(args.signoff, signoff_name)
bench = figures(check(report, "bench", signoff_name))
window_start = bench.get("bench_window_start_ns")
window_end = bench.get("bench_window_end_ns")
if window_start is None or window_end is None:
    fail(f"{signoff_name} has no bench_window_start_ns or bench_window_end_ns figure")
if workload["window"][:2] != (window_start, window_end):
    fail(f"power of {signoff_name} counted {workload['window'][:2]}, not the bench window")
activity_log = read(os.path.join(args.signoff, "activity", "run.log"))
window_line = match(r"window of (\d+) cycles: (\d+) inbound flits, (\d+) outbound flits \((\d+) with three DRS\), "
                    r"(\d+) DRS, (\d+) NDR", activity_log, "the activity run log")
window_cycles, inbound, outbound, outbound_full, drs, ndr = (int(value) for value in window_line.groups())
if "BENCH PASS" not in activity_log:
    fail("the workload's activity run did not pass")
say(f"workload {workload['run_name']}, {window_start:g} to {window_end:g} ns, "
    f"{workload['annotated_pct']:.2f}% of {workload['pins']} pins annotated")

# Register file power of the specification
limits = tomllib.loads(read(os.path.join(args.root, "signoff", "sigatoka.limits.toml")))
macro_mw = limits["power"]["macro_mw"]
ir_limit_pct = limits["limits"]["ir_drop_pct"]
instances = []
with open(os.path.join(args.signoff, "power", "instances.tsv")) as file:
    rows = csv.reader(file, delimiter="\t")
    if next(rows) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("unexpected header in instances.tsv")
    for row in rows:
        if len(row) != 6:
            fail(f"unparsed instances.tsv line {row}")
        instances.append((row[0], row[1], float(row[5]) * 1e3))
cells = {name: (cell, mw) for name, cell, mw in instances}
macro_counts = collections.Counter(cell for _, cell, _ in instances if cell in macro_mw)
macro_spec = sum(macro_mw[cell] * count for cell, count in macro_counts.items())

# Power by unit, from the instance names
GROUPS = [
    (r"^(FILLER|TAP|PHY)_", None),
    (r"^(core_clock|clkbuf_|clkload)", "clock tree buffers"),
    (r"^(input|output)\d", "port buffers"),
    (r"^(place|hold|wire|load_slew|rebuffer|clone|split)\d", "timing repair buffers"),
    (r"^scan_", "scan buffers and gates"),
    (r"^_\d+_$", "synthesis cells without a unit name"),
]
units = collections.defaultdict(lambda: [0, 0.0, 0.0])
for name, cell, mw in instances:
    if name.startswith("u_") and "." in name:
        group = name.split(".")[0]
    else:
        group = next((label for pattern, label in GROUPS if re.match(pattern, name)), "other")
        if group is None:
            continue
    units[group][0] += 1
    units[group][1] += mw + macro_mw.get(cell, 0.0)
    units[group][2] += macro_mw.get(cell, 0.0)
for group in [group for group, (_, power, _) in units.items() if power < 0.01 and group != "other"]:
    count, power, _ = units.pop(group)
    units["other"][0] += count
    units["other"][1] += power
cell_sum = sum(mw for _, _, mw in instances) + macro_spec
if abs(cell_sum - workload["power_mw"]) > 0.005 * workload["power_mw"]:
    fail(f"instances.tsv and the register files give {cell_sum:.2f} mW, the power check {workload['power_mw']:.2f}")

# Other traffic, read the same way
compared = []
for folder in args.compare:
    values = power_of(folder, os.path.basename(os.path.normpath(folder)))
    values["name"] = os.path.basename(os.path.normpath(folder))
    compared.append(values)
    say(f"{values['name']}: {values['run_name']} {values['window'][0]:g} to {values['window'][1]:g} ns, "
        f"{values['power_mw']:.2f} mW")
if not compared:
    fail("no other run to compare the workload with")
highest = max(compared, key=lambda values: values["power_mw"])
peak = highest["power_mw"] <= workload["power_mw"]

# Bump sites of the database
bumps = []
for line in read(os.path.join(args.layout, "bumps.txt")).splitlines()[1:]:
    fields = line.split()
    if len(fields) != 5:
        fail(f"unparsed bumps.txt line '{line}'")
    bumps.append({"name": fields[0], "net": fields[1], "x": float(fields[2]), "y": float(fields[3]), "sources": []})
die = None
dbu = None
macros = []
for line in read(os.path.join(args.layout, "macros.txt")).splitlines():
    fields = line.split()
    if fields[0] == "odb" and len(fields) == 2:
        if os.path.realpath(fields[1]) != os.path.realpath(args.odb):
            fail(f"the layout summary is of {fields[1]}, not {args.odb}")
    elif fields[0] == "dbu" and len(fields) == 2:
        dbu = int(fields[1])
    elif fields[0] == "die" and len(fields) == 5:
        die = [float(value) for value in fields[1:]]
    elif fields[0] == "macro" and len(fields) == 7:
        macros.append((fields[1].replace("\\", ""), fields[2], *[float(value) for value in fields[3:]]))
    else:
        fail(f"unparsed macros.txt line '{line}'")
if die is None or dbu is None:
    fail("macros.txt gives no die or no database units")


def read_segments(path):
    segments = []
    with open(path) as file:
        rows = csv.reader(file)
        next(rows)
        for row in rows:
            if len(row) != 7:
                fail(f"unparsed line {row} in {path}")
            segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                             float(row[6])))
    return segments


# Static drop, worst instances and bump currents of each rail
rails = {}
for net in RAILS:
    where = os.path.join(args.signoff, "ir")
    log = read(os.path.join(where, f"{net}.log"))
    if "SCRIPT FINISHED" not in log:
        fail(f"IR analysis of {net} in {signoff_name} did not finish")
    total_w = float(match(r"^Total power\s*:\s*(\S+) W", log, f"{net}.log").group(1))
    # The ground rail's log gives 0 V as its supply
    if net == "VDD":
        supply = float(match(r"^Supply voltage\s*:\s*(\S+) V", log, f"{net}.log").group(1))
    worst = float(match(r"^Worstcase IR drop\s*:\s*(\S+) V", log, f"{net}.log").group(1))
    average = float(match(r"^Average IR drop\s*:\s*(\S+) V", log, f"{net}.log").group(1))
    if abs(total_w * 1e3 - workload["power_mw"]) > 0.01 * workload["power_mw"]:
        fail(f"IR analysis of {net} took {total_w * 1e3:.2f} mW, not the workload's {workload['power_mw']:.2f}")

    # Drop at every cell terminal
    points = []
    worst_cells = {}
    with open(os.path.join(where, f"{net}.voltage.csv")) as file:
        rows = csv.reader(file)
        if next(rows) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unexpected header in {net}.voltage.csv")
        for row in rows:
            if len(row) != 6:
                fail(f"unparsed line {row} in {net}.voltage.csv")
            voltage = float(row[5])
            drop = supply - voltage if net == "VDD" else voltage
            x, y = float(row[3]), float(row[4])
            points.append((x, y, drop))
            name = row[0].replace("\\", "")
            if name in cells and cells[name][1] > 0 and drop > worst_cells.get(name, (-1,))[0]:
                worst_cells[name] = (drop, x, y)
    if not points:
        fail(f"{net}.voltage.csv is empty")

    # The log rounds to three digits, so the worst drop is taken from the terminals
    terminal_worst = max(drop for _, _, drop in points)
    if abs(terminal_worst - worst) > 0.005 * worst:
        fail(f"{net}.voltage.csv gives {terminal_worst * 1e3:.2f} mV, the log {worst * 1e3:.2f} mV")
    worst = terminal_worst

    # Feed points of the run, each inside a bump footprint of its net
    script = read(os.path.join(where, f"{net}.tcl"))
    sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                         match(r"^set ::so::sources (.*)$", script, f"{net}.tcl").group(1))
    if not sources:
        fail(f"no feed points in {net}.tcl")
    for layer, *box in sources:
        x0, y0, x1, y1 = (float(value) / dbu for value in box)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        site = [bump for bump in bumps if bump["net"] == net and abs(bump["x"] - x) <= FOOTPRINT_HALF_UM
                and abs(bump["y"] - y) <= FOOTPRINT_HALF_UM]
        if len(site) != 1:
            fail(f"feed point ({x:.3f}, {y:.3f}) of {net} lies in {len(site)} bump footprints of its net")
        site[0]["sources"].append((layer, x, y))

    # Current of a bump: what leaves its footprint on the feed layer
    segments = read_segments(os.path.join(where, f"{net}.current.csv"))
    rail_ma = 0.0
    for bump in bumps:
        if bump["net"] != net:
            continue
        if not bump["sources"]:
            fail(f"bump {bump['name']} feeds no point of the {signoff_name} IR analysis")
        layer = bump["sources"][0][0]
        x0, x1 = bump["x"] - FOOTPRINT_HALF_UM, bump["x"] + FOOTPRINT_HALF_UM
        y0, y1 = bump["y"] - FOOTPRINT_HALF_UM, bump["y"] + FOOTPRINT_HALF_UM
        amps = 0.0
        for layer_a, xa, ya, layer_b, xb, yb, current in segments:
            inside_a = layer_a == layer and x0 <= xa <= x1 and y0 <= ya <= y1
            inside_b = layer_b == layer and x0 <= xb <= x1 and y0 <= yb <= y1
            if inside_a != inside_b:
                amps += current
        bump["ma"] = amps * 1e3
        rail_ma += bump["ma"]
    expected_ma = workload["power_mw"] / supply
    if abs(rail_ma - expected_ma) > 0.01 * expected_ma:
        fail(f"bumps of {net} carry {rail_ma:.2f} mA, the rail draws {expected_ma:.2f} mA")
    top = sorted(worst_cells.items(), key=lambda entry: -entry[1][0])[:8]
    rails[net] = {"supply": supply, "worst": worst, "average": average, "points": points, "top": top,
                  "rail_ma": rail_ma, "expected_ma": expected_ma}
    say(f"{net}: worst {worst * 1e3:.2f} mV ({100 * worst / supply:.3f}%), bumps carry {rail_ma:.2f} mA "
        f"of {expected_ma:.2f}")
limit_mv = ir_limit_pct / 100 * supply * 1e3
headroom_pct = ir_limit_pct * HEADROOM
ir_figure = figures(check(report, "ir", signoff_name))["ir_drop_pct"]
if abs(max(100 * rail["worst"] / supply for rail in rails.values()) - ir_figure) > 0.01:
    fail(f"the drop of the voltage files differs from the ir_drop_pct figure of {signoff_name}, {ir_figure:.3f}%")


# Drop maps
def drop_map(net, path):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("DROP")
    bands = ["#30123b", "#4145ab", "#4675ed", "#39a2fc", "#1bcfd4", "#24eca6", "#61fc6c", "#a4fc3b",
             "#d1e834", "#f3c63a", "#fe9b2d", "#f36315", "#d93806", "#b11901", "#7a0402"]
    step = limit_mv / len(bands)
    maps_bands.append(len(bands))
    bins = {}
    for x, y, drop in rails[net]["points"]:
        key = (int(x), int(y))
        bins[key] = max(bins.get(key, 0.0), drop * 1e3)
    layers = [layout.layer(band + 1, 0) for band in range(len(bands) + 1)]
    for (x, y), drop in bins.items():
        band = min(int(drop / step), len(bands))
        top.shapes(layers[band]).insert(db.DBox(x, y, x + 1, y + 1))
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.DBox(*die))
    for *_, x0, y0, x1, y1 in macros:
        top.shapes(outline).insert(db.DBox(x0, y0, x1, y1))
    sites = layout.layer(101, 0)
    for bump in bumps:
        box = db.DBox(bump["x"] - FOOTPRINT_HALF_UM, bump["y"] - FOOTPRINT_HALF_UM,
                      bump["x"] + FOOTPRINT_HALF_UM, bump["y"] + FOOTPRINT_HALF_UM)
        top.shapes(sites if bump["net"] == net else outline).insert(box)
        top.shapes(sites).insert(db.DText(bump["name"], bump["x"] - 3, bump["y"] - 2))

    # Draw the scale east of the die, one box a band
    scale = layout.layer(102, 0)
    for band in range(len(bands) + 1):
        y = die[1] + 6 + band * 11
        top.shapes(layers[band]).insert(db.DBox(die[2] + 6, y, die[2] + 14, y + 10))
        label = f"{band * step:.1f}" if band < len(bands) else f">{limit_mv:.1f} mV"
        top.shapes(scale).insert(db.DText(label, die[2] + 16, y + 3))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("default-text-size", "4")
    view.set_config("text-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, band in enumerate(bands + ["#ff00ff"]):
        properties = lay.LayerProperties()
        properties.source = f"{index + 1}/0"
        properties.fill_color = int(band[1:], 16)
        properties.frame_color = int(band[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for source, color, width in (("100/0", 0x000000, 1), ("101/0", 0xffffff, 2), ("102/0", 0x000000, 1)):
        properties = lay.LayerProperties()
        properties.source = source
        properties.frame_color = color
        properties.fill_color = color
        properties.dither_pattern = 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 50, die[3] + 2))
    view.save_image(path, 360, 380)
    return step


os.makedirs(args.images, exist_ok=True)
maps = {}
maps_bands = []
for net in RAILS:
    path = os.path.join(args.images, f"ir_{net.lower()}.png")
    step = drop_map(net, path)
    maps[net] = os.path.relpath(path, os.path.dirname(args.page))
    say(f"wrote {path}")

# Grid of the flow script
pdn = read(args.pdn)
variables = {}
for name, value in re.findall(r"^set (\w+) ([\d.]+)$", pdn, flags=re.M):
    variables[name] = float(value)
for name, expression in re.findall(r"^set (\w+) \[expr \{ (.+) \}\]$", pdn, flags=re.M):
    text = re.sub(r"\$(\w+)", lambda found: repr(variables.get(found.group(1))), expression)
    if re.fullmatch(r"[\d.\s/*+()-]+", text):
        variables[name] = eval(text)

def value(word):
    if word.startswith("$"):
        return variables.get(word[1:])
    return float(word)


stripes = []
connects = []
for line in pdn.splitlines():
    words = line.split()
    if not words or words[0] not in ("add_pdn_stripe", "add_pdn_connect"):
        continue
    options = {}
    index = 1
    while index < len(words):
        if words[index] in ("-followpins",):
            options["followpins"] = True
            index += 1
        elif words[index].startswith("-") and index + 1 < len(words):
            if words[index + 1].startswith("{"):
                end = next(position for position in range(index + 1, len(words)) if words[position].endswith("}"))
                options[words[index][1:]] = " ".join(words[index + 1:end + 1]).strip("{}")
                index = end + 1
            else:
                options[words[index][1:]] = words[index + 1]
                index += 2
        else:
            fail(f"unparsed {args.pdn} line '{line}'")
    if words[0] == "add_pdn_stripe":
        try:
            stripes.append({"grid": options["grid"], "layer": options["layer"], "width": value(options["width"]),
                            "pitch": value(options["pitch"]),
                            "spacing": value(options["spacing"]) if "spacing" in options else None,
                            "followpins": options.get("followpins", False)})
        except (KeyError, ValueError, TypeError):
            fail(f"unparsed {args.pdn} line '{line}'")
        if stripes[-1]["width"] is None or stripes[-1]["pitch"] is None:
            fail(f"unresolved variable in {args.pdn} line '{line}'")
    else:
        if "layers" not in options:
            fail(f"unparsed {args.pdn} line '{line}'")
        connects.append((options["grid"], options["layers"].replace(" ", " to "), options.get("cut_pitch")))
if not stripes or not connects:
    fail(f"no straps or connections in {args.pdn}")

# Grid as built
built = collections.defaultdict(dict)
vias = collections.defaultdict(dict)
for line in read(os.path.join(args.layout, "grid.txt")).splitlines():
    fields = line.split()
    if fields[0] == "strap" and len(fields) == 6:
        built[fields[2]][fields[1]] = ([int(width) for width in fields[4].split(",")],
                                       [int(centre) for centre in fields[5].split(",")])
    elif fields[0] == "via" and len(fields) == 4:
        vias[fields[1]][fields[2]] = int(fields[3])
    else:
        fail(f"unparsed grid.txt line '{line}'")
for stripe in stripes:
    layer = stripe["layer"]
    for net in RAILS:
        if layer not in built or net not in built[layer]:
            fail(f"the database has no {net} strap on {layer}")
        widths, centres = built[layer][net]
        if round(stripe["width"] * dbu) not in widths:
            fail(f"{net} straps on {layer} are {widths} nm wide, {args.pdn} asks for {stripe['width']} um")
    widths, centres = built[layer]["VDD"]
    stripe["count"] = len(centres)

# Sizing of the top straps by the floorplan's rule
# The floorplan sized the grid for 1.25 times run 16's 62.4 mW against 3%
sizing_mw = 78.0
sizing_budget_mv = 0.03 * 1e3 * supply / 2
bumps_per_rail = {net: sum(1 for bump in bumps if bump["net"] == net) for net in RAILS}
top_stripe = next(stripe for stripe in stripes if stripe["layer"] == "M9")
spacings = [math.hypot(a["x"] - b["x"], a["y"] - b["y"]) for a in bumps for b in bumps
            if a is not b and a["net"] == b["net"]]
if not spacings:
    fail("a rail has one bump only, so the feed cell of a bump is undefined")
feed_radius = min(spacings) / 2
ohms = match(r"^set ::so::ohms \[list (.*)\]$", read(os.path.join(args.signoff, "ir", "VDD.tcl")), "VDD.tcl").group(1)
sheet = {layer: float(value) for layer, value in re.findall(r'"(\w+)" "([\d.]+)"', ohms)}
if "M9" not in sheet:
    fail("no M9 resistance in the IR analysis of " + signoff_name)
cover_built = top_stripe["width"] / top_stripe["pitch"]
sizing = []
for label, power_mw, budget_mv in (
        ("floorplan sizing, 3%", sizing_mw, sizing_budget_mv),
        (f"workload ({signoff_name})", workload["power_mw"], limit_mv / 2)):
    bump_ma = power_mw / supply / bumps_per_rail["VDD"]
    largest = 2 * math.pi * budget_mv / (bump_ma * math.log(feed_radius / FOOTPRINT_HALF_UM))
    sizing.append((label, power_mw, bump_ma, budget_mv, largest, sheet["M9"] / largest))

# Page
def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def mw(number):
    return f"{number:.2f}"


def pct(drop, scale=1.0):
    return f"{100 * drop * scale / supply:.2f}%"


names = [run["name"] for run in compared]
def shown(path):
    inside = os.path.relpath(path, args.root)
    return path if inside.startswith("..") else inside


odb_name = shown(args.odb)
page = []
page.append(f""".. This page is generated by ``make power-report`` (scripts/power.mk and
   scripts/power_report.py). Edit those and run the target again, not this file.

Sigatoka-MUX power and IR drop
==============================

Sigatoka-MUX draws its peak power while it accepts three-line RwD flits back
to back on the link and returns DRS at full rate. This page gives that power,
where it goes, and the static IR drop that it causes on the grid as built. It
is generated by ``make power-report`` from the final database and the
sign-off run ``{signoff_name}`` (verdict {report['verdict']}), which was made from
that database{f" ({args.label})" if args.label else ""}. Every figure names the run
that it comes from.

Workload
--------

The power comes from the bench run ``{workload['run_name']}`` on the final netlist,
which the ``[power]`` table of the sign-off configuration names
(``signoff/sigatoka.toml`` and its includes), over the
window that the run prints as the figures ``bench_window_start_ns`` and
``bench_window_end_ns``. In that window the link carries three-line RwD
flits back to back, spread over all four LDs, while a backlog of reads held
at the controller returns DRS outbound at full rate. The data is random and
has no zero byte and no byte that is a sign extension of its neighbour, so
none of it is the kind of value that switches fewer bits ("Value Compression
for Efficient Computation", section 2). Peak power is not reduced for such
data (same paper, section 4.3), so this run sets the power for the IR check.

""")
page.append(table(f"Activity of the workload ({signoff_name})", ["Item", "Value"], [
    ["bench run", f"``{workload['run_name']}``, on the final netlist"],
    ["window", f"{window_start:g} to {window_end:g} ns of {workload['window'][2]:g} ns "
               f"(``bench_window_start_ns``, ``bench_window_end_ns``)"],
    ["traffic in the window", f"{window_cycles} cycles, {inbound} inbound flits, {outbound} outbound flits "
                              f"({outbound_full} with three DRS), {drs} DRS, {ndr} NDR"],
    ["pins annotated from the run", f"{workload['annotated_pct']:.2f}% of {workload['pins']} (95% required)"],
    ["energy in the window", f"{workload['workload_energy_nj']:.1f} nJ over {workload['workload_ns']:g} ns"],
]))
page.append(f"""
The activity carries no glitches, because the run has no cell delays. Each
register file is given the specification's figure of {macro_mw['fakeregfile_128x64']:.1f} mW (128x64) or
{macro_mw['fakeregfile_64x64']:.1f} mW (64x64) at full rate, since the macros carry no power data.

Power by group
--------------

""")
other_macro = workload["macro_power_mw"] - macro_spec
page.append(table(f"Power of the workload by group ({signoff_name})", ["Group", "Power (mW)", "Share"], [
    ["clock tree (buffers, clock gates and clock nets)", mw(workload["clock_power_mw"]),
     f"{100 * workload['clock_power_mw'] / workload['power_mw']:.1f}%"],
    ["registers", mw(workload["sequential_power_mw"]),
     f"{100 * workload['sequential_power_mw'] / workload['power_mw']:.1f}%"],
    ["combinational cells", mw(workload["combinational_power_mw"]),
     f"{100 * workload['combinational_power_mw'] / workload['power_mw']:.1f}%"],
    [f"register files ({' and '.join(f'{count} x {cell}' for cell, count in sorted(macro_counts.items()))})",
     mw(workload["macro_power_mw"]), f"{100 * workload['macro_power_mw'] / workload['power_mw']:.1f}%"],
    ["total", mw(workload["power_mw"]), "100%"],
    ["of which leakage", mw(workload["leakage_power_mw"]),
     f"{100 * workload['leakage_power_mw'] / workload['power_mw']:.2f}%"],
    ["of which internal", mw(workload["internal_power_mw"]), ""],
    ["of which switching", mw(workload["switching_power_mw"]), ""],
]))
page.append(f"""
Of the register files' {mw(workload['macro_power_mw'])} mW, {mw(macro_spec)} mW is the specification's figure and
{mw(other_macro)} mW is the switching of the nets that their outputs drive. Note that the
register files draw the same power in every run, whatever their activity.

Power by unit
-------------

The tool gives the power of each instance (``power/instances.tsv``). A
cell keeps the name of its unit where synthesis kept it (registers, clock
gates and most named logic), and each register file adds its
specification figure to its unit. The other cells are grouped by the stage
that added them.

""")
unit_rows = sorted(units.items(), key=lambda entry: (entry[0] == "other", -entry[1][1]))
page.append(table(f"Power of the workload by unit ({signoff_name})",
                  ["Unit or cells", "Instances", "Power (mW)", "Of which register files (mW)"],
                  [[f"``{name}``" if name.startswith("u_") else name, str(count), mw(power), mw(files) if files else ""]
                   for name, (count, power, files) in unit_rows]))
page.append(f"""
Other traffic
-------------

Each other run is read the same way, by ``signoff run --only power`` on a
copy of the sign-off configuration that differs only in the bench run and
window of its ``[power]`` table, on the same database. Its activity comes
from a simulation of the final netlist, as the workload's does. The windows leave out the
start and the drain of each run. The idle window is in the link run, where
the core comes out of reset without a ``link_up`` cycle and so grants no
credit, with every clock running.

""")
rows = [[f"``{workload['run_name']}`` ({signoff_name})", f"{window_start:g} to {window_end:g}",
         mw(workload["power_mw"]), mw(workload["power_mw"] - workload["macro_power_mw"]),
         mw(workload["clock_power_mw"]), f"{workload['annotated_pct']:.1f}%"]]
for run in compared:
    rows.append([f"``{run['run_name']}`` ({run['name']})", f"{run['window'][0]:g} to {run['window'][1]:g}",
                 mw(run["power_mw"]), mw(run["power_mw"] - run["macro_power_mw"]), mw(run["clock_power_mw"]),
                 f"{run['annotated_pct']:.1f}%"])
page.append(table("Power of the bench runs", ["Run (folder)", "Window (ns)", "Power (mW)", "Without register files (mW)",
                                              "Clock tree (mW)", "Pins annotated"], rows))
if peak:
    second = highest
    second_cells = second["power_mw"] - second["macro_power_mw"]
    workload_cells = workload["power_mw"] - workload["macro_power_mw"]
    page.append(f"""
No other run draws more than the workload. The highest of them,
``{second['run_name']}`` ({second['name']}), draws {mw(second['power_mw'])} mW, which is
{mw(workload['power_mw'] - second['power_mw'])} mW or {100 * (1 - second['power_mw'] / workload['power_mw']):.1f}% below the workload. Without the register files, whose
figure is the same in every run, it draws {100 * second_cells / workload_cells:.0f}% of the workload's standard-cell power.
A run's figure is its mean over its window, so a burst within a long window
can draw more than the mean. To reach the workload, the standard-cell power
of ``{second['run_name']}`` would have to rise by {100 * (workload_cells / second_cells - 1):.0f}%.
""")
else:
    page.append(f"""
The workload is not the peak: ``{highest['run_name']}`` ({highest['name']}) draws
{mw(highest['power_mw'])} mW against the workload's {mw(workload['power_mw'])} mW. The IR figures
below are then too low, and the ``[power]`` run of the sign-off must change.
""")

page.append(f"""
Static IR drop
--------------

The ``ir`` check of ``{signoff_name}`` solves the grid of each rail with the
workload's instance power and the bump feed points as ideal sources
(``power.sources`` from ``signoff/bumps.toml``). The rail must stay within
{headroom_pct:g}% of the {supply:.2f} V supply at {HEADROOM:g} times the workload's power, which is
{ir_limit_pct:g}% ({limit_mv:.1f} mV) at the workload's own power. The solve is linear in the
cell currents, so the drop at {HEADROOM:g} times the power is exactly {HEADROOM:g} times the drop
below.

""")
rows = []
verdicts = {}
for net in RAILS:
    rail = rails[net]
    over = 100 * rail["worst"] * HEADROOM / supply > headroom_pct + 1e-9
    verdicts[net] = over
    rows.append([net, f"{rail['worst'] * 1e3:.2f} mV ({pct(rail['worst'])})", f"{rail['average'] * 1e3:.2f} mV",
                 f"{rail['worst'] * HEADROOM * 1e3:.2f} mV ({pct(rail['worst'], HEADROOM)})",
                 "exceeded" if over else "met"])
page.append(table(f"Static drop ({signoff_name}, workload {mw(workload['power_mw'])} mW)",
                  ["Rail", "Worst drop", "Average drop", f"Worst at {HEADROOM:g} x power",
                   f"{headroom_pct:g}% at {HEADROOM:g} x ({limit_mv * HEADROOM:.1f} mV)"], rows))
failing = [net for net in RAILS if verdicts[net]]
if failing:
    ir_status = report["checks"]["ir"]["status"]
    standing = {"open": "an open item of the sign-off (``signoff/pending``)",
                "fail": "a failure of the sign-off"}.get(ir_status, f"an {ir_status} item of the sign-off")
    page.append(f"""
The limit is exceeded on {' and '.join(failing)}, which is {standing}. The grid
needs more feed or metal where the maps below show the deepest drop.
""")
else:
    page.append("\nBoth rails meet the limit.\n")

page.append("""
Worst instances
~~~~~~~~~~~~~~~

These are the cells that draw current with the deepest drop at a supply
terminal, at the workload's power.

""")
for net in RAILS:
    rows = [[f"``{name}``", cells[name][0], f"{x:.2f}, {y:.2f}", f"{drop * 1e3:.2f}",
             f"{cells[name][1] * 1e3:.1f}"] for name, (drop, x, y) in rails[net]["top"]]
    page.append(table(f"Worst {net} drop by instance ({signoff_name})",
                      ["Instance", "Cell", "x, y (um)", "Drop (mV)", "Power (uW)"], rows) + "\n")

page.append(f"""Bump currents
~~~~~~~~~~~~~

A bump's current is what leaves its 20 um footprint on the feed layer, read
from the segment currents of the solve (``ir/NET.current.csv``). The bumps
of a rail add up to the rail's current, power over supply, within 1%, and
the target checks that they do.

""")
rows = []
for bump in sorted(bumps, key=lambda bump: (bump["net"], bump["name"])):
    rows.append([bump["name"], bump["net"], f"{bump['x']:.3f}, {bump['y']:.3f}", str(len(bump["sources"])),
                 f"{bump['ma']:.2f}", f"{bump['ma'] * HEADROOM:.2f}"])
for net in RAILS:
    rows.append([f"all {net}", net, "", str(sum(len(bump["sources"]) for bump in bumps if bump["net"] == net)),
                 f"{rails[net]['rail_ma']:.2f}", f"{rails[net]['rail_ma'] * HEADROOM:.2f}"])
page.append(table(f"Current of each bump ({signoff_name})",
                  ["Bump", "Net", "Site x, y (um)", "Feed points", "Current (mA)", f"At {HEADROOM:g} x (mA)"], rows))

page.append(f"""
Drop maps
~~~~~~~~~

Each map gives the worst drop in every 1 um square of the core at the
workload's power, in {maps_bands[0]} bands of {step:.2f} mV up to {limit_mv:.1f} mV, the drop that reaches
the {headroom_pct:g}% limit at {HEADROOM:g} times the power. Magenta is above it. White frames are the footprints
of the rail's own bumps, with their names, and black frames are the
register files and the other rail's bumps.

""")
for net in RAILS:
    page.append(f""".. figure:: {maps[net]}
   :alt: {net} drop map

   Static {net} drop at {mw(workload['power_mw'])} mW ({signoff_name})

""")

page.append(f"""Power grid
----------

``flow/pdn.tcl`` builds the grid below, and the target reads the same
straps back from the database (``{odb_name}``). A strap width that the
database does not hold stops the target.

""")
rows = []
counted = set()
for stripe in stripes:
    rows.append([stripe["layer"], "macro grid" if stripe["grid"] == "macros" else "core",
                 f"{stripe['width']:g}", f"{stripe['pitch']:g}",
                 f"{stripe['spacing']:g}" if stripe["spacing"] is not None else "rails" if stripe["followpins"] else "",
                 "counted above" if stripe["layer"] in counted else str(stripe["count"])])
    counted.add(stripe["layer"])
page.append(table(f"Supply straps (flow/pdn.tcl, as built in {os.path.basename(args.odb)})",
                  ["Layer", "Grid", "Width (um)", "Pitch per net (um)", "VSS from VDD (um)",
                   "VDD straps in the database"], rows))
page.append("\n")
page.append(table("Via rules (flow/pdn.tcl)", ["Layers", "Grid", "Cut pitch (um)"],
                  [[layers, "macro grid" if grid == "macros" else "core",
                    cut_pitch.replace(" ", " x ") if cut_pitch else "pdngen default"]
                   for grid, layers, cut_pitch in connects]))
page.append("\n")
pairs = sorted({pair for net in RAILS for pair in vias.get(net, {})}, key=lambda pair: int(pair.split("-")[0][1:]))
page.append(table(f"Supply vias by layer pair ({os.path.basename(args.odb)})", ["Layers", "VDD", "VSS"],
                  [[pair.replace("-", " to "), str(vias["VDD"].get(pair, 0)), str(vias["VSS"].get(pair, 0))]
                   for pair in pairs]))
page.append(f"""
The M8 and M9 straps were sized at the floorplan (:doc:`floorplan`) for a
block of {sizing_mw:.0f} mW against 3%. Half of the drop limit is given to the M8 and M9 mesh,
whose spreading drop around a bump is about I R ln(r / {FOOTPRINT_HALF_UM:g} um) / 2 pi for a bump
current I, a mesh of sheet resistance R, and a feed cell of radius r, half the
distance between bumps of one rail ({feed_radius:.1f} um here). A net's straps must
then cover R(M9) / R of the layer. The floorplan took M9 as 0.36 ohm a square
from the extraction rules, which asked for 13%. The IR check gives M9
{sheet['M9']:g} ohm a square, and {top_stripe['width']:g} um straps at {top_stripe['pitch']:g} um per net cover {100 * cover_built:.0f}% of M8 and
of M9. The case at {HEADROOM:g} times the workload needs the same cover as the
workload, since both the current and the budget scale by {HEADROOM:g}.

""")
page.append(table(f"Top strap sizing ({signoff_name}, {bumps_per_rail['VDD']} bumps a rail)",
                  ["Case", "Power (mW)", "Current a bump (mA)", "Mesh budget (mV)", "Largest R (ohm a square)",
                   "Cover needed"],
                  [[label, mw(power_mw), f"{bump_ma:.1f}", f"{budget_mv:.1f}", f"{largest:.2f}", f"{100 * cover:.1f}%"]
                   for label, power_mw, bump_ma, budget_mv, largest, cover in sizing]))
short = [f"the {100 * cover:.1f}% that the {label} needs" for label, *_, cover in sizing if cover > cover_built]
if short:
    page.append(f"""
By this rule, with the resistance of the IR check, a cover of {100 * cover_built:.0f}% falls short
of {' and of '.join(short)}. The rule is an estimate for the top straps
alone, and the IR check above remains the judgement.
""")
page.append("\n")
rows = []
for net in RAILS:
    count = bumps_per_rail[net]
    heaviest = max((bump for bump in bumps if bump["net"] == net), key=lambda bump: bump["ma"])
    rows.append([net, str(count), f"{sizing_mw / supply / count:.1f}", f"{rails[net]['rail_ma'] / count:.1f}",
                 f"{heaviest['ma']:.1f} ({heaviest['name']})"])
page.append(table(f"Bump current against the sizing ({signoff_name})",
                  ["Rail", "Bumps", f"Mean at {sizing_mw:.0f} mW (mA)", "Mean at the workload (mA)",
                   "Heaviest at the workload (mA)"], rows))

page.append(f"""
Running the report
------------------

Run ``make power-report`` from the project root. It takes the final
database and the out folder of the full sign-off run made from it, and
stops with ``FAIL`` if either is missing, if the run was made from another
database, or if a report line cannot be read:

.. code-block:: sh

   make -j3 power-report POWER_ODB=build/backend/db/6_final.odb POWER_SIGNOFF=build/signoff/sigatoka

``-j3`` runs the power checks of the other runs side by side on CPUs 12 to
14, one thread each. Their folders are ``build/signoff/power-NAME``, and a run is
repeated only when the database, the sign-off configuration or the bench
changes. You can change the runs and their windows with ``POWER_COMPARE``
in ``scripts/power.mk``.

The sign-off run ``{signoff_name}`` is ``{shown(args.signoff)}``, and the other runs are
in ``{shown(os.path.dirname(os.path.normpath(args.compare[0])))}``.

.. list-table:: Sources of this page
   :header-rows: 1

   * - Figures
     - File
   * - workload power, groups, pins annotated
     - ``{signoff_name}/report.json``, ``{signoff_name}/power/unannotated.txt``
   * - window and traffic
     - ``{signoff_name}/report.json`` (bench figures), ``{signoff_name}/activity/run.log``
   * - power by unit
     - ``{signoff_name}/power/instances.tsv``
   * - other runs
     - {', '.join(f'``{name}/report.json``' for name in names) or 'none'}
   * - drop, worst instances
     - ``{signoff_name}/ir/VDD.log``, ``VSS.log``, ``VDD.voltage.csv``, ``VSS.voltage.csv``
   * - bump currents
     - ``{signoff_name}/ir/VDD.tcl``, ``VSS.tcl`` (feed points), ``VDD.current.csv``, ``VSS.current.csv``
   * - bump sites, macros, straps
     - ``scripts/bumps.tcl`` and ``scripts/power_layout.tcl`` on ``{odb_name}``
   * - grid rules
     - ``flow/pdn.tcl``
""")

# Refill the plain paragraphs, leaving headings, tables and directives as they are
blocks = []
for block in "".join(page).split("\n\n"):
    lines = block.strip("\n").splitlines()
    plain = lines and not any(line.startswith((" ", "..")) or re.fullmatch(r"[=~-]+", line) for line in lines)
    blocks.append(textwrap.fill(" ".join(lines), width=78, break_on_hyphens=False) if plain else block.strip("\n"))
with open(args.page, "w") as file:
    file.write("\n\n".join(block for block in blocks if block) + "\n")
say(f"wrote {args.page}")

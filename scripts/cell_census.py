#!/usr/bin/env python3
"""Cell and power census of a final database"""
import argparse
import collections
import csv
import json
import os
import re
import statistics
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_STAGES = ["2_floorplan", "2_pins", "2_macros", "2_taps", "2_pdn", "2_scan", "3_place"]
BACKEND_STAGES = ["3_chains", "4_cts_tree", "4_cts", "4_cts_shift", "5_grt", "5_route", "5_eco", "5_eco_hold",
                  "5_eco_shift", "5_eco2", "5_eco2_route", "5_eco3", "5_eco3_route", "5_eco_vt", "6_final"]
ECO_STAGES = ["7_cones", "7_buffer", "7_route", "7_setup", "7_hold", "7_hold_shift", "7_reroute"]
SESSIONS = [("func", "fast"), ("shift", "fast"), ("func", "slow")]
HOLD_PATTERN = r"^(hold[0-9]+|.*hold_delay_[0-9]+)$"
UNCERTAINTY_PS = 10.0
SLACK_LIMIT_PS = 150

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True, help="release build folder (flow/, backend/, eco/, signoff/)")
parser.add_argument("--signoff", required=True, help="sign-off out folder of the final database")
parser.add_argument("--out", required=True)
parser.add_argument("--cpus", default="12,13")
parser.add_argument("--reuse", nargs="*", default=[], choices=["stages", "timing"],
                    help="keep the openroad tables already written")
args = parser.parse_args()


def say(text):
    print(f"cell_census: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


build = os.path.abspath(args.build)
out = os.path.abspath(args.out)
stage_dir = os.path.join(out, "stages")
timing_dir = os.path.join(out, "timing")
os.makedirs(out, exist_ok=True)
final_odb = need(os.path.join(build, "eco/backend/db/6_final.odb"))
results = os.path.join(build, "eco/backend/results/asap7/sigatoka/base")
final_spef = need(os.path.join(results, "6_final.spef"))
final_netlist = need(os.path.join(results, "6_final.v"))
stage_paths = [(name, os.path.join(build, "flow/db", name + ".odb")) for name in FLOW_STAGES]
stage_paths += [(name, os.path.join(build, "backend/db", name + ".odb")) for name in BACKEND_STAGES]
stage_paths += [(name, os.path.join(build, "eco/backend/db", name + ".odb")) for name in ECO_STAGES]
stage_paths += [("final", final_odb)]
for _, path in stage_paths:
    need(path)
order = [name for name, _ in stage_paths]


def run(command, environment, log_path):
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith(("census", "census_stages")):
            say(line)
    if result.returncode != 0 or "Error" in text:
        fail(f"{' '.join(command[:3])} failed (exit {result.returncode}), see {log_path}")
    say(f"{os.path.basename(log_path)} took {time.time() - start:.0f} s")


# List the instances of every stage
if "stages" not in args.reuse:
    environment = dict(os.environ, CENSUS_OUT=stage_dir,
                       CENSUS_STAGES=" ".join(f"{name}={path}" for name, path in stage_paths))
    run(["taskset", "-c", args.cpus, "openroad", "-python", "-no_splash", "-exit", "-threads", "1",
         os.path.join(ROOT, "scripts", "census_stages.py")], environment, os.path.join(out, "stages.log"))

# Time the final database one mode and corner a session, read as
# flow/timing_check.tcl reads it. The last session times 5_eco, the stage
# before the ECO's hold repair, on the parasitics that the repair used.
eco_odb = need(os.path.join(build, "backend/db/5_eco.odb"))
eco_spef = need(os.path.join(build, "backend/reports/5_route.spef"))
before_dir = os.path.join(timing_dir, "5_eco")
if "timing" not in args.reuse:
    for mode, corner, database, spef, where in [(*session, final_odb, final_spef, timing_dir) for session in SESSIONS] \
            + [("func", "fast", eco_odb, eco_spef, before_dir)]:
        environment = dict(os.environ, CENSUS_DB=database, CENSUS_SPEF=spef, CENSUS_MODE=mode,
                           CENSUS_OUT=where, CENSUS_SLACK_LIMIT=str(SLACK_LIMIT_PS),
                           CENSUS_HOLD_PATTERN=HOLD_PATTERN)
        command = ["taskset", "-c", args.cpus.split(",")[0], "make", "--no-print-directory", "-C",
                   os.environ["FLOW_HOME"], f"DESIGN_CONFIG={ROOT}/flow/config.mk",
                   f"WORK_HOME={os.path.join(out, 'orfs')}", f"FLOW_BUILD={os.path.join(ROOT, 'build', 'flow')}",
                   "NUM_CORES=1", "run", f"RUN_SCRIPT={ROOT}/scripts/cell_census.tcl",
                   f"RUN_LOG_NAME_STEM=census_{mode}_{corner}", f"CORNERS={corner}", f"FLOW_DIR={ROOT}/flow",
                   f"FLOW_ROOT={ROOT}"]
        stem = f"census_{mode}_{corner}" + ("_5_eco" if database == eco_odb else "")
        run(command, environment, os.path.join(out, f"{stem}.log"))


def read_tsv(path):
    with open(need(path)) as handle:
        return list(csv.DictReader((line for line in handle if not line.startswith("# Generated")), delimiter="\t"))


def plain(name):
    return name.replace("\\", "")


# Find where each instance first appears and each change of master
tables = {}
for name in order:
    tables[name] = {plain(row["instance"]): row for row in read_tsv(os.path.join(stage_dir, f"{name}.tsv"))}
final = tables["final"]
release_10 = tables["6_final"]


def original(name):
    # The final stage prefixed names that began with a digit
    return name[4:] if name.startswith("eco_") and name[4:5].isdigit() else name


first_stage = {}
for name in final:
    for stage in order:
        if original(name) in tables[stage] or name in tables[stage]:
            first_stage[name] = stage
            break
stage_rows = []
def cells_only(table):
    return {name: row for name, row in table.items() if not name.startswith("FILLER_")}


for before, after in zip(order, order[1:]):
    old, new = cells_only(tables[before]), cells_only(tables[after])
    renamed = {original(name): name for name in new}
    added = [name for name in new if original(name) not in old and name not in old]
    removed = [name for name in old if name not in renamed and name not in new]
    resized = [name for name in new if original(name) in old and old[original(name)]["master"] != new[name]["master"]]
    area = sum(float(row["area_um2"]) for row in new.values()) - sum(float(row["area_um2"]) for row in old.values())
    stage_rows.append((after, len(added), len(removed), len(resized), area))


# Read the synthesized netlists
def synth_cells(path):
    text = open(need(path)).read()
    cells = {}
    for master, name in re.findall(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[\w$]+)\s*\(", text, re.M):
        if master != "module":
            cells[name.lstrip("\\")] = master
    return cells


synth_10 = synth_cells(os.path.join(build, "flow/results/asap7/sigatoka/base/1_synth.v"))
synth_11 = synth_cells(os.path.join(build, "eco/flow/results/asap7/sigatoka/base/1_synth.v"))


def is_macro(master):
    return master.startswith("fakeregfile")


# Name the kind of each final instance
def kind_of(name, master):
    stage = first_stage.get(name, "final")
    if name.startswith("FILLER_"):
        return "fill"
    if name.startswith(("TAP_", "PHY_EDGE_")):
        return "taps and end caps"
    if is_macro(master):
        return "register files"
    if master.startswith("TIE"):
        return "tie cells"
    if re.match(r"^eco\d+_leaf_\d+$", name):
        return "clock tree: release 1.1 ECO leaf buffers"
    if re.match(r"^eco\d+_\d+$", name):
        return "release 1.1 ECO logic"
    if name.startswith("core_clock_"):
        level = re.match(r"core_clock_(source|root|level\d|leaf)", name).group(1)
        return f"clock tree: core {level}"
    if name.startswith(("clkbuf_", "clkload")):
        return "clock tree: AXI tree"
    if name.startswith("scan_clock_axi_delay"):
        return "clock tree: shift-mode AXI delay"
    if "_clock_pin_" in name or "_gate_skew_" in name:
        return "clock tree: ECO clock-pin and gate-skew buffers"
    if "_clone_" in name and master.startswith("ICG"):
        return "clock-gate clones"
    if name.startswith("scan_enable_"):
        return "scan enable tree"
    if name.startswith(("scan_in_buffer", "scan_out_gate", "scan_out_buffer")):
        return "scan port cells"
    if re.match(r"^(input|output)\d+$", name):
        return "port buffers"
    if re.match(HOLD_PATTERN, original(name)):
        return "hold buffers and delay cells"
    if re.match(r"^(place|wire|load_slew|rebuffer|clone|split)\d+$", name) or "_slew_" in name:
        return "setup, slew and fanout repair buffers"
    if stage == "2_floorplan":
        if master.startswith("SDFH"):
            return "synthesized registers (scan flops)"
        if master.startswith(("DFF", "ICG")):
            return "synthesized registers and clock gates"
        return "synthesized logic"
    return f"other ({stage})"


kinds = {name: kind_of(name, row["master"]) for name, row in final.items()}

# Count the kinds with their area and stage
count = collections.Counter()
area = collections.Counter()
stages_of = collections.defaultdict(collections.Counter)
for name, row in final.items():
    count[kinds[name]] += 1
    area[kinds[name]] += float(row["area_um2"])
    stages_of[kinds[name]][first_stage.get(name, "final")] += 1
placed = sum(value for kind, value in count.items() if kind not in ("fill", "taps and end caps", "register files"))
placed_area = sum(value for kind, value in area.items() if kind not in ("fill", "taps and end caps", "register files"))

# Trace the synthesized cells kept, removed, resized and swapped to scan flops
synth_names = sorted(synth_10)
floorplan = tables["2_floorplan"]
kept = [name for name in synth_names if name in final]
removed_at = collections.Counter()
for name in synth_names:
    if name in final:
        continue
    for before, after in zip(order, order[1:]):
        if name in tables[before] and name not in tables[after]:
            removed_at[after] += 1
            break
    else:
        removed_at["not in the floorplan"] += 1
scan_swaps = [name for name in kept if synth_10[name].startswith("DFFHQN") and final[name]["master"].startswith("SDFH")]
scan_swap_area = sum(float(final[name]["area_um2"]) - float(floorplan[name]["area_um2"]) for name in scan_swaps)
resized = [name for name in kept if not is_macro(synth_10[name]) and name not in scan_swaps
           and synth_10[name] != final[name]["master"]]
resize_area = sum(float(final[name]["area_um2"]) - float(floorplan[name]["area_um2"]) for name in resized
                  if name in floorplan)
vt_only = [name for name in resized
           if re.sub(r"_ASAP7_75t_\w+$", "", synth_10[name]) == re.sub(r"_ASAP7_75t_\w+$", "", final[name]["master"])]
resized_by_stage = collections.Counter()
for name in resized:
    for before, after in zip(order, order[1:]):
        if name in tables[before] and name in tables[after] and tables[before][name]["master"] != tables[after][name]["master"]:
            resized_by_stage[after] += 1
ties_added = [name for name in final if kinds[name] == "tie cells" and name not in synth_10]
eco_removed = [name for name in cells_only(release_10) if name not in final]
eco_added = [name for name in cells_only(final) if name not in release_10]

# Read the connectivity of the final netlist
text = open(final_netlist).read()
OUTPUTS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}
net_driver = {}
net_loads = collections.defaultdict(list)
inst_pins = {}
for master, name, body in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
    if master in ("module", "input", "output", "wire"):
        continue
    name = name.lstrip("\\")
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        nets = [part.strip().lstrip("\\").strip() for part in net.strip().strip("{}").split(",") if part.strip()]
        pins[pin] = nets
        for single in nets:
            if pin in OUTPUTS or (is_macro(master) and pin.startswith("rdata")):
                net_driver[single] = (name, pin)
            else:
                net_loads[single].append((name, pin, master))
    inst_pins[name] = (master, pins)
ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", text, re.M))
say(f"netlist: {len(inst_pins)} instances, {len(net_driver)} driven nets")


def load_kind(name, pin, master):
    if is_macro(master):
        return "register-file input"
    if master.startswith("ICG"):
        return "clock-gate enable" if pin == "ENA" else "clock-gate test enable"
    if master.startswith(("SDFH", "DFF")):
        return {"SI": "scan input SI", "D": "functional D", "SE": "scan enable"}.get(pin, pin)
    if re.match(r"^output\d+$", name):
        return "output port buffer"
    return "logic"


def hold_name(name):
    return re.match(HOLD_PATTERN, original(name)) is not None


# Follow each hold chain to the pins it ends at, and back to what drives it
hold_rows = []
for name, kind in kinds.items():
    if kind != "hold buffers and delay cells":
        continue
    master, pins = inst_pins[name]
    ends = collections.Counter()
    pending = list(pins.get("Y", []))
    depth = 0
    while pending and depth < 64:
        net = pending.pop()
        depth += 1
        if net in ports:
            ends["output port"] += 1
        for load, pin, load_master in net_loads.get(net, []):
            if hold_name(load):
                pending.extend(inst_pins[load][1].get("Y", []))
            else:
                ends[load_kind(load, pin, load_master)] += 1
    source = pins.get("A", ["-"])[0]
    steps = 0
    while source in net_driver and hold_name(net_driver[source][0]) and steps < 64:
        source = inst_pins[net_driver[source][0]][1].get("A", ["-"])[0]
        steps += 1
    driver = net_driver.get(source, (source if source in text else "-", "-"))[0]
    if re.match(r"^input\d+$", driver):
        origin = "input port buffer"
    elif driver in inst_pins and is_macro(inst_pins[driver][0]):
        origin = "register file"
    elif driver in inst_pins and inst_pins[driver][0].startswith(("SDFH", "DFF")):
        origin = "register"
    else:
        origin = "logic or port"
    end = ends.most_common(1)[0][0] if ends else "none"
    hold_rows.append((name, master, end, origin, first_stage.get(name, "final")))

# Read the workload power of each instance
power = {}
internal = {}
for row in read_tsv(os.path.join(args.signoff, "power", "instances.tsv")):
    power[plain(row["instance"])] = float(row["total_w"]) * 1e3
    internal[plain(row["instance"])] = float(row["internal_w"]) * 1e3
limits = tomllib.loads(open(os.path.join(ROOT, "signoff", "sigatoka.limits.toml")).read())
macro_mw = limits["power"]["macro_mw"]
with open(need(os.path.join(args.signoff, "report.json"))) as handle:
    report_power = json.load(handle)["checks"]["power"]["figures"]["power_mw"]["value"]
missing = [name for name in final if name not in power and kinds[name] not in ("fill", "taps and end caps")]
if missing:
    fail(f"{len(missing)} instances have no power, first {missing[0]}")
power_of = collections.Counter()
for name in final:
    power_of[kinds[name]] += power.get(name, 0.0)
macro_fixed = sum(macro_mw[final[name]["master"]] for name in final if is_macro(final[name]["master"]))
power_total = sum(power_of.values()) + macro_fixed
if abs(power_total - report_power) > 0.005 * report_power:
    fail(f"instances and register files give {power_total:.2f} mW, the sign-off {report_power:.2f} mW")


# Read the timing tables
def floats(row, *keys):
    return [float(row[key]) for key in keys]


sinks = {(mode, corner): {row["pin"]: row for row in read_tsv(os.path.join(timing_dir, f"sinks_{mode}_{corner}.tsv"))}
         for mode, corner in SESSIONS}
trees = {(mode, corner): {row["instance"]: row for row in read_tsv(os.path.join(timing_dir, f"tree_{mode}_{corner}.tsv"))}
         for mode, corner in SESSIONS}


def ancestors(tree, name):
    chain = [name]
    while name in tree and tree[name]["parent"] not in ("-", "") and len(chain) < 32:
        name = tree[name]["parent"]
        chain.append(name)
    return chain


def common_level(tree, launch, capture):
    if launch == capture:
        return "same leaf or gate copy"
    up_launch = ancestors(tree, launch)
    up_capture = ancestors(tree, capture)
    for step, name in enumerate(up_capture):
        if name in up_launch:
            level = re.match(r"core_clock_(level\d|root|source)", name)
            if level:
                return f"meet at {level.group(1)}"
            if name.startswith("clkbuf_"):
                return "meet in the AXI tree"
            return f"meet at {name}"
    return "no common buffer"


def decompose(mode, corner):
    rows = read_tsv(os.path.join(timing_dir, f"endpoints_{mode}_{corner}.tsv"))
    sink = sinks[(mode, corner)]
    tree = trees[(mode, corner)]
    result = []
    for row in rows:
        launch_early, capture_late, required, library, arrival, slack, hold_delay = floats(
            row, "launch_early_ps", "capture_late_ps", "required_ps", "library_hold_ps", "arrival_ps", "slack_ps",
            "hold_delay_ps")
        output = row["kind"] == "output"
        launch_nominal = float(row["launch_nominal_ps"])
        capture_nominal = capture_late if output else float(row["capture_nominal_ps"])
        crpr = capture_late + UNCERTAINTY_PS + library - required
        skew = capture_nominal - launch_nominal
        clock_ocv = (capture_late - launch_early) - skew - crpr
        data_early = arrival - launch_early
        # The data path starts from the launch clock's early arrival, so its
        # nominal delay counts from the same pin's minimum arrival
        data_nominal = (float(row["end_nominal_ps"]) - float(row["launch_minimum_ps"]) if row["end_nominal_ps"] != "-"
                        else data_early / 0.95)
        data_ocv = data_nominal - data_early
        hold_nominal = hold_delay / 0.95
        kind = {"scan_in": "scan input SI", "data": "functional D", "macro": "register-file input",
                "output": "output port", "gate_enable": "clock-gate enable",
                "gate_test_enable": "clock-gate test enable"}.get(row["kind"], row["kind"])
        if row["start_kind"] == "port" and kind == "functional D":
            kind = "port register D"
        if row["start_kind"] == "port" and kind == "scan input SI":
            kind = "scan_in port to SI"
        level = "from a port" if row["start_kind"] == "port" else (
            "to a port" if output else common_level(tree, row["launch_leaf"], row["capture_leaf"]))
        result.append(dict(row, kind_name=kind, level=level, skew=skew, clock_ocv=clock_ocv, crpr=crpr,
                           data_ocv=data_ocv, library=library, intrinsic=data_nominal - hold_nominal,
                           hold_nominal=hold_nominal, slack=slack, cells=int(row["hold_cells"]),
                           names=row["hold_cell_names"].split(",") if row["hold_cell_names"] != "-" else [],
                           launch_nominal=launch_nominal, capture_nominal=capture_nominal))
    return result


endpoints = {key: decompose(*key) for key in SESSIONS}


# Write the report
lines = []


def table(title, header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    lines.append("")
    lines.append(title)
    lines.append("  ".join(str(value).ljust(width) for value, width in zip(header, widths)))
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))


def mean(values):
    values = list(values)
    return statistics.fmean(values) if values else 0.0


# Count the cells by kind
order_kinds = sorted(count, key=lambda kind: -count[kind])
rows = []
for kind in order_kinds:
    where = ", ".join(f"{stage} {value}" for stage, value in sorted(stages_of[kind].items(), key=lambda item: order.index(item[0]) if item[0] in order else 99))
    rows.append([kind, count[kind], f"{area[kind]:.1f}", f"{power_of[kind]:.3f}", where])
table("cells by kind in the final database (count, area um2, workload power mW, stage added)",
      ["kind", "cells", "area", "power", "added at"], rows)
lines.append(f"placed cells (no fill, taps or register files): {placed}, area {placed_area:.1f} um2")
lines.append(f"synthesized netlist of release 1.0: {sum(1 for m in synth_10.values() if not is_macro(m))} cells; "
             f"of release 1.1: {sum(1 for m in synth_11.values() if not is_macro(m))} cells")
lines.append(f"release 1.0 synthesized cells kept in the final database: {sum(1 for n in kept if not is_macro(synth_10[n]))}; "
             f"removed by stage: {dict(removed_at)}")
lines.append(f"scan swaps DFFHQN to SDFH: {len(scan_swaps)}, area +{scan_swap_area:.1f} um2")
lines.append(f"synthesized cells resized or swapped in flavour: {len(resized)} ({len(vt_only)} flavour only), "
             f"area {resize_area:+.1f} um2; by stage "
             + ", ".join(f"{stage} {resized_by_stage[stage]}" for stage in order if stage in resized_by_stage))
lines.append(f"tie cells not in the synthesized netlist: {len(ties_added)}")
lines.append(f"release 1.1 ECO: {len(eco_added)} instances added, {len(eco_removed)} removed against release 1.0's 6_final")
table("instances added, removed and resized by stage", ["stage", "added", "removed", "resized", "area um2"],
      [[stage, added, removed, changed, f"{delta:+.1f}"] for stage, added, removed, changed, delta in stage_rows])

# Sort the hold cells by the pin their chain ends at
by_end = collections.defaultdict(lambda: [0, 0.0, 0.0, collections.Counter()])
for name, master, end, origin, stage in hold_rows:
    entry = by_end[(end, origin)]
    entry[0] += 1
    entry[1] += float(final[name]["area_um2"])
    entry[2] += power.get(name, 0.0)
    entry[3][stage] += 1
table("hold buffers and delay cells by the pin their chain ends at and what drives the chain",
      ["ends at", "driven by", "cells", "area um2", "power mW", "stages"],
      [[end, origin, value[0], f"{value[1]:.1f}", f"{value[2]:.3f}",
        ", ".join(f"{stage} {number}" for stage, number in value[3].most_common())]
       for (end, origin), value in sorted(by_end.items(), key=lambda item: -item[1][0])])
masters = collections.Counter(master for _, master, _, _, _ in hold_rows)
lines.append("hold cell masters: " + ", ".join(f"{master} {value}" for master, value in masters.most_common()))

for mode, corner in SESSIONS[:2]:
    repaired = [row for row in endpoints[(mode, corner)] if row["cells"]]
    groups = collections.defaultdict(list)
    for row in repaired:
        groups[row["kind_name"]].append(row)
    rows = []
    for kind, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        rows.append([kind, len(members), sum(row["cells"] for row in members),
                     f"{mean(row['skew'] for row in members):.1f}", f"{mean(row['clock_ocv'] for row in members):.1f}",
                     f"{mean(row['data_ocv'] for row in members):.1f}", f"{UNCERTAINTY_PS:.0f}",
                     f"{mean(row['library'] for row in members):.1f}", f"{mean(row['intrinsic'] for row in members):.1f}",
                     f"{mean(row['hold_nominal'] for row in members):.1f}", f"{mean(row['slack'] for row in members):.1f}",
                     f"{mean(row['slack'] - row['hold_nominal'] * 0.95 for row in members):.1f}",
                     sum(1 for row in members if row['slack'] - row['hold_nominal'] * 0.95 >= 0),
                     sum(row['cells'] for row in members if row['slack'] - row['hold_nominal'] * 0.95 >= 0)])
    table(f"hold-repaired endpoints at {corner} in {mode} mode, mean ps: the hold cells' delay equals skew + clock OCV "
          f"+ data OCV + uncertainty + library hold - own data delay + slack",
          ["endpoint", "endpoints", "hold cells", "skew", "clock OCV", "data OCV", "uncert.", "lib hold",
           "own delay", "hold delay", "slack", "slack without", "met without", "their cells"], rows)
    levels = collections.defaultdict(list)
    for row in repaired:
        levels[row["level"]].append(row)
    table(f"hold-repaired endpoints at {corner} in {mode} mode by where launch and capture clocks part",
          ["clock paths part at", "endpoints", "hold cells", "mean skew ps", "mean clock OCV ps", "mean hold delay ps"],
          [[level, len(members), sum(row["cells"] for row in members), f"{mean(row['skew'] for row in members):.1f}",
            f"{mean(row['clock_ocv'] for row in members):.1f}", f"{mean(row['hold_nominal'] for row in members):.1f}"]
           for level, members in sorted(levels.items(), key=lambda item: -len(item[1]))])
    what_if = collections.defaultdict(lambda: [0, 0, 0, 0])
    for row in repaired:
        without = row["slack"] - row["hold_nominal"] * 0.95
        for key in (row["kind_name"], row["level"]):
            entry = what_if[key]
            entry[0] += 1
            entry[1] += row["cells"]
            if without + max(0.0, row["skew"]) >= 0:
                entry[2] += 1
                entry[3] += row["cells"]
    table(f"repaired endpoints ({mode} {corner}) that would meet hold with no hold cell if their skew were 0 or less",
          ["kind or where the clocks part", "endpoints", "hold cells", "met", "their cells"],
          [[key, *value] for key, value in sorted(what_if.items(), key=lambda item: -item[1][0])])
    stage_cells = collections.Counter()
    for row in repaired:
        for name in row["names"]:
            stage_cells[first_stage.get(name, first_stage.get("eco_" + name, "final"))] += 1
    lines.append(f"{mode} {corner}: hold cells on repaired paths by stage added: {dict(stage_cells.most_common())}")
    slacks = sorted(row["slack"] for row in repaired)
    if slacks:
        quarter = slacks[len(slacks) // 4]
        lines.append(f"{mode} {corner}: slack of repaired endpoints, ps: min {slacks[0]:.1f}, lower quartile "
                     f"{quarter:.1f}, median {statistics.median(slacks):.1f}, upper quartile "
                     f"{slacks[3 * len(slacks) // 4]:.1f}, max {slacks[-1]:.1f}; over 15 ps: "
                     f"{sum(1 for value in slacks if value > 15)}, over 25 ps: {sum(1 for value in slacks if value > 25)}")
    owner = {}
    priority = ["register-file input", "clock-gate enable", "output port", "port register D", "scan_in port to SI",
                "functional D", "scan input SI"]
    for row in repaired:
        for name in row["names"]:
            current = owner.get(name)
            if current is None or priority.index(row["kind_name"]) < priority.index(current):
                owner[name] = row["kind_name"]
    cells_of_kind = collections.Counter(owner.values())
    area_of_kind = collections.Counter()
    power_of_kind = collections.Counter()
    for name, kind in owner.items():
        final_name = name if name in final else "eco_" + name
        area_of_kind[kind] += float(final[final_name]["area_um2"])
        power_of_kind[kind] += power.get(final_name, 0.0)
    table(f"hold cells ({mode} {corner}) each counted once, at the endpoint kind it serves (register files first, "
          f"scan inputs last)", ["endpoint", "hold cells", "area um2", "power mW"],
          [[kind, value, f"{area_of_kind[kind]:.1f}", f"{power_of_kind[kind]:.3f}"]
           for kind, value in cells_of_kind.most_common()]
          + [["on no repaired worst path", sum(1 for name, _, _, _, _ in hold_rows if original(name) not in owner
                                                and name not in owner), "", ""]])
    launched = [row for row in endpoints[(mode, corner)] if row["start_kind"] == "macro"]
    if launched:
        worst = min(launched, key=lambda row: row["slack"])
        derate = (float(worst["first_nominal_ps"]) - float(worst["launch_minimum_ps"])) - (
            float(worst["first_arrival_ps"]) - float(worst["launch_early_ps"]))
        lines.append(f"{mode} {corner}: paths from register files within {SLACK_LIMIT_PS} ps: {len(launched)}, "
                     f"{sum(1 for row in launched if row['cells'])} with a hold cell; worst {worst['endpoint']} at "
                     f"{worst['slack']:.1f} ps, of which the early derate took {derate:.1f} ps off the register "
                     f"file's clock-to-output")
    unrepaired = [row for row in endpoints[(mode, corner)] if not row["cells"]]
    lines.append(f"{mode} {corner}: endpoints within {SLACK_LIMIT_PS} ps without a hold cell on the worst path: {len(unrepaired)}")

# Check the estimate: endpoints whose hold cells all came after 5_eco, timed
# at 5_eco without them
before = {row["endpoint"]: row for row in read_tsv(os.path.join(before_dir, "endpoints_func_fast.tsv"))}
at_eco = tables["5_eco"]
checked = collections.defaultdict(list)
for row in endpoints[("func", "fast")]:
    if not row["cells"] or any(name in at_eco for name in row["names"]):
        continue
    earlier = before.get(row["endpoint"])
    if earlier is None or int(earlier["hold_cells"]):
        checked[row["kind_name"]].append(None)
        continue
    checked[row["kind_name"]].append((float(earlier["slack_ps"]), row["slack"] - row["hold_nominal"] * 0.95))
rows = []
for kind, values in sorted(checked.items(), key=lambda item: -len(item[1])):
    timed = [value for value in values if value is not None]
    rows.append([kind, len(values), len(timed), f"{mean(value[0] for value in timed):.1f}",
                 f"{mean(value[1] for value in timed):.1f}", sum(1 for value in timed if value[0] < 0),
                 sum(1 for value in timed if value[0] < 5), sum(1 for value in timed if value[0] < 15)])
table("repaired endpoints (func fast) whose hold cells all came after 5_eco: hold slack at 5_eco on 5_route's "
      "parasitics, without those cells, against the final estimate (ps)",
      ["endpoint", "endpoints", "timed at 5_eco", "mean at 5_eco", "mean estimate", "under 0", "under 5", "under 15"],
      rows)

# Locate the core tree's skew at SS in functional mode
sink = sinks[("func", "slow")]
tree = trees[("func", "slow")]
core = {}
for pin, row in sink.items():
    chain = ancestors(tree, row["driver"])
    if "core_clock_root" in chain:
        level2 = next((name for name in chain if name.startswith("core_clock_level2_")), "-")
        level3 = next((name for name in chain if name.startswith("core_clock_level3_")), "-")
        core[pin] = (float(row["nominal_ps"]), row["driver"], level2, level3)
arrivals = sorted(value[0] for value in core.values())
lines.append("")
lines.append(f"core_clk sinks at SS, functional mode, no derate: {len(core)}, insertion {arrivals[0]:.1f} to "
             f"{arrivals[-1]:.1f} ps, skew {arrivals[-1] - arrivals[0]:.1f} ps, median {statistics.median(arrivals):.1f}")


def driver_kind(name):
    if name.startswith("core_clock_leaf_"):
        return "leaf buffer"
    if "_clone_" in name or (name in tree and tree[name]["master"].startswith("ICG")):
        return "clock-gate copy"
    if name.startswith("eco") and "_leaf_" in name:
        return "ECO leaf buffer"
    if "_clock_pin_" in name:
        return "clock-pin buffer"
    return "other"


by_level3 = collections.defaultdict(list)
by_level2 = collections.defaultdict(list)
for pin, (value, driver, level2, level3) in core.items():
    by_level3[level3].append(value)
    by_level2[level2].append(value)
table("core_clk sink arrival by level-3 branch at SS (ps, no derate)", ["level-3 buffer", "sinks", "min", "mean", "max"],
      [[name, len(values), f"{min(values):.1f}", f"{mean(values):.1f}", f"{max(values):.1f}"]
       for name, values in sorted(by_level3.items(), key=lambda item: mean(item[1]))])
level2_rows = sorted(by_level2.items(), key=lambda item: mean(item[1]))
table("core_clk sink arrival by level-2 branch at SS (ps, no derate), earliest and latest four",
      ["level-2 buffer", "level-3 parent", "sinks", "min", "mean", "max"],
      [[name, tree.get(name, {}).get("parent", "-"), len(values), f"{min(values):.1f}", f"{mean(values):.1f}",
        f"{max(values):.1f}"] for name, values in level2_rows[:4] + level2_rows[-4:]])
low, high = arrivals[len(arrivals) // 10], arrivals[9 * len(arrivals) // 10]
early = [value for value in core.values() if value[0] <= low]
late = [value for value in core.values() if value[0] >= high]
for label, group in (("earliest tenth", early), ("latest tenth", late)):
    kinds_of_driver = collections.Counter(driver_kind(value[1]) for value in group)
    bound = f"<= {low:.1f}" if label.startswith("earliest") else f">= {high:.1f}"
    lines.append(f"{label} of core sinks ({bound} ps): {len(group)} sinks, drivers "
                 + ", ".join(f"{kind} {value}" for kind, value in kinds_of_driver.most_common())
                 + "; level-3 branches " + ", ".join(f"{name} {value}" for name, value in
                                                     collections.Counter(value[3] for value in group).most_common()))
leaf_arrival = collections.defaultdict(list)
for value, driver, _, _ in core.values():
    leaf_arrival[driver].append(value)
leaf_mean = {driver: mean(values) for driver, values in leaf_arrival.items()}
ordered = sorted(leaf_mean.values())
early_cut, late_cut = ordered[len(ordered) // 4], ordered[3 * len(ordered) // 4]
for mode, corner in SESSIONS[:2]:
    repaired = [row for row in endpoints[(mode, corner)] if row["cells"] and row["start_kind"] != "port"
                and row["kind"] != "output"]
    cross = collections.Counter()
    cross_cells = collections.Counter()
    for row in repaired:
        launch = leaf_mean.get(row["launch_leaf"])
        capture = leaf_mean.get(row["capture_leaf"])
        if launch is None or capture is None:
            key = "leaf outside the core tree"
        else:
            key = ("early" if launch <= early_cut else "late" if launch >= late_cut else "middle") + " to " + (
                "early" if capture <= early_cut else "late" if capture >= late_cut else "middle")
        cross[key] += 1
        cross_cells[key] += row["cells"]
    table(f"repaired register-to-register endpoints ({mode} {corner}) by launch and capture leaf, leaves split at "
          f"the quartiles of their mean SS arrival ({early_cut:.1f} and {late_cut:.1f} ps)",
          ["launch to capture", "endpoints", "hold cells"],
          [[key, value, cross_cells[key]] for key, value in cross.most_common()])
    pairs = collections.Counter()
    for row in repaired:
        pairs[(row["launch_leaf"], row["capture_leaf"])] += row["cells"]
    table(f"leaf pairs with the most hold cells ({mode} {corner})",
          ["launch leaf", "capture leaf", "hold cells", "launch SS ps", "capture SS ps"],
          [[launch, capture, value, f"{leaf_mean.get(launch, 0):.1f}", f"{leaf_mean.get(capture, 0):.1f}"]
           for (launch, capture), value in pairs.most_common(8)])

# Count the clock-gate copies
copies = collections.defaultdict(list)
for name, row in final.items():
    if row["master"].startswith("ICG"):
        copies[re.sub(r"_clone_\d+$", "", name)].append(name)
loads = collections.Counter(row["driver"] for row in sink.values())
copy_counts = sorted(len(names) for names in copies.values())
table("clock gates and their copies (loads are register clock pins)",
      ["gate", "copies", "registers", "registers a copy", "copies' power mW"],
      [[gate, len(names), sum(loads[name] for name in names), f"{mean(loads[name] for name in names):.1f}",
        f"{sum(power.get(name, 0.0) for name in names):.3f}"]
       for gate, names in sorted(copies.items(), key=lambda item: -len(item[1]))[:12]])
lines.append(f"{len(copies)} clock gates, {sum(copy_counts)} gate instances, copies per gate median "
             f"{statistics.median(copy_counts)}, max {copy_counts[-1]}; registers a copy "
             f"{mean(loads[name] for names in copies.values() for name in names):.1f}; "
             f"gate instances with fewer than 8 registers: "
             f"{sum(1 for names in copies.values() for name in names if loads[name] < 8)}")
leaf_loads = [loads[name] for name in final if name.startswith("core_clock_leaf_")]
lines.append(f"{len(leaf_loads)} core leaf buffers, mean {mean(leaf_loads):.1f} clock pins each")

# Sum the power by kind
logic = power_total - macro_fixed
table(f"workload power by kind (sign-off total {report_power:.2f} mW, register files' fixed figure "
      f"{macro_fixed:.2f} mW, logic {logic:.2f} mW)", ["kind", "mW", "share of logic"],
      [[kind, f"{power_of[kind]:.3f}", f"{100 * power_of[kind] / logic:.1f}%"]
       for kind in sorted(power_of, key=lambda kind: -power_of[kind])])
lines.append(f"instances {sum(power_of.values()):.3f} mW + register files {macro_fixed:.2f} mW = {power_total:.2f} mW")

repair = collections.defaultdict(lambda: [0, 0.0, 0.0])
for name, kind in kinds.items():
    if kind == "setup, slew and fanout repair buffers":
        entry = repair[(first_stage.get(name, "final"), re.sub(r"\d+$", "", name))]
        entry[0] += 1
        entry[1] += float(final[name]["area_um2"])
        entry[2] += power.get(name, 0.0)
table("setup, slew and fanout repair buffers by stage and name", ["stage", "name", "cells", "area um2", "power mW"],
      [[stage, prefix, value[0], f"{value[1]:.1f}", f"{value[2]:.3f}"]
       for (stage, prefix), value in sorted(repair.items(), key=lambda item: -item[1][0])])
roots = collections.defaultdict(lambda: [0, 0.0])
for name in final:
    if not re.match(r"^place\d+$", name):
        continue
    source = inst_pins[name][1].get("A", ["-"])[0]
    steps = 0
    while source in net_driver and re.match(r"^place\d+$", net_driver[source][0]) and steps < 64:
        source = inst_pins[net_driver[source][0]][1].get("A", ["-"])[0]
        steps += 1
    driver = net_driver.get(source, (source, "-"))
    label = f"{driver[0]}/{driver[1]}" if driver[1] != "-" else f"port {driver[0]}"
    roots[label][0] += 1
    roots[label][1] += power.get(name, 0.0)
table("placement buffers (place*) by the driver of the net they buffer, the twelve largest",
      ["driver", "buffers", "power mW"],
      [[label, value[0], f"{value[1]:.3f}"] for label, value in sorted(roots.items(), key=lambda item: -item[1][0])[:12]])
lines.append(f"placement buffers: {sum(value[0] for value in roots.values())} on {len(roots)} nets")
for prefix in ("input", "output"):
    names = [name for name in final if re.match(rf"^{prefix}\d+$", name)]
    lines.append(f"{prefix} port buffers: {len(names)}, area {sum(float(final[n]['area_um2']) for n in names):.1f} um2, "
                 f"power {sum(power.get(n, 0.0) for n in names):.3f} mW")
gate_names = [name for name in final if final[name]["master"].startswith("ICG")]
lines.append(f"clock gates and copies: {len(gate_names)}, power {sum(power.get(n, 0.0) for n in gate_names):.3f} mW, "
             f"of it internal {sum(internal.get(n, 0.0) for n in gate_names):.3f} mW")

with open(os.path.join(out, "census.txt"), "w") as handle:
    handle.write("# Generated by scripts/cell_census.py from the final database and its sign-off run\n")
    handle.write("\n".join(lines) + "\n")
for mode, corner in SESSIONS[:2]:
    with open(os.path.join(out, f"hold_{mode}_{corner}.tsv"), "w") as handle:
        handle.write("# Generated by scripts/cell_census.py\n")
        keys = ["endpoint", "kind_name", "level", "launch_leaf", "capture_leaf", "cells", "skew", "clock_ocv", "crpr",
                "data_ocv", "library", "intrinsic", "hold_nominal", "slack"]
        handle.write("\t".join(keys) + "\n")
        for row in endpoints[(mode, corner)]:
            if row["cells"]:
                handle.write("\t".join(f"{row[key]:.2f}" if isinstance(row[key], float) else str(row[key])
                                       for key in keys) + "\n")
print("\n".join(lines))
say(f"wrote {os.path.join(out, 'census.txt')}")

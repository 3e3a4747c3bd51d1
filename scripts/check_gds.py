# GDS against DEF check

import argparse
import collections
import fnmatch
import re
import sys

import klayout.db as kdb

TOP = "sigatoka"
EMPTY_ALLOWED = ["fakeregfile_*"]
VIA_CELLS = "VIA_*"
WIRE_LAYERS = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0),
               "V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0)}
LOG_PROBLEMS = re.compile(r"error|not found|cannot|missing|unknown|\bvia", re.I)


def fail(message):
    print(f"check_gds: FAIL {message}")
    sys.exit(1)


def def_components(path):
    counts = collections.Counter()
    inside = False
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    counts[match.group(2)] += 1
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if sum(counts.values()) != declared:
        fail(f"{path} declares {declared} components but lists {sum(counts.values())}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Hold a streamed GDS to the DEF it came from")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--log", required=True, help="log of the stream-out")
    args = parser.parse_args()

    # Read the stream-out log
    with open(args.log) as handle:
        problems = [line.strip() for line in handle if LOG_PROBLEMS.search(line)]
    for line in problems:
        print(f"check_gds: log: {line}")
    if problems:
        fail(f"{len(problems)} problem lines in {args.log}")
    print("check_gds: stream-out log clean")

    # Read the layout and find its one top cell
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"top cells {tops}, expected [{TOP}]")
    top = layout.cell(TOP)

    # Compare the instances with the DEF components
    expected = def_components(args.def_path)
    found = collections.Counter()
    via_cells = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        # The stream-out places the DEF's generated vias as cells of their own
        if fnmatch.fnmatch(name, VIA_CELLS) and name not in expected:
            via_cells[instance.cell_index] += 1
            continue
        found[name] += 1
    vias = sum(via_cells.values())
    missing = {name: count for name, count in expected.items() if found[name] != count}
    extra = {name: count for name, count in found.items() if name not in expected}
    for name, count in sorted(missing.items()):
        print(f"check_gds: {name}: {count} in the DEF, {found[name]} in the GDS")
    for name, count in sorted(extra.items()):
        print(f"check_gds: {name}: {count} in the GDS, none in the DEF")
    if missing or extra:
        fail("instances differ from the DEF")
    print(f"check_gds: {sum(found.values())} instances of {len(found)} cells match the DEF, with {vias} via cells")

    # Every cell but the register files must have a layout
    empty = [name for name in expected
             if layout.cell(name).bbox().empty() and not any(fnmatch.fnmatch(name, pattern) for pattern in EMPTY_ALLOWED)]
    if empty:
        fail(f"cells without layout: {', '.join(sorted(empty))}")
    black_boxes = [name for name in expected if layout.cell(name).bbox().empty()]
    print(f"check_gds: empty cells allowed as black boxes: {', '.join(sorted(black_boxes)) or 'none'}")

    # The top cell and its via cells must hold routing on every signal layer and via
    print(f"{'layer':6} {'shapes':>10}")
    bare = []
    for name, (number, datatype) in WIRE_LAYERS.items():
        index = layout.find_layer(number, datatype)
        count = 0
        if index is not None:
            count = top.shapes(index).size()
            for cell_index, placed in via_cells.items():
                count += placed * layout.cell(cell_index).shapes(index).size()
        print(f"{name:6} {count:10d}")
        if count == 0:
            bare.append(name)
    if bare:
        fail(f"no routing shapes on {', '.join(bare)} in {TOP}")
    print("check_gds: PASS")


if __name__ == "__main__":
    main()

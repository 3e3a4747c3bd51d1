# GDS layers of two releases

import argparse
import collections
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

METAL = re.compile(r"(M[1-9]|V[0-8])$")
COLUMNS = ["layer", "number", "class", "before", "after", "only before", "only after", "verdict"]
EXAMPLES = 5


def fail(message):
    print(f"compare_gds_layers: FAIL {message}")
    sys.exit(1)


def progress(message):
    print(f"compare_gds_layers: {message}", flush=True)


def read_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")


def kit_layers(platform):
    # Find the technology file and its layer properties
    technologies = glob.glob(os.path.join(platform, "KLayout", "*.lyt"))
    if len(technologies) != 1:
        fail(f"expected one KLayout technology file in {platform}/KLayout, found {len(technologies)}")
    technology = read_xml(technologies[0])
    properties_name = technology.findtext("layer-properties_file")
    if not properties_name:
        fail(f"{technologies[0]} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(technologies[0]), properties_name)
    names = {}

    # Read the names of the layer properties, such as "19 / 0 M1 drawing"
    for entry in read_xml(properties_path).iter("properties"):
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", source)
        if not match:
            fail(f"{properties_path}: cannot read the layer source '{source}'")
        label = re.sub(r"^\d+\s*/\s*\d+\s*", "", (entry.findtext("name") or "").strip())
        if label:
            names[(int(match.group(1)), int(match.group(2)))] = label

    # Add the names of the DEF reader's layer map, which the stream-out uses
    layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    for item in re.findall(r"'([^']*)'", layer_map):
        match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", item)
        if not match:
            fail(f"{technologies[0]}: cannot read the layer map entry '{item}'")
        names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))
    progress(f"{len(names)} layers named by {properties_path} and {technologies[0]}")
    return names


def layer_class(name):
    return "metal" if METAL.match(re.split(r"[\s.]", name)[0]) else "base"


def shape_key(shape):
    if shape.is_text():
        return ("t", shape.text)
    polygon = shape.polygon
    if polygon is None:
        return ("o", str(shape))
    return ("p", polygon)


def placement(instance):
    array = instance.cell_inst
    text = str(array)
    text = text[text.index(" ") + 1:]
    if array.is_complex():
        transform = array.cplx_trans
        return text, (transform.angle, transform.mag, transform.is_mirror(), transform.disp.x, transform.disp.y)
    return text, None


class Side:
    def __init__(self, role, path, top_name):
        self.role = role
        progress(f"reading {role} {path}")
        started = time.time()
        self.layout = kdb.Layout()
        try:
            self.layout.read(path)
        except Exception as error:
            fail(f"cannot read {path}: {error}")
        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                fail(f"{path} has no cell {top_name}")
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                fail(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops)}), give --top")
            self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[index] = (info.layer, info.datatype)
        self.cells = {index: self.layout.cell(index).name for index in self.top.called_cells()}
        progress(f"{role}: top cell {self.top.name}, {len(self.cells)} cells below it, "
                 f"{self.top.child_instances()} instances, read in {time.time() - started:.1f} s")

    def own_shapes(self, cell_index):
        cell = self.layout.cell(cell_index)
        shapes = {}
        for index, layer in self.layers.items():
            if not cell.shapes(index).is_empty():
                shapes[layer] = collections.Counter(shape_key(shape) for shape in cell.shapes(index).each())
        return shapes

    def count_shapes(self):
        # Count the flattened shapes of each cell below the top, per layer
        self.counts = {}
        for cell_index in self.layout.each_cell_bottom_up():
            if cell_index not in self.cells:
                continue
            cell = self.layout.cell(cell_index)
            counts = collections.Counter()
            for index, layer in self.layers.items():
                size = cell.shapes(index).size()
                if size:
                    counts[layer] += size
            for instance in cell.each_inst():
                for layer, size in self.counts[instance.cell_index].items():
                    counts[layer] += size * instance.cell_inst.size()
            self.counts[cell_index] = counts

    def instance_keys(self, cell, identity):
        keys = collections.Counter()
        cells = {}
        for instance in cell.each_inst():
            key = (identity[instance.cell_index],) + placement(instance)
            keys[key] += 1
            if key not in cells:
                cells[key] = (instance.cell_index, instance.cell_inst.size())
        return keys, cells

    def flatten(self, wanted):
        # Collect the placed shapes of the wanted top instances, per layer
        shapes = collections.defaultdict(collections.Counter)
        remaining = collections.Counter(wanted)
        for instance in self.top.each_inst():
            if not remaining:
                break
            key = (self.identity[instance.cell_index],) + placement(instance)
            if remaining[key] <= 0:
                continue
            remaining[key] -= 1
            if remaining[key] == 0:
                del remaining[key]
            for member in instance.cell_inst.each_cplx_trans():
                for index, layer in self.layers.items():
                    iterator = self.layout.begin_shapes(instance.cell_index, index)
                    while not iterator.at_end():
                        shape = iterator.shape()
                        transform = member * iterator.trans()
                        if shape.is_text():
                            shapes[layer][("t", shape.text.transformed(transform))] += 1
                        elif shape.polygon is not None:
                            shapes[layer][("p", shape.polygon.transformed(transform))] += 1
                        else:
                            shapes[layer][("o", str(shape), str(transform))] += 1
                        iterator.next()
        return shapes


def compare_cells(before, after, classes):
    # Give a cell one identity when both files define it alike
    by_name = [{name: index for index, name in side.cells.items()} for side in (before, after)]
    before.identity = {}
    after.identity = {}
    changed = []

    def resolve(name):
        indexes = [names.get(name) for names in by_name]
        if None in indexes:
            for side, index in zip((before, after), indexes):
                if index is not None:
                    side.identity[index] = name
            return
        for side, index in zip((before, after), indexes):
            for instance in side.layout.cell(index).each_inst():
                child = side.layout.cell(instance.cell_index).name
                if instance.cell_index not in side.identity:
                    resolve(child)
        same = before.own_shapes(indexes[0]) == after.own_shapes(indexes[1])
        if same:
            same = (before.instance_keys(before.layout.cell(indexes[0]), before.identity)[0]
                    == after.instance_keys(after.layout.cell(indexes[1]), after.identity)[0])
        if same:
            before.identity[indexes[0]] = name
            after.identity[indexes[1]] = name
        else:
            changed.append(name)
            before.identity[indexes[0]] = (name, "before")
            after.identity[indexes[1]] = (name, "after")

    for names in by_name:
        for name in sorted(names):
            index = by_name[0].get(name, by_name[1].get(name))
            side = before if name in by_name[0] else after
            if index not in side.identity:
                resolve(name)

    # Mark the wire cells, whose shapes are all on metal and via layers
    for side in (before, after):
        side.wire = {index for index, counts in side.counts.items()
                     if counts and all(classes.get(layer) == "metal" for layer in counts)}
    wire_names = set.intersection(*({side.cells[index] for index in side.wire} for side in (before, after)))
    changed_base = [name for name in changed if name not in wire_names]
    changed_wire = [name for name in changed if name in wire_names]
    only = [sorted(set(by_name[0]) - set(by_name[1])), sorted(set(by_name[1]) - set(by_name[0]))]
    progress(f"cells: {len(by_name[0])} before, {len(by_name[1])} after, "
             f"{len(only[0])} only before, {len(only[1])} only after, {len(changed)} defined differently "
             f"({len(changed_wire)} of them wire cells)")
    for name in changed_base[:EXAMPLES]:
        progress(f"cell {name} is defined differently")
    return changed_base


def layer_table(before, after, classes, names, declared):
    # Compare the top instances
    started = time.time()
    keys = []
    details = {}
    for side in (before, after):
        side_keys, side_cells = side.instance_keys(side.top, side.identity)
        keys.append(side_keys)
        for key, (cell_index, size) in side_cells.items():
            details[(side.role, key)] = (cell_index, size)
    only = [keys[0] - keys[1], keys[1] - keys[0]]
    progress(f"top instances compared in {time.time() - started:.1f} s: "
             f"{sum(only[0].values())} only before, {sum(only[1].values())} only after")

    # Split the differing instances into wires and placed cells
    wires = []
    placed = []
    for side, differing in zip((before, after), only):
        wire_keys = collections.Counter()
        placed_keys = collections.Counter()
        for key, count in differing.items():
            cell_index = details[(side.role, key)][0]
            (wire_keys if cell_index in side.wire else placed_keys)[key] = count
        wires.append(wire_keys)
        placed.append(placed_keys)
        for key in list(placed_keys)[:EXAMPLES]:
            name = key[0] if isinstance(key[0], str) else key[0][0]
            progress(f"instance only {side.role}: {name} {key[1]}")
    progress(f"differing instances of wire cells: {sum(wires[0].values())} only before, "
             f"{sum(wires[1].values())} only after")

    # Flatten the differing wire instances
    started = time.time()
    flat = [side.flatten(wire_keys) for side, wire_keys in zip((before, after), wires)]
    progress(f"differing wire instances flattened in {time.time() - started:.1f} s")

    # Count the shapes of each layer in the whole layout
    totals = []
    placed_counts = []
    for side, side_keys, placed_keys in zip((before, after), keys, placed):
        placements = collections.Counter()
        placed_placements = collections.Counter()
        for key, count in side_keys.items():
            cell_index, size = details[(side.role, key)]
            placements[cell_index] += count * size
            if key in placed_keys:
                placed_placements[cell_index] += placed_keys[key] * size
        total = collections.Counter()
        for index, layer in side.layers.items():
            total[layer] += side.top.shapes(index).size()
        placed_total = collections.Counter()
        for target, source in ((total, placements), (placed_total, placed_placements)):
            for cell_index, count in source.items():
                for layer, shapes in side.counts[cell_index].items():
                    target[layer] += count * shapes
        totals.append(total)
        placed_counts.append(placed_total)

    # Compare the top cell's own shapes with the flattened wire shapes
    rows = []
    started = time.time()
    layer_indexes = [{layer: index for index, layer in side.layers.items()} for side in (before, after)]
    for layer in sorted(set(totals[0]) | set(totals[1])):
        if not totals[0][layer] and not totals[1][layer]:
            continue
        shapes = []
        for side, indexes, side_flat in zip((before, after), layer_indexes, flat):
            counter = collections.Counter(side_flat.get(layer, {}))
            if layer in indexes:
                counter.update(shape_key(shape) for shape in side.top.shapes(indexes[layer]).each())
            shapes.append(counter)
        only_before = sum((shapes[0] - shapes[1]).values()) + placed_counts[0][layer]
        only_after = sum((shapes[1] - shapes[0]).values()) + placed_counts[1][layer]
        layer_kind = classes.get(layer, "unknown")
        if layer_kind == "unknown":
            verdict = "unknown layer"
        elif only_before or only_after:
            verdict = "differs" if layer_kind == "metal" else "base differs"
        else:
            verdict = "same"
        name = declared.get(layer) or names.get(layer, "unnamed")
        rows.append([name, f"{layer[0]}/{layer[1]}", layer_kind, totals[0][layer], totals[1][layer],
                     only_before, only_after, verdict])
    progress(f"{len(rows)} layers compared in {time.time() - started:.1f} s")
    placed_differ = sum(placed[0].values()) + sum(placed[1].values())
    return rows, placed_differ


def print_table(rows):
    widths = [max(len(str(row[column])) for row in [COLUMNS] + rows) for column in range(len(COLUMNS))]
    for row in [COLUMNS] + rows:
        print("  ".join(str(value).rjust(width) if isinstance(value, int) else str(value).ljust(width)
                        for value, width in zip(row, widths)).rstrip())


def write_rst(path, rows, before, after):
    widths = [max(len(str(row[column])) for row in [COLUMNS] + rows) for column in range(len(COLUMNS))]
    rule = "  ".join("=" * width for width in widths)
    lines = [".. Generated by scripts/compare_gds_layers.py", "",
             f".. Before: {before}", f".. After: {after}", "", rule,
             "  ".join(name.ljust(width) for name, width in zip(COLUMNS, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress(f"table written to {path}")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer for a metal-only change")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", help="top cell, by default the one top cell of each file")
    parser.add_argument("--out", help="RST file for the table")
    parser.add_argument("--platform", help="platform folder, by default $FLOW_HOME/platforms/asap7")
    parser.add_argument("--layer", action="append", default=[], metavar="NUMBER/DATATYPE=NAME",
                        help="a layer that the kit's map does not name, always compared as a base layer")
    args = parser.parse_args()
    started = time.time()

    # Name and class every layer from the kit
    platform = args.platform
    if not platform:
        if not os.environ.get("FLOW_HOME"):
            fail("FLOW_HOME is not set and no --platform was given")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    names = kit_layers(platform)
    classes = {layer: layer_class(name) for layer, name in names.items()}
    declared = {}
    for item in args.layer:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", item)
        if not match:
            fail(f"cannot read --layer {item}")
        layer = (int(match.group(1)), int(match.group(2)))
        if layer in names:
            fail(f"--layer {item}: the kit already names {layer[0]}/{layer[1]} {names[layer]}")
        declared[layer] = match.group(3)
        classes[layer] = "base"

    # Read both files
    before = Side("before", args.before, args.top)
    after = Side("after", args.after, args.top)
    problems = []
    if before.layout.dbu != after.layout.dbu:
        problems.append(f"database units differ ({before.layout.dbu} and {after.layout.dbu})")
    if before.top.name != after.top.name:
        problems.append(f"top cells differ ({before.top.name} and {after.top.name})")

    # Compare the cells below the top
    for side in (before, after):
        side.count_shapes()
    changed = compare_cells(before, after, classes)
    if changed:
        problems.append(f"{len(changed)} cells defined differently ({', '.join(changed[:EXAMPLES])})")

    # Compare each layer of the whole layout
    rows, placed_differ = layer_table(before, after, classes, names, declared)
    if placed_differ:
        problems.append(f"{placed_differ} top instances of placed cells differ")
    print_table(rows)
    if args.out:
        write_rst(args.out, rows, args.before, args.after)

    unknown = [f"{row[1]}" for row in rows if row[2] == "unknown"]
    base = [f"{row[0]} {row[1]}".strip() for row in rows if row[7] == "base differs"]
    metal = [f"{row[0]} {row[1]}" for row in rows if row[7] == "differs"]
    if unknown:
        problems.insert(0, f"layers not in the kit's map: {', '.join(unknown)}")
    if base:
        problems.insert(0, f"base layers differ: {', '.join(base)}")
    elapsed = time.time() - started
    if problems:
        fail(f"{'; '.join(problems)} ({elapsed:.0f} s)")
    if metal:
        print(f"compare_gds_layers: PASS only metal and via layers differ: {', '.join(metal)} ({elapsed:.0f} s)")
    else:
        print(f"compare_gds_layers: PASS no layer differs ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()

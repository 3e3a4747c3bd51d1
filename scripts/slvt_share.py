# SLVT share check

import argparse
import os
import re
import sys
from collections import Counter

LIMIT_PCT = 28.0
CELL_NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"^(?P<cell>[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?"
                      r"(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\((?P<pins>.*)\)$", re.S)


def fail(text):
    print(f"slvt_share: FAIL {text}")
    sys.exit(1)


def classify(cell, odb_class=None):
    """Return (kind, flavour): kind is logic, tap, fill or macro."""
    match = CELL_NAME.match(cell)
    if odb_class == "BLOCK" or (odb_class is None and not match):
        return "macro", None
    if not match:
        fail(f"cell {cell} (class {odb_class}) is neither an ASAP7 cell nor a macro")
    base = match.group("base")
    if odb_class == "CORE_WELLTAP" or base.startswith("TAPCELL"):
        return "tap", None
    if odb_class == "CORE_SPACER" or base.startswith(("FILLER", "DECAP")):
        return "fill", None
    return "logic", FLAVOURS[match.group("flavour")]


# Netlist reading

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)

    modules = {}
    current = None
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            current = statement.split(None, 2)[1].split("(")[0]
            modules[current] = Counter()
        elif keyword == "endmodule":
            current = None
        elif current is None:
            fail(f"{path}: statement outside a module: {statement[:80]!r}")
        elif keyword in DECLARATIONS:
            continue
        else:
            match = INSTANCE.match(statement)
            if not match:
                fail(f"{path}: unparsed statement in {current}: {statement[:80]!r}")
            modules[current][match.group("cell")] += 1
    if not modules:
        fail(f"{path}: no module found")
    return modules


def flatten(modules, top, counts, factor=1):
    for cell, number in modules[top].items():
        if cell in modules:
            flatten(modules, cell, counts, factor * number)
        else:
            counts[cell] += factor * number


def netlist_cells(path, top):
    modules = read_netlist(path)
    used = {cell for cells in modules.values() for cell in cells}
    if top is None:
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            fail(f"{path}: cannot tell the top module among {', '.join(sorted(tops))}; give --top")
        top = tops[0]
    if top not in modules:
        fail(f"{path}: no module {top}")
    print(f"slvt_share: top module {top}, {len(modules)} module(s) in the netlist")
    counts = Counter()
    flatten(modules, top, counts)
    return {cell: (number, None) for cell, number in counts.items()}


# Database reading

def database_cells(path):
    try:
        import odb
    except ImportError:
        fail("the odb module is missing; run this under openroad -python for a database")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"cannot read {path}")
    block = db.getChip().getBlock()
    print(f"slvt_share: block {block.getName()}")
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        number, odb_class = cells.get(name, (0, master.getType()))
        cells[name] = (number + 1, odb_class)
    return cells


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or database")
    parser.add_argument("design", help="Verilog netlist (.v) or OpenROAD database (.odb)")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        fail(f"no file {args.design}")
    print(f"slvt_share: reading {args.design}")
    if args.design.endswith(".odb"):
        cells = database_cells(args.design)
    else:
        cells = netlist_cells(args.design, args.top)

    # Sort the cells into counted logic and left-out kinds
    kinds = Counter()
    flavours = Counter()
    macros = Counter()
    for cell, (number, odb_class) in sorted(cells.items()):
        kind, flavour = classify(cell, odb_class)
        kinds[kind] += number
        if flavour:
            flavours[flavour] += number
        if kind == "macro":
            macros[cell] += number

    counted = kinds["logic"]
    print(f"slvt_share: left out {kinds['tap']} tap, {kinds['fill']} fill and decap, "
          f"{kinds['macro']} macro instances")
    for cell, number in sorted(macros.items()):
        print(f"slvt_share:   macro {cell} x {number}")
    if counted == 0:
        fail("no standard cells counted")
    print(f"slvt_share: {'flavour':<6} {'cells':>8} {'share':>7}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"slvt_share: {flavour:<6} {flavours[flavour]:>8} {100.0 * flavours[flavour] / counted:>6.2f}%")

    share = 100.0 * flavours["SLVT"] / counted
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: {verdict} {share:.2f}% SLVT ({flavours['SLVT']} of {counted} standard cells), "
          f"limit {args.limit:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

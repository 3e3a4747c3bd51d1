#!/usr/bin/env python3
"""Print the port arcs of the block's Liberty views against the port budgets.

A report, not a check: it gives no verdict. For each group of ports it
prints the worst setup (inputs) or clock-to-output delay at the load of
the budgets (outputs) from the slow view, the least hold or delay from the
fast view, and the margins against the budget:

    input:  setup P - 30 - M_slow - B - S     hold M_fast - 10 - H
    output: setup P + M_slow - B - 30 - D     hold D_min - M_fast - 10

where P is the cycle of the group's clock (1000 ps for core_clk, 2000 ps
for axi_clk), M the mean arrival of that clock at the block's registers
after its clk pin (sign-off's `clocks` figure), B the budget, 30 and 10 ps
the uncertainties. Every arc is related to clk, and the s_axi_* arcs
belong to the clk edges on which axi_clk rises. The groups and budgets
follow constraints/func.sdc (doc/integration.rst). Stops on a port group
with no arc, an arc that it cannot read, or a view that it cannot parse.

Usage: liberty_budgets.py SLOW.lib FAST.lib M_SLOW M_FAST M_AXI_SLOW M_AXI_FAST
"""
import re
import sys

LOAD_FF = 10.0
PERIODS = {"core_clk": 1000.0, "axi_clk": 2000.0}
SETUP_UNCERTAINTY = 30.0
HOLD_UNCERTAINTY = 10.0

# (label, direction, name pattern, budget ps, clock)
GROUPS = [
    ("link_* inputs", "input", r"link_", 350.0, "core_clk"),
    ("link_* outputs", "output", r"link_", 350.0, "core_clk"),
    ("mc_* inputs", "input", r"mc_", 500.0, "core_clk"),
    ("mc_* outputs", "output", r"mc_", 500.0, "core_clk"),
    ("axi_phase", "input", r"axi_phase$", 500.0, "core_clk"),
    # scan_in[3] starts the AXI chain, whose first flop is clocked by axi_clk
    ("scan_in, 15 of 16", "input", r"scan_in\[(?!3\])", 500.0, "core_clk"),
    ("s_axi_* inputs", "input", r"s_axi_", 900.0, "axi_clk"),
    ("s_axi_* outputs", "output", r"s_axi_", 900.0, "axi_clk"),
]


def tokens(text):
    """Groups of a Liberty file as nested (name, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    stack = [("root", "", {}, [])]
    pattern = re.compile(
        r'\s*(?:(?P<close>\})|(?P<group>[A-Za-z_][\w]*)\s*\((?P<garg>[^)]*)\)\s*\{'
        r'|(?P<attr>[A-Za-z_][\w]*)\s*:\s*(?P<value>"[^"]*"|[^;]*?)\s*;'
        r'|(?P<complex>[A-Za-z_][\w]*)\s*\((?P<carg>[^)]*)\)\s*;)', re.S)
    while True:
        match = pattern.match(text, position)
        if not match:
            if text[position:].strip():
                raise SystemExit(f"liberty_budgets: cannot parse at: {text[position:position + 80]!r}")
            break
        position = match.end()
        if match.group("close"):
            node = stack.pop()
            stack[-1][3].append(node)
        elif match.group("group"):
            stack.append((match.group("group"), match.group("garg").strip().strip('"'), {}, []))
        elif match.group("attr"):
            stack[-1][2][match.group("attr")] = match.group("value").strip().strip('"')
        else:
            stack[-1][2].setdefault(match.group("complex"), []).append(match.group("carg"))
    if len(stack) != 1:
        raise SystemExit("liberty_budgets: unbalanced braces")
    return stack[0]


def numbers(argument):
    return [float(value) for value in argument.replace('"', "").split(",") if value.strip()]


def table_at(group, load):
    """A table's value at a load, linear between its index points."""
    index = numbers(group[2]["index_1"][0])
    values = numbers(group[2]["values"][0])
    if len(index) != len(values):
        raise SystemExit(f"liberty_budgets: table of {len(values)} values on {len(index)} points")
    if len(values) == 1:
        return values[0]
    for lower in range(len(index) - 1):
        if load <= index[lower + 1] or lower == len(index) - 2:
            fraction = (load - index[lower]) / (index[lower + 1] - index[lower])
            return values[lower] + fraction * (values[lower + 1] - values[lower])
    raise SystemExit("liberty_budgets: empty table")


def pins(node):
    for child in node[3]:
        if child[0] == "pin":
            yield child
        yield from pins(child)


def read_view(path):
    with open(path) as handle:
        root = tokens(handle.read())
    cells = [child for library in root[3] for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"liberty_budgets: {path} has {len(cells)} cells, expected 1")
    arcs = {}
    for pin in pins(cells[0]):
        name = pin[1]
        direction = pin[2].get("direction")
        for timing in pin[3]:
            if timing[0] != "timing" or timing[2].get("related_pin") != "clk":
                continue
            kind = timing[2].get("timing_type")
            tables = {child[0]: child for child in timing[3]}
            if kind in ("setup_rising", "hold_rising"):
                values = [numbers(tables[t][2]["values"][0])[0] for t in ("rise_constraint", "fall_constraint") if t in tables]
            elif kind == "rising_edge":
                values = [table_at(tables[t], LOAD_FF) for t in ("cell_rise", "cell_fall") if t in tables]
            else:
                continue
            if not values:
                raise SystemExit(f"liberty_budgets: {path}: {name} {kind} has no table")
            arcs.setdefault((name, direction), {})[kind] = values
    return arcs


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    slow = read_view(sys.argv[1])
    fast = read_view(sys.argv[2])
    means = {"core_clk": (float(sys.argv[3]), float(sys.argv[4])),
             "axi_clk": (float(sys.argv[5]), float(sys.argv[6]))}
    print(f"liberty_budgets: {sys.argv[1]} and {sys.argv[2]}, load {LOAD_FF} fF")
    for clock, (mean_slow, mean_fast) in means.items():
        print(f"liberty_budgets: {clock} cycle {PERIODS[clock]:.0f} ps, M {mean_slow} ps (slow), {mean_fast} ps (fast)")
    print(f"{'ports':<20} {'count':>5} {'budget':>6}  {'worst, slow':<32} {'margin':>7}  {'least, fast':<32} {'margin':>7}")
    for label, direction, pattern, budget, clock in GROUPS:
        period = PERIODS[clock]
        mean_slow, mean_fast = means[clock]
        names = [name for (name, kind) in slow if kind == direction and re.match(pattern, name)]
        if not names:
            raise SystemExit(f"liberty_budgets: no arc for {label}")
        if direction == "input":
            worst = max(names, key=lambda name: max(slow[(name, direction)].get("setup_rising", [float("-inf")])))
            setup = max(slow[(worst, direction)]["setup_rising"])
            setup_margin = period - SETUP_UNCERTAINTY - mean_slow - budget - setup
            holds = [name for name in names if (name, direction) in fast and "hold_rising" in fast[(name, direction)]]
            if not holds:
                raise SystemExit(f"liberty_budgets: no hold arc for {label} in {sys.argv[2]}")
            least = max(holds, key=lambda name: max(fast[(name, direction)]["hold_rising"]))
            hold = max(fast[(least, direction)]["hold_rising"])
            hold_margin = mean_fast - HOLD_UNCERTAINTY - hold
        else:
            worst = max(names, key=lambda name: max(slow[(name, direction)]["rising_edge"]))
            setup = max(slow[(worst, direction)]["rising_edge"])
            setup_margin = period + mean_slow - budget - SETUP_UNCERTAINTY - setup
            delays = [name for name in names if (name, direction) in fast and "rising_edge" in fast[(name, direction)]]
            if not delays:
                raise SystemExit(f"liberty_budgets: no clock-to-output arc for {label} in {sys.argv[2]}")
            least = min(delays, key=lambda name: min(fast[(name, direction)]["rising_edge"]))
            hold = min(fast[(least, direction)]["rising_edge"])
            hold_margin = hold - mean_fast - HOLD_UNCERTAINTY
        print(f"{label:<20} {len(names):>5} {budget:>6.0f}  {setup:>7.1f} ({worst:<22}) {setup_margin:>7.1f}  "
              f"{hold:>7.1f} ({least:<22}) {hold_margin:>7.1f}")


if __name__ == "__main__":
    main()

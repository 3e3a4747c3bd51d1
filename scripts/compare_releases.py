#!/usr/bin/env python3
"""Before-and-after table of two releases.

Reads the two sign-off reports (report.json of `signoff run`) and the logs
of the project's checks on each final database (make checks-final), and
writes a reStructuredText table of every slack class
in both modes at SS, TT and FF, the clock insertion delay, skew and slew,
IR drop on both rails, power, SLVT share and utilization.

Every row must be found in both inputs: a missing report item, figure or
check line, or a line that does not parse, stops the script with an error,
so that a table is never written with a gap.
"""

import argparse
import json
import re
import sys


def fail(message):
    print(f"compare_releases: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def load_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    items = {}
    for check, body in report.get("checks", {}).items():
        for item in body.get("items", []):
            items[f"{check}:{item['name']}"] = item.get("text", "")
    return report, items


# A slack item reads "0.002437 ns (at least 0), START to END"
SLACK = re.compile(r"^(-?[0-9.eE+-]+) ns \(at least [^)]*\)(?:, (.*))?$")
# An IR item reads "1.7704 % (at most 2.4), 12.4 mV at NODE (X, Y)"
DROP = re.compile(r"^([0-9.eE+-]+) % \(at most [^)]*\), ([0-9.]+) mV")
# A port-skew item reads "0.032093 ns (at most 0.05), ..."
SKEW = re.compile(r"^([0-9.eE+-]+) ns \(at most [^)]*\)")


def slack_rows(before_items, after_items, labels):
    names = sorted(key for key in before_items if key.startswith("slack:"))
    if not names:
        fail(f"the {labels[0]} report has no slack item")
    rows = []
    for key in names:
        if key not in after_items:
            fail(f"the {labels[1]} report has no item {key}")
        values = []
        for items in (before_items, after_items):
            match = SLACK.match(items[key])
            if not match:
                fail(f"unparsed slack item {key}: {items[key]}")
            values.append((float(match.group(1)) * 1000.0, match.group(2) or ""))
        rows.append((key[len("slack:"):], values[0][0], values[1][0], values[1][1]))
    extra = sorted(key for key in after_items if key.startswith("slack:") and key not in before_items)
    if extra:
        fail(f"the {labels[1]} report has slack items that {labels[0]} lacks: {extra}")
    return rows


def figure(report, name, path):
    figures = report.get("figures", {})
    if name not in figures or figures[name] is None:
        fail(f"{path} has no figure {name}")
    return float(figures[name])


def checks_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def own_checks(path):
    lines = checks_lines(path)
    found = {}
    # The last SLVT line is the latest database's
    slvt = [line for line in lines if re.match(r"^slvt_share: (PASS|FAIL) ", line)]
    if not slvt:
        fail(f"{path} has no slvt_share verdict")
    match = re.match(r"^slvt_share: (PASS|FAIL) ([0-9.]+)% SLVT", slvt[-1])
    if not match:
        fail(f"unparsed SLVT line in {path}: {slvt[-1]}")
    found["SLVT share (%)"] = float(match.group(2))
    utilization = [line for line in lines if re.match(r"^utilization: (PASS|FAIL) .*reported only", line)]
    if not utilization:
        fail(f"{path} has no utilization figure of the final database")
    match = re.match(r"^utilization: (PASS|FAIL) ([0-9.]+)%", utilization[-1])
    if not match:
        fail(f"unparsed utilization line in {path}: {utilization[-1]}")
    found["Utilization (%)"] = float(match.group(2))
    tree = [line for line in lines if re.match(r"^clock_tree: (SS|TT|FF) +\S+ +[0-9]", line)]
    if len(tree) != 6:
        fail(f"{path} has {len(tree)} clock-tree rows, not 6")
    for line in tree:
        fields = line.split()
        corner, clock = fields[1], fields[2]
        try:
            low, high, skew = float(fields[5]), float(fields[6]), float(fields[8])
        except (IndexError, ValueError):
            fail(f"unparsed clock-tree row in {path}: {line}")
        found[f"{clock} insertion at {corner}, earliest (ps)"] = low
        found[f"{clock} insertion at {corner}, latest (ps)"] = high
        found[f"{clock} skew at {corner} (ps)"] = skew
    verdicts = [line for line in lines if re.match(r"^checks: (PASS|FAIL)", line)]
    if not verdicts:
        fail(f"{path} has no verdict of the checks")
    found["Project checks"] = verdicts[-1].split(":", 1)[1].strip()
    return found


def signoff_figures(report, items, path):
    found = {}
    for rail in ("VDD", "VSS"):
        key = f"ir:drop/{rail}"
        if key not in items:
            fail(f"{path} has no item {key}")
        match = DROP.match(items[key])
        if not match:
            fail(f"unparsed IR item {key}: {items[key]}")
        found[f"IR drop {rail} (%)"] = float(match.group(1))
    for key in sorted(items):
        if key.startswith("clocks:port_skew/"):
            match = SKEW.match(items[key])
            if not match:
                fail(f"unparsed skew item {key}: {items[key]}")
            found[f"Port-register skew {key[len('clocks:port_skew/'):]} (ps)"] = float(match.group(1)) * 1000.0
    found["Clock-pin slew, worst (ps)"] = figure(report, "clock_slew_ps", path)
    found["Clock skew, sign-off figure (ps)"] = figure(report, "clock_skew_ns", path) * 1000.0
    found["Clock latency, sign-off figure (ps)"] = figure(report, "clock_latency_ns", path) * 1000.0
    found["Power (mW)"] = figure(report, "power_mw", path)
    found["Utilization, sign-off figure (%)"] = figure(report, "utilisation_pct", path)
    found["Synthesized cells"] = figure(report, "synth_cells", path)
    found["Placed cells"] = figure(report, "placed_cells", path)
    found["Cell area (um2)"] = figure(report, "cell_area_um2", path)
    found["Wire length (um)"] = figure(report, "wire_length_um", path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="report.json of the earlier release's sign-off")
    parser.add_argument("--after", required=True, help="report.json of the later release's sign-off")
    parser.add_argument("--before-checks", required=True, help="log of the earlier release's checks")
    parser.add_argument("--after-checks", required=True, help="log of the later release's checks")
    parser.add_argument("--labels", nargs=2, default=["1.1", "2.0"], help="names of the two releases")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    labels = args.labels

    before, before_items = load_report(args.before)
    after, after_items = load_report(args.after)
    lines = [
        ".. Generated by scripts/compare_releases.py from the two sign-off reports and",
        "   the logs of the project's checks; do not edit.",
        "",
        f"Slack by class, mode and corner (ps; the path is {labels[1]}'s)",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Class/mode/corner",
        f"     - {labels[0]}",
        f"     - {labels[1]}",
        "     - Change",
        f"     - {labels[1]} path",
    ]
    for name, old, new, path in slack_rows(before_items, after_items, labels):
        lines += [f"   * - {name}", f"     - {old:.1f}", f"     - {new:.1f}", f"     - {new - old:+.1f}",
                  f"     - ``{path}``" if path else "     -"]
    lines += ["", "Clocks, supplies, power and area", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Figure", f"     - {labels[0]}", f"     - {labels[1]}", "     - Change"]
    old_figures = signoff_figures(before, before_items, args.before)
    new_figures = signoff_figures(after, after_items, args.after)
    old_figures.update(own_checks(args.before_checks))
    new_figures.update(own_checks(args.after_checks))
    for name, old in old_figures.items():
        if name not in new_figures:
            fail(f"the {labels[1]} inputs have no figure {name}")
        new = new_figures[name]
        if isinstance(old, str):
            lines += [f"   * - {name}", f"     - {old}", f"     - {new}", "     -"]
            continue
        digits = 0 if name in ("Synthesized cells", "Placed cells", "Wire length (um)") else 2 if "(%)" in name else 1
        change = f"{new - old:+.{digits}f}" if digits else f"{new - old:+.0f}"
        lines += [f"   * - {name}", f"     - {old:.{digits}f}", f"     - {new:.{digits}f}", f"     - {change}"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"compare_releases: wrote {args.out}, {len(slack_rows(before_items, after_items, labels))} slack rows,"
          f" {len(old_figures)} figures")


if __name__ == "__main__":
    main()

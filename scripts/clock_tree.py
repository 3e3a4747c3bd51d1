# Clock insertion delay and skew check

import argparse
import fnmatch
import os
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TCL = os.path.join(ROOT, "scripts", "clock_tree.tcl")
INSERTION_LIMIT_PS = {"core_clk": 350.0, "axi_clk": 420.0}
SKEW_LIMIT_PS = 80.0
COLUMNS = ["pin", "kind", "clocks", "net", "arrival_ps"]


def say(text):
    print(f"clock_tree: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def run_corner(args, corner):
    """Write the sink arrivals of one corner and return the rows."""
    out = os.path.join(args.out, f"sinks_{corner}.tsv")
    log_path = os.path.join(args.out, f"openroad_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_DB=os.path.abspath(args.odb),
                       CHECK_SDC=os.path.abspath(args.sdc), CHECK_SPEF=os.path.abspath(args.spef) if args.spef else "",
                       CHECK_CLOCK_LAYER=args.clock_layer or "", CHECK_OUT=out)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), TCL]
    start = time.time()
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"openroad at {corner} ran over {args.timeout} s")
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    output = (result.stdout + result.stderr).splitlines()
    errors = [line for line in output if "ERROR" in line or line.startswith("Error")]
    for line in errors[:5]:
        say(f"openroad: {line}")
    if result.returncode != 0 or errors or not os.path.isfile(out):
        fail(f"openroad at {corner} failed (exit {result.returncode}, log {log_path})")
    for line in result.stdout.splitlines():
        if line.startswith("clock_tree: "):
            say(f"{corner}: {line[len('clock_tree: '):]}")

    rows = []
    with open(out) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{out} has columns {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                pin, kind, clocks, net, arrival = fields
                rows.append((pin, kind, clocks, net, float(arrival)))
            except ValueError:
                fail(f"{out}:{number}: unparsed line {line.strip()!r}")
    say(f"{corner}: {len(rows)} sinks read in {time.time() - start:.0f} s")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of each clock at each corner")
    parser.add_argument("odb", help="database with a built clock tree")
    parser.add_argument("--spef", help="parasitics of a routed database; without it they are estimated from placement")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--clock-layer", help="layer for estimated clock wires (set_wire_rc -clock -layer)")
    parser.add_argument("--max-sinks", type=int, default=64,
                        help="most clock sinks on one net of a built tree")
    parser.add_argument("--generator", nargs="*", default=["u_clock_divider.*"],
                        help="instances whose register starts a generated clock: the tree feeds them early on "
                             "purpose, so their clock pins are reported but not counted as sinks")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each corner")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "clock_tree"))
    args = parser.parse_args()

    # Check the inputs and tools
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    for path in [args.odb, args.sdc, TCL] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(args.out, exist_ok=True)
    say(f"database {args.odb}")
    say(f"parasitics {'from ' + args.spef if args.spef else 'estimated from placement'}, OCV derates left out")
    say("insertion delay is the late rise arrival from the clk port, skew the spread of those arrivals")

    failures = []
    table = []
    for corner in args.corners:
        rows = run_corner(args, corner)
        if not rows:
            fail(f"no clock sinks at {corner}")

        # Refuse a database whose sinks still hang on a few large nets
        sinks_per_net = Counter(net for pin, kind, clocks, net, arrival in rows)
        net, largest = sinks_per_net.most_common(1)[0]
        if largest > args.max_sinks:
            fail(f"no clock tree built: net {net} drives {largest} of the {len(rows)} clock sinks "
                 f"(a built tree has at most {args.max_sinks} on a net)")

        # Report the clock generators' registers and leave them out
        generators = [row for row in rows
                      if any(fnmatch.fnmatchcase(row[0].rsplit("/", 1)[0], pattern) for pattern in args.generator)]
        if args.generator and not generators:
            fail(f"no clock pin matches the generator patterns {args.generator} at {corner}")
        for pin, kind, clocks, net, arrival in generators:
            say(f"{corner} {clocks}: generator register {pin} at {arrival:.1f} ps, not counted as a sink")
        rows = [row for row in rows if row not in generators]

        # Group the arrivals by clock
        by_clock = defaultdict(list)
        for pin, kind, clocks, net, arrival in rows:
            if clocks == "" or "," in clocks:
                fail(f"{pin} at {corner} has clocks '{clocks}', not exactly one")
            by_clock[clocks].append((arrival, pin, kind))
        for clock, sinks in sorted(by_clock.items()):
            if clock not in INSERTION_LIMIT_PS:
                fail(f"clock {clock} has no insertion limit")
            sinks.sort()
            earliest, latest = sinks[0], sinks[-1]
            skew = latest[0] - earliest[0]
            macros = sum(1 for sink in sinks if sink[2] == "macro")
            ok = latest[0] <= INSERTION_LIMIT_PS[clock] and skew <= SKEW_LIMIT_PS
            table.append((corner, clock, len(sinks), macros, earliest[0], latest[0], skew, ok))
            if not ok:
                failures.append(f"{clock} at {corner}")
            say(f"{corner} {clock}: latest {latest[1]} at {latest[0]:.1f} ps, earliest {earliest[1]} at "
                f"{earliest[0]:.1f} ps")

    # Report every clock and corner
    say(f"{'corner':<6} {'clock':<9} {'sinks':>6} {'macro':>6} {'min ps':>8} {'max ps':>8} {'limit':>6} "
        f"{'skew ps':>8} {'limit':>6}")
    for corner, clock, count, macros, earliest, latest, skew, ok in table:
        say(f"{corner:<6} {clock:<9} {count:>6} {macros:>6} {earliest:>8.1f} {latest:>8.1f} "
            f"{INSERTION_LIMIT_PS[clock]:>6.0f} {skew:>8.1f} {SKEW_LIMIT_PS:>6.0f} {'' if ok else 'over'}")
    if failures:
        fail(f"over a limit: {', '.join(failures)}")
    say(f"PASS insertion delay and skew within limits for {len(table)} clock and corner pairs")


if __name__ == "__main__":
    main()

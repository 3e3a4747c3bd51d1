# Clock path slew check

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TCL = os.path.join(ROOT, "scripts", "clock_slew.tcl")


def say(text):
    print(f"clock_slew: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def sets_clock_limit(path):
    """True when the SDC has a set_max_transition with -clock_path."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        if re.search(r"\bset_max_transition\b", line) and "-clock_path" in line:
            return True
    return False


def run(args, mode, sdc, corner):
    """Return (limits by clock, pin rows) of one mode at one corner."""
    out = os.path.join(args.out, f"slews_{mode}_{corner}.tsv")
    log_path = os.path.join(args.out, f"openroad_{mode}_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_DB=os.path.abspath(args.odb),
                       CHECK_SDC=os.path.abspath(sdc), CHECK_SPEF=os.path.abspath(args.spef) if args.spef else "",
                       CHECK_CLOCK_LAYER=args.clock_layer or "", CHECK_OUT=out)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), TCL]
    start = time.time()
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout,
                                cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"openroad for {mode} at {corner} ran over {args.timeout} s")
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    output = (result.stdout + result.stderr).splitlines()
    errors = [line for line in output if "ERROR" in line or line.startswith("Error")]
    for line in errors[:5]:
        say(f"openroad: {line}")
    if result.returncode != 0 or errors or not os.path.isfile(out):
        fail(f"openroad for {mode} at {corner} failed (exit {result.returncode}, log {log_path})")

    limits = {}
    rows = []
    with open(out) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "limit" and len(fields) == 3:
                    limits[fields[1]] = min(float(fields[2]), limits.get(fields[1], float("inf")))
                elif fields[0] == "pin" and len(fields) == 4:
                    rows.append((fields[1], fields[2].split(",") if fields[2] else [], float(fields[3])))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{out}:{number}: unparsed line {line.strip()!r}")
    say(f"{mode} {corner}: {len(limits)} clock limits, {len(rows)} clock pins in {time.time() - start:.0f} s")
    return limits, rows


def main():
    parser = argparse.ArgumentParser(description="Slew at every clock tree pin against the SDC's clock path limit")
    parser.add_argument("odb", help="database with a built clock tree")
    parser.add_argument("--sdc", nargs="+", default=sorted(glob.glob(os.path.join(ROOT, "constraints", "*.sdc"))),
                        help="one SDC a mode, named after the file")
    parser.add_argument("--spef", help="parasitics of a routed database; without it they are estimated from placement")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--clock-layer", help="layer for estimated clock wires (set_wire_rc -clock -layer)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each mode and corner")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "clock_slew"))
    args = parser.parse_args()

    # Find the modes whose SDC sets a clock path limit
    if not args.sdc:
        fail("no SDC given")
    limited = []
    for sdc in args.sdc:
        if not os.path.isfile(sdc):
            fail(f"no file {sdc}")
        mode = os.path.splitext(os.path.basename(sdc))[0]
        if sets_clock_limit(sdc):
            say(f"mode {mode}: {sdc} sets set_max_transition -clock_path")
            limited.append((mode, sdc))
        else:
            say(f"mode {mode}: {sdc} sets no set_max_transition -clock_path")
    if not limited:
        say("PASS not applicable, no SDC sets a clock path transition limit")
        return

    # Check the inputs and tools
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    for path in [args.odb, TCL] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(args.out, exist_ok=True)
    say(f"database {args.odb}, parasitics {'from ' + args.spef if args.spef else 'estimated from placement'}")

    # Compare every clock pin with the tightest limit of its clocks
    failures = 0
    for mode, sdc in limited:
        for corner in args.corners:
            limits, rows = run(args, mode, sdc, corner)
            if not limits:
                fail(f"{sdc} names a clock path limit, but openroad recorded none for {mode}")
            if not rows:
                fail(f"no clock pins found for {mode} at {corner}")
            checked = 0
            over = []
            worst = None
            for pin, clocks, slew in rows:
                bounds = [limits[clock] for clock in clocks if clock in limits]
                if not bounds:
                    continue
                checked += 1
                if worst is None or slew - min(bounds) > worst[0] - worst[1]:
                    worst = (slew, min(bounds), pin)
                if slew > min(bounds):
                    over.append((slew - min(bounds), pin, slew, min(bounds)))
            unlimited = len(rows) - checked
            text = ", ".join(f"{clock} {value:g} ps" for clock, value in sorted(limits.items()))
            say(f"{mode} {corner}: limits {text}; {checked} pins checked, {unlimited} on clocks without a limit")
            if worst:
                say(f"{mode} {corner}: worst {worst[2]} at {worst[0]:.1f} ps against {worst[1]:g} ps")
            for excess, pin, slew, bound in sorted(over, reverse=True)[:10]:
                say(f"{mode} {corner}: over {pin} {slew:.1f} ps, limit {bound:g} ps")
            if over:
                failures += 1
                say(f"{mode} {corner}: {len(over)} pins over their limit")
            if checked == 0:
                fail(f"no clock pin of {mode} at {corner} falls under a limit")
    if failures:
        fail(f"clock slew over its limit in {failures} mode and corner pairs")
    say(f"PASS every clock pin within its limit in {len(limited) * len(args.corners)} mode and corner pairs")


if __name__ == "__main__":
    main()

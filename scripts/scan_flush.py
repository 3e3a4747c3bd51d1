# Scan chain flush in shift mode

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import reset_xcheck as sim  # noqa: E402

ROOT = sim.ROOT
BENCH = os.path.join(ROOT, "tests", "scan_flush_tb.v")
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
LIB_FILES = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
             "SIMPLE_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib"]
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\w+)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_(R|L|SL)$")
VERILATOR_LINES = [re.compile(r"^- \S+:\d+: Verilog \$finish$"), re.compile(r"^- S i m u l a t i o n   R e p o r t: "),
                   re.compile(r"^- Verilator: ")]
CHAIN_COUNT = 16
CHAIN_LINE = re.compile(r"^chain (\d+) (\w+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\d+)$")
FLOP_LINE = re.compile(r"^  (\S+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)

sim.TAG = "scan_flush"
say = sim.say
fail = sim.fail


def read_chains(path):
    """Return {port index: (clock, length, inversions, [flop names])}."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = CHAIN_LINE.match(line)
            if match:
                chain, clock, port_in, port_out, length, inversions = match.groups()
                if not chain == port_in == port_out:
                    fail(f"{path}:{number}: chain {chain} joins scan_in[{port_in}] to scan_out[{port_out}]")
                if int(chain) in chains:
                    fail(f"{path}:{number}: chain {chain} appears twice")
                current = int(chain)
                chains[current] = (clock, int(length), int(inversions), [])
                continue
            match = FLOP_LINE.match(line)
            if match and current is not None:
                chains[current][3].append(match.group(1).replace("\\", ""))
                continue
            fail(f"{path}:{number}: unparsed line {line!r}")

    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    for chain, (clock, length, inversions, flops) in sorted(chains.items()):
        if length != len(flops) or length == 0:
            fail(f"{path}: chain {chain} gives length {length} but lists {len(flops)} flops")
    return chains


def write_netlist(odb_path, out_dir, timeout):
    """Write the Verilog of a database with openroad."""
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    netlist = os.path.join(out_dir, "chains_netlist.v")
    script = os.path.join(out_dir, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(odb_path)}}}\nwrite_verilog {{{netlist}}}\n")
    say(f"writing the netlist of {odb_path}")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"writing the netlist took over {timeout} s")
    if result.returncode != 0 or not os.path.isfile(netlist):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"openroad could not write the netlist of {odb_path}")
    return netlist


def check_flops(netlist, chains):
    """Every listed flop must be a scan flop of the netlist, and listed once."""
    with open(netlist) as handle:
        text = handle.read()
    cells = {}
    for cell, name in INSTANCE.findall(text):
        cells[name.strip().lstrip("\\")] = cell
    listed = set()
    for chain, (clock, length, inversions, flops) in sorted(chains.items()):
        for flop in flops:
            if flop in listed:
                fail(f"flop {flop} is listed twice")
            listed.add(flop)
            cell = cells.get(flop)
            if cell is None:
                fail(f"chain {chain} lists {flop}, which the netlist lacks")
            if not cell.startswith("SDF"):
                fail(f"chain {chain} lists {flop}, a {cell} and not a scan flop")
    scan_flops = sum(1 for cell in cells.values() if cell.startswith("SDF"))
    say(f"{len(listed)} listed flops found in the netlist, which has {scan_flops} scan flops")
    if scan_flops != len(listed):
        fail(f"{scan_flops - len(listed)} scan flops of the netlist are on no chain")


def write_liberty_models(netlist, out_dir, timeout):
    """Write cell models from the TT Liberty by Yosys, with own clock gate and physical cells."""
    script = os.path.join(out_dir, "liberty_cells.ys")
    models = os.path.join(out_dir, "liberty_cells.v")
    with open(script, "w") as handle:
        for vt in ("RVT", "LVT", "SLVT"):
            for name in LIB_FILES:
                path = os.path.join(LIB_DIR, "asap7sc7p5t_" + name.format(vt=vt))
                if not os.path.isfile(path):
                    fail(f"no Liberty file {path}")
                handle.write(f"read_liberty -overwrite -ignore_miss_func {path}\n")
        handle.write(f"write_verilog -noattr {models}\n")
    try:
        result = subprocess.run(["yosys", "-q", "-l", os.path.join(out_dir, "liberty_cells.log"), script],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"yosys ran over {timeout} s")
    if result.returncode != 0 or not os.path.isfile(models):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail("yosys could not write the cell models")
    with open(models) as handle:
        modelled = set(re.findall(r"^module (\w+)", handle.read(), re.M))

    # Add what read_liberty leaves out, as far as the netlist uses it
    with open(netlist) as handle:
        used = set(cell for cell, name in INSTANCE.findall(handle.read()))
    extra = os.path.join(out_dir, "extra_cells.v")
    gates = physical = 0
    with open(extra, "w") as handle:
        handle.write("// Generated by scripts/scan_flush.py: clock gates and physical cells\n\n")
        for cell in sorted(used - modelled):
            if CLOCK_GATE.match(cell):
                handle.write(f"module {cell} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n"
                             f"  reg enable_latched;\n  always_latch if (!CLK) enable_latched = ENA | SE;\n"
                             f"  assign GCLK = CLK & enable_latched;\nendmodule\n\n")
                gates += 1
            elif PHYSICAL_CELLS.match(cell):
                handle.write(f"module {cell};\nendmodule\n\n")
                physical += 1
            elif cell not in ("module", "sigatoka") and not cell.startswith("fakeregfile_"):
                fail(f"no model for cell {cell}")
    say(f"{len(modelled)} cells from Liberty, {gates} clock gates and {physical} physical cells written by hand")
    return [models, extra]


def build_verilator(sources, out_dir, threads, timeout):
    """Build the bench with Verilator and return the binary."""
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    build = os.path.join(out_dir, "verilator")
    shutil.rmtree(build, ignore_errors=True)
    log_path = os.path.join(out_dir, "flush_build.log")

    # Compile the C++ without optimisation, which halves the build for a run of well under a second
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_flush_tb",
               "--x-assign", "unique", "--x-initial", "unique", "-o", "flush", "--Mdir", build,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"building with Verilator took over {timeout} s")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    messages = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("%")]
    for line in messages[:20]:
        say(f"verilator: {line}")
    binary = os.path.join(build, "flush")
    if result.returncode != 0 or messages or not os.path.isfile(binary):
        fail(f"building with Verilator (exit {result.returncode}, {len(messages)} messages, log {log_path})")
    say(f"built with Verilator in {time.time() - start:.0f} s")
    return binary


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--chains", default=os.path.join(ROOT, "build", "backend", "reports", "chains.txt"),
                        help="chain order, lengths and inversions")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate netlist with stitched chains")
    source.add_argument("--odb", help="database with stitched chains, written out as Verilog first")
    parser.add_argument("--macros", nargs="+", default=sorted(glob.glob(os.path.join(ROOT, "macros", "*.v"))))
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="Verilator with Liberty cells, or Icarus with the kit models (four-state, slower)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "scan_flush"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each step")
    args = parser.parse_args()

    # Check the inputs and tools
    tools = ("yosys", "verilator") if args.simulator == "verilator" else ("iverilog", "vvp")
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in [args.chains, args.netlist or args.odb, BENCH] + args.macros:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(args.out, exist_ok=True)

    # Read the chains and match them to the netlist
    chains = read_chains(args.chains)
    for chain, (clock, length, inversions, flops) in sorted(chains.items()):
        say(f"chain {chain:>2} {clock:<8} {length:>5} flops, {inversions} inversions")
    netlist = args.netlist or write_netlist(args.odb, args.out, args.timeout)
    say(f"netlist {netlist}")
    check_flops(netlist, chains)

    # Build the bench
    plusargs = []
    for chain, (clock, length, inversions, flops) in sorted(chains.items()):
        plusargs += [f"+length{chain}={length}", f"+inversions{chain}={inversions}"]
    if args.simulator == "verilator":
        cells = write_liberty_models(netlist, args.out, args.timeout)
        binary = build_verilator(cells + args.macros + [netlist, BENCH], args.out, args.threads, args.timeout)
        run = dict(command=[binary, "+verilator+rand+reset+2", "+verilator+seed+7"], tool_lines=VERILATOR_LINES)
    else:
        cells = os.path.join(args.out, "asap7_cells.v")
        sim.write_cell_models(cells)
        binary = sim.compile_bench(args.out, "flush", "scan_flush_tb", [cells] + args.macros + [netlist, BENCH],
                                   args.timeout)
        run = {}

    # Shift the patterns through
    say(f"simulating with {args.simulator}")
    if not sim.run_bench(args.out, "flush", binary, "flush", "FLUSH", args.timeout, plusargs, **run):
        fail(f"a pattern did not come out of every chain as {args.chains} states")
    say(f"PASS every chain of {netlist} shifts its pattern out after its length with the stated inversion")


if __name__ == "__main__":
    main()

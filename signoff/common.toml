# Sign-off settings of every configuration of the block

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The register files' Liberty is the flow's copy (macros/liberty_copy.py),
# which is the kit's typical view without its internal-power tables: the
# specification gives each macro's power as an estimate, since the macros
# carry no power data, and that estimate is [power] macro_mw. With the kit's
# tables, 77.5 mW of made-up clock-pin energy came on top (runs/16-signoff.rst).
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lib = { typical = "build/flow/macros/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
lib = { typical = "build/flow/macros/fakeregfile_64x64.lib" }

# The scan chains are stitched after placement (flow/stage_chains.tcl), so
# the synthesized netlist has scan flops shifting from their own D and tied
# scan outputs. Functional mode holds scan_en at 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; each scan_out is the last flop ANDed with test_mode"

# AXI4-Lite fields that the register map does not use (doc/interface.rst,
# Registers): the slave decodes address bits 11:2, ignores s_axi_wstrb, and
# no writable register is wider than 8 bits
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[8]",
         "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]",
         "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]",
         "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
         "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb"]
reason = "word addresses, strobes ignored and registers of at most 8 writable bits, as the register map states"

# Responses are OKAY or SLVERR, so bit 0 of each is 0, and no register has a
# bit at 16 to 31 but bit 21 (CONFIG's lines per LD, 0x20)
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[16]", "s_axi_rdata[17]", "s_axi_rdata[18]",
         "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[22]", "s_axi_rdata[23]", "s_axi_rdata[24]",
         "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]",
         "s_axi_rdata[30]", "s_axi_rdata[31]"]
reason = "responses are OKAY or SLVERR, and the register map has no other bit from 16 to 31"

# Each reset is sampled on both edges by a two-stage synchronizer of its
# own domain (rtl/reset_synchronizer.sv); nothing else reads the raw reset
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "two-stage synchronizers u_core_reset and u_axi_reset, both edges synchronized"

# In test mode the synchronizers are bypassed, so that the tester controls
# reset directly; it holds both resets inactive while it shifts
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers; the tester holds the resets during shift"

[power]
mode = "func"
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Port budgets that the specification leaves to the design
[[timing.port]]
name = "axi_phase"
modes = ["func"]
input_ns = [0.0, 0.5]

# The AXI divider register is clocked early in the core tree, by the AXI
# tree's delay plus its own clock-to-output, so that the AXI registers
# arrive with the core registers (flow/stage_cts.tcl). axi_phase, which it
# samples, keeps its 500 ps budget from the mean arrival, and the early
# clock only adds to that path's hold margin.
[[timing.offset]]
name = ["u_clock_divider.divided$_DFF_P_"]
reason = "the divider register is clocked ahead of the mean by the AXI tree's delay, so that both domains arrive together"

# In functional mode the scan inputs are timed like the other south-edge
# inputs (constraints/func.sdc); scan_en holds every flop on D there
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Faults for the project's own checks, each planted where its check reads

# The LD_COUNT guard of the top, taken out
[[fault]]
patch = "tests/cases/ld_count_unguarded.patch"
command = "sh tests/cases/ld_count_elaboration.sh"
says = "ld_count: FAIL LD_COUNT=8 elaborated"

# The netlist and floorplan faults need the flow's synthesis and floorplan in
# build/ (make flow-synth, then build/flow/db/2_taps.odb)

# SLVT share over its limit
[[fault]]
name = "slvt_share_over"
build = "cp tests/cases/slvt_share_over.v build/flow/results/asap7/sigatoka/base/1_synth.v"
command = "python3 scripts/slvt_share.py build/flow/results/asap7/sigatoka/base/1_synth.v"
needs = ["build/flow/results/asap7/sigatoka/base/1_synth.v"]
says = "slvt_share: FAIL 37.50% SLVT"

# Control output on a flop without reset
[[fault]]
name = "reset_xcheck_unreset"
build = "cp tests/cases/reset_xcheck_unreset.v build/flow/results/asap7/sigatoka/base/1_synth.v"
command = "python3 scripts/reset_xcheck.py build/flow/results/asap7/sigatoka/base/1_synth.v --out build/checks/reset_xcheck"
needs = ["build/flow/results/asap7/sigatoka/base/1_synth.v"]
says = "xcheck: unknown mc_req_valid"

# Floorplan far under the utilization target
[[fault]]
name = "utilization_sparse"
build = "CASE_OUT=build/flow/db/2_taps.odb openroad -no_init -no_splash -exit tests/cases/utilization_sparse.tcl"
command = "openroad -no_init -no_splash -exit -threads 1 -python scripts/utilization.py build/flow/db/2_taps.odb --target 48 --tolerance 1"
says = "utilization: FAIL 14.69%"
needs = ["build/flow/db/2_taps.odb"]

# Scan chains of the small stitched case: a bypassed flop, a wrong inversion
[[fault]]
patch = "tests/cases/scan_flush_bypass.patch"
command = "python3 tests/cases/scan_flush_case.py --out build/checks/cases/scan_flush && python3 scripts/scan_flush.py --netlist build/checks/cases/scan_flush/netlist.v --chains build/checks/cases/scan_flush/chains.txt --out build/checks/cases/scan_flush/check"
says = "flush: 1 of 16 chains failed"

[[fault]]
patch = "tests/cases/scan_flush_inversion.patch"
command = "python3 tests/cases/scan_flush_case.py --out build/checks/cases/scan_flush && python3 scripts/scan_flush.py --netlist build/checks/cases/scan_flush/netlist.v --chains build/checks/cases/scan_flush/chains.txt --out build/checks/cases/scan_flush/check"
says = "flush: 1 of 16 chains failed"

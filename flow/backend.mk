# Sigatoka-MUX back end, placed database to GDS and views

BACKEND_BUILD ?= $(FLOW_ROOT)/build/backend
BACKEND_THREADS ?= 12
BACKEND_CPUS ?= 0-11
BACKEND_PLACED ?= $(FLOW_DB)/3_place.odb

BACKEND_DB := $(BACKEND_BUILD)/db
BACKEND_LOGS := $(BACKEND_BUILD)/logs
BACKEND_REPORTS := $(BACKEND_BUILD)/reports
BACKEND_STAMPS := $(BACKEND_BUILD)/stamps
BACKEND_RESULTS := $(BACKEND_BUILD)/results/asap7/sigatoka/base
BACKEND_VIEWS := $(BACKEND_BUILD)/views

# Clock tree and repair, margins in ps. A hold margin of 15 ps put 6,466
# hold buffers on shift paths between flops of one clock leaf, which have
# no skew and no clock variation; 5 ps put 1,633 (runs/12-hold-margin.rst).
BACKEND_SETUP_MARGIN ?= 10
BACKEND_HOLD_MARGIN ?= 5

# Margins of the timing ECO on the routed database, in ps. Scan inputs (SI)
# get a margin of their own: at 15 ps they took 5,395 of release 1.1's
# 8,094 hold cells, and 5,527 of their 5,657 endpoints met hold without
# them at +12.8 ps on average (runs/25-cell-census.rst).
BACKEND_ECO_SETUP_MARGIN ?= 5
BACKEND_ECO_HOLD_MARGIN ?= 15
BACKEND_ECO_SCAN_HOLD_MARGIN ?= 5
# Shift-mode hold repair in the ECO, 1 or 0 (runs/15-shift-hold.rst)
BACKEND_ECO_SHIFT_HOLD ?= 0
# Setup repair in the ECO, 1 or 0
BACKEND_ECO_SETUP ?= 1
# Extra hold margin at the register files' inputs, ps
BACKEND_ECO_MACRO_HOLD_MARGIN ?= 20
# Hold margin of the scan inputs' first flops, ps
BACKEND_ECO_SCAN_IN_HOLD_MARGIN ?= 40
# Slew margin (percent) and setup margin (ps) of the further ECO rounds'
# repair on routed parasitics. With 5 ps of setup margin a round's route
# left -15.4 ps at SS on an input port's hold-buffer chain, and with 10%
# of slew margin 13 pins over the limit, and with 15 ps of setup margin the
# last round's route took two clock gate enables from +15.0 to -2.0 ps at SS
# (runs/18-guided-eco.rst).
BACKEND_ECO_ROUND_SLEW_MARGIN ?= 20
BACKEND_ECO_ROUND_SETUP_MARGIN ?= 25
# Hold slack (ps at FF) that a round's route stage checks on its own new
# route; endpoints under it take delay cells and their nets are routed once
# more. Sign-off's goal is 2.29 ps, the power stage may give 0.5 ps of the
# worst hold slack, and the further 1.2 ps is the miss that a net's new
# route left in run 31's first build (runs/31-release-3-0.rst)
BACKEND_ECO_ROUTE_HOLD_FLOOR ?= 4
# Core clock-tree targets at SS (ps), which bound the useful skew that the
# ECO gives register files and clock gates (scripts/clock_tree.py checks them)
BACKEND_CORE_INSERTION_TARGET ?= 350
BACKEND_CORE_SKEW_TARGET ?= 80
# Slew (ps) on the routed parasitics above which a round sizes the driver
# or splits the net: 85% of sign-off's 320 ps. The resizer's repair_design
# estimates the wires it repairs and left 13 routed nets over 320 ps at SS
# (runs/19-tree-balance.rst).
BACKEND_ECO_ROUND_ROUTED_SLEW ?= 272
BACKEND_ECO_SLEW_BUFFER ?= BUFx6f_ASAP7_75t_R
# Sign-off's slew limit (ns 0.32 at every corner): the final stage names
# each pin over it on its own extraction
BACKEND_ECO_SLEW_LIMIT ?= 320
# Clock delay (ps) that a round may give a clock gate whose enable misses
# the setup margin, where the registers behind it have slack to give; the
# step is one buffer of about 27 ps at SS
BACKEND_ECO_GATE_SKEW ?= 40
# Clock-pin slew (ps at SS) above which a round buffers a register's clock
# pin that stands 20 um or more from its gate copy; 50 ps at SS is about
# 44 at TT, under the 50 ps target and sign-off's 60
BACKEND_ECO_CLOCK_PIN_SLEW ?= 50
BACKEND_ECO_CLOCK_PIN_BUFFER ?= BUFx4f_ASAP7_75t_SL
# Setup margin (ps at SS) under which the last stage swaps the cells of a
# path to their SLVT twins, and the hold slack (ps at FF) that a swapped
# cell's paths must keep
BACKEND_ECO_VT_SETUP_MARGIN ?= 15
BACKEND_ECO_VT_HOLD_GUARD ?= 10
# Power recovery after the swap stage: the setup slack (ps at SS) and hold
# slack (ps at FF) that every endpoint keeps, or the worst slack before less
# BACKEND_ECO_POWER_GIVE if that is lower; the tiers of cell slack (ps)
# swapped to RVT one after another; and the slew (ps at SS) that a swapped
# cell's outputs must stay under (sign-off's limit is 320)
BACKEND_ECO_POWER_SETUP_MARGIN ?= 20
BACKEND_ECO_POWER_HOLD_MARGIN ?= 10
BACKEND_ECO_POWER_GIVE ?= 0.5
BACKEND_ECO_POWER_TIERS ?= 200 120 80
BACKEND_ECO_POWER_SLEW_GUARD ?= 250

# Clock tree: clock gates cloned to at most this many registers a copy, and
# to registers within this span (um, half perimeter), the
# hand-built core tree's group sizes from the leaves up, and its buffers.
# The last size, 4, puts four level-3 buffers between the root and the 16
# level-2 buffers: on one root net three of those arrived 27 to 78 ps late
# at SS (runs/18-guided-eco.rst, runs/19-tree-balance.rst). Copies of 28
# registers within 28 um, in place of 20 within 24, gave 1,430 copies in
# place of 1,573 on 2.0's placement, with less clock-pin slew (47.0 ps at
# the tree stage, against 51.3) and less spread at the leaf inputs; 32
# within 36 um gave 1,157 copies but 68 ps of slew.
BACKEND_GATE_SINKS ?= 28
BACKEND_FENCED_GATE_SINKS ?= 8
BACKEND_GATE_SPAN ?= 28
BACKEND_GATE_MASTER ?= ICGx5_ASAP7_75t_SL
# Spare flops farther than this (um) from every leaf of ungated registers
# get a leaf buffer of this master for their cluster
BACKEND_SPARE_LEAF_DISTANCE ?= 20
BACKEND_SPARE_LEAF_BUFFER ?= BUFx4f_ASAP7_75t_SL
# Largest half perimeter (um) of the loads of one buffer at each level of the
# core tree, leaves first, 0 for no bound; a larger group is halved again.
# Level-2 groups of eight over the register-file columns spanned up to 104 um,
# and the farthest level-1 input came 35 ps late with 115 ps of slew at SS
# after routing. With level-2 groups of at most 60 um, 23 level-2 buffers
# share 4 level-3 buffers; with 8 level-3 buffers the root's spread grew to
# 96 ps at global route. A leaf of ungated registers that joined the output
# queue's head flops with credit-pool flops 47 um away spanned 91 um; the
# ECO rounds buffered its clock pins, and the head flops' clock came 120 ps
# late at SS, so leaves are bounded at 40 um (runs/27-release-2-0-power.rst).
BACKEND_TREE_FANOUTS ?= 20 16 8 6
BACKEND_TREE_SPANS ?= 40 0 60 0
# Group sizes of the scan enable tree from the loads up
BACKEND_SCAN_ENABLE_FANOUTS ?= 32 16 4 2 2 2
BACKEND_CLOCK_BUFFER ?= BUFx16f_ASAP7_75t_SL
BACKEND_ROOT_BUFFER ?= BUFx24_ASAP7_75t_SL
BACKEND_CTS_ARGS ?= -sink_clustering_enable

# Layers of the clock nets in global routing
BACKEND_CLOCK_LAYERS ?= M4-M7

# Global route capacity adjustments
BACKEND_LAYER_ADJUSTMENT ?= M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25

# Detailed route iterations
BACKEND_ROUTE_ITERATIONS ?= 30

# The HB delay cells are freed again in the stages that repair hold
BACKEND_DONT_USE := $(FLOW_DONT_USE)

BACKEND_ORFS = taskset -c $(BACKEND_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(BACKEND_BUILD) \
	NUM_CORES=$(BACKEND_THREADS) DONT_USE_CELLS="$(BACKEND_DONT_USE)"

BACKEND_SETTINGS = $(FLOW_DIR)/config.mk $(FLOW_DIR)/load.tcl $(FLOW_DIR)/backend_procs.tcl \
	$(FLOW_ROOT)/constraints/func.sdc $(FLOW_MACRO_LIBS)

.PHONY: backend-columns backend-chains backend-cts backend-grt backend-route backend-eco backend-final backend-gds backend-views backend FORCE_BACKEND

FORCE_BACKEND:

# Own copy of the placed database
$(BACKEND_STAMPS)/3_place.inputs: $(BACKEND_PLACED) FORCE_BACKEND
	$(call flow_stamp,$(BACKEND_PLACED))

$(BACKEND_DB)/3_place.odb: $(BACKEND_STAMPS)/3_place.inputs
	@mkdir -p $(BACKEND_DB)
	cp $(BACKEND_PLACED) $@.tmp && mv $@.tmp $@

# Stages, each an openroad session on the previous database
BACKEND_STAGES := 3_chains 4_cts 4_cts_shift 5_grt 5_route 5_eco 5_eco_hold 5_eco_shift 5_eco2 5_eco2_route 5_eco3 5_eco3_route 5_eco_vt 5_eco_power 5_eco_slew 5_eco_slew2 5_eco_repeat 6_final

backend_input_3_chains := $(BACKEND_DB)/3_place.odb
backend_script_3_chains := $(FLOW_DIR)/stage_chains.tcl
backend_input_4_cts := $(BACKEND_DB)/3_chains.odb
backend_script_4_cts := $(FLOW_DIR)/stage_cts.tcl
backend_input_4_cts_shift := $(BACKEND_DB)/4_cts.odb
backend_script_4_cts_shift := $(FLOW_DIR)/stage_cts_shift.tcl
backend_vars_4_cts_shift := BACKEND_SHIFT_SDC=$(FLOW_ROOT)/constraints/shift.sdc
backend_extra_4_cts_shift := $(FLOW_ROOT)/constraints/shift.sdc
backend_input_5_grt := $(BACKEND_DB)/4_cts_shift.odb
backend_script_5_grt := $(FLOW_DIR)/stage_grt.tcl
backend_input_5_route := $(BACKEND_DB)/5_grt.odb
backend_script_5_route := $(FLOW_DIR)/stage_drt.tcl
backend_input_5_eco := $(BACKEND_DB)/5_route.odb
backend_script_5_eco := $(FLOW_DIR)/stage_eco.tcl
backend_vars_5_eco := BACKEND_ECO_SETUP_MARGIN=$(BACKEND_ECO_SETUP_MARGIN) BACKEND_ECO_HOLD_MARGIN=$(BACKEND_ECO_HOLD_MARGIN) \
	BACKEND_ECO_SCAN_HOLD_MARGIN=$(BACKEND_ECO_SCAN_HOLD_MARGIN) BACKEND_ECO_SETUP=$(BACKEND_ECO_SETUP) BACKEND_CORE_INSERTION_TARGET=$(BACKEND_CORE_INSERTION_TARGET) \
	BACKEND_CORE_SKEW_TARGET=$(BACKEND_CORE_SKEW_TARGET)
backend_extra_5_eco := $(FLOW_DIR)/eco_procs.tcl
backend_input_5_eco_hold := $(BACKEND_DB)/5_eco.odb
backend_script_5_eco_hold := $(FLOW_DIR)/stage_eco_hold.tcl
backend_vars_5_eco_hold := $(backend_vars_5_eco) BACKEND_ECO_MACRO_HOLD_MARGIN=$(BACKEND_ECO_MACRO_HOLD_MARGIN) \
	BACKEND_ECO_SCAN_IN_HOLD_MARGIN=$(BACKEND_ECO_SCAN_IN_HOLD_MARGIN)
backend_extra_5_eco_hold := $(FLOW_DIR)/eco_procs.tcl
backend_input_5_eco_shift := $(BACKEND_DB)/5_eco_hold.odb
backend_script_5_eco_shift := $(FLOW_DIR)/stage_eco_shift.tcl
backend_vars_5_eco_shift := $(backend_vars_5_eco) BACKEND_SHIFT_SDC=$(FLOW_ROOT)/constraints/shift.sdc \
	BACKEND_ECO_SHIFT_HOLD=$(BACKEND_ECO_SHIFT_HOLD)
backend_extra_5_eco_shift := $(FLOW_DIR)/eco_procs.tcl $(FLOW_ROOT)/constraints/shift.sdc
# Further ECO rounds, each on the routed stage before it
# (runs/18-guided-eco.rst)
backend_round_vars = $(backend_vars_5_eco) BACKEND_ECO_ROUND_SLEW_MARGIN=$(BACKEND_ECO_ROUND_SLEW_MARGIN) \
	BACKEND_ECO_ROUND_SETUP_MARGIN=$(BACKEND_ECO_ROUND_SETUP_MARGIN) BACKEND_ECO_ROUND_ROUTED_SLEW=$(BACKEND_ECO_ROUND_ROUTED_SLEW) \
	BACKEND_ECO_SLEW_BUFFER=$(BACKEND_ECO_SLEW_BUFFER) BACKEND_ECO_GATE_SKEW=$(BACKEND_ECO_GATE_SKEW) \
	BACKEND_ECO_CLOCK_PIN_SLEW=$(BACKEND_ECO_CLOCK_PIN_SLEW) BACKEND_ECO_CLOCK_PIN_BUFFER=$(BACKEND_ECO_CLOCK_PIN_BUFFER)
backend_input_5_eco2 := $(BACKEND_DB)/5_eco_shift.odb
backend_routed_5_eco2 := 5_eco_shift
backend_input_5_eco3 := $(BACKEND_DB)/5_eco2_route.odb
backend_routed_5_eco3 := 5_eco2_route
define backend_round
backend_script_$(1) := $(FLOW_DIR)/stage_eco_round.tcl
backend_vars_$(1) := $(backend_round_vars) BACKEND_ECO_INPUT=$(backend_routed_$(1)) BACKEND_ECO_OUTPUT=$(1) CORNERS=slow
backend_extra_$(1) := $(FLOW_DIR)/eco_procs.tcl $(FLOW_DIR)/eco_round_procs.tcl
backend_input_$(1)_route := $(BACKEND_DB)/$(1).odb
backend_script_$(1)_route := $(FLOW_DIR)/stage_eco_round_route.tcl
backend_vars_$(1)_route := $(backend_round_vars) BACKEND_ECO_INPUT=$(1) BACKEND_ECO_ROUTED=$(backend_routed_$(1)) \
	BACKEND_ECO_OUTPUT=$(1)_route BACKEND_ECO_ROUTE_HOLD_FLOOR=$(BACKEND_ECO_ROUTE_HOLD_FLOOR)
backend_extra_$(1)_route := $(FLOW_DIR)/eco_procs.tcl $(FLOW_DIR)/eco_round_procs.tcl
endef
$(foreach round,5_eco2 5_eco3,$(eval $(call backend_round,$(round))))
# Threshold-voltage swap on the last routed stage, which keeps every wire
# (flow/stage_eco_vt.tcl, runs/21-vt-swap.rst)
backend_input_5_eco_vt := $(BACKEND_DB)/5_eco3_route.odb
backend_script_5_eco_vt := $(FLOW_DIR)/stage_eco_vt.tcl
backend_vars_5_eco_vt := BACKEND_ECO_INPUT=5_eco3_route BACKEND_ECO_OUTPUT=5_eco_vt \
	BACKEND_ECO_VT_SETUP_MARGIN=$(BACKEND_ECO_VT_SETUP_MARGIN) BACKEND_ECO_VT_HOLD_GUARD=$(BACKEND_ECO_VT_HOLD_GUARD) \
	BACKEND_ECO_VT_SPEF=$(BACKEND_REPORTS)/5_eco3_route.spef
# Power recovery on the same routed database: LVT and SLVT cells with setup slack to
# spare at SS take their RVT twin, which keeps every wire
# (flow/stage_eco_power.tcl, runs/27-release-2-0-power.rst)
backend_input_5_eco_power := $(BACKEND_DB)/5_eco_vt.odb
backend_script_5_eco_power := $(FLOW_DIR)/stage_eco_power.tcl
backend_vars_5_eco_power := BACKEND_ECO_INPUT=5_eco_vt BACKEND_ECO_OUTPUT=5_eco_power \
	BACKEND_ECO_POWER_SETUP_MARGIN=$(BACKEND_ECO_POWER_SETUP_MARGIN) BACKEND_ECO_POWER_HOLD_MARGIN=$(BACKEND_ECO_POWER_HOLD_MARGIN) \
	BACKEND_ECO_POWER_GIVE=$(BACKEND_ECO_POWER_GIVE) BACKEND_ECO_POWER_TIERS="$(BACKEND_ECO_POWER_TIERS)" \
	BACKEND_ECO_POWER_SLEW_GUARD=$(BACKEND_ECO_POWER_SLEW_GUARD) BACKEND_ECO_POWER_SPEF=$(BACKEND_REPORTS)/5_eco3_route.spef
# Last slew repair, in two passes, each on the parasitics of the route
# before it and routing the nets that it changed
# (flow/stage_eco_slew.tcl, runs/28-release-2-0-slew.rst). The power
# stage changes no wire, so the first pass reads 5_eco3_route's SPEF.
slew_vars = CORNERS=slow BACKEND_ECO_ROUND_ROUTED_SLEW=$(BACKEND_ECO_ROUND_ROUTED_SLEW) \
	BACKEND_ECO_SLEW_BUFFER=$(BACKEND_ECO_SLEW_BUFFER)
backend_input_5_eco_slew := $(BACKEND_DB)/5_eco_power.odb
backend_script_5_eco_slew := $(FLOW_DIR)/stage_eco_slew.tcl
backend_vars_5_eco_slew := BACKEND_ECO_INPUT=5_eco_power BACKEND_ECO_OUTPUT=5_eco_slew $(slew_vars) \
	BACKEND_ECO_SLEW_SPEF=$(BACKEND_REPORTS)/5_eco3_route.spef BACKEND_ECO_DRC_INPUT=5_eco3_route_drc.rpt
backend_extra_5_eco_slew := $(FLOW_DIR)/eco_procs.tcl $(FLOW_DIR)/eco_round_procs.tcl
backend_input_5_eco_slew2 := $(BACKEND_DB)/5_eco_slew.odb
backend_script_5_eco_slew2 := $(FLOW_DIR)/stage_eco_slew.tcl
backend_vars_5_eco_slew2 := BACKEND_ECO_INPUT=5_eco_slew BACKEND_ECO_OUTPUT=5_eco_slew2 $(slew_vars) \
	BACKEND_ECO_SLEW_SPEF=$(BACKEND_REPORTS)/5_eco_slew.spef BACKEND_ECO_DRC_INPUT=5_eco_slew_drc.rpt
backend_extra_5_eco_slew2 := $(FLOW_DIR)/eco_procs.tcl $(FLOW_DIR)/eco_round_procs.tcl
# Last repair on the routed database: a repeater halfway along each net
# that the slew passes left over BACKEND_ECO_REPEAT_SLEW, and a new global
# route for the nets named in the router's markers, with the usual route of
# the changed nets (flow/stage_eco_repeat.tcl,
# runs/33-release-3-0-quiet-exit.rst). With neither, the database is saved
# unchanged and nothing is routed.
BACKEND_ECO_REPEAT_SLEW ?= 300
backend_input_5_eco_repeat := $(BACKEND_DB)/5_eco_slew2.odb
backend_script_5_eco_repeat := $(FLOW_DIR)/stage_eco_repeat.tcl
backend_vars_5_eco_repeat := BACKEND_ECO_INPUT=5_eco_slew2 BACKEND_ECO_OUTPUT=5_eco_repeat $(slew_vars) \
	BACKEND_ECO_REPEAT_SLEW=$(BACKEND_ECO_REPEAT_SLEW) \
	BACKEND_ECO_SLEW_SPEF=$(BACKEND_REPORTS)/5_eco_slew2.spef BACKEND_ECO_DRC_INPUT=5_eco_slew2_drc.rpt
backend_extra_5_eco_repeat := $(FLOW_DIR)/eco_procs.tcl $(FLOW_DIR)/eco_round_procs.tcl
backend_input_6_final := $(BACKEND_DB)/5_eco_repeat.odb
backend_script_6_final := $(FLOW_DIR)/stage_final.tcl
backend_vars_6_final := BACKEND_ECO_INPUT=5_eco_repeat BACKEND_ECO_SLEW_LIMIT=$(BACKEND_ECO_SLEW_LIMIT) \
	BACKEND_ECO_DRC_INPUT=5_eco_repeat_drc.rpt

BACKEND_STAGE_VARS = FLOW_DIR=$(FLOW_DIR) FLOW_DB=$(BACKEND_DB) FLOW_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	FLOW_MACRO_LIBS="$(FLOW_MACRO_LIBS)" BACKEND_REPORTS=$(BACKEND_REPORTS) BACKEND_RESULTS=$(BACKEND_RESULTS) \
	BACKEND_PORT_BUFFER=BUFx2_ASAP7_75t_L BACKEND_CLOCK_BUFFER=$(BACKEND_CLOCK_BUFFER) \
	BACKEND_ROOT_BUFFER=$(BACKEND_ROOT_BUFFER) BACKEND_GATE_SINKS=$(BACKEND_GATE_SINKS) \
	BACKEND_GATE_MASTER=$(BACKEND_GATE_MASTER) BACKEND_SPARE_LEAF_DISTANCE=$(BACKEND_SPARE_LEAF_DISTANCE) \
	BACKEND_SPARE_LEAF_BUFFER=$(BACKEND_SPARE_LEAF_BUFFER) BACKEND_FENCED_GATE_SINKS=$(BACKEND_FENCED_GATE_SINKS) BACKEND_GATE_SPAN=$(BACKEND_GATE_SPAN) BACKEND_TREE_FANOUTS="$(BACKEND_TREE_FANOUTS)" BACKEND_TREE_SPANS="$(BACKEND_TREE_SPANS)" \
	BACKEND_SCAN_ENABLE_FANOUTS="$(BACKEND_SCAN_ENABLE_FANOUTS)" \
	BACKEND_CTS_ARGS="$(BACKEND_CTS_ARGS)" BACKEND_CLOCK_LAYERS=$(BACKEND_CLOCK_LAYERS) \
	BACKEND_SETUP_MARGIN=$(BACKEND_SETUP_MARGIN) BACKEND_HOLD_MARGIN=$(BACKEND_HOLD_MARGIN) \
	BACKEND_LAYER_ADJUSTMENT="$(BACKEND_LAYER_ADJUSTMENT)" BACKEND_ROUTE_ITERATIONS=$(BACKEND_ROUTE_ITERATIONS)

define backend_stage
$(BACKEND_STAMPS)/$(1).inputs: $(backend_input_$(1)) FORCE_BACKEND
	$$(call flow_stamp,$(backend_input_$(1)) $(backend_script_$(1)) $(BACKEND_SETTINGS)$(if $(backend_extra_$(1)), $(backend_extra_$(1))),$(BACKEND_THREADS) $(BACKEND_STAGE_VARS)$(if $(backend_vars_$(1)), $(backend_vars_$(1))))

$(BACKEND_DB)/$(1).odb: $(BACKEND_STAMPS)/$(1).inputs
	@echo "backend: stage $(1)"
	@mkdir -p $(BACKEND_DB) $(BACKEND_LOGS) $(BACKEND_REPORTS)
	@rm -f $$@
	@/usr/bin/time -f "backend: $(1) took %e s" $$(BACKEND_ORFS) run RUN_SCRIPT=$(backend_script_$(1)) \
		RUN_LOG_NAME_STEM=$(1) $(BACKEND_STAGE_VARS) $(backend_vars_$(1)) > $(BACKEND_LOGS)/$(1).log 2>&1 \
		|| { tail -30 $(BACKEND_LOGS)/$(1).log; echo "backend: FAIL stage $(1), see $(BACKEND_LOGS)/$(1).log"; exit 1; }
	@tail -1 $(BACKEND_LOGS)/$(1).log
	@grep '^summary: ' $(BACKEND_LOGS)/$(1).log | tail -3 || true
	@test -s $$@ || { echo "backend: FAIL stage $(1) wrote no database"; exit 1; }
endef

$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage,$(stage))))

# Timing of the routed stages in both modes at the slow and fast corners,
# one corner a session, since with both loaded the divided clock takes the
# slow latency at the fast corner too. Each ECO stage must keep every class
# that the stage before it met. 5_eco writes the routed SPEF, which serves
# until the design is routed again; 6_final extracts afresh.
timing_spef_5_route := $(BACKEND_REPORTS)/5_route.spef
timing_spef_5_eco := $(BACKEND_REPORTS)/5_route.spef
timing_spef_5_eco_hold := $(BACKEND_REPORTS)/5_route.spef
timing_spef_5_eco_shift := $(BACKEND_REPORTS)/5_eco_shift.spef
timing_spef_5_eco2 := $(BACKEND_REPORTS)/5_eco_shift.spef
timing_spef_5_eco2_route := $(BACKEND_REPORTS)/5_eco2_route.spef
timing_spef_5_eco3 := $(BACKEND_REPORTS)/5_eco2_route.spef
timing_spef_6_final := $(BACKEND_RESULTS)/6_final.spef
timing_needs_5_route := $(BACKEND_DB)/5_eco.odb
timing_needs_5_eco_shift := $(BACKEND_DB)/5_eco2.odb
timing_needs_5_eco2_route := $(BACKEND_DB)/5_eco3.odb
timing_before_5_eco := 5_route
timing_before_5_eco_hold := 5_eco
timing_before_5_eco2 := 5_eco_shift
timing_before_5_eco3 := 5_eco2_route
timing_before_5_eco2_route := 5_eco_shift
timing_before_6_final := 5_eco2_route
# A round's first stage repairs setup and slew at SS alone and its second
# stage (the route) repairs hold at FF, so the first stage is gated on setup
# and each round as a whole on both: the round's routed result against the
# routed stage before it. In run 20 the third round's first stage read
# -7.9 ps of hold at FF (line_write_data[327] to a register file's
# wdata_in) before its own hold repair (runs/20-read-enable.rst).
timing_checks_5_eco2 := setup
timing_checks_5_eco3 := setup

define backend_timing
$(BACKEND_REPORTS)/$(1)_timing_check.txt: $(BACKEND_DB)/$(1).odb $(timing_needs_$(1)) $(FLOW_DIR)/timing_check.tcl $(FLOW_DIR)/backend_procs.tcl \
		$(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc
	@echo "backend: timing of $(1) in both modes at slow and fast"
	@rm -f $$@ $(BACKEND_REPORTS)/$(1)_timing_*.part
	@for mode in func shift; do for corner in slow fast; do \
		$$(BACKEND_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(FLOW_DIR)/timing_check.tcl RUN_LOG_NAME_STEM=$(1)_timing_$$$${mode}_$$$${corner} \
			$(BACKEND_STAGE_VARS) CORNERS=$$$${corner} TIMING_STAGE=$(1) TIMING_MODE=$$$${mode} \
			TIMING_SDC=$(FLOW_ROOT)/constraints/$$$${mode}.sdc TIMING_SPEF=$(timing_spef_$(1)) \
			TIMING_REPORT=$(BACKEND_REPORTS)/$(1)_timing_$$$${mode}_$$$${corner}.part \
			> $(BACKEND_LOGS)/$(1)_timing_$$$${mode}_$$$${corner}.log 2>&1 & \
	done; done; wait
	@for mode in func shift; do for corner in slow fast; do \
		test -s $(BACKEND_REPORTS)/$(1)_timing_$$$${mode}_$$$${corner}.part \
			|| { tail -20 $(BACKEND_LOGS)/$(1)_timing_$$$${mode}_$$$${corner}.log; echo "backend: FAIL timing of $(1), $$$${mode} at $$$${corner}"; exit 1; }; \
	done; done
	@cat $(BACKEND_REPORTS)/$(1)_timing_*.part > $$@
	@cat $$@
endef

$(foreach stage,5_route 5_eco 5_eco_hold 5_eco_shift 5_eco2 5_eco2_route 5_eco3 6_final,$(eval $(call backend_timing,$(stage))))

define backend_timing_compare
$(BACKEND_REPORTS)/$(1)_timing_compare.txt: $(BACKEND_REPORTS)/$(1)_timing_check.txt \
		$(BACKEND_REPORTS)/$(timing_before_$(1))_timing_check.txt $(FLOW_DIR)/timing_compare.tcl
	@tclsh $(FLOW_DIR)/timing_compare.tcl $(1) $(BACKEND_REPORTS)/$(timing_before_$(1))_timing_check.txt \
		$(BACKEND_REPORTS)/$(1)_timing_check.txt $(timing_checks_$(1)) > $$@.tmp || { cat $$@.tmp; echo "backend: FAIL $(1) lost timing"; exit 1; }
	@mv $$@.tmp $$@
	@cat $$@
endef

$(foreach stage,5_eco 5_eco_hold 5_eco2 5_eco2_route 5_eco3 6_final,$(eval $(call backend_timing_compare,$(stage))))

# The last routed stage's parasitics, extracted in a session that saves no
# database (flow/extract_spef.tcl), for the swap stage
$(BACKEND_REPORTS)/5_eco3_route.spef: $(BACKEND_DB)/5_eco3_route.odb $(FLOW_DIR)/extract_spef.tcl
	@echo "backend: extracting 5_eco3_route"
	@$(BACKEND_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/extract_spef.tcl RUN_LOG_NAME_STEM=5_eco3_route_extract \
		$(BACKEND_STAGE_VARS) SPEF_STAGE=5_eco3_route SPEF_PATH=$@ > $(BACKEND_LOGS)/5_eco3_route_extract.log 2>&1 \
		|| { tail -30 $(BACKEND_LOGS)/5_eco3_route_extract.log; echo "backend: FAIL extraction of 5_eco3_route"; exit 1; }
	@tail -1 $(BACKEND_LOGS)/5_eco3_route_extract.log

$(BACKEND_REPORTS)/5_eco_slew.spef: $(BACKEND_DB)/5_eco_slew.odb $(FLOW_DIR)/extract_spef.tcl
	@echo "backend: extracting 5_eco_slew"
	@$(BACKEND_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/extract_spef.tcl RUN_LOG_NAME_STEM=5_eco_slew_extract \
		$(BACKEND_STAGE_VARS) SPEF_STAGE=5_eco_slew SPEF_PATH=$@ > $(BACKEND_LOGS)/5_eco_slew_extract.log 2>&1 \
		|| { tail -30 $(BACKEND_LOGS)/5_eco_slew_extract.log; echo "backend: FAIL extraction of 5_eco_slew"; exit 1; }
	@tail -1 $(BACKEND_LOGS)/5_eco_slew_extract.log

$(BACKEND_REPORTS)/5_eco_slew2.spef: $(BACKEND_DB)/5_eco_slew2.odb $(FLOW_DIR)/extract_spef.tcl
	@echo "backend: extracting 5_eco_slew2"
	@$(BACKEND_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/extract_spef.tcl RUN_LOG_NAME_STEM=5_eco_slew2_extract \
		$(BACKEND_STAGE_VARS) SPEF_STAGE=5_eco_slew2 SPEF_PATH=$@ > $(BACKEND_LOGS)/5_eco_slew2_extract.log 2>&1 \
		|| { tail -30 $(BACKEND_LOGS)/5_eco_slew2_extract.log; echo "backend: FAIL extraction of 5_eco_slew2"; exit 1; }
	@tail -1 $(BACKEND_LOGS)/5_eco_slew2_extract.log

# No ECO stage starts on a stage that lost a met class
$(BACKEND_STAMPS)/5_eco_vt.inputs: | $(BACKEND_REPORTS)/5_eco3_route.spef
$(BACKEND_STAMPS)/5_eco_power.inputs: | $(BACKEND_REPORTS)/5_eco3_route.spef
$(BACKEND_STAMPS)/5_eco_slew.inputs: | $(BACKEND_REPORTS)/5_eco3_route.spef
$(BACKEND_STAMPS)/5_eco_slew2.inputs: | $(BACKEND_REPORTS)/5_eco_slew.spef
$(BACKEND_STAMPS)/5_eco_repeat.inputs: | $(BACKEND_REPORTS)/5_eco_slew2.spef
$(BACKEND_STAMPS)/5_eco_hold.inputs: | $(BACKEND_REPORTS)/5_eco_timing_compare.txt
$(BACKEND_STAMPS)/5_eco_shift.inputs: | $(BACKEND_REPORTS)/5_eco_hold_timing_compare.txt
$(BACKEND_STAMPS)/5_eco2_route.inputs: | $(BACKEND_REPORTS)/5_eco2_timing_compare.txt
$(BACKEND_STAMPS)/5_eco3_route.inputs: | $(BACKEND_REPORTS)/5_eco3_timing_compare.txt $(BACKEND_REPORTS)/5_eco2_route_timing_compare.txt

# M6 use over the macro columns, from the global route
$(BACKEND_REPORTS)/5_grt_m6_columns.txt: $(BACKEND_DB)/5_grt.odb $(FLOW_DIR)/report_columns.tcl
	@echo "backend: M6 crossings over the macro columns"
	@$(BACKEND_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(FLOW_DIR)/report_columns.tcl RUN_LOG_NAME_STEM=5_grt_columns \
		$(BACKEND_STAGE_VARS) > $(BACKEND_LOGS)/5_grt_columns.log 2>&1 \
		|| { tail -30 $(BACKEND_LOGS)/5_grt_columns.log; echo "backend: FAIL column report"; exit 1; }
	@grep '^columns: [^0-9]' $(BACKEND_LOGS)/5_grt_columns.log

backend-columns: $(BACKEND_REPORTS)/5_grt_m6_columns.txt

backend-chains: $(BACKEND_DB)/3_chains.odb
backend-cts: $(BACKEND_DB)/4_cts.odb
backend-grt: $(BACKEND_DB)/5_grt.odb
backend-route: $(BACKEND_DB)/5_route.odb
backend-eco: $(BACKEND_DB)/5_eco_repeat.odb
backend-final: $(BACKEND_DB)/6_final.odb

# GDS, streamed by the platform's def2stream from the final DEF in the results folder
$(BACKEND_RESULTS)/6_final.gds: $(BACKEND_DB)/6_final.odb
	@echo "backend: streaming GDS, log in $(BACKEND_LOGS)/6_gds.log"
	@$(BACKEND_ORFS) do-gds > $(BACKEND_LOGS)/6_gds.log 2>&1 \
		|| { tail -30 $(BACKEND_LOGS)/6_gds.log; echo "backend: FAIL GDS"; exit 1; }
	@$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_gds.py --gds $@ --def $(BACKEND_RESULTS)/6_final.def \
		--log $(BACKEND_LOGS)/6_gds.log | tee $(BACKEND_REPORTS)/6_gds_check.txt

backend-gds: $(BACKEND_RESULTS)/6_final.gds

# Hand-off views, one openroad session for each corner, with the AXI ports'
# arcs related to clk (constraints/views_axi.sdc)
BACKEND_VIEW_CORNERS := slow typ fast

# The typical corner's cells, which the flow's own configuration leaves out
BACKEND_TYP_LIBS = TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(FLOW_MACRO_LIBS)'

$(BACKEND_VIEWS)/sigatoka.lef: $(BACKEND_DB)/6_final.odb $(FLOW_DIR)/stage_views.tcl $(FLOW_DIR)/view_sdc.tcl \
		$(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/views_axi.sdc
	@mkdir -p $(BACKEND_VIEWS)
	@for corner in $(BACKEND_VIEW_CORNERS); do \
		echo "backend: views at $$corner"; \
		$(BACKEND_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/stage_views.tcl RUN_LOG_NAME_STEM=6_views_$$corner \
			$(BACKEND_STAGE_VARS) $(BACKEND_TYP_LIBS) CORNERS=$$corner BACKEND_VIEWS=$(BACKEND_VIEWS) BACKEND_VIEW_CORNERS="$(BACKEND_VIEW_CORNERS)" \
			VIEWS_AXI_SDC=$(FLOW_ROOT)/constraints/views_axi.sdc > $(BACKEND_LOGS)/6_views_$$corner.log 2>&1 \
			|| { tail -30 $(BACKEND_LOGS)/6_views_$$corner.log; echo "backend: FAIL views at $$corner"; exit 1; }; \
		grep '^views: ' $(BACKEND_LOGS)/6_views_$$corner.log | tail -2; \
	done

backend-views: $(BACKEND_VIEWS)/sigatoka.lef

backend: backend-gds backend-views $(BACKEND_REPORTS)/6_final_timing_compare.txt

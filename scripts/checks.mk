# Sigatoka-MUX own checks

CHECKS_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT := $(abspath $(CHECKS_SCRIPTS)/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECKS_CPUS ?= 6-7
CHECKS_THREADS ?= 2
CHECKS_PYTHON ?= python3

CHECKS_RUN := taskset -c $(CHECKS_CPUS)
CHECKS_ODB_PYTHON := $(CHECKS_RUN) openroad -no_init -no_splash -exit -threads 1 -python

# Inputs from the flow and the back end
CHECK_SYNTH ?= $(CHECKS_ROOT)/build/flow/results/asap7/sigatoka/base/1_synth.v
CHECK_FLOORPLAN_DB ?= $(CHECKS_ROOT)/build/flow/db/2_taps.odb
CHECK_PLACED_DB ?= $(CHECKS_ROOT)/build/flow/db/3_place.odb
CHECK_CTS_DB ?= $(CHECKS_ROOT)/build/backend/db/4_cts.odb
CHECK_CHAINS ?= $(CHECKS_ROOT)/build/backend/reports/chains.txt
CHECK_CHAINS_DB ?= $(CHECKS_ROOT)/build/backend/db/3_chains.odb
CHECK_NETLIST ?= $(CHECK_SYNTH)
CHECK_SPEF ?=

# The latest database of the flow and back end, for the utilization figure
CHECK_LATER_DBS := $(CHECK_PLACED_DB) \
	$(addprefix $(CHECKS_ROOT)/build/backend/db/,3_chains.odb 4_cts.odb 5_grt.odb 5_route.odb 6_final.odb)
CHECK_LATEST_DB ?= $(lastword $(wildcard $(CHECK_LATER_DBS)))

# The back end estimates clock wires on M5, so the checks do the same before routing
CHECK_CLOCK_LAYER ?= M5
CHECK_PARASITICS = $(if $(CHECK_SPEF),--spef $(CHECK_SPEF),--clock-layer $(CHECK_CLOCK_LAYER))

CHECK_TARGETS := check-slvt check-utilization-floorplan check-utilization check-reset-xcheck \
	check-clock-tree check-clock-slew check-scan-flush

.PHONY: checks checks-final check-faults $(CHECK_TARGETS)

# SLVT share of the synthesized netlist and the placed database
check-slvt:
	$(CHECKS_RUN) $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/slvt_share.py $(CHECK_SYNTH)
	$(CHECKS_ODB_PYTHON) $(CHECKS_SCRIPTS)/slvt_share.py $(CHECK_PLACED_DB)
	@test -n "$(CHECK_LATEST_DB)" || { echo "slvt_share: FAIL no placed or later database"; exit 1; }
	$(CHECKS_ODB_PYTHON) $(CHECKS_SCRIPTS)/slvt_share.py $(CHECK_LATEST_DB)

# Utilization at the floorplan against the 48% target, and its latest figure
# The outline was sized at 48% on the first synthesis and is held since the
# RTL freeze, so a later, smaller netlist starts lower in the same die
check-utilization-floorplan:
	$(CHECKS_ODB_PYTHON) $(CHECKS_SCRIPTS)/utilization.py $(CHECK_FLOORPLAN_DB) --target 48 --tolerance 1 --tolerance-below 2

check-utilization:
	@test -n "$(CHECK_LATEST_DB)" || { echo "utilization: FAIL no placed or later database"; exit 1; }
	$(CHECKS_ODB_PYTHON) $(CHECKS_SCRIPTS)/utilization.py $(CHECK_LATEST_DB)

# Four-state reset check of a netlist
check-reset-xcheck:
	$(CHECKS_RUN) $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/reset_xcheck.py $(CHECK_NETLIST) --out $(CHECKS_BUILD)/reset_xcheck

# Clock tree figures of the back end's database
check-clock-tree:
	$(CHECKS_RUN) $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/clock_tree.py $(CHECK_CTS_DB) $(CHECK_PARASITICS) \
		--threads $(CHECKS_THREADS) --out $(CHECKS_BUILD)/clock_tree

check-clock-slew:
	$(CHECKS_RUN) $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/clock_slew.py $(CHECK_CTS_DB) $(CHECK_PARASITICS) \
		--threads $(CHECKS_THREADS) --out $(CHECKS_BUILD)/clock_slew

# Scan shift through the stitched chains
check-scan-flush:
	$(CHECKS_RUN) $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/scan_flush.py --odb $(CHECK_CHAINS_DB) --chains $(CHECK_CHAINS) \
		--threads $(CHECKS_THREADS) --out $(CHECKS_BUILD)/scan_flush

# The same checks on the final database, its netlist and its parasitics
CHECK_FINAL_RESULTS ?= $(CHECKS_ROOT)/build/backend/results/asap7/sigatoka/base
CHECK_FINAL_VARS = CHECK_CTS_DB=$(CHECKS_ROOT)/build/backend/db/6_final.odb \
	CHECK_CHAINS_DB=$(CHECKS_ROOT)/build/backend/db/6_final.odb \
	CHECK_SPEF=$(CHECK_FINAL_RESULTS)/6_final.spef CHECK_NETLIST=$(CHECK_FINAL_RESULTS)/6_final.v

checks-final:
	$(MAKE) --no-print-directory checks $(CHECK_FINAL_VARS)

# Run every check and list the ones that failed
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
		echo "checks: $$target"; \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; \
	echo "checks: PASS"

# Each check must fail on its bad case, for the reason that the case was made for
CHECK_CASES := $(CHECKS_ROOT)/tests/cases
COMMA := ,
CHECK_CASES_BUILD := $(CHECKS_BUILD)/cases

define check_expect_fail
	@echo "check-faults: $(1)"
	@mkdir -p $(CHECK_CASES_BUILD)
	@if $(2) > $(CHECK_CASES_BUILD)/$(1).log 2>&1; then \
		tail -5 $(CHECK_CASES_BUILD)/$(1).log; echo "check-faults: FAIL $(1) passed its bad case"; exit 1; \
	elif ! grep -q -- '$(3)' $(CHECK_CASES_BUILD)/$(1).log; then \
		tail -5 $(CHECK_CASES_BUILD)/$(1).log; echo "check-faults: FAIL $(1) failed without the line '$(3)'"; exit 1; \
	else \
		grep -- '$(3)' $(CHECK_CASES_BUILD)/$(1).log | head -3; \
	fi
endef

check-faults:
	$(call check_expect_fail,slvt_share,$(CHECKS_RUN) $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/slvt_share.py \
		$(CHECK_CASES)/slvt_share_over.v,slvt_share: FAIL 37.50% SLVT)
	@CASE_OUT=$(CHECK_CASES_BUILD)/utilization_sparse.odb $(CHECKS_RUN) openroad -no_init -no_splash -exit \
		$(CHECK_CASES)/utilization_sparse.tcl > $(CHECK_CASES_BUILD)/utilization_sparse.log 2>&1 \
		|| { echo "check-faults: FAIL the utilization case could not be written"; exit 1; }
	$(call check_expect_fail,utilization,$(CHECKS_ODB_PYTHON) $(CHECKS_SCRIPTS)/utilization.py \
		$(CHECK_CASES_BUILD)/utilization_sparse.odb --target 48,utilization: FAIL 14.69%)
	$(call check_expect_fail,reset_xcheck,$(CHECKS_RUN) $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/reset_xcheck.py \
		$(CHECK_CASES)/reset_xcheck_unreset.v --out $(CHECK_CASES_BUILD)/reset_xcheck,xcheck: unknown mc_req_valid)
	$(call check_expect_fail,clock_tree,$(CHECKS_RUN) $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/clock_tree.py \
		$(CHECK_PLACED_DB) --corners SS --out $(CHECK_CASES_BUILD)/clock_tree,clock_tree: FAIL no clock tree built)
	$(call check_expect_fail,clock_slew,$(CHECKS_RUN) $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/clock_slew.py \
		$(CHECK_PLACED_DB) --sdc $(CHECK_CASES)/clock_slew_tight.sdc --corners TT \
		--out $(CHECK_CASES_BUILD)/clock_slew,pins over their limit)
	@$(CHECKS_PYTHON) $(CHECK_CASES)/scan_flush_case.py --out $(CHECK_CASES_BUILD)/scan_flush > /dev/null
	$(call check_expect_fail,scan_flush_bypass,$(CHECKS_RUN) $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/scan_flush.py \
		--netlist $(CHECK_CASES_BUILD)/scan_flush/netlist_bypass.v --chains $(CHECK_CASES_BUILD)/scan_flush/chains.txt \
		--out $(CHECK_CASES_BUILD)/scan_flush/bypass,flush: 1 of 16 chains failed)
	$(call check_expect_fail,scan_flush_inversion,$(CHECKS_RUN) $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/scan_flush.py \
		--netlist $(CHECK_CASES_BUILD)/scan_flush/netlist.v \
		--chains $(CHECK_CASES_BUILD)/scan_flush/chains_wrong_inversion.txt \
		--out $(CHECK_CASES_BUILD)/scan_flush/inversion,flush: 1 of 16 chains failed)
	@for fault in enable fence used used_open used_enable; do \
		CASE_IN=$(CHECK_PLACED_DB) CASE_FAULT=$$fault CASE_OUT=$(CHECK_CASES_BUILD)/spares_$$fault.odb \
			CASE_LIST=$(CHECK_CASES_BUILD)/spares_$$fault.txt $(CHECKS_RUN) \
			openroad -no_init -no_splash -exit $(CHECK_CASES)/spares_broken.tcl > $(CHECK_CASES_BUILD)/spares_$$fault.log 2>&1 \
			|| { echo "check-faults: FAIL the spare $$fault case could not be written"; exit 1; }; \
	done
	$(call check_expect_fail,check_placed_spare_enable,$(CHECKS_ODB_PYTHON) $(CHECKS_SCRIPTS)/check_placed.py \
		--floorplan $(CHECK_FLOORPLAN_DB) --odb $(CHECK_CASES_BUILD)/spares_enable.odb \
		--settings $(CHECKS_ROOT)/flow/config.mk,FAIL spares: 1 of [0-9]* spare flops with SE off scan_en)
	$(call check_expect_fail,check_placed_spare_fence,$(CHECKS_ODB_PYTHON) $(CHECKS_SCRIPTS)/check_placed.py \
		--floorplan $(CHECK_FLOORPLAN_DB) --odb $(CHECK_CASES_BUILD)/spares_fence.odb \
		--settings $(CHECKS_ROOT)/flow/config.mk,FAIL spares: 1 inside a macro halo or fence)
	@echo "check-faults: check_placed_spare_used (must pass)"
	@$(CHECKS_ODB_PYTHON) $(CHECKS_SCRIPTS)/check_placed.py --floorplan $(CHECK_FLOORPLAN_DB) \
		--odb $(CHECK_CASES_BUILD)/spares_used.odb --settings $(CHECKS_ROOT)/flow/config.mk \
		--used-spares $(CHECK_CASES_BUILD)/spares_used.txt > $(CHECK_CASES_BUILD)/check_placed_spare_used.log 2>&1 \
		|| { grep FAIL $(CHECK_CASES_BUILD)/check_placed_spare_used.log; echo "check-faults: FAIL check_placed failed two spares used as listed"; exit 1; }
	@grep 'spares used by the ECO list' $(CHECK_CASES_BUILD)/check_placed_spare_used.log
	$(call check_expect_fail,check_placed_spare_used_open,$(CHECKS_ODB_PYTHON) $(CHECKS_SCRIPTS)/check_placed.py \
		--floorplan $(CHECK_FLOORPLAN_DB) --odb $(CHECK_CASES_BUILD)/spares_used_open.odb \
		--settings $(CHECKS_ROOT)/flow/config.mk --used-spares $(CHECK_CASES_BUILD)/spares_used_open.txt,FAIL spares: [0-9]* unused spare gates$(COMMA) 1 inputs not tied)
	$(call check_expect_fail,check_placed_spare_used_enable,$(CHECKS_ODB_PYTHON) $(CHECKS_SCRIPTS)/check_placed.py \
		--floorplan $(CHECK_FLOORPLAN_DB) --odb $(CHECK_CASES_BUILD)/spares_used_enable.odb \
		--settings $(CHECKS_ROOT)/flow/config.mk --used-spares $(CHECK_CASES_BUILD)/spares_used_enable.txt,FAIL spares: 1 of [0-9]* spare flops with SE off scan_en)
	@echo "check-faults: PASS every check failed on its bad case"

# GDS layers of a metal-only change against the release it was made on
CHECK_GDS_PYTHON ?= $(or $(PYTHON_EXE),$(CHECKS_PYTHON))
CHECK_GDS_BEFORE ?=
CHECK_GDS_AFTER ?= $(CHECK_FINAL_RESULTS)/6_final.gds

# KLayout's DEF reader numbers the fence regions 31/0 itself, because the
# kit's layer map has no REGIONS entry, so the layer is named here
CHECK_GDS_LAYERS := --layer 31/0=REGIONS
CHECK_GDS_COMPARE = $(CHECKS_RUN) $(CHECK_GDS_PYTHON) $(CHECKS_SCRIPTS)/compare_gds_layers.py $(CHECK_GDS_LAYERS)

.PHONY: check-gds-layers check-gds-layers-case

check-gds-layers:
	@test -n "$(CHECK_GDS_BEFORE)" || { echo "compare_gds_layers: FAIL no CHECK_GDS_BEFORE given"; exit 1; }
	$(CHECK_GDS_COMPARE) --before $(CHECK_GDS_BEFORE) --after $(CHECK_GDS_AFTER) --out $(CHECKS_BUILD)/gds_layers.rst

# The comparison must fail on a base shape and a moved cell, and pass on wires
CHECK_GDS_CASE_IN ?= $(CHECK_GDS_AFTER)
CHECK_GDS_CASES := $(CHECK_CASES_BUILD)/gds_layers

define check_expect_pass
	@echo "check-gds-layers-case: $(1)"
	@if ! $(2) > $(CHECK_CASES_BUILD)/$(1).log 2>&1; then \
		tail -5 $(CHECK_CASES_BUILD)/$(1).log; echo "check-gds-layers-case: FAIL $(1) failed its good case"; exit 1; \
	elif ! grep -q -- '$(3)' $(CHECK_CASES_BUILD)/$(1).log; then \
		tail -5 $(CHECK_CASES_BUILD)/$(1).log; echo "check-gds-layers-case: FAIL $(1) passed without the line '$(3)'"; exit 1; \
	else \
		grep -- '$(3)' $(CHECK_CASES_BUILD)/$(1).log | head -3; \
	fi
endef

check-gds-layers-case:
	@mkdir -p $(CHECK_GDS_CASES)
	@$(CHECKS_RUN) $(CHECK_GDS_PYTHON) $(CHECK_CASES)/gds_base_layer_change.py --gds $(CHECK_GDS_CASE_IN) \
		--out $(CHECK_GDS_CASES) > $(CHECK_GDS_CASES)/cases.log 2>&1 \
		|| { tail -5 $(CHECK_GDS_CASES)/cases.log; echo "check-gds-layers-case: FAIL the cases could not be written"; exit 1; }
	$(call check_expect_fail,gds_layers_base_shape,$(CHECK_GDS_COMPARE) --before $(CHECK_GDS_CASE_IN) \
		--after $(CHECK_GDS_CASES)/base_shape.gds,compare_gds_layers: FAIL base layers differ: Gate drawing 7/0 .[0-9])
	$(call check_expect_fail,gds_layers_moved_cell,$(CHECK_GDS_COMPARE) --before $(CHECK_GDS_CASE_IN) \
		--after $(CHECK_GDS_CASES)/moved_cell.gds,2 top instances of placed cells differ)
	$(call check_expect_pass,gds_layers_metal_shape,$(CHECK_GDS_COMPARE) --before $(CHECK_GDS_CASE_IN) \
		--after $(CHECK_GDS_CASES)/metal_shape.gds,compare_gds_layers: PASS only metal and via layers differ: M3 drawing 30/0 .[0-9])
	$(call check_expect_pass,gds_layers_via_instance,$(CHECK_GDS_COMPARE) --before $(CHECK_GDS_CASE_IN) \
		--after $(CHECK_GDS_CASES)/via_instance.gds,compare_gds_layers: PASS only metal and via layers differ: M1 drawing 19/0)
	@echo "check-gds-layers-case: PASS"

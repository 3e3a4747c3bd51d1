# Sigatoka-MUX flow to global placement

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_TOP_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))
FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 6
FLOW_CPUS ?= 9-14
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)

FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/sigatoka/base
FLOW_DB := $(FLOW_BUILD)/db
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_STAMPS := $(FLOW_BUILD)/stamps

# Scripts of the floorplan stage, replaceable from the command line
FLOORPLAN_TCL ?= $(FLOW_DIR)/floorplan.tcl
PINS_TCL ?= $(FLOW_DIR)/pins.tcl
# Die, rows, pins and register files of release 1.1, whose pins the block keeps
FOOTPRINT_DEF ?= $(FLOW_DIR)/footprint_1_1.def
MACROS_TCL ?= $(FLOW_DIR)/macros.tcl
PDN_TCL_FILE ?= $(FLOW_DIR)/pdn.tcl
IR_FLOORPLAN_TCL ?= $(FLOW_DIR)/ir_floorplan.tcl
OUTLINE_PY ?= $(FLOW_ROOT)/scripts/outline.py

# The platform overwrites DONT_USE_CELLS, so the flop without a scan twin
# is barred here on the command line of every ORFS call.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_BUILD=$(FLOW_BUILD) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(if $(SIGATOKA_RTL),SIGATOKA_RTL="$(SIGATOKA_RTL)")

FLOW_SETTINGS = $(FLOW_DIR)/config.mk $(FLOW_DIR)/load.tcl

# Write a stamp of the inputs' content, touching it only when that changes
define flow_stamp
@mkdir -p $(dir $@)
@sha256sum $(1) > $@.sums || { echo "flow: FAIL an input of $(notdir $(basename $@)) is missing"; exit 1; }
@{ sed 's|$(FLOW_ROOT)/||' $@.sums; echo '$(2)'; } > $@.new && rm $@.sums
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: flow-libs flow-synth flow-floorplan flow-place flow-report flow-check flow-early ci-flow FORCE_FLOW

FORCE_FLOW:

# Register file Liberty copies
FLOW_MACRO_LIBS := $(FLOW_BUILD)/macros/fakeregfile_128x64.lib $(FLOW_BUILD)/macros/fakeregfile_64x64.lib

$(FLOW_STAMPS)/libs.inputs: FORCE_FLOW
	$(call flow_stamp,$(FLOW_ROOT)/macros/liberty_copy.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib)

$(FLOW_MACRO_LIBS) &: $(FLOW_STAMPS)/libs.inputs
	$(FLOW_PYTHON) $(FLOW_ROOT)/macros/liberty_copy.py --out $(FLOW_BUILD)/macros

flow-libs: $(FLOW_MACRO_LIBS)

# Synthesis
FLOW_RTL = $(addprefix $(FLOW_ROOT)/,$(or $(SIGATOKA_RTL),$(shell $(FLOW_PYTHON) -c "import json; print(' '.join(json.load(open('$(FLOW_ROOT)/design.json'))['files']))")))

# A target that writes the RTL first, where the RTL is a generated copy
FLOW_SOURCE_TARGET ?=

$(FLOW_STAMPS)/synth.inputs: $(FLOW_MACRO_LIBS) $(FLOW_SOURCE_TARGET) FORCE_FLOW
	$(call flow_stamp,$(FLOW_RTL) $(FLOW_ROOT)/constraints/func.sdc $(FLOW_MACRO_LIBS) $(FLOW_SETTINGS),$(FLOW_DONT_USE))

$(FLOW_RESULTS)/1_synth.v: $(FLOW_STAMPS)/synth.inputs
	@echo "flow: synthesis, log in $(FLOW_LOGS)/1_synth.log"
	@mkdir -p $(FLOW_LOGS)
	@$(ORFS) clean_synth > $(FLOW_LOGS)/1_synth.log 2>&1
	@/usr/bin/time -f "flow: synthesis took %e s" $(ORFS) $(FLOW_RESULTS)/1_2_yosys.v >> $(FLOW_LOGS)/1_synth.log 2>&1 \
		|| { tail -30 $(FLOW_LOGS)/1_synth.log; echo "flow: FAIL synthesis"; exit 1; }
	@tail -1 $(FLOW_LOGS)/1_synth.log
	@cp $(FLOW_RESULTS)/1_2_yosys.v $@
	@$(FLOW_PYTHON) $(FLOW_DIR)/synth_summary.py $(FLOW_BUILD)/reports/asap7/sigatoka/base/synth_stat.txt | tee $(FLOW_REPORTS)/1_synth_summary.txt

flow-synth: $(FLOW_RESULTS)/1_synth.v

# Stages after synthesis, each an openroad session on the previous database
FLOW_STAGES := 2_floorplan 2_pins 2_macros 2_taps 2_pdn 2_scan 2_spares 3_place

flow_input_2_floorplan := $(FLOW_RESULTS)/1_synth.v
flow_script_2_floorplan := $(FLOW_DIR)/stage_floorplan.tcl $(FLOORPLAN_TCL) $(OUTLINE_PY)
flow_input_2_pins := $(FLOW_DB)/2_floorplan.odb
flow_script_2_pins := $(FLOW_DIR)/stage_pins.tcl $(PINS_TCL) $(FOOTPRINT_DEF)
flow_input_2_macros := $(FLOW_DB)/2_pins.odb
flow_script_2_macros := $(FLOW_DIR)/stage_macros.tcl $(MACROS_TCL)
flow_input_2_taps := $(FLOW_DB)/2_macros.odb
flow_script_2_taps := $(FLOW_DIR)/stage_taps.tcl
flow_input_2_pdn := $(FLOW_DB)/2_taps.odb
flow_script_2_pdn := $(FLOW_DIR)/stage_pdn.tcl $(PDN_TCL_FILE) $(IR_FLOORPLAN_TCL) $(FLOW_ROOT)/scripts/bumps.tcl
flow_input_2_scan := $(FLOW_DB)/2_pdn.odb
flow_script_2_scan := $(FLOW_DIR)/stage_scan.tcl
flow_input_2_spares := $(FLOW_DB)/2_scan.odb
flow_script_2_spares := $(FLOW_DIR)/stage_spares.tcl
flow_input_3_place := $(FLOW_DB)/2_spares.odb
flow_script_3_place := $(FLOW_DIR)/stage_place.tcl $(FLOW_ROOT)/constraints/func.sdc

FLOW_STAGE_VARS = FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_RESULTS)/1_synth.v FLOW_DB=$(FLOW_DB) FLOW_REPORTS=$(FLOW_REPORTS) \
	FLOW_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	FLOORPLAN_TCL=$(FLOORPLAN_TCL) PINS_TCL=$(PINS_TCL) FOOTPRINT_DEF=$(FOOTPRINT_DEF) MACROS_TCL=$(MACROS_TCL) \
	PDN_TCL_FILE=$(PDN_TCL_FILE) IR_FLOORPLAN_TCL=$(IR_FLOORPLAN_TCL) OUTLINE_PY=$(OUTLINE_PY)

define flow_stage
$(FLOW_STAMPS)/$(1).inputs: $(flow_input_$(1)) FORCE_FLOW
	$$(call flow_stamp,$(flow_input_$(1)) $(flow_script_$(1)) $(FLOW_SETTINGS) $(FLOW_MACRO_LIBS),$(FLOW_THREADS))

$(FLOW_DB)/$(1).odb: $(FLOW_STAMPS)/$(1).inputs
	@echo "flow: stage $(1)"
	@mkdir -p $(FLOW_DB) $(FLOW_LOGS) $(FLOW_REPORTS)
	@rm -f $$@
	@/usr/bin/time -f "flow: $(1) took %e s" $$(ORFS) run RUN_SCRIPT=$(firstword $(flow_script_$(1))) \
		RUN_LOG_NAME_STEM=$(1) $(FLOW_STAGE_VARS) FLOW_STAGE=$(1) > $(FLOW_LOGS)/$(1).log 2>&1 \
		|| { tail -30 $(FLOW_LOGS)/$(1).log; echo "flow: FAIL stage $(1), see $(FLOW_LOGS)/$(1).log"; exit 1; }
	@tail -1 $(FLOW_LOGS)/$(1).log
	@grep -E '^($(subst 2_,,$(subst 3_,,$(1)))|ir_floorplan): ' $(FLOW_LOGS)/$(1).log | tail -5 || true
	@test -s $$@ || { echo "flow: FAIL stage $(1) wrote no database"; exit 1; }
endef

$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

flow-floorplan: $(FLOW_DB)/2_spares.odb
flow-place: $(FLOW_DB)/3_place.odb

# Placement timing
$(FLOW_STAMPS)/3_place_timing.inputs: $(FLOW_DB)/3_place.odb FORCE_FLOW
	$(call flow_stamp,$(FLOW_DB)/3_place.odb $(FLOW_DIR)/report_place.tcl $(FLOW_ROOT)/constraints/func.sdc $(FLOW_SETTINGS))

$(FLOW_REPORTS)/3_place_timing.rpt: $(FLOW_STAMPS)/3_place_timing.inputs
	@echo "flow: timing at placement"
	@/usr/bin/time -f "flow: timing report took %e s" $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/report_place.tcl \
		RUN_LOG_NAME_STEM=3_place_timing $(FLOW_STAGE_VARS) > $(FLOW_LOGS)/3_place_timing.log 2>&1 \
		|| { tail -30 $(FLOW_LOGS)/3_place_timing.log; echo "flow: FAIL timing report"; exit 1; }
	@cat $(FLOW_REPORTS)/3_place_summary.txt

flow-report: $(FLOW_REPORTS)/3_place_timing.rpt

# Placed-design check
flow-check: $(FLOW_DB)/3_place.odb
	taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) -python \
		$(FLOW_ROOT)/scripts/check_placed.py --floorplan $(FLOW_DB)/2_floorplan.odb \
		--odb $(FLOW_DB)/3_place.odb --settings $(FLOW_DIR)/config.mk

# Constraints and taps by sign-off, before routing
FLOW_EARLY_OUT ?= build/signoff/early

flow-early: $(FLOW_DB)/3_place.odb
	cd $(FLOW_ROOT) && signoff run signoff/sigatoka.toml --early $(FLOW_DB)/3_place.odb --out $(FLOW_EARLY_OUT)

# Synthesis through global placement, sign-off's early checks and the placed-design check
ci-flow:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -f $(FLOW_TOP_MAKEFILE) flow-report || status=1; \
	if [ $$status = 0 ]; then \
		$(MAKE) --no-print-directory -f $(FLOW_TOP_MAKEFILE) flow-early || status=1; \
		$(MAKE) --no-print-directory -f $(FLOW_TOP_MAKEFILE) flow-check || status=1; \
	fi; \
	echo "flow: ci-flow took $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# Leave the including Makefile's default goal alone
.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)

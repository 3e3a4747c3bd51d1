# Release 2.1, the STATUS exit bits on release 2.0's final database

ECO_BUILD ?= $(FLOW_ROOT)/build/eco2
ECO_PATCH := $(FLOW_ROOT)/eco/status_bits.patch
ECO_SOURCE := $(ECO_BUILD)/source

.PHONY: eco-source FORCE_ECO

FORCE_ECO:

# Patched copy of the sources, with its own design.json
ECO_SOURCE_FILES = $(shell $(FLOW_PYTHON) -c "import json; d = json.load(open('$(FLOW_ROOT)/design.json')); \
	print(' '.join(d['files'] + d['bench']['files'] + [d['spec'], d['model']]))")

$(ECO_BUILD)/stamps/source.inputs: FORCE_ECO
	$(call flow_stamp,$(FLOW_ROOT)/eco/prepare_source.py $(ECO_PATCH) $(FLOW_ROOT)/design.json $(addprefix $(FLOW_ROOT)/,$(ECO_SOURCE_FILES)))

$(ECO_SOURCE)/design.json: $(ECO_BUILD)/stamps/source.inputs
	cd $(FLOW_ROOT) && $(FLOW_PYTHON) eco/prepare_source.py --patch $(ECO_PATCH) --out $(ECO_SOURCE)

eco-source: $(ECO_SOURCE)/design.json

# Synthesis of the patched RTL with release 2.0's settings, for the
# difference and for the equivalence checks. The netlist has no rule of its
# own here, since in the inner make it is the flow's own.
ECO_FLOW_BUILD := $(ECO_BUILD)/flow
ECO_SYNTH := $(ECO_FLOW_BUILD)/results/asap7/sigatoka/base/1_synth.v

.PHONY: eco-synth
eco-synth: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory -f $(FLOW_TOP_MAKEFILE) flow-synth FLOW_BUILD=$(ECO_FLOW_BUILD) \
		SIGATOKA_RTL="$(shell $(FLOW_PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_SOURCE)/design.json'))['files']))" 2>/dev/null)"

ECO_BACKEND := $(ECO_BUILD)/backend
ECO_DB := $(ECO_BACKEND)/db
ECO_LOGS := $(ECO_BACKEND)/logs
ECO_REPORTS := $(ECO_BACKEND)/reports
ECO_STAMPS := $(ECO_BACKEND)/stamps
ECO_RESULTS := $(ECO_BACKEND)/results/asap7/sigatoka/base
ECO_VIEWS := $(ECO_BACKEND)/views
ECO_VIEWS_REVIEW := $(ECO_VIEWS)/review
ECO_VIEWS_COMMITTED := $(FLOW_ROOT)/views/2.1

# Release 2.0's final database and synthesized netlist, which the ECO
# starts from
ECO_START := $(BACKEND_DB)/6_final.odb
ECO_BASE_SYNTH := $(FLOW_RESULTS)/1_synth.v
ECO_PREFIX := eco21_

ECO_ORFS = taskset -c $(BACKEND_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ECO_BACKEND) \
	NUM_CORES=$(BACKEND_THREADS) DONT_USE_CELLS="$(BACKEND_DONT_USE)"

# Difference of the patched RTL's synthesized netlist and release 2.0's.
# Release 2.0's sign-off proved its final netlist equal to that synthesized
# netlist, so this is also the difference to the final netlist. Endpoints
# whose cones differ in form only are proved equal by Yosys.
ECO_LIBERTY = $(foreach group,AO OA INVBUF SIMPLE,$(foreach vt,LVT RVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib.gz)))
ECO_NEW_REGISTERS := 'u_axi_registers.status_sample?2?$$_SDFF_PP0_' 'u_axi_registers.status_sample?3?$$_SDFF_PP0_'

$(ECO_STAMPS)/endpoints.inputs: $(ECO_BASE_SYNTH) eco-synth FORCE_ECO
	$(call flow_stamp,$(ECO_BASE_SYNTH) $(ECO_SYNTH) $(FLOW_ROOT)/eco/find_changed_endpoints.py,$(ECO_NEW_REGISTERS))

$(ECO_BACKEND)/endpoints.txt: $(ECO_STAMPS)/endpoints.inputs
	@echo "eco: difference of the patched RTL, log in $(ECO_LOGS)/endpoints.log"
	@mkdir -p $(ECO_LOGS)
	@rm -f $@
	@/usr/bin/time -f "eco: difference took %e s" taskset -c $(BACKEND_CPUS) $(FLOW_PYTHON) \
		$(FLOW_ROOT)/eco/find_changed_endpoints.py --base $(ECO_BASE_SYNTH) --new $(ECO_SYNTH) \
		--lef $(FLOW_HOME)/platforms/asap7/lef --liberty $(ECO_LIBERTY) --out $(ECO_BACKEND) --prefix $(ECO_PREFIX) \
		--new-registers $(ECO_NEW_REGISTERS) > $(ECO_LOGS)/endpoints.log 2>&1 \
		|| { tail -30 $(ECO_LOGS)/endpoints.log; echo "eco: FAIL difference"; exit 1; }
	@grep -v '^endpoints:   ' $(ECO_LOGS)/endpoints.log | tail -8
	@grep -E '^(changed|added) ' $@

# Nets of release 2.0's setup paths within 30 ps at SS and of its hold paths
# within 10 ps at FF in each mode, one corner and mode a session. The map
# avoids them where it can, and the route keeps their wires.
ECO_CRITICAL_SLACK ?= 30
ECO_HOLD_CRITICAL_SLACK ?= 10
ECO_CRITICAL_LISTS := critical_nets hold_nets_func hold_nets_shift
eco_critical_critical_nets := CORNERS=slow ECO_CRITICAL_CHECK=setup ECO_CRITICAL_MODE=func \
	ECO_CRITICAL_SDC=$(FLOW_ROOT)/constraints/func.sdc ECO_CRITICAL_SLACK=$(ECO_CRITICAL_SLACK)
eco_critical_hold_nets_func := CORNERS=fast ECO_CRITICAL_CHECK=hold ECO_CRITICAL_MODE=func \
	ECO_CRITICAL_SDC=$(FLOW_ROOT)/constraints/func.sdc ECO_CRITICAL_SLACK=$(ECO_HOLD_CRITICAL_SLACK)
eco_critical_hold_nets_shift := CORNERS=fast ECO_CRITICAL_CHECK=hold ECO_CRITICAL_MODE=shift \
	ECO_CRITICAL_SDC=$(FLOW_ROOT)/constraints/shift.sdc ECO_CRITICAL_SLACK=$(ECO_HOLD_CRITICAL_SLACK)

define eco_critical
$(ECO_REPORTS)/$(1).txt: $(ECO_START) $(BACKEND_RESULTS)/6_final.spef $(FLOW_ROOT)/eco/critical_nets.tcl \
		$(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc
	@echo "eco: near-critical nets of release 2.0 ($(1))"
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@$$(ECO_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(FLOW_ROOT)/eco/critical_nets.tcl RUN_LOG_NAME_STEM=$(1) \
		FLOW_DIR=$(FLOW_DIR) FLOW_DB=$(BACKEND_DB) FLOW_SDC=$(FLOW_ROOT)/constraints/func.sdc \
		FLOW_MACRO_LIBS="$(FLOW_MACRO_LIBS)" ECO_BASE_SPEF=$(BACKEND_RESULTS)/6_final.spef \
		$(eco_critical_$(1)) ECO_CRITICAL_NETS=$$@ > $(ECO_LOGS)/$(1).log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/$(1).log; echo "eco: FAIL near-critical nets ($(1))"; exit 1; }
	@grep '^critical_nets: ' $(ECO_LOGS)/$(1).log
endef
$(foreach list,$(ECO_CRITICAL_LISTS),$(eval $(call eco_critical,$(list))))
ECO_CRITICAL_FILES := $(addprefix $(ECO_REPORTS)/,$(addsuffix .txt,$(ECO_CRITICAL_LISTS)))

ECO_STAGE_VARS = FLOW_DIR=$(FLOW_DIR) FLOW_DB=$(ECO_DB) FLOW_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	FLOW_MACRO_LIBS="$(FLOW_MACRO_LIBS)" BACKEND_REPORTS=$(ECO_REPORTS) BACKEND_RESULTS=$(ECO_RESULTS) \
	ECO_REPORTS=$(ECO_REPORTS) ECO_DIR=$(FLOW_ROOT)/eco BACKEND_CLOCK_LAYERS=$(BACKEND_CLOCK_LAYERS) \
	BACKEND_LAYER_ADJUSTMENT="$(BACKEND_LAYER_ADJUSTMENT)" BACKEND_ROUTE_ITERATIONS=$(BACKEND_ROUTE_ITERATIONS)

ECO_SETTINGS = $(FLOW_DIR)/config.mk $(FLOW_DIR)/load.tcl $(FLOW_DIR)/backend_procs.tcl \
	$(FLOW_ROOT)/constraints/func.sdc $(FLOW_MACRO_LIBS)

# Stages, each an openroad session on the previous database: the map onto
# spare cells, the route of the changed nets and the final stage
ECO_STAGES := 8_map 8_route 6_final

eco_input_8_map := $(ECO_START)
eco_script_8_map := $(FLOW_ROOT)/eco/stage_map.py
eco_extra_8_map = $(FLOW_ROOT)/eco/status_bits.map $(ECO_BACKEND)/endpoints.txt $(ECO_CRITICAL_FILES)
eco_vars_8_map = ECO_START_DB=$(ECO_START) ECO_OUTPUT=8_map ECO_MAP=$(FLOW_ROOT)/eco/status_bits.map \
	ECO_DIFFERENCE=$(ECO_BACKEND)/endpoints.txt ECO_PREFIX=$(ECO_PREFIX) ECO_CRITICAL_FILES="$(ECO_CRITICAL_FILES)"
eco_input_8_route := $(ECO_DB)/8_map.odb
eco_script_8_route := $(FLOW_ROOT)/eco/stage_route.py
eco_extra_8_route = $(FLOW_ROOT)/eco/wires.py $(ECO_CRITICAL_FILES)
eco_vars_8_route = ECO_INPUT=8_map ECO_OUTPUT=8_route ECO_NETS=$(ECO_REPORTS)/8_map_nets.txt \
	ECO_SPARES=$(ECO_REPORTS)/eco_spares.txt ECO_PROTECTED=$(ECO_REPORTS)/eco_protected.txt \
	ECO_KEEP_NETS=$(ECO_REPORTS)/critical_nets.txt \
	ECO_HOLD_NETS="$(ECO_REPORTS)/hold_nets_func.txt $(ECO_REPORTS)/hold_nets_shift.txt"
eco_input_6_final := $(ECO_DB)/8_route.odb
eco_script_6_final := $(FLOW_ROOT)/eco/stage_final.tcl
eco_vars_6_final := ECO_FINAL_INPUT=8_route ECO_ROUTES=8_route BACKEND_ECO_SLEW_LIMIT=$(BACKEND_ECO_SLEW_LIMIT)

define eco_stage
$(ECO_STAMPS)/$(1).inputs: $(eco_input_$(1)) $(eco_extra_$(1)) FORCE_ECO
	$$(call flow_stamp,$(eco_input_$(1)) $(eco_script_$(1)) $(ECO_SETTINGS)$(if $(eco_extra_$(1)), $(eco_extra_$(1))),$(BACKEND_THREADS) $(ECO_STAGE_VARS)$(if $(eco_vars_$(1)), $(eco_vars_$(1))))

$(ECO_DB)/$(1).odb: $(ECO_STAMPS)/$(1).inputs
	@echo "eco: stage $(1)"
	@mkdir -p $(ECO_DB) $(ECO_LOGS) $(ECO_REPORTS)
	@rm -f $$@
	@/usr/bin/time -f "eco: $(1) took %e s" $$(ECO_ORFS) run RUN_SCRIPT=$(eco_script_$(1)) \
		RUN_LOG_NAME_STEM=$(1) $(ECO_STAGE_VARS) $(eco_vars_$(1)) > $(ECO_LOGS)/$(1).log 2>&1 \
		|| { tail -30 $(ECO_LOGS)/$(1).log; echo "eco: FAIL stage $(1), see $(ECO_LOGS)/$(1).log"; exit 1; }
	@tail -1 $(ECO_LOGS)/$(1).log
	@grep '^summary: ' $(ECO_LOGS)/$(1).log | tail -3 || true
	@test -s $$@ || { echo "eco: FAIL stage $(1) wrote no database"; exit 1; }
endef
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage))))

.PHONY: eco-map eco-route eco-final
eco-map: $(ECO_DB)/8_map.odb
eco-route: $(ECO_DB)/8_route.odb
eco-final: $(ECO_DB)/6_final.odb

# Timing of the ECO's final database in both modes at the slow and fast
# corners, one corner a session
$(ECO_REPORTS)/6_final_timing_check.txt: $(ECO_DB)/6_final.odb $(FLOW_DIR)/timing_check.tcl $(FLOW_DIR)/backend_procs.tcl \
		$(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc
	@echo "eco: timing of 6_final in both modes at slow and fast"
	@rm -f $@ $(ECO_REPORTS)/6_final_timing_*.part
	@for mode in func shift; do for corner in slow fast; do \
		$(ECO_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(FLOW_DIR)/timing_check.tcl RUN_LOG_NAME_STEM=6_final_timing_$${mode}_$${corner} \
			$(ECO_STAGE_VARS) CORNERS=$${corner} TIMING_STAGE=6_final TIMING_MODE=$${mode} \
			TIMING_SDC=$(FLOW_ROOT)/constraints/$${mode}.sdc TIMING_SPEF=$(ECO_RESULTS)/6_final.spef \
			TIMING_REPORT=$(ECO_REPORTS)/6_final_timing_$${mode}_$${corner}.part \
			> $(ECO_LOGS)/6_final_timing_$${mode}_$${corner}.log 2>&1 & \
	done; done; wait
	@for mode in func shift; do for corner in slow fast; do \
		test -s $(ECO_REPORTS)/6_final_timing_$${mode}_$${corner}.part \
			|| { tail -20 $(ECO_LOGS)/6_final_timing_$${mode}_$${corner}.log; echo "eco: FAIL timing of 6_final, $${mode} at $${corner}"; exit 1; }; \
	done; done
	@cat $(ECO_REPORTS)/6_final_timing_*.part > $@
	@cat $@

# The ECO must keep every timing class that release 2.0 met
$(ECO_REPORTS)/6_final_timing_compare.txt: $(ECO_REPORTS)/6_final_timing_check.txt \
		$(BACKEND_REPORTS)/6_final_timing_check.txt $(FLOW_DIR)/timing_compare.tcl
	@tclsh $(FLOW_DIR)/timing_compare.tcl eco $(BACKEND_REPORTS)/6_final_timing_check.txt $< > $@.tmp \
		|| { cat $@.tmp; echo "eco: FAIL the ECO lost timing against release 2.0"; exit 1; }
	@mv $@.tmp $@
	@cat $@

.PHONY: eco-timing-compare
eco-timing-compare: $(ECO_REPORTS)/6_final_timing_compare.txt

# GDS, streamed by the platform's def2stream from the ECO's final DEF
$(ECO_RESULTS)/6_final.gds: $(ECO_DB)/6_final.odb
	@echo "eco: streaming GDS, log in $(ECO_LOGS)/6_gds.log"
	@$(ECO_ORFS) do-gds > $(ECO_LOGS)/6_gds.log 2>&1 \
		|| { tail -30 $(ECO_LOGS)/6_gds.log; echo "eco: FAIL GDS"; exit 1; }
	@$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_gds.py --gds $@ --def $(ECO_RESULTS)/6_final.def \
		--log $(ECO_LOGS)/6_gds.log | tee $(ECO_REPORTS)/6_gds_check.txt

# Hand-off views of release 2.1 from the main views stage, one corner a
# session, and the shift-mode SDC
ECO_VIEW_VARS = $(ECO_STAGE_VARS) $(BACKEND_TYP_LIBS) BACKEND_VIEWS=$(ECO_VIEWS) \
	BACKEND_VIEW_CORNERS="$(BACKEND_VIEW_CORNERS)" VIEWS_AXI_SDC=$(FLOW_ROOT)/constraints/views_axi.sdc

$(ECO_VIEWS)/sigatoka.lef: $(ECO_DB)/6_final.odb $(FLOW_DIR)/stage_views.tcl $(FLOW_DIR)/view_sdc.tcl \
		$(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/views_axi.sdc
	@mkdir -p $(ECO_VIEWS)
	@for corner in $(BACKEND_VIEW_CORNERS); do \
		echo "eco: views at $$corner"; \
		$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/stage_views.tcl RUN_LOG_NAME_STEM=6_views_$$corner \
			$(ECO_VIEW_VARS) CORNERS=$$corner > $(ECO_LOGS)/6_views_$$corner.log 2>&1 \
			|| { tail -30 $(ECO_LOGS)/6_views_$$corner.log; echo "eco: FAIL views at $$corner"; exit 1; }; \
		grep '^views: ' $(ECO_LOGS)/6_views_$$corner.log | tail -2; \
	done

$(ECO_VIEWS)/sigatoka_shift.sdc: $(ECO_DB)/6_final.odb $(FLOW_DIR)/views_shift.tcl $(FLOW_DIR)/view_sdc.tcl $(FLOW_ROOT)/constraints/shift.sdc
	@echo "eco: shift-mode SDC, log in $(ECO_LOGS)/6_views_shift.log"
	@mkdir -p $(ECO_VIEWS)
	@$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/views_shift.tcl RUN_LOG_NAME_STEM=6_views_shift \
		$(ECO_STAGE_VARS) $(BACKEND_TYP_LIBS) CORNERS="$(BACKEND_VIEW_CORNERS)" BACKEND_VIEWS=$(ECO_VIEWS) \
		BACKEND_SHIFT_SDC=$(FLOW_ROOT)/constraints/shift.sdc > $(ECO_LOGS)/6_views_shift.log 2>&1 \
		|| { tail -30 $(ECO_LOGS)/6_views_shift.log; echo "eco: FAIL shift-mode SDC"; exit 1; }
	@tail -1 $(ECO_LOGS)/6_views_shift.log

ECO_VIEWS_HEADER := Generated by make eco-views (eco/eco.mk) from the final database of the ECO, copied to views/2.1/ by make eco-views-commit

# Head each reviewed view with the target that made it, without write_sdc's date line
define eco_views_headed
	@mkdir -p $(ECO_VIEWS_REVIEW)
	@{ echo '$(2) $(ECO_VIEWS_HEADER)$(3)'; sed -E '/^# [A-Z][a-z]{2} [A-Z][a-z]{2} +[0-9]+ [0-9:]{8} [0-9]{4}$$/d' $(1); } > $@.tmp
	@mv $@.tmp $@
	@echo "eco: views/2.1/$(notdir $@) from $(notdir $(1))"
endef

$(ECO_VIEWS_REVIEW)/sigatoka.lef: $(ECO_VIEWS)/sigatoka.lef
	$(call eco_views_headed,$<,#)

$(ECO_VIEWS_REVIEW)/sigatoka_%.lib: $(ECO_VIEWS)/sigatoka.lef
	$(call eco_views_headed,$(ECO_VIEWS)/sigatoka_$*.lib,/*, */)

$(ECO_VIEWS_REVIEW)/sigatoka_func.sdc: $(ECO_VIEWS)/sigatoka.lef
	$(call eco_views_headed,$(ECO_VIEWS)/sigatoka.sdc,#)

$(ECO_VIEWS_REVIEW)/sigatoka_shift.sdc: $(ECO_VIEWS)/sigatoka_shift.sdc
	$(call eco_views_headed,$<,#)

.PHONY: eco eco-views eco-views-commit
eco-views: $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/sigatoka.lef $(ECO_VIEWS)/sigatoka_shift.sdc \
	$(addprefix $(ECO_VIEWS_REVIEW)/,$(VIEWS_REVIEWED))

# Copy the reviewed views of release 2.1 into the work tree, for a commit
eco-views-commit: eco-views
	@mkdir -p $(ECO_VIEWS_COMMITTED)
	@for view in $(VIEWS_REVIEWED); do \
		cp $(ECO_VIEWS_REVIEW)/$$view $(ECO_VIEWS_COMMITTED)/$$view; \
		echo "eco: views/2.1/$$view"; \
	done

eco: $(ECO_RESULTS)/6_final.gds eco-views

# The project's checks on the ECO's final database, its netlist and
# parasitics, the placed-design checks with the used spares, and the GDS
# layers against release 2.0's
ECO_CHECK_VARS = CHECKS_BUILD=$(ECO_BUILD)/checks CHECK_SYNTH=$(ECO_SYNTH) \
	CHECK_LATEST_DB=$(ECO_DB)/6_final.odb CHECK_CTS_DB=$(ECO_DB)/6_final.odb \
	CHECK_CHAINS_DB=$(ECO_DB)/6_final.odb CHECK_SPEF=$(ECO_RESULTS)/6_final.spef \
	CHECK_NETLIST=$(ECO_RESULTS)/6_final.v CHECK_FINAL_RESULTS=$(ECO_RESULTS) \
	CHECK_GDS_BEFORE=$(BACKEND_RESULTS)/6_final.gds CHECK_GDS_AFTER=$(ECO_RESULTS)/6_final.gds

.PHONY: checks-eco check-placed-eco
check-placed-eco:
	$(CHECKS_ODB_PYTHON) $(CHECKS_SCRIPTS)/check_placed.py --floorplan $(CHECK_FLOORPLAN_DB) --odb $(ECO_DB)/6_final.odb \
		--settings $(FLOW_DIR)/config.mk --used-spares $(ECO_REPORTS)/eco_list.txt

checks-eco:
	@failed=""; \
	$(MAKE) --no-print-directory checks $(ECO_CHECK_VARS) || failed="$$failed checks"; \
	$(MAKE) --no-print-directory check-placed-eco || failed="$$failed check-placed-eco"; \
	$(MAKE) --no-print-directory check-gds-layers $(ECO_CHECK_VARS) || failed="$$failed check-gds-layers"; \
	if [ -n "$$failed" ]; then echo "checks-eco: FAIL$$failed"; exit 1; fi; \
	echo "checks-eco: PASS"

# Before-and-after table of release 2.0 and 2.1 from both sign-off reports
# and the logs of both runs of the project's checks (make signoff writes
# those logs), with the spare clusters' use
.PHONY: eco-compare
eco-compare:
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/compare_releases.py --labels 2.0 2.1 \
		--before $(FLOW_ROOT)/build/signoff/sigatoka/report.json \
		--after $(FLOW_ROOT)/build/signoff/sigatoka-eco2/report.json \
		--before-checks $(FLOW_ROOT)/build/checks/checks-final.log \
		--after-checks $(ECO_BUILD)/checks/checks.log --out $(ECO_BUILD)/compare.rst
	$(FLOW_PYTHON) $(FLOW_ROOT)/eco/spare_use.py --list $(ECO_REPORTS)/eco_list.txt \
		--netlist $(ECO_RESULTS)/6_final.v --out $(ECO_BUILD)/spare_use.rst

# Layout picture of release 2.1: the routed design's M7 and pins, the read
# channels, the register files, the bump footprints, the unused spare cells
# (small frames) and the used ones (large green frames)
.PHONY: eco-layout-picture
eco-layout-picture: $(ECO_RESULTS)/6_final.def
	FLOW_HOME=$(FLOW_HOME) $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/layout_picture.py $< $(FLOW_ROOT)/doc/images/routed_2_1.png \
		--bumps $(FLOW_BUILD)/reports/asap7/sigatoka/base/bumps.txt --layers OUTLINE,REGIONS,M7,M4.PIN,M5.PIN,M6.PIN,M7.PIN \
		--mark-prefix spare_ --mark-names $(ECO_REPORTS)/eco_spares.txt

# Release 1.1, the NDR packing ECO on release 1.0's final database

ECO_BUILD ?= $(FLOW_ROOT)/build/eco
ECO_PATCH := $(FLOW_ROOT)/eco/ndr_packing.patch
ECO_SOURCE := $(ECO_BUILD)/source
ECO_FLOW_BUILD := $(ECO_BUILD)/flow
ECO_SYNTH := $(ECO_FLOW_BUILD)/results/asap7/sigatoka/base/1_synth.v
ECO_BACKEND := $(ECO_BUILD)/backend
ECO_DB := $(ECO_BACKEND)/db
ECO_LOGS := $(ECO_BACKEND)/logs
ECO_REPORTS := $(ECO_BACKEND)/reports
ECO_STAMPS := $(ECO_BACKEND)/stamps
ECO_RESULTS := $(ECO_BACKEND)/results/asap7/sigatoka/base
ECO_VIEWS := $(ECO_BACKEND)/views
ECO_VIEWS_REVIEW := $(ECO_VIEWS)/review
ECO_VIEWS_COMMITTED := $(FLOW_ROOT)/views/1.1

# Release 1.0's database and netlist, which the ECO starts from
ECO_START := $(BACKEND_DB)/6_final.odb
ECO_BASE_SYNTH := $(FLOW_RESULTS)/1_synth.v

.PHONY: eco eco-source eco-synth eco-views eco-views-commit eco-timing-compare checks-eco eco-compare FORCE_ECO

FORCE_ECO:

# Patched copy of the sources, with its own design.json
ECO_SOURCE_FILES = $(shell $(FLOW_PYTHON) -c "import json; d = json.load(open('$(FLOW_ROOT)/design.json')); \
	print(' '.join(d['files'] + d['bench']['files'] + [d['spec'], d['model']]))")

$(ECO_BUILD)/stamps/source.inputs: FORCE_ECO
	$(call flow_stamp,$(FLOW_ROOT)/eco/prepare_source.py $(ECO_PATCH) $(FLOW_ROOT)/design.json $(addprefix $(FLOW_ROOT)/,$(ECO_SOURCE_FILES)))

$(ECO_SOURCE)/design.json: $(ECO_BUILD)/stamps/source.inputs
	cd $(FLOW_ROOT) && $(FLOW_PYTHON) eco/prepare_source.py --patch $(ECO_PATCH) --out $(ECO_SOURCE)

eco-source: $(ECO_SOURCE)/design.json

# Synthesis of the patched RTL with release 1.0's settings. The netlist has
# no rule of its own here, since in the inner make it is the flow's own.
eco-synth: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory -f $(FLOW_TOP_MAKEFILE) flow-synth FLOW_BUILD=$(ECO_FLOW_BUILD) \
		SIGATOKA_RTL="$(shell $(FLOW_PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_SOURCE)/design.json'))['files']))" 2>/dev/null)"

ECO_ORFS = taskset -c $(BACKEND_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ECO_BACKEND) \
	NUM_CORES=$(BACKEND_THREADS) DONT_USE_CELLS="$(BACKEND_DONT_USE)"

# Changed endpoints and their cones in the patched netlist. Synthesis of the
# patched RTL restructures logic far from the change, so endpoints whose
# cones differ in form are proved equal by Yosys where they can be, and only
# the others are carried into the database.
ECO_PREFIX := eco1_
ECO_LIBERTY = $(foreach group,AO OA INVBUF SIMPLE,$(foreach vt,LVT RVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib.gz)))

$(ECO_STAMPS)/endpoints.inputs: $(ECO_BASE_SYNTH) eco-synth FORCE_ECO
	$(call flow_stamp,$(ECO_BASE_SYNTH) $(ECO_SYNTH) $(FLOW_ROOT)/eco/find_changed_endpoints.py,$(ECO_PREFIX))

$(ECO_BACKEND)/cones.txt: $(ECO_STAMPS)/endpoints.inputs
	@echo "eco: changed endpoints, log in $(ECO_LOGS)/endpoints.log"
	@mkdir -p $(ECO_LOGS)
	@rm -f $@
	@/usr/bin/time -f "eco: endpoints took %e s" taskset -c $(BACKEND_CPUS) $(FLOW_PYTHON) \
		$(FLOW_ROOT)/eco/find_changed_endpoints.py --base $(ECO_BASE_SYNTH) --new $(ECO_SYNTH) \
		--lef $(FLOW_HOME)/platforms/asap7/lef --liberty $(ECO_LIBERTY) --out $(ECO_BACKEND) --prefix $(ECO_PREFIX) \
		> $(ECO_LOGS)/endpoints.log 2>&1 || { tail -30 $(ECO_LOGS)/endpoints.log; echo "eco: FAIL changed endpoints"; exit 1; }
	@grep -v '^endpoints:   ' $(ECO_LOGS)/endpoints.log | tail -12
	@test -s $@ || { echo "eco: FAIL no cones written"; exit 1; }

ECO_STAGE_VARS = FLOW_DIR=$(FLOW_DIR) FLOW_DB=$(ECO_DB) FLOW_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	FLOW_MACRO_LIBS="$(FLOW_MACRO_LIBS)" BACKEND_REPORTS=$(ECO_REPORTS) BACKEND_RESULTS=$(ECO_RESULTS) \
	ECO_REPORTS=$(ECO_REPORTS) ECO_DIR=$(FLOW_ROOT)/eco BACKEND_CLOCK_LAYERS=$(BACKEND_CLOCK_LAYERS) \
	BACKEND_LAYER_ADJUSTMENT="$(BACKEND_LAYER_ADJUSTMENT)" BACKEND_ROUTE_ITERATIONS=$(BACKEND_ROUTE_ITERATIONS)

ECO_SETTINGS = $(FLOW_DIR)/config.mk $(FLOW_DIR)/load.tcl $(FLOW_DIR)/backend_procs.tcl $(FLOW_DIR)/eco_procs.tcl \
	$(FLOW_ROOT)/constraints/func.sdc $(FLOW_MACRO_LIBS)

# Stages, each an openroad session on the previous database: the cones,
# buffers on their nets, the route of the changed nets, timing repair of the
# ECO's cells in each mode at SS and FF, the route of what the repair
# changed, and the final stage
ECO_STAGES := 7_cones 7_buffer 7_route 7_setup 7_hold 7_hold_shift 7_reroute 6_final

# Distance (um) from a register beyond which its new loads get a buffer
# beside it (eco/stage_eco_cones.tcl)
ECO_LEAF_DISTANCE_UM ?= 10

# Margins of the ECO's repair, ps. Release 1.0's own hold endpoints lie
# 2.3 ps above zero at FF and their cells are held, so a hold margin above
# that made the repair insert buffers at held registers, which stopped it
# (RSZ-3009 at u_response_merger.window_unclaimed[2], no free load); the
# hold repair therefore mends the ECO's violations alone.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 0

eco_input_7_cones := $(ECO_START)
eco_script_7_cones := $(FLOW_ROOT)/eco/stage_eco_cones.tcl
eco_extra_7_cones := $(ECO_BACKEND)/cones.txt
eco_vars_7_cones := ECO_START_DB=$(ECO_START) ECO_CONES=$(ECO_BACKEND)/cones.txt ECO_PREFIX=$(ECO_PREFIX) \
	ECO_OUTPUT=7_cones ECO_TIE_HIGH=TIEHIx1_ASAP7_75t_L ECO_TIE_LOW=TIELOx1_ASAP7_75t_L \
	ECO_LEAF_BUFFER=BUFx4f_ASAP7_75t_SL ECO_LEAF_DISTANCE_UM=$(ECO_LEAF_DISTANCE_UM)
eco_input_7_buffer := $(ECO_DB)/7_cones.odb
eco_script_7_buffer := $(FLOW_ROOT)/eco/stage_buffer.tcl
eco_extra_7_buffer := $(FLOW_ROOT)/eco/eco_procs.tcl $(FLOW_DIR)/eco_round_procs.tcl
# Nets of release 1.0's setup paths within 30 ps at SS, whose wires the
# ECO's routes keep, with their neighbours, and keep other routes away from
# (eco/stage_route.py); and nets of its hold paths within 10 ps at FF in
# each mode, whose wires and neighbours are kept too. One corner and mode a
# session.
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
	@echo "eco: near-critical nets of release 1.0 ($(1))"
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
ECO_ROUTE_KEEP := ECO_KEEP_NETS=$(ECO_REPORTS)/critical_nets.txt \
	ECO_HOLD_NETS="$(ECO_REPORTS)/hold_nets_func.txt $(ECO_REPORTS)/hold_nets_shift.txt"

eco_input_7_route := $(ECO_DB)/7_buffer.odb
eco_script_7_route := $(FLOW_ROOT)/eco/stage_route.py
eco_extra_7_route := $(FLOW_ROOT)/eco/wires.py $(ECO_CRITICAL_FILES)
eco_vars_7_route := ECO_INPUT=7_buffer ECO_OUTPUT=7_route ECO_NETS=$(ECO_REPORTS)/7_buffer_nets.txt \
	ECO_RECORD=$(ECO_REPORTS)/7_cones_before.txt $(ECO_ROUTE_KEEP)
eco_repair_extra = $(FLOW_ROOT)/eco/eco_procs.tcl $(FLOW_DIR)/eco_round_procs.tcl $(ECO_REPORTS)/7_route.spef \
	$(FLOW_ROOT)/constraints/shift.sdc
eco_input_7_setup := $(ECO_DB)/7_route.odb
eco_script_7_setup := $(FLOW_ROOT)/eco/stage_repair.tcl
eco_extra_7_setup = $(eco_repair_extra)
eco_vars_7_setup := ECO_INPUT=7_route ECO_OUTPUT=7_setup ECO_CHECK=setup ECO_MODE=func CORNERS=slow \
	ECO_MARGIN=$(ECO_SETUP_MARGIN) ECO_SPEF=$(ECO_REPORTS)/7_route.spef ECO_SDC=$(FLOW_ROOT)/constraints/func.sdc
eco_input_7_hold := $(ECO_DB)/7_setup.odb
eco_script_7_hold := $(FLOW_ROOT)/eco/stage_repair.tcl
eco_extra_7_hold = $(eco_repair_extra)
eco_vars_7_hold := ECO_INPUT=7_setup ECO_OUTPUT=7_hold ECO_CHECK=hold ECO_MODE=func CORNERS=fast \
	ECO_MARGIN=$(ECO_HOLD_MARGIN) ECO_SPEF=$(ECO_REPORTS)/7_route.spef ECO_SDC=$(FLOW_ROOT)/constraints/func.sdc
eco_input_7_hold_shift := $(ECO_DB)/7_hold.odb
eco_script_7_hold_shift := $(FLOW_ROOT)/eco/stage_repair.tcl
eco_extra_7_hold_shift = $(eco_repair_extra)
eco_vars_7_hold_shift := ECO_INPUT=7_hold ECO_OUTPUT=7_hold_shift ECO_CHECK=hold ECO_MODE=shift CORNERS=fast \
	ECO_MARGIN=$(ECO_HOLD_MARGIN) ECO_SPEF=$(ECO_REPORTS)/7_route.spef ECO_SDC=$(FLOW_ROOT)/constraints/shift.sdc
eco_input_7_reroute := $(ECO_DB)/7_hold_shift.odb
eco_script_7_reroute := $(FLOW_ROOT)/eco/stage_route.py
eco_extra_7_reroute := $(FLOW_ROOT)/eco/wires.py $(ECO_CRITICAL_FILES)
eco_vars_7_reroute := ECO_INPUT=7_hold_shift ECO_OUTPUT=7_reroute ECO_NETS=$(ECO_REPORTS)/7_hold_shift_nets.txt \
	ECO_RECORD=$(ECO_REPORTS)/7_route_netlist.txt $(ECO_ROUTE_KEEP)
eco_input_6_final := $(ECO_DB)/7_reroute.odb
eco_script_6_final := $(FLOW_ROOT)/eco/stage_final.tcl
eco_vars_6_final := ECO_FINAL_INPUT=7_reroute ECO_ROUTES="7_route 7_reroute"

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

# Parasitics of the ECO's route, extracted in a session that saves no database
$(ECO_REPORTS)/7_route.spef: $(ECO_DB)/7_route.odb $(FLOW_DIR)/extract_spef.tcl
	@echo "eco: extracting 7_route"
	@$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/extract_spef.tcl RUN_LOG_NAME_STEM=7_route_extract \
		$(ECO_STAGE_VARS) SPEF_STAGE=7_route SPEF_PATH=$@ > $(ECO_LOGS)/7_route_extract.log 2>&1 \
		|| { tail -30 $(ECO_LOGS)/7_route_extract.log; echo "eco: FAIL extraction of 7_route"; exit 1; }
	@tail -1 $(ECO_LOGS)/7_route_extract.log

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

# The ECO must keep every timing class that release 1.0 met
$(ECO_REPORTS)/6_final_timing_compare.txt: $(ECO_REPORTS)/6_final_timing_check.txt \
		$(BACKEND_REPORTS)/6_final_timing_check.txt $(FLOW_DIR)/timing_compare.tcl
	@tclsh $(FLOW_DIR)/timing_compare.tcl eco $(BACKEND_REPORTS)/6_final_timing_check.txt $< > $@.tmp \
		|| { cat $@.tmp; echo "eco: FAIL the ECO lost timing against release 1.0"; exit 1; }
	@mv $@.tmp $@
	@cat $@

eco-timing-compare: $(ECO_REPORTS)/6_final_timing_compare.txt

# GDS, streamed by the platform's def2stream from the ECO's final DEF
$(ECO_RESULTS)/6_final.gds: $(ECO_DB)/6_final.odb
	@echo "eco: streaming GDS, log in $(ECO_LOGS)/6_gds.log"
	@$(ECO_ORFS) do-gds > $(ECO_LOGS)/6_gds.log 2>&1 \
		|| { tail -30 $(ECO_LOGS)/6_gds.log; echo "eco: FAIL GDS"; exit 1; }
	@$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_gds.py --gds $@ --def $(ECO_RESULTS)/6_final.def \
		--log $(ECO_LOGS)/6_gds.log | tee $(ECO_REPORTS)/6_gds_check.txt

# Hand-off views of release 1.1, one corner a session, with the AXI ports'
# arcs related to clk (eco/views.tcl), and the shift-mode SDC
ECO_VIEW_VARS = $(ECO_STAGE_VARS) $(BACKEND_TYP_LIBS) BACKEND_VIEWS=$(ECO_VIEWS) \
	BACKEND_VIEW_CORNERS="$(BACKEND_VIEW_CORNERS)" VIEWS_STAGE=6_final VIEWS_SPEF=$(ECO_RESULTS)/6_final.spef

$(ECO_VIEWS)/sigatoka.lef: $(ECO_DB)/6_final.odb $(FLOW_ROOT)/eco/views.tcl $(FLOW_ROOT)/eco/views_axi.sdc $(FLOW_DIR)/view_sdc.tcl
	@mkdir -p $(ECO_VIEWS)
	@for corner in $(BACKEND_VIEW_CORNERS); do \
		echo "eco: views at $$corner"; \
		$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/views.tcl RUN_LOG_NAME_STEM=6_views_$$corner \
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

ECO_VIEWS_HEADER := Generated by make eco-views (eco/eco.mk) from the final database of the ECO, copied to views/1.1/ by make eco-views-commit

# Head each reviewed view with the target that made it, without write_sdc's date line
define eco_views_headed
	@mkdir -p $(ECO_VIEWS_REVIEW)
	@{ echo '$(2) $(ECO_VIEWS_HEADER)$(3)'; sed -E '/^# [A-Z][a-z]{2} [A-Z][a-z]{2} +[0-9]+ [0-9:]{8} [0-9]{4}$$/d' $(1); } > $@.tmp
	@mv $@.tmp $@
	@echo "eco: views/1.1/$(notdir $@) from $(notdir $(1))"
endef

$(ECO_VIEWS_REVIEW)/sigatoka.lef: $(ECO_VIEWS)/sigatoka.lef
	$(call eco_views_headed,$<,#)

$(ECO_VIEWS_REVIEW)/sigatoka_%.lib: $(ECO_VIEWS)/sigatoka.lef
	$(call eco_views_headed,$(ECO_VIEWS)/sigatoka_$*.lib,/*, */)

$(ECO_VIEWS_REVIEW)/sigatoka_func.sdc: $(ECO_VIEWS)/sigatoka.lef
	$(call eco_views_headed,$(ECO_VIEWS)/sigatoka.sdc,#)

$(ECO_VIEWS_REVIEW)/sigatoka_shift.sdc: $(ECO_VIEWS)/sigatoka_shift.sdc
	$(call eco_views_headed,$<,#)

eco-views: $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/sigatoka.lef $(ECO_VIEWS)/sigatoka_shift.sdc \
	$(addprefix $(ECO_VIEWS_REVIEW)/,$(VIEWS_REVIEWED))

# Copy the reviewed views of release 1.1 into the work tree, for a commit
eco-views-commit: eco-views
	@mkdir -p $(ECO_VIEWS_COMMITTED)
	@for view in $(VIEWS_REVIEWED); do \
		cp $(ECO_VIEWS_REVIEW)/$$view $(ECO_VIEWS_COMMITTED)/$$view; \
		echo "eco: views/1.1/$$view"; \
	done

eco: $(ECO_RESULTS)/6_final.gds eco-views

# The project's checks on the ECO's final database, its netlist and parasitics
ECO_CHECK_VARS = CHECKS_BUILD=$(ECO_BUILD)/checks CHECK_SYNTH=$(ECO_SYNTH) \
	CHECK_LATEST_DB=$(ECO_DB)/6_final.odb CHECK_CTS_DB=$(ECO_DB)/6_final.odb \
	CHECK_CHAINS_DB=$(ECO_DB)/6_final.odb CHECK_SPEF=$(ECO_RESULTS)/6_final.spef \
	CHECK_NETLIST=$(ECO_RESULTS)/6_final.v

checks-eco:
	$(MAKE) --no-print-directory checks $(ECO_CHECK_VARS)

# Before-and-after table of release 1.0 and the ECO from both sign-off
# reports and the logs of both runs of the project's checks (make signoff
# writes those logs)
eco-compare:
	$(FLOW_PYTHON) $(FLOW_ROOT)/eco/compare_releases.py \
		--before $(FLOW_ROOT)/build/signoff/sigatoka/report.json \
		--after $(FLOW_ROOT)/build/signoff/sigatoka-eco1/report.json \
		--before-checks $(FLOW_ROOT)/build/checks/checks-final.log \
		--after-checks $(ECO_BUILD)/checks/checks.log --out $(ECO_BUILD)/compare.rst

# Layout picture of release 1.1: the routed design's M7 and pins, the read
# channels, the register files, the bump footprints and a frame round each
# cell that the ECO added
.PHONY: eco-layout-picture
eco-layout-picture: $(ECO_RESULTS)/6_final.def
	FLOW_HOME=$(FLOW_HOME) $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/layout_picture.py $< $(FLOW_ROOT)/doc/images/routed_1_1.png \
		--bumps $(FLOW_BUILD)/reports/asap7/sigatoka/base/bumps.txt --layers OUTLINE,REGIONS,M7,M4.PIN,M5.PIN,M6.PIN,M7.PIN \
		--mark-prefix $(ECO_PREFIX)

# Sigatoka-MUX power and IR report

POWER_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
POWER_ROOT := $(abspath $(POWER_SCRIPTS)/..)
POWER_CPUS ?= 12-14
POWER_PYTHON ?= $(or $(PYTHON_EXE),python3)
POWER_RUN := taskset -c $(POWER_CPUS)

# Inputs: the final database and the full sign-off run made from it
POWER_ODB ?= build/backend/db/6_final.odb
POWER_SIGNOFF ?= build/signoff/sigatoka
# The build that the database comes from, named on the page (optional)
POWER_LABEL ?=
power_path = $(abspath $(if $(filter /%,$(1)),$(1),$(POWER_ROOT)/$(1)))
POWER_ODB_PATH := $(call power_path,$(POWER_ODB))
POWER_SIGNOFF_PATH := $(call power_path,$(POWER_SIGNOFF))

# Outputs
POWER_BUILD ?= $(POWER_ROOT)/build/power
POWER_RUNS ?= $(POWER_ROOT)/build/signoff
POWER_PAGE ?= $(POWER_ROOT)/doc/power.rst
POWER_IMAGES ?= $(POWER_ROOT)/doc/images

# Bench runs read against the workload, as name:run:from_ns:to_ns. Only the
# workload prints its window, so the others were read from the note lines of
# their bench logs: the random run's first mix runs from 86 to 4340 ns and
# its second from 4340 to 8594 ns, the eight-header
# flits are measured from about 130 to 984 ns, and the link run grants no
# credit for 300 cycles after its core reset at 324 ns, which leaves the link
# up and idle with every clock running.
POWER_COMPARE ?= random_mix1:test=random,seed=1:100:4080 random_mix2:test=random,seed=1:4360:8340 \
	headers8:test=headers8:140:980 idle:test=link:340:620

power_names := $(foreach run,$(POWER_COMPARE),$(firstword $(subst :, ,$(run))))
power_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(POWER_COMPARE))))
POWER_COMPARE_REPORTS := $(power_names:%=$(POWER_RUNS)/power-%/report.json)

POWER_SIGNOFF_FILES := report.json power/instances.tsv power/unannotated.txt activity/run.log activity/run.log.cmd \
	ir/VDD.tcl ir/VDD.log ir/VDD.voltage.csv ir/VDD.current.csv \
	ir/VSS.tcl ir/VSS.log ir/VSS.voltage.csv ir/VSS.current.csv

.PHONY: power-report power-inputs FORCE_POWER

FORCE_POWER:

# Stop at once on a missing input
power-inputs:
	@test -f $(POWER_ODB_PATH) || { echo "power: FAIL no final database $(POWER_ODB_PATH)"; exit 1; }
	@for file in $(POWER_SIGNOFF_FILES); do \
		test -f $(POWER_SIGNOFF_PATH)/$$file || { echo "power: FAIL no $$file in $(POWER_SIGNOFF_PATH)"; exit 1; }; \
	done
	@echo "power: inputs $(POWER_ODB_PATH) and $(POWER_SIGNOFF_PATH)"

# Note the database's path and time, touching the stamp only when they change,
# so that a database swapped for an older file still repeats the runs
$(POWER_BUILD)/database.stamp: power-inputs FORCE_POWER
	@mkdir -p $(POWER_BUILD)
	@echo "$(POWER_ODB_PATH) $$(stat -c %Y $(POWER_ODB_PATH))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "power: database changed"; fi

# Run the power check alone on each compared run, from a copy of the
# sign-off configuration that differs in its database and [power] run only
$(POWER_RUNS)/power-%/report.json: $(POWER_BUILD)/database.stamp $(POWER_ROOT)/signoff/sigatoka.toml \
		$(POWER_ROOT)/tb/sigatoka_tb.sv $(POWER_SCRIPTS)/power_config.py | flow-libs
	@mkdir -p $(POWER_BUILD)
	@$(POWER_PYTHON) $(POWER_SCRIPTS)/power_config.py $(POWER_ROOT)/signoff/sigatoka.toml \
		$(POWER_BUILD)/sigatoka-$*.toml --odb $(POWER_ODB_PATH) --workload $(call power_field,$*,2) \
		--from-ns $(call power_field,$*,3) --to-ns $(call power_field,$*,4)
	@echo "power: power of $(call power_field,$*,2) in $(POWER_RUNS)/power-$*, log in $(POWER_BUILD)/power-$*.log"
	@cd $(POWER_ROOT) && $(POWER_RUN) signoff run $(POWER_BUILD)/sigatoka-$*.toml --only power -j 1 \
		--out $(POWER_RUNS)/power-$* > $(POWER_BUILD)/power-$*.log 2>&1 \
		|| { tail -5 $(POWER_BUILD)/power-$*.log; echo "power: FAIL power of $*"; exit 1; }
	@tail -1 $(POWER_BUILD)/power-$*.log

# Bump sites, macro outlines and supply straps of the database
$(POWER_BUILD)/layout/bumps.txt: $(POWER_BUILD)/database.stamp $(POWER_SCRIPTS)/power_layout.tcl \
		$(POWER_SCRIPTS)/bumps.tcl
	@mkdir -p $(POWER_BUILD)/layout
	@echo "power: reading the layout of $(POWER_ODB_PATH)"
	@cd $(POWER_ROOT) && REPORTS_DIR=$(POWER_BUILD)/layout POWER_ODB=$(POWER_ODB_PATH) \
		$(POWER_RUN) openroad -no_init -no_splash -exit -threads 1 $(POWER_SCRIPTS)/power_layout.tcl \
		> $(POWER_BUILD)/layout/layout.log 2>&1 \
		|| { tail -5 $(POWER_BUILD)/layout/layout.log; echo "power: FAIL layout of $(POWER_ODB_PATH)"; exit 1; }
	@grep "^power_layout:" $(POWER_BUILD)/layout/layout.log

# Write the page and the drop maps
power-report: power-inputs $(POWER_COMPARE_REPORTS) $(POWER_BUILD)/layout/bumps.txt
	@mkdir -p $(POWER_IMAGES)
	$(POWER_RUN) $(POWER_PYTHON) $(POWER_SCRIPTS)/power_report.py --root $(POWER_ROOT) \
		--odb $(POWER_ODB_PATH) --signoff $(POWER_SIGNOFF_PATH) --layout $(POWER_BUILD)/layout \
		$(foreach name,$(power_names),--compare $(POWER_RUNS)/power-$(name)) \
		--pdn $(POWER_ROOT)/flow/pdn.tcl --page $(POWER_PAGE) --images $(POWER_IMAGES) \
		$(if $(POWER_LABEL),--label "$(POWER_LABEL)")

# Sigatoka-MUX build

SHELL := /bin/bash
CONFIG := signoff/sigatoka.toml
THREADS ?= 8
# Extra flags of the full sign-off run, such as --record. A --release run
# compares its figures with the record, so it runs alone afterwards.
SIGNOFF_FLAGS ?=

.PHONY: all bench verify model ci signoff compare clean source FORCE_SOURCE

all: signoff

# The release's sources: rtl/, model/ and tb/ are release 2.0's, which the
# lock compares, and the release's patches are applied in order to a copy in
# build/source/ with its own design.json, which the flow synthesizes and the
# sign-off configuration names. eco/status_bits.patch adds STATUS bits 2 and 3
# (release 2.1's function), eco/port_faults.patch mends the quiet state's
# exit, the AXI handshakes and the DRS plan of a waiting beat 0,
# eco/bench_cases.patch adds directed bench cases and changes no RTL, and
# eco/quiet_exit.patch adds the decoded lanes to the quiet state's exit.
SOURCE := build/source
SOURCE_PATCHES := eco/status_bits.patch eco/port_faults.patch eco/bench_cases.patch eco/quiet_exit.patch
SOURCE_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); \
	print(' '.join(d['files'] + d['bench']['files'] + [d['spec'], d['model']]))")
SIGATOKA_RTL := $(shell python3 -c "import json; print(' '.join('$(SOURCE)/' + f for f in json.load(open('design.json'))['files']))")
FLOW_SOURCE_TARGET := $(SOURCE)/design.json

include flow/flow.mk
-include flow/backend.mk
-include flow/views.mk
include scripts/checks.mk
include scripts/power.mk

FORCE_SOURCE:

build/stamps/source.inputs: FORCE_SOURCE
	$(call flow_stamp,eco/prepare_source.py $(SOURCE_PATCHES) design.json $(SOURCE_FILES))

$(SOURCE)/design.json: build/stamps/source.inputs
	python3 eco/prepare_source.py $(addprefix --patch ,$(SOURCE_PATCHES)) --out $(SOURCE)

source: $(SOURCE)/design.json

# Check the release's RTL and testbench
bench: source
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Run the bench, its coverage and the drawn mutants on the release's sources
verify: source
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/verify

# Check the protocol models (outside CI)
model:
	$(MAKE) -f model/model.mk model

# Run everything that CI runs
ci:
	$(MAKE) verify
	$(MAKE) ci-flow

# Rebuild every result to GDS and the views, and run the full sign-off and
# the project's checks on the final database. A failed build stops the
# target; a failed check does not, since every check is run, and the target
# fails at the end if any of them did.
signoff: backend-gds backend-views views
	@failed=""; \
	$(MAKE) --no-print-directory $(BACKEND_REPORTS)/6_final_timing_compare.txt || failed="$$failed final-timing"; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	mkdir -p build/checks; \
	$(MAKE) --no-print-directory checks-final 2>&1 | tee build/checks/checks-final.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed checks-final"; \
	$(MAKE) --no-print-directory compare || failed="$$failed compare"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS, sign-off and every check"

# Before-and-after table of release 1.1 (runs/release-1.1) and this build,
# from the sign-off report and the checks log that make signoff writes
compare:
	python3 scripts/compare_releases.py --labels 1.1 3.0 \
		--before runs/release-1.1/report.json --before-checks runs/release-1.1/checks.log \
		--after build/signoff/sigatoka/report.json --after-checks build/checks/checks-final.log \
		--out build/compare.rst

clean:
	rm -rf build/*

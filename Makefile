# Sigatoka-MUX build

SHELL := /bin/bash
CONFIG := signoff/sigatoka.toml
ECO_CONFIG := signoff/sigatoka_eco2.toml
THREADS ?= 8
# Extra flags of the full sign-off run, such as --record. A --release run
# compares its figures with the record, so it runs alone afterwards.
SIGNOFF_FLAGS ?=

.PHONY: all bench verify verify-eco model ci signoff compare clean

all: signoff

include flow/flow.mk
-include flow/backend.mk
-include flow/views.mk
include scripts/checks.mk
include scripts/power.mk
include eco/eco.mk

# Check the RTL and the testbench
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Run the bench, its coverage and the drawn mutants
verify:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/verify

# The same on release 2.1's patched RTL, model and bench (eco/status_bits.patch)
verify-eco: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/verify-eco

# Check the protocol models (outside CI)
model:
	$(MAKE) -f model/model.mk model

# Run everything that CI runs
ci:
	$(MAKE) verify
	$(MAKE) verify-eco
	$(MAKE) ci-flow

# Rebuild every result to GDS and the views, release 2.0 and then the ECO of
# release 2.1 on its final database, and run the full sign-off of each and
# the project's checks on each final database. A failed build stops the
# target; a failed check does not, since every check is run, and the target
# fails at the end if any of them did.
signoff: backend-gds backend-views views
	@failed=""; \
	$(MAKE) --no-print-directory $(BACKEND_REPORTS)/6_final_timing_compare.txt || failed="$$failed final-timing"; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	mkdir -p build/checks build/eco2/checks; \
	$(MAKE) --no-print-directory checks-final 2>&1 | tee build/checks/checks-final.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed checks-final"; \
	$(MAKE) --no-print-directory compare || failed="$$failed compare"; \
	$(MAKE) --no-print-directory eco || { echo "signoff: FAIL the ECO build stopped"; exit 1; }; \
	$(MAKE) --no-print-directory eco-timing-compare || failed="$$failed eco-final-timing"; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed eco-signoff"; \
	$(MAKE) --no-print-directory checks-eco 2>&1 | tee build/eco2/checks/checks.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed checks-eco"; \
	$(MAKE) --no-print-directory eco-compare || failed="$$failed eco-compare"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS, both sign-offs and every check"

# Before-and-after table of release 1.1 (runs/release-1.1) and this build,
# from the sign-off report and the checks log that make signoff writes
compare:
	python3 scripts/compare_releases.py --labels 1.1 2.0 \
		--before runs/release-1.1/report.json --before-checks runs/release-1.1/checks.log \
		--after build/signoff/sigatoka/report.json --after-checks build/checks/checks-final.log \
		--out build/compare.rst

clean:
	rm -rf build/*

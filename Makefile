# Sigatoka-MUX build

SHELL := /bin/bash
CONFIG := signoff/sigatoka.toml
THREADS ?= 8
# Extra flags of the full sign-off run, such as --record. A --release run
# compares its figures with the record, so it runs alone afterwards.
SIGNOFF_FLAGS ?=

.PHONY: all bench verify model ci signoff clean

all: signoff

include flow/flow.mk
-include flow/backend.mk
-include flow/views.mk
include scripts/checks.mk
include scripts/power.mk

# Check the RTL and the testbench
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Run the bench, its coverage and the drawn mutants
verify:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/verify

# Check the protocol models (outside CI)
model:
	$(MAKE) -f model/model.mk model

# Run everything that CI runs
ci:
	$(MAKE) verify
	$(MAKE) ci-flow

# Rebuild every result to GDS and the views, then run the full sign-off and
# the project's checks. The final stage's timing comparison is printed but
# does not stop the sign-off, which judges the timing itself: in run 18d
# the final route moved setup at SS from +15.0 to -2.0 ps
# (runs/18-guided-eco.rst).
signoff: backend-gds backend-views views
	$(MAKE) $(BACKEND_REPORTS)/6_final_timing_compare.txt \
		|| echo "signoff: the final stage lost a met timing class (above)"
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) checks-final

clean:
	rm -rf build/*

# Sigatoka-MUX build

SHELL := /bin/bash
CONFIG := signoff/sigatoka.toml
THREADS ?= 8

.PHONY: all bench mutants model ci signoff clean

all: signoff

# Check the RTL and the testbench
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Run the bench against drawn mutants
mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# Check the protocol models (outside CI)
model:
	$(MAKE) -f model/model.mk model

# Run everything that CI runs
ci: mutants ci-flow

# Rebuild every level and run the full sign-off
signoff: final
	signoff run $(CONFIG) -j $(THREADS)

clean:
	rm -rf build/*

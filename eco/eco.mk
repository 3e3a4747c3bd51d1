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

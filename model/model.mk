# Murphi models

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../build/murphi)
export MODEL_CPUS ?= 12,13
RUN := $(MODEL_DIR)/run_model.sh
CREDIT_LOOP := $(MODEL_DIR)/credit_loop.m
HEADER_WRITE := $(MODEL_DIR)/header_write.m

.PHONY: model

# Runs of the design rules must pass. Runs with a rule taken out must find
# their counterexample, on one thread so that the trace is the shortest.
model:
	@status=0; \
	$(RUN) credit_loop $(CREDIT_LOOP) pass || status=1; \
	$(RUN) credit_loop_steady $(CREDIT_LOOP) pass LINK_EVENTS=false || status=1; \
	$(RUN) header_write $(HEADER_WRITE) pass || status=1; \
	export MODEL_THREADS=1; \
	$(RUN) credit_loop_decode_count $(CREDIT_LOOP) "header credits granted twice" \
	    COUNT_UNTIL_STAGED=false || status=1; \
	$(RUN) credit_loop_no_staging_term $(CREDIT_LOOP) "staging FIFO overflow" \
	    STAGING_TERM=false || status=1; \
	$(RUN) credit_loop_reset_grant $(CREDIT_LOOP) "header credits granted twice" \
	    RESET_WAITS_FOR_LINK=false || status=1; \
	$(RUN) credit_loop_no_idle $(CREDIT_LOOP) "old response reached restarted host" \
	    QUIET_WAITS_FOR_IDLE=false || status=1; \
	$(RUN) header_write_emptier $(HEADER_WRITE) "bank share overflow" \
	    EMPTIER_BANK=true || status=1; \
	if [ $$status -eq 0 ]; then echo "make model: PASS"; else echo "make model: FAIL"; fi; \
	exit $$status

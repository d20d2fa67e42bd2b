# Probe testbench of ems, run by make probe

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
VERILATOR ?= verilator

PROBE_DIR := $(BUILD)/probe
PROBE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/ems.json"))["files"]))' 2>/dev/null)
PROBE_MODELS := sim/ICGx1_ASAP7_75t_L.v sim/fakeram_256x128.v
PROBE_SOURCES := tests/probe/ems_probe.sv

# Each run is test:seed
# Random seeds 15 and 26 each lost one return slot, the first with the earlier request queue and
# the second with the present one, so both stay in the list.
PROBE_RUNS := isolated:1 in_order:1 random:1 random:2 random:3 random:15 random:26 hot_bank:1 hot_bank:2 \
	backpressure:1 ring_reset:1

.PHONY: probe

$(PROBE_DIR)/obj/ems_probe: $(PROBE_RTL) $(PROBE_MODELS) $(PROBE_SOURCES) tests/probe/probe.mk
	@test -n "$(PROBE_RTL)" || { echo "designs/ems.json names no RTL files"; exit 1; }
	@mkdir -p $(PROBE_DIR)
	$(VERILATOR) --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-ZERODLY --top-module ems_probe \
	    --x-initial unique --x-assign unique -Mdir $(PROBE_DIR)/obj -o ems_probe -j $(THREADS) \
	    $(PROBE_MODELS) $(PROBE_RTL) $(PROBE_SOURCES) > $(PROBE_DIR)/build.log 2>&1 \
	    || { tail -30 $(PROBE_DIR)/build.log; exit 1; }

# A run passes only when it exits cleanly and its last verdict says so, so a
# crash, a failed assertion or a time-out fails it.
probe: $(PROBE_DIR)/obj/ems_probe
	@status=0; \
	for run in $(PROBE_RUNS); do \
	    test=$${run%%:*}; seed=$${run##*:}; log=$(PROBE_DIR)/$$test.$$seed.log; \
	    timeout 120 $< +verilator+seed+$$seed +test=$$test +seed=$$seed > $$log 2>&1; \
	    code=$$?; \
	    grep -h '^PROBE FIGURE' $$log | sed "s/^PROBE FIGURE /$$test.$$seed /"; \
	    verdict=$$(grep -h '^PROBE \(PASS\|FAIL\)' $$log | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$verdict" = "PROBE PASS" ]; then \
	        echo "pass $$test.$$seed"; \
	    else \
	        echo "FAIL $$test.$$seed (exit $$code), see $$log"; \
	        grep -h 'PROBE ERROR\|Assertion\|%Error' $$log | head -5; \
	        status=1; \
	    fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "PROBE FAIL"; exit 1; fi; \
	echo "PROBE PASS"

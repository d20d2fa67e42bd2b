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
# Random seeds 15 and 26 each lost one return slot with earlier return paths, independent seeds
# 10, 101 and 168 lost two to four with the three-word return buffer, and independent seed 1321 lost
# one with a six-word buffer that compared an arriving word with the front after the cycle's pop,
# so they stay in the list.
PROBE_RUNS := isolated:1 in_order:1 random:1 random:2 random:3 random:15 random:26 \
	independent:10 independent:101 independent:168 independent:1321 hot_bank:1 hot_bank:2 backpressure:1 \
	ring_reset:1

# Seed sweeps of the independent run, each as variant:first:last
PROBE_SWEEPS := plain:1:2000 shared:1:400 rated:1:100
PROBE_SWEEP_ARGS_plain :=
PROBE_SWEEP_ARGS_shared := +shared
PROBE_SWEEP_ARGS_rated := +shared +rated +ready_low_first +window=6000

.PHONY: probe probe-sweep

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

# Every seed of every sweep must pass, and the worst figure of each sweep is printed.
probe-sweep: $(PROBE_DIR)/obj/ems_probe
	@status=0; \
	for sweep in $(PROBE_SWEEPS); do \
	    variant=$${sweep%%:*}; range=$${sweep#*:}; first=$${range%%:*}; last=$${range##*:}; \
	    dir=$(PROBE_DIR)/sweep_$$variant; rm -rf $$dir; mkdir -p $$dir; \
	    case $$variant in \
	        plain) args="$(PROBE_SWEEP_ARGS_plain)" ;; \
	        shared) args="$(PROBE_SWEEP_ARGS_shared)" ;; \
	        rated) args="$(PROBE_SWEEP_ARGS_rated)" ;; \
	        *) echo "unknown sweep $$variant"; exit 1 ;; \
	    esac; \
	    seq $$first $$last | xargs -P $(THREADS) -I{} sh -c \
	        "timeout 300 $< +verilator+seed+{} +test=independent +seed={} $$args > $$dir/{}.log 2>&1; echo \$$? > $$dir/{}.code"; \
	    failed=0; \
	    for seed in $$(seq $$first $$last); do \
	        if [ "$$(cat $$dir/$$seed.code 2>/dev/null)" != 0 ] || [ "$$(grep -h '^PROBE \(PASS\|FAIL\)' $$dir/$$seed.log | tail -n 1)" != "PROBE PASS" ]; then \
	            failed=$$((failed + 1)); echo "FAIL independent $$variant seed $$seed, see $$dir/$$seed.log"; \
	        fi; \
	    done; \
	    worst=$$(cat $$dir/*.log | sed -n 's/^PROBE FIGURE cycles_per_vector //p' | sort -n | tail -n 1); \
	    figures=$$(cat $$dir/*.log | grep -c '^PROBE FIGURE cycles_per_vector '); \
	    echo "sweep $$variant seeds $$first to $$last: $$failed failed, $$figures figures, worst cycles_per_vector $$worst"; \
	    if [ $$failed -ne 0 ] || [ "$$figures" -ne $$((last - first + 1)) ]; then status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "PROBE SWEEP FAIL"; exit 1; fi; \
	echo "PROBE SWEEP PASS"

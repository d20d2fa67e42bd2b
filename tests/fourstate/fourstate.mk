# Four-state simulation of ems after reset, run by make fourstate

BUILD ?= build
PYTHON ?= python3
IVERILOG ?= iverilog
VVP ?= vvp

FOURSTATE_DIR := $(BUILD)/fourstate
FOURSTATE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/ems.json"))["files"]))' 2>/dev/null)
FOURSTATE_MODELS := sim/fakeram_256x128.v sim/ICGx1_ASAP7_75t_L.v
FOURSTATE_BENCH := tests/fourstate/ems_fourstate.sv
FOURSTATE_BAD := tests/cases/fourstate_no_core_reset.args

.PHONY: fourstate

$(FOURSTATE_DIR)/ems_fourstate.vvp: $(FOURSTATE_RTL) $(FOURSTATE_MODELS) $(FOURSTATE_BENCH) tests/fourstate/fourstate.mk
	@test -n "$(FOURSTATE_RTL)" || { echo "designs/ems.json names no RTL files"; exit 1; }
	@mkdir -p $(FOURSTATE_DIR)
	$(IVERILOG) -g2012 -o $@ -s ems_fourstate $(FOURSTATE_MODELS) $(FOURSTATE_RTL) $(FOURSTATE_BENCH) \
	    > $(FOURSTATE_DIR)/build.log 2>&1 || { cat $(FOURSTATE_DIR)/build.log; exit 1; }

# The run passes only with a clean exit, its PASS line and no failed assertion. The bad input must
# then fail on its own verdict, not on a crash or a time-out.
fourstate: $(FOURSTATE_DIR)/ems_fourstate.vvp
	@timeout 300 $(VVP) -n $< > $(FOURSTATE_DIR)/run.log 2>&1; status=$$?; \
	    grep -E '^FOURSTATE|ps: ' $(FOURSTATE_DIR)/run.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/run.log \
	        || grep -q '^ERROR' $(FOURSTATE_DIR)/run.log; then \
	        echo "fourstate failed (exit $$status), see $(FOURSTATE_DIR)/run.log"; exit 1; fi
	@if timeout 300 $(VVP) -n $< $$(grep -v '^#' $(FOURSTATE_BAD)) > $(FOURSTATE_DIR)/bad.log 2>&1; then \
	    echo "the four-state check accepted $(FOURSTATE_BAD)"; exit 1; fi
	@grep -q '^FOURSTATE FAIL: [0-9]* unknown' $(FOURSTATE_DIR)/bad.log \
	    || { echo "the four-state check stopped on $(FOURSTATE_BAD) without a verdict"; tail -5 $(FOURSTATE_DIR)/bad.log; exit 1; }
	@echo "the four-state check rejects $(FOURSTATE_BAD): $$(grep '^FOURSTATE FAIL' $(FOURSTATE_DIR)/bad.log)"

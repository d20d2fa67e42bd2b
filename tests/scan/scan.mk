# Scan shift simulation of a level's database, run by make scan-shift

BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
IVERILOG ?= iverilog
VVP ?= vvp

# Sign-off reads the final database. CI names the placed partition, since it stops there.
SCAN_LEVEL ?= ems_port
SCAN_ODB ?= $(BUILD)/$(SCAN_LEVEL)/final.odb
SCAN_DIR := $(BUILD)/scan/$(SCAN_LEVEL)/$(basename $(notdir $(SCAN_ODB)))
SCAN_BAD := tests/cases/scan_chain_swap.tcl
SCAN_BENCH := tests/scan/ems_scan_shift.sv

SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS := $(foreach vt,LVT SLVT,$(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_*.lib.gz \
	$(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_*.lib.gz $(SCAN_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_*.lib.gz \
	$(SCAN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_*.lib.gz $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_*.lib))

# The top's chains 0 to 31 run through the partitions, so the top needs the partition's run first,
# on the database that the top's views came from.
ifeq ($(SCAN_LEVEL),ems)
SCAN_PARTITION_STAGE ?= $(or $(EMS_PORT_VIEW_STAGE),final)
SCAN_PARTITION := $(BUILD)/scan/ems_port/$(SCAN_PARTITION_STAGE)
SCAN_ENV := SCAN_BLOCK_CHAINS=$(SCAN_PARTITION)/chains.txt
SCAN_SOURCES := $(SCAN_PARTITION)/netlist.v sim/fakeram_256x128.v
SCAN_DEFINES := -DSCAN_LEVEL_EMS
SCAN_TIMEOUT ?= 3600
endif
SCAN_TIMEOUT ?= 900

# $(1) output folder, $(2) extra environment
define scan_trace
	@mkdir -p $(1)
	SCAN_ODB=$(SCAN_ODB) SCAN_DIR=$(1) $(SCAN_ENV) $(2) $(OPENROAD) -no_init -exit -threads 1 tests/scan/scan_chains.tcl \
	    > $(1)/trace.log 2>&1 || { tail -15 $(1)/trace.log; exit 1; }
endef

define scan_compile
	$(IVERILOG) -g2012 -o $(1)/shift.vvp -s ems_scan_shift $(SCAN_DEFINES) -DSCAN_CHAINS=\"$(1)/chains.txt\" \
	    $(SCAN_DIR)/cells.v $(SCAN_SOURCES) $(1)/netlist.v $(SCAN_BENCH) > $(1)/build.log 2>&1 \
	    || { tail -15 $(1)/build.log; exit 1; }
endef

.PHONY: scan-shift

# The good netlist must pass. The bad input swaps two SI nets in a second netlist after its chains
# are described, and that run must fail on its own verdict, not on a crash or a time-out.
scan-shift:
	@test -f $(SCAN_ODB) || { echo "$(SCAN_ODB) does not exist, so the scan shift check cannot run"; exit 1; }
	@test -z "$(SCAN_PARTITION)" || test -f $(SCAN_PARTITION)/chains.txt \
	    || { echo "the top needs the partition's chains first: make scan-shift SCAN_ODB=$(BUILD)/ems_port/$(SCAN_PARTITION_STAGE).odb"; exit 1; }
	$(call scan_trace,$(SCAN_DIR))
	@grep '^chain' $(SCAN_DIR)/trace.log
	$(PYTHON) tests/scan/liberty_models.py --netlist $(SCAN_DIR)/netlist.v $(SCAN_SOURCES) --out $(SCAN_DIR)/cells.v $(SCAN_LIBS)
	$(call scan_compile,$(SCAN_DIR))
	@timeout $(SCAN_TIMEOUT) $(VVP) -n $(SCAN_DIR)/shift.vvp > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	    grep -E '^(chain|scan_out|SCAN SHIFT)' $(SCAN_DIR)/shift.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log; then \
	        echo "scan shift failed (exit $$status), see $(SCAN_DIR)/shift.log"; exit 1; fi
	$(call scan_trace,$(SCAN_DIR)/bad,SCAN_FAULT=$(SCAN_BAD))
	$(call scan_compile,$(SCAN_DIR)/bad)
	@if timeout $(SCAN_TIMEOUT) $(VVP) -n $(SCAN_DIR)/bad/shift.vvp > $(SCAN_DIR)/bad/shift.log 2>&1; then \
	    echo "the scan shift check accepted $(SCAN_BAD)"; exit 1; fi
	@grep -q '^SCAN SHIFT FAIL: [0-9]* of' $(SCAN_DIR)/bad/shift.log \
	    || { echo "the scan shift check stopped on $(SCAN_BAD) without a verdict"; tail -5 $(SCAN_DIR)/bad/shift.log; exit 1; }
	@echo "the scan shift check rejects $(SCAN_BAD): $$(grep 'swapped' $(SCAN_DIR)/bad/trace.log), $$(grep '^SCAN SHIFT FAIL' $(SCAN_DIR)/bad/shift.log)"

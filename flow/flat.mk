# Flat timing of ems with the eight partitions as routed netlists, at SS and FF.
# Included by the top Makefile, which sets BUILD and THREADS.

BUILD ?= build
THREADS ?= 4
STA ?= sta

FLAT_DIR ?= $(BUILD)/flat
FLAT_PORT_DIR := $(BUILD)/ems_port

# The routed top by default. A top that is not routed yet can be given by its netlist and
# estimated SPEF, with FLAT_TOP_ESTIMATED=1 so that the figures are marked as estimates.
FLAT_TOP_NETLIST ?= $(BUILD)/ems/final.v
FLAT_TOP_SPEF ?= $(BUILD)/ems/final.spef
FLAT_TOP_ESTIMATED ?= 0

# $(1) corner, $(2) constraints, $(3) log name
define flat_sta
	FLAT_CORNER=$(1) FLAT_SDC=$(2) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_TOP_ESTIMATED=$(FLAT_TOP_ESTIMATED) FLAT_PORT_NETLIST=$(FLAT_PORT_DIR)/final.v \
	    FLAT_PORT_SPEF=$(FLAT_PORT_DIR)/final.spef FLAT_PORT_CLOCK=$(FLAT_PORT_DIR)/reports/final_clock.txt \
	    $(STA) -no_init -no_splash -threads $(THREADS) -exit flow/flat_timing.tcl > $(FLAT_DIR)/$(3).log 2>&1
endef

.PHONY: flat-timing

# The target reads both levels' views as they stand and builds neither, so that a missing view
# fails the check instead of starting hours of flow. Both corners run to the end before the
# verdict. The check must then reject a lane 3 capture flop whose clock comes 150 ps late, on
# the lane's own items.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for corner in SS FF; do \
	    $(call flat_sta,$$corner,constraints/ems_flat.sdc,flat_timing_$$corner) || status=1; \
	    grep -E '^(PASS|FAIL|NOTE|FLAT|core_clk)' $(FLAT_DIR)/flat_timing_$$corner.log; \
	    grep -q '^FLAT TIMING' $(FLAT_DIR)/flat_timing_$$corner.log \
	        || { echo "FAIL flat timing at $$corner stopped without a verdict"; tail -3 $(FLAT_DIR)/flat_timing_$$corner.log; status=1; }; \
	done; \
	if $(call flat_sta,SS,tests/cases/flat_lane3_late_clock.sdc,flat_timing_bad); then \
	    echo "the flat timing check accepted tests/cases/flat_lane3_late_clock.sdc"; exit 1; fi; \
	grep -q '^FAIL lane 3 clock-to-data spread' $(FLAT_DIR)/flat_timing_bad.log \
	    || { echo "the flat timing check failed tests/cases/flat_lane3_late_clock.sdc without the lane 3 finding"; \
	         grep '^FAIL' $(FLAT_DIR)/flat_timing_bad.log | head -5; exit 1; }; \
	echo "the flat timing check rejects tests/cases/flat_lane3_late_clock.sdc:"; \
	grep -E '^FAIL (lane 3|rx_clk3)' $(FLAT_DIR)/flat_timing_bad.log; \
	exit $$status

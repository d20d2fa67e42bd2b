# Flat timing of ems with the eight partitions as routed netlists, at SS and FF, and the lane report.
# Included by the top Makefile, which sets BUILD and THREADS.

BUILD ?= build
THREADS ?= 4
STA ?= sta

FLAT_DIR ?= $(BUILD)/flat
HANDOFF_DIR ?= $(BUILD)/handoff
LANE_REPORT ?= $(HANDOFF_DIR)/lane_report.rst

# Both levels come from the hand-off views (make handoff-timing). A top given there by its netlist
# and estimated SPEF needs FLAT_TOP_ESTIMATED=1, so that the figures are marked as estimates.
FLAT_TOP_ESTIMATED ?= 0
FLAT_SDC := $(HANDOFF_DIR)/ems_func.sdc constraints/ems_flat.sdc

# $(1) corner, $(2) constraints, $(3) log name, $(4) lane table
define flat_sta
	FLAT_CORNER=$(1) FLAT_SDC="$(2)" FLAT_TOP_NETLIST=$(HANDOFF_DIR)/ems.v FLAT_TOP_SPEF=$(HANDOFF_DIR)/ems_$(1).spef \
	    FLAT_TOP_ESTIMATED=$(FLAT_TOP_ESTIMATED) FLAT_PORT_NETLIST=$(HANDOFF_DIR)/ems_port.v \
	    FLAT_PORT_SPEF=$(HANDOFF_DIR)/ems_port_$(1).spef FLAT_PORT_CLOCK=$(BUILD)/ems_port/reports/final_clock.txt \
	    FLAT_LANE_TABLE=$(4) $(STA) -no_init -no_splash -threads $(THREADS) -exit flow/flat_timing.tcl > $(FLAT_DIR)/$(3).log 2>&1
endef

# The targets read the hand-off views as they stand and build neither level, so that a missing view
# fails the check instead of starting hours of flow. A view older than the level's file that it is
# made from fails too.
define flat_views_current
	@for view in $(HANDOFF_TIMING); do \
	    case $$view in */ems_port*) stem=$(ems_port_HANDOFF_FROM);; *) stem=$(ems_HANDOFF_FROM);; esac; \
	    case $$view in *.v) source=$$stem.v;; *.spef) source=$$stem.spef;; *) source=$$stem.odb;; esac; \
	    if [ ! -e $$view ] || [ $$source -nt $$view ]; then \
	        echo "FAIL $$view is missing or older than $$source: make handoff-timing first"; exit 1; fi; \
	done
endef

.PHONY: flat-timing lane-report

# Both corners run to the end before the verdict. The check must then reject a lane 3 capture
# flop whose clock comes 150 ps late, on the lane's own items.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	$(flat_views_current)
	@status=0; \
	for corner in SS FF; do \
	    $(call flat_sta,$$corner,$(FLAT_SDC),flat_timing_$$corner,) || status=1; \
	    grep -E '^(PASS|FAIL|NOTE|FLAT|core_clk)' $(FLAT_DIR)/flat_timing_$$corner.log; \
	    grep -q '^FLAT TIMING' $(FLAT_DIR)/flat_timing_$$corner.log \
	        || { echo "FAIL flat timing at $$corner stopped without a verdict"; tail -3 $(FLAT_DIR)/flat_timing_$$corner.log; status=1; }; \
	done; \
	if $(call flat_sta,SS,$(FLAT_SDC) tests/cases/flat_lane3_late_clock.sdc,flat_timing_bad,); then \
	    echo "the flat timing check accepted tests/cases/flat_lane3_late_clock.sdc"; exit 1; fi; \
	grep -q '^FAIL lane 3 clock-to-data spread' $(FLAT_DIR)/flat_timing_bad.log \
	    || { echo "the flat timing check failed tests/cases/flat_lane3_late_clock.sdc without the lane 3 finding"; \
	         grep '^FAIL' $(FLAT_DIR)/flat_timing_bad.log | head -5; exit 1; }; \
	echo "the flat timing check rejects tests/cases/flat_lane3_late_clock.sdc:"; \
	grep -E '^FAIL (lane 3|rx_clk3)' $(FLAT_DIR)/flat_timing_bad.log; \
	exit $$status

# The lane report takes the flat timing sessions' lane tables. It fails on a lane out of budget at
# either corner, whatever the rest of flat timing says, and must fail on the late lane 3 clock.
lane-report:
	@mkdir -p $(FLAT_DIR) $(dir $(LANE_REPORT))
	$(flat_views_current)
	@rm -f $(LANE_REPORT) $(FLAT_DIR)/lanes_*.rst
	@status=0; \
	for corner in SS FF; do \
	    $(call flat_sta,$$corner,$(FLAT_SDC),lanes_$$corner,$(FLAT_DIR)/lanes_$$corner.rst); \
	    grep -E '^(FAIL lane|FAIL rx_clk|LANES)' $(FLAT_DIR)/lanes_$$corner.log; \
	    grep -q "^LANES PASS at $$corner" $(FLAT_DIR)/lanes_$$corner.log || status=1; \
	    grep -q "^LANES" $(FLAT_DIR)/lanes_$$corner.log && test -s $(FLAT_DIR)/lanes_$$corner.rst \
	        || { echo "FAIL lane report at $$corner stopped without its table"; tail -3 $(FLAT_DIR)/lanes_$$corner.log; status=1; }; \
	done; \
	{ echo "Rugao-EMS lane capture"; echo "======================"; echo; \
	  echo "Flat timing of the hand-off views at both rx_clk edges of all eight lanes."; echo; \
	  cat $(FLAT_DIR)/lanes_SS.rst $(FLAT_DIR)/lanes_FF.rst 2>/dev/null; } > $(LANE_REPORT); \
	echo "lane report: $(LANE_REPORT)"; \
	$(call flat_sta,SS,$(FLAT_SDC) tests/cases/flat_lane3_late_clock.sdc,lanes_bad,$(FLAT_DIR)/lanes_bad.rst); \
	grep -qE '^LANES FAIL at SS: lanes (.*, )?3( |,)' $(FLAT_DIR)/lanes_bad.log \
	    || { echo "the lane report did not fail lane 3 on tests/cases/flat_lane3_late_clock.sdc"; \
	         grep -E '^(LANES|FAIL lane)' $(FLAT_DIR)/lanes_bad.log | head -5; exit 1; }; \
	echo "the lane report rejects tests/cases/flat_lane3_late_clock.sdc:"; \
	grep -E '^(LANES|FAIL lane 3)' $(FLAT_DIR)/lanes_bad.log; \
	exit $$status

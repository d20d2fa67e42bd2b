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

# Netlist run
# Both levels' synthesized netlists, simulated with the kit's cell models, in which an unknown condition
# spreads through the gates instead of taking the else branch. The kit models its RVT cells only, and
# the LVT cells have the same functions, so the netlists are renamed to RVT cells in the build folder.
# The clock gate keeps the project's model.
FOURSTATE_NETLIST_DIR := $(FOURSTATE_DIR)/netlist
FOURSTATE_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOURSTATE_CELLS := $(wildcard $(addprefix $(FOURSTATE_CELL_DIR)/asap7sc7p5t_,AO_RVT_*.v INVBUF_RVT_*.v OA_RVT_*.v SEQ_RVT_*.v SIMPLE_RVT_*.v))
FOURSTATE_NETLISTS := $(EMS_DIR)/synth.v $(EMS_PORT_DIR)/synth.v
FOURSTATE_NETLIST_BAD := $(FOURSTATE_BAD) tests/cases/fourstate_no_ring_reset.args
FOURSTATE_TO_RVT := sed -E -e 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' -e 's/\bICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_L/g'

.PHONY: fourstate-netlist

$(FOURSTATE_NETLIST_DIR)/ems_fourstate.vvp: $(FOURSTATE_NETLISTS) $(FOURSTATE_MODELS) $(FOURSTATE_BENCH) tests/fourstate/fourstate.mk
	@test $(words $(FOURSTATE_CELLS)) -eq 5 || { echo "the kit's five RVT cell model files are not under $(FOURSTATE_CELL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	$(FOURSTATE_TO_RVT) $(EMS_DIR)/synth.v > $(@D)/ems.v
	$(FOURSTATE_TO_RVT) $(EMS_PORT_DIR)/synth.v > $(@D)/ems_port.v
	$(IVERILOG) -g2012 -o $@ -s ems_fourstate $(FOURSTATE_BENCH) $(FOURSTATE_MODELS) $(FOURSTATE_CELLS) \
	    $(@D)/ems_port.v $(@D)/ems.v > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# As for the RTL, the good run must pass and each bad input must fail on its own verdict. A missing
# ring reset passes the RTL run and must fail here.
fourstate-netlist: $(FOURSTATE_NETLIST_DIR)/ems_fourstate.vvp
	@timeout 300 $(VVP) -n $< > $(FOURSTATE_NETLIST_DIR)/run.log 2>&1; status=$$?; \
	    grep -E '^FOURSTATE|ps: ' $(FOURSTATE_NETLIST_DIR)/run.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^FOURSTATE PASS' $(FOURSTATE_NETLIST_DIR)/run.log \
	        || grep -q '^ERROR' $(FOURSTATE_NETLIST_DIR)/run.log; then \
	        echo "netlist four-state run failed (exit $$status), see $(FOURSTATE_NETLIST_DIR)/run.log"; exit 1; fi
	@for bad in $(FOURSTATE_NETLIST_BAD); do \
	    log=$(FOURSTATE_NETLIST_DIR)/$$(basename $$bad .args).log; \
	    if timeout 300 $(VVP) -n $< $$(grep -v '^#' $$bad) > $$log 2>&1; then \
	        echo "the netlist four-state check accepted $$bad"; exit 1; fi; \
	    grep -q '^FOURSTATE FAIL: [0-9]* unknown' $$log \
	        || { echo "the netlist four-state check stopped on $$bad without a verdict"; tail -5 $$log; exit 1; }; \
	    echo "the netlist four-state check rejects $$bad: $$(grep '^FOURSTATE FAIL' $$log)"; \
	done

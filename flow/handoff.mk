# Hand-off views of both levels from their final databases.
# Included by the top Makefile, which sets BUILD.

BUILD ?= build
OPENROAD ?= openroad

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Each level's database, netlist, SPEF and GDS by their common stem. A top that is not routed can
# be given by the stem of a placed database with its netlist and estimated SPEF, for timing only.
ems_port_HANDOFF_FROM ?= $(BUILD)/ems_port/final
ems_HANDOFF_FROM ?= $(BUILD)/ems/final

.PHONY: handoff handoff-ems_port handoff-ems handoff-timing

handoff: handoff-ems_port handoff-ems

# $(1) level, $(2) what its sessions read besides the level's own files
define handoff_level
HANDOFF_$(1) := $(HANDOFF_DIR)/$(1).v $(HANDOFF_DIR)/$(1).gds $(HANDOFF_DIR)/$(1).lef $(HANDOFF_DIR)/$(1)_pins.txt \
	$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)_%.spef) $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(1)_%.sdc) \
	$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)_%.lib)

handoff-$(1): $$(HANDOFF_$(1))
	@ls -l $$(HANDOFF_$(1))

$(HANDOFF_DIR)/$(1).v: $($(1)_HANDOFF_FROM).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1).gds: $($(1)_HANDOFF_FROM).gds
	@mkdir -p $$(@D)
	cp $$< $$@

# ASAP7 has one set of extraction rules, so every corner's SPEF is the same extraction.
$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)_%.spef): $($(1)_HANDOFF_FROM).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(1)_%.sdc): $(HANDOFF_DIR)/$(1)_%.sdc: constraints/$(1)_%.sdc $($(1)_HANDOFF_FROM).odb \
		$(HANDOFF_DIR)/$(1)_SS.spef $(HANDOFF_DIR)/$(1)_FF.spef flow/handoff_sdc.tcl flow/common.tcl \
		flow/$(1)/settings.tcl flow/$(1)/corners.tcl flow/ems_port/corners.tcl \
		$(2:%=$(HANDOFF_DIR)/%.lef) $(2:%=$(HANDOFF_DIR)/%_SS.lib) $(2:%=$(HANDOFF_DIR)/%_FF.lib)
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* HANDOFF_DB=$($(1)_HANDOFF_FROM).odb HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)_%s.spef \
	    HANDOFF_OUT=$$@ PORT_ABSTRACT_DIR=$(HANDOFF_DIR) $(OPENROAD) -no_init -exit flow/handoff_sdc.tcl \
	    > $(HANDOFF_LOGS)/$(1)_$$*_sdc.log 2>&1 || { tail -25 $(HANDOFF_LOGS)/$(1)_$$*_sdc.log; rm -f $$@; exit 1; }

# One OpenROAD session for each corner. The SS session also writes the LEF and the pin order.
$(HANDOFF_DIR)/$(1)_SS.lib $(HANDOFF_DIR)/$(1).lef $(HANDOFF_DIR)/$(1)_pins.txt &: $($(1)_HANDOFF_FROM).odb \
		$(HANDOFF_DIR)/$(1)_SS.spef $(HANDOFF_DIR)/$(1)_func.sdc flow/handoff_views.tcl flow/common.tcl \
		flow/$(1)/settings.tcl $(2:%=$(HANDOFF_DIR)/%_SS.lib) $(2:%=$(HANDOFF_DIR)/%.lef)
	$$(call handoff_views,$(1),SS)

$(HANDOFF_DIR)/$(1)_TT.lib: $($(1)_HANDOFF_FROM).odb $(HANDOFF_DIR)/$(1)_TT.spef $(HANDOFF_DIR)/$(1)_func.sdc \
		flow/handoff_views.tcl flow/common.tcl flow/$(1)/settings.tcl $(2:%=$(HANDOFF_DIR)/%_TT.lib) $(2:%=$(HANDOFF_DIR)/%.lef)
	$$(call handoff_views,$(1),TT)

$(HANDOFF_DIR)/$(1)_FF.lib: $($(1)_HANDOFF_FROM).odb $(HANDOFF_DIR)/$(1)_FF.spef $(HANDOFF_DIR)/$(1)_func.sdc \
		flow/handoff_views.tcl flow/common.tcl flow/$(1)/settings.tcl $(2:%=$(HANDOFF_DIR)/%_FF.lib) $(2:%=$(HANDOFF_DIR)/%.lef)
	$$(call handoff_views,$(1),FF)
endef

# $(1) level, $(2) corner
define handoff_views
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_DB=$($(1)_HANDOFF_FROM).odb HANDOFF_DIR=$(HANDOFF_DIR) \
	    PORT_ABSTRACT_DIR=$(HANDOFF_DIR) $(OPENROAD) -no_init -exit flow/handoff_views.tcl \
	    > $(HANDOFF_LOGS)/$(1)_$(2)_views.log 2>&1 || { tail -25 $(HANDOFF_LOGS)/$(1)_$(2)_views.log; exit 1; }
endef

# The top's sessions read the partition's hand-off LEF and Liberty in place of the flow's abstract.
$(eval $(call handoff_level,ems_port,))
$(eval $(call handoff_level,ems,ems_port))

# What flat timing and the lane report read
HANDOFF_TIMING := $(HANDOFF_DIR)/ems.v $(HANDOFF_DIR)/ems_port.v $(HANDOFF_DIR)/ems_func.sdc \
	$(foreach corner,SS FF,$(HANDOFF_DIR)/ems_$(corner).spef $(HANDOFF_DIR)/ems_port_$(corner).spef)

handoff-timing: $(HANDOFF_TIMING)

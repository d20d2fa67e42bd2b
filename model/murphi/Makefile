# Murphi models, checked with rumur

# BUILD is relative to the top of the repository unless it is absolute.
TOP := $(abspath $(CURDIR)/../..)
BUILD ?= build
OUT := $(abspath $(if $(filter /%,$(BUILD)),$(BUILD),$(TOP)/$(BUILD))/model)

RUMUR ?= rumur
CC = cc
CFLAGS = -std=c11 -O2 -mcx16
MODEL_THREADS = 4
TIME_LIMIT = 300

RUNS = handle_protocol \
       handle_protocol_lane_flush \
       handle_protocol_lane_flush_stop \
       handle_protocol_core_keep \
       bank_pipeline \
       bank_pipeline_sit_out \
       bank_pipeline_sit_out_next \
       bank_pipeline_short_buffer \
       bank_pipeline_from_w0

.PHONY: all clean
.DELETE_ON_ERROR:
.SECONDARY:
.NOTPARALLEL:

all: $(RUNS:%=$(OUT)/%.result)
	@printf '%-34s %-15s %s\n' run result 'states and time'
	@for run in $(RUNS); do cat $(OUT)/$$run.result; done

$(OUT):
	mkdir -p $@

# Copy the model with constants changed, each given as NAME=VALUE. A constant
# that sed fails to set would make the run meaningless, so each is checked.
define set_constants
	cp $< $@
	for setting in $(1); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;$$/  $$name: $$value;/" $@; \
	  grep -q "^  $$name: $$value;$$" $@ || exit 1; \
	done
endef

# Model variants
$(OUT)/handle_protocol.m: handle_protocol.m | $(OUT)
	cp $< $@

$(OUT)/handle_protocol_lane_flush.m: handle_protocol.m | $(OUT)
	$(call set_constants,FLUSH_ON_LANE_RESET=true)

# Without the count invariant the run goes on to show that the lane stops.
$(OUT)/handle_protocol_lane_flush_stop.m: $(OUT)/handle_protocol_lane_flush.m
	sed '/^invariant "credit count matches the notices held"/,/;$$/d' $< > $@
	! grep -q '^invariant "credit count' $@

$(OUT)/handle_protocol_core_keep.m: handle_protocol.m | $(OUT)
	$(call set_constants,KEEP_CONTEXTS_OVER_CORE_RESET=true)

$(OUT)/bank_pipeline.m: bank_pipeline.m | $(OUT)
	cp $< $@

# The counterexample runs leave out the drain check, so that their traces show
# every edge up to the error, and the short ones keep the port numbers.
$(OUT)/bank_pipeline_sit_out.m: bank_pipeline.m | $(OUT)
	$(call set_constants,CHECK_SIT_OUT_NOMINEE=true CHECK_DRAIN=false REDUCE=false)

$(OUT)/bank_pipeline_sit_out_next.m: bank_pipeline.m | $(OUT)
	$(call set_constants,CHECK_SIT_OUT_NOMINEE=true SIT_OUT_FROM_NEXT_BLOCKED=true)

$(OUT)/bank_pipeline_short_buffer.m: bank_pipeline.m | $(OUT)
	$(call set_constants,BUFFER_DEPTH=2 CHECK_DRAIN=false)

$(OUT)/bank_pipeline_from_w0.m: bank_pipeline.m | $(OUT)
	$(call set_constants,COMPARE_FROM_W0=true CHECK_DRAIN=false REDUCE=false)

# Verifiers
$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(OUT)/%.bin: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that exceeds TIME_LIMIT seconds fails, like any run that does not
# end with its expected outcome.
$(OUT)/%.log: $(OUT)/%.bin
	timeout $(TIME_LIMIT) $< > $@ 2>&1; echo $$? > $(OUT)/$*.status

# Expected outcomes
PASS = No error found.
EXPECT_handle_protocol = $(PASS)
EXPECT_handle_protocol_lane_flush = invariant "credit count matches the notices held" failed
EXPECT_handle_protocol_lane_flush_stop = liveness property "every credit comes back" violated
EXPECT_handle_protocol_core_keep = read did not return the last write
EXPECT_bank_pipeline = $(PASS)
EXPECT_bank_pipeline_sit_out = a sit-out left its port without a nominee
EXPECT_bank_pipeline_sit_out_next = $(PASS)
EXPECT_bank_pipeline_short_buffer = return buffer overflow
EXPECT_bank_pipeline_from_w0 = read missed a write that reached w0 before its grant

$(OUT)/%.result: $(OUT)/%.log
	@status=$$(cat $(OUT)/$*.status); \
	label=$(if $(subst $(PASS),,$(EXPECT_$*)),counterexample,pass); \
	want=$(if $(subst $(PASS),,$(EXPECT_$*)),1,0); \
	if [ "$$status" != "$$want" ] || ! grep -qF '$(EXPECT_$*)' $<; then \
	  echo "$*: expected '$(EXPECT_$*)', exit status $$status, see $<"; \
	  exit 1; \
	fi; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $< | tail -1 | sed 's/^[[:space:]]*//'); \
	printf '%-34s %-15s %s\n' $* $$label "$$summary" > $@

clean:
	rm -rf $(OUT)

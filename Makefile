# Rugao-EMS build
#   make            both levels through global placement
#   make ci         the checks that run on every landing
#   make signoff    every level to GDS, the sign-off command and the project's own checks (hours)
#   make model      Murphi models of the handle protocol and the bank pipeline (outside CI)
#   make handoff    the hand-off views of both levels from their final databases
#   make cases      regenerate tests/cases from the reference model

SHELL       := /bin/bash
BUILD       ?= build
THREADS     ?= 4
PYTHON      ?= python3
SIGNOFF     ?= signoff

export BUILD THREADS

.PHONY: all ci signoff model cases bench early check-floorplan clean probe

all: ems_port-place ems-place

-include flow/ems_port.mk
-include flow/ems.mk
-include flow/flat.mk
-include flow/handoff.mk
-include tests/probe/probe.mk
-include tests/fourstate/fourstate.mk
-include tests/scan/scan.mk
-include tests/ir/ir.mk

model:
	$(MAKE) -C model/murphi all

cases:
	$(PYTHON) model/generate_cases.py tests/cases

bench:
	$(SIGNOFF) run signoff/ems.toml --only lock,design,bench --out $(BUILD)/signoff/bench

ci:
	.ci/checks

signoff:
	flow/signoff.sh

clean:
	rm -rf $(BUILD)/*

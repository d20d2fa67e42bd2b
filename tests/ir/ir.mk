# Static IR drop of both levels added, run by make ir-sum after each level's sign-off run

BUILD ?= build
PYTHON ?= python3
IR_TOP_REPORT ?= $(BUILD)/signoff/ems/report.json
IR_PORT_REPORT ?= $(BUILD)/signoff/ems_port/report.json

.PHONY: ir-sum

ir-sum:
	$(PYTHON) tests/ir/ir_sum.py $(IR_TOP_REPORT) $(IR_PORT_REPORT)

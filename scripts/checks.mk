include tools/checks.mk

CHECK_DIR := build/checks
FLAT_DIR := $(CHECK_DIR)/flat
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: checks check-cases
checks: check-flat-timing check-budgets
check-cases: check-flat-timing-cases check-budgets-cases

# flat timing of the top with every partition, in both modes at both corners
.PHONY: check-flat-inputs check-flat-timing check-flat-timing-cases
check-flat-inputs:
	scripts/flat_inputs.sh $(FLAT_DIR)

check-flat-timing: check-flat-inputs
	status=0; \
	for run in $(FLAT_RUNS); do \
		rm -f $(FLAT_DIR)/$$run.*; \
		CHECK_MODE=$${run%_*} CHECK_CORNER=$${run#*_} CHECK_OUT=$(FLAT_DIR)/$$run \
		CHECK_INPUTS=$(FLAT_DIR)/inputs.tcl $(CHECK_TIMER) scripts/flat_timing.tcl \
			> $(FLAT_DIR)/$$run.log 2>&1 || status=1; \
		test -f $(FLAT_DIR)/$$run.summary || { tail -5 $(FLAT_DIR)/$$run.log; status=1; }; \
	done; \
	cat $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).summary); \
	exit $$status

# A tile SPEF without nets must be refused for the missing parasitics.
check-flat-timing-cases: check-flat-inputs
	mkdir -p $(CHECK_DIR)/flat-bad
	sed 's|^set spef(cvb_tile,slow) .*|set spef(cvb_tile,slow) $(abspath tests/cases/flat_tile_no_nets.spef)|' \
		$(FLAT_DIR)/inputs.tcl > $(CHECK_DIR)/flat-bad/inputs.tcl
	! CHECK_MODE=func CHECK_CORNER=slow CHECK_OUT=$(CHECK_DIR)/flat-bad/func_slow \
		CHECK_INPUTS=$(CHECK_DIR)/flat-bad/inputs.tcl $(CHECK_TIMER) scripts/flat_timing.tcl \
		> $(CHECK_DIR)/flat-bad/func_slow.log 2>&1
	grep -E 'setup .* [1-9][0-9]* nets without parasitics' $(CHECK_DIR)/flat-bad/func_slow.log
	@echo "flat timing refused tests/cases/flat_tile_no_nets.spef"

# each partition port's budgeted slack against its flat slack
PORT_RUNS := cvb_tile_slow cvb_tile_fast cvb_writer_slow cvb_writer_fast

.PHONY: check-budgets check-budgets-cases
check-budgets: check-budgets-inputs
	python3 scripts/budget_correlation.py $(FLAT_DIR)

.PHONY: check-budgets-inputs
check-budgets-inputs: check-flat-inputs
	for run in func_slow func_fast; do \
		rm -f $(FLAT_DIR)/$$run.*; \
		CHECK_MODE=func CHECK_CORNER=$${run#*_} CHECK_OUT=$(FLAT_DIR)/$$run \
		CHECK_INPUTS=$(FLAT_DIR)/inputs.tcl $(CHECK_TIMER) scripts/flat_timing.tcl \
			> $(FLAT_DIR)/$$run.log 2>&1; \
		test -f $(FLAT_DIR)/$$run.ports || { tail -5 $(FLAT_DIR)/$$run.log; exit 1; }; \
	done
	for run in $(PORT_RUNS); do \
		rm -f $(FLAT_DIR)/$$run.ports; \
		CHECK_LEVEL=$${run%_*} CHECK_CORNER=$${run##*_} CHECK_OUT=$(FLAT_DIR)/$$run.ports \
		CHECK_INPUTS=$(FLAT_DIR)/inputs.tcl $(CHECK_TIMER) scripts/partition_ports.tcl \
			> $(FLAT_DIR)/$$run.ports.log 2>&1 || { tail -5 $(FLAT_DIR)/$$run.ports.log; exit 1; }; \
	done

# A tile budget that leaves the left step no time outside must be refused.
check-budgets-cases: check-budgets-inputs
	rm -rf $(CHECK_DIR)/budgets-bad
	mkdir -p $(CHECK_DIR)/budgets-bad
	cp $(FLAT_DIR)/*.ports $(CHECK_DIR)/budgets-bad/
	CHECK_LEVEL=cvb_tile CHECK_CORNER=slow CHECK_OUT=$(CHECK_DIR)/budgets-bad/cvb_tile_slow.ports \
		CHECK_SDC=tests/cases/cvb_tile_loose_budget.sdc CHECK_INPUTS=$(FLAT_DIR)/inputs.tcl \
		$(CHECK_TIMER) scripts/partition_ports.tcl > $(CHECK_DIR)/budgets-bad/cvb_tile_slow.log 2>&1
	! python3 scripts/budget_correlation.py $(CHECK_DIR)/budgets-bad > $(CHECK_DIR)/budgets-bad/report.txt
	grep -q 'u_tile0/left_step setup budget' $(CHECK_DIR)/budgets-bad/budget_failures.txt
	@echo "budget correlation refused tests/cases/cvb_tile_loose_budget.sdc"

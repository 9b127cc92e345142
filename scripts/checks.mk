include tools/checks.mk
include scripts/releases.mk

# release 1.0 unless CHECK_RELEASE names another
CHECK_RELEASE ?= 1.0
$(call release_known,$(CHECK_RELEASE))
CHECK_DIR := $(call release_checks,$(CHECK_RELEASE))
FLAT_DIR := $(CHECK_DIR)/flat
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
export FLOW_HOME ?= /opt/orfs/flow

# each level's sign-off run and layout variant, and the partitions' views
CHECK_SETTINGS := CHECK_VIEWS=$(call release_views,$(CHECK_RELEASE)) \
	$(foreach level,cvb_tile cvb_writer cvb,CHECK_SIGNOFF_$(level)=$(call release_signoff,$(CHECK_RELEASE),$(level)) \
		CHECK_VARIANT_$(level)=$(call release_variant,$(CHECK_RELEASE),$(level)))

# the reset check of releases 1.1 and 1.2 reads the ECO's patched sources
CHECK_SOURCES := $(if $(filter 1.1 1.2,$(CHECK_RELEASE)),eco-source)

.PHONY: checks check-cases
checks: $(CHECK_SOURCES) check-flat-timing check-budgets check-latency check-scan check-reset check-figures
check-cases: $(CHECK_SOURCES) check-flat-timing-cases check-budgets-cases check-latency-cases check-scan-cases \
	check-reset-cases check-figures-cases

# flat timing of the top with every partition, in both modes at both corners
.PHONY: check-flat-inputs check-flat-timing check-flat-timing-cases
check-flat-inputs:
	$(CHECK_SETTINGS) scripts/flat_inputs.sh $(FLAT_DIR)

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

# A tile budget that leaves the left step no time outside must be refused,
# and so must sign-off constraints that time the ports from two registers.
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
	! CHECK_LEVEL=cvb_writer CHECK_CORNER=slow CHECK_OUT=$(CHECK_DIR)/budgets-bad/cvb_writer_two.ports \
		CHECK_EFFECTIVE=tests/cases/effective_two_references.sdc CHECK_INPUTS=$(FLAT_DIR)/inputs.tcl \
		$(CHECK_TIMER) scripts/partition_ports.tcl > $(CHECK_DIR)/budgets-bad/cvb_writer_two.log 2>&1
	grep -q 'names 2 reference pins, not one' $(CHECK_DIR)/budgets-bad/cvb_writer_two.log
	@echo "partition ports refused tests/cases/effective_two_references.sdc"

# gate-level simulations of the flat netlist, with the kit's cell models
SIM_DIR := $(CHECK_DIR)/sim
SIM_MODELS := $(abspath models/fakeram7_64x256.sv models/fakeram_256x128.sv)
gate_files = $(abspath $(SIM_DIR)/cells.v) $(SIM_MODELS) $$(cat $(abspath $(FLAT_DIR)/netlists.f))

.PHONY: check-cell-models
check-cell-models:
	mkdir -p $(SIM_DIR)
	python3 scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(SIM_DIR)/cells.v

# every scan chain through all levels, traced and then shifted
.PHONY: check-scan check-scan-cases
check-scan: check-flat-inputs check-cell-models
	python3 scripts/scan_chains.py $(SIM_DIR)/chains.svh $$(cat $(FLAT_DIR)/netlists.f)
	cd $(SIM_DIR) && $(CHECK_GATE_SIMULATOR) -I . $(gate_files) $(abspath scripts/scan_shift_tb.sv) \
		$(call check_sim_top,scan_shift_tb) > shift.log 2>&1 || { grep -v warning shift.log | tail -20; exit 1; }
	grep '^SHIFT' $(SIM_DIR)/shift.log
	@echo "scan shift: 16 chains shifted through every level"

# A writer netlist with one scan input tied low must be refused by the trace,
# and by the shift against the chains of the intact netlists. One with a scan
# enable pin tied low, and one where a scan input also feeds logic, must be
# refused by the trace, since function mode's constraints rest on both.
check-scan-cases: check-scan
	rm -rf $(CHECK_DIR)/scan-bad
	mkdir -p $(CHECK_DIR)/scan-bad
	sed -f tests/cases/scan_break.sed $$(grep -m1 cvb_writer $(FLAT_DIR)/netlists.f) > $(CHECK_DIR)/scan-bad/cvb_writer.v
	! cmp -s $$(grep -m1 cvb_writer $(FLAT_DIR)/netlists.f) $(CHECK_DIR)/scan-bad/cvb_writer.v
	grep -v cvb_writer $(FLAT_DIR)/netlists.f > $(CHECK_DIR)/scan-bad/netlists.f
	echo $(abspath $(CHECK_DIR)/scan-bad/cvb_writer.v) >> $(CHECK_DIR)/scan-bad/netlists.f
	! python3 scripts/scan_chains.py $(CHECK_DIR)/scan-bad/chains.svh $$(cat $(CHECK_DIR)/scan-bad/netlists.f) \
		> $(CHECK_DIR)/scan-bad/trace.txt
	grep 'FAIL, chain .* has 0 next elements' $(CHECK_DIR)/scan-bad/trace.txt
	cp $(SIM_DIR)/chains.svh $(CHECK_DIR)/scan-bad/
	! (cd $(CHECK_DIR)/scan-bad && $(CHECK_GATE_SIMULATOR) -I . $(abspath $(SIM_DIR)/cells.v) $(SIM_MODELS) \
		$$(cat netlists.f) $(abspath scripts/scan_shift_tb.sv) $(call check_sim_top,scan_shift_tb) > shift.log 2>&1)
	grep -E '^SHIFT chain [0-9]+ .* errors [1-9]' $(CHECK_DIR)/scan-bad/shift.log
	@echo "scan shift refused tests/cases/scan_break.sed"
	for case in scan_enable_break:'not from scan_en through buffers' scan_reach_break:'also reaches'; do \
		sed -f tests/cases/$${case%%:*}.sed $$(grep -m1 cvb_writer $(FLAT_DIR)/netlists.f) \
			> $(CHECK_DIR)/scan-bad/cvb_writer.v && \
		! cmp -s $$(grep -m1 cvb_writer $(FLAT_DIR)/netlists.f) $(CHECK_DIR)/scan-bad/cvb_writer.v && \
		! python3 scripts/scan_chains.py $(CHECK_DIR)/scan-bad/chains.svh $$(cat $(CHECK_DIR)/scan-bad/netlists.f) \
			> $(CHECK_DIR)/scan-bad/$${case%%:*}.txt && \
		grep "FAIL, .*$${case#*:}" $(CHECK_DIR)/scan-bad/$${case%%:*}.txt && \
		echo "the chain trace refused tests/cases/$${case%%:*}.sed" || exit 1; \
	done

# Left line read to cost bank write for every word of a stream of several
# strips, on the flat netlist. The one-pixel stream stays for the reset check.
LATENCY_STREAM := tests/cases/latency_stream.hex
LATENCY_STRIPS := tests/cases/latency_strips.hex
LATENCY_LIMIT := 16
LATENCY_NETLISTS = $(FLAT_DIR)/netlists.f

.PHONY: check-latency check-latency-cases
check-latency: check-flat-inputs check-cell-models
	rm -rf $(CHECK_DIR)/latency
	mkdir -p $(CHECK_DIR)/latency
	grep -v '^//' $(LATENCY_STRIPS) > $(CHECK_DIR)/latency/stream.hex
	cd $(CHECK_DIR)/latency && start=$$(date +%s) && \
		{ $(CHECK_GATE_SIMULATOR) $(abspath $(SIM_DIR)/cells.v) $(SIM_MODELS) $$(cat $(abspath $(LATENCY_NETLISTS))) \
			$(abspath scripts/latency_tb.sv) $(call check_sim_top,latency_tb) \
			+beats=$$(wc -l < stream.hex) +limit=$(LATENCY_LIMIT) > latency.log 2>&1; \
		status=$$?; \
		echo "LATENCY $(LATENCY_STRIPS), simulation $$(($$(date +%s) - start)) s, exit $$status" >> latency.log; \
		grep 'LATENCY' latency.log; \
		test $$status -eq 0 || { grep -v -e warning -e LATENCY latency.log | tail -20; exit 1; }; }

# A stream without right pixels starts no strip, one whose last strip lacks
# right pixels gives too few words, and one with a left packet cut short
# gives words without a left read. A writer netlist with one cost SRAM's top
# address pin tied high writes groups that no read agrees with, and a limit
# under the true latency fails.
latency_case = $(MAKE) --no-print-directory -f scripts/checks.mk check-latency CHECK_DIR=$(CHECK_DIR)/latency-$(1) \
	FLAT_DIR=$(FLAT_DIR) SIM_DIR=$(SIM_DIR) $(2) > $(CHECK_DIR)/latency-$(1).txt 2>&1

check-latency-cases: check-flat-inputs check-cell-models
	! $(call latency_case,bad,LATENCY_STRIPS=tests/cases/latency_no_right.hex)
	grep 'LATENCY not measured' $(CHECK_DIR)/latency-bad.txt
	@echo "latency refused tests/cases/latency_no_right.hex"
	! $(call latency_case,cut-right,LATENCY_STRIPS=tests/cases/latency_cut_right.hex)
	grep -E 'LATENCY word count: [0-9]+ measured, the stream must give 6144' $(CHECK_DIR)/latency-cut-right.txt
	@echo "latency refused tests/cases/latency_cut_right.hex"
	! $(call latency_case,cut-left,LATENCY_STRIPS=tests/cases/latency_cut_left.hex)
	grep -E 'LATENCY pairing: .* 96 unpaired' $(CHECK_DIR)/latency-cut-left.txt
	@echo "latency refused tests/cases/latency_cut_left.hex"
	rm -rf $(CHECK_DIR)/latency-tie-netlists
	mkdir -p $(CHECK_DIR)/latency-tie-netlists
	sed -f tests/cases/latency_address_tie.sed $$(grep -m1 cvb_writer $(FLAT_DIR)/netlists.f) \
		> $(CHECK_DIR)/latency-tie-netlists/cvb_writer.v
	! cmp -s $$(grep -m1 cvb_writer $(FLAT_DIR)/netlists.f) $(CHECK_DIR)/latency-tie-netlists/cvb_writer.v
	grep -v cvb_writer $(FLAT_DIR)/netlists.f > $(CHECK_DIR)/latency-tie-netlists/netlists.f
	echo $(abspath $(CHECK_DIR)/latency-tie-netlists/cvb_writer.v) >> $(CHECK_DIR)/latency-tie-netlists/netlists.f
	! $(call latency_case,tie,LATENCY_NETLISTS=$(CHECK_DIR)/latency-tie-netlists/netlists.f)
	grep -E 'LATENCY pairing: [1-9][0-9]* inconsistent' $(CHECK_DIR)/latency-tie.txt
	@echo "latency refused tests/cases/latency_address_tie.sed"
	! $(call latency_case,limit,LATENCY_STRIPS=$(LATENCY_STREAM) LATENCY_LIMIT=13)
	grep 'LATENCY over the limit: 32 words over 13 cycles' $(CHECK_DIR)/latency-limit.txt
	@echo "latency refused a limit of 13 cycles on $(LATENCY_STREAM)"

# RTL from unknown values: no control output unknown once reset has acted
RESET_DIR := $(CHECK_DIR)/reset
RESET_SOURCE := $(call release_source,$(CHECK_RELEASE))
RESET_DESIGN := $(call release_design,$(CHECK_RELEASE),cvb)
design_files = $(shell python3 -c 'import json, sys; print(*json.load(sys.stdin)["files"])' < $(1))

.PHONY: check-reset check-reset-cases check-figures-cases
check-reset: $(RESET_DESIGN)
	rm -rf $(RESET_DIR)
	mkdir -p $(RESET_DIR)
	cp -r $(RESET_SOURCE)/rtl $(RESET_SOURCE)/models $(RESET_DIR)/
	$(if $(RESET_PATCH),patch -d $(RESET_DIR) -p1 < $(RESET_PATCH))
	cp $(LATENCY_STREAM) $(RESET_DIR)/stream.hex
	cd $(RESET_DIR) && $(CHECK_SIMULATOR) $(patsubst $(RESET_SOURCE)/%,%,$(call design_files,$(RESET_DESIGN))) \
		models/*.sv $(abspath scripts/reset_x_tb.sv) \
		$(call check_sim_top,reset_x_tb) +beats=$$(wc -l < stream.hex) > reset.log 2>&1 \
		|| { grep -v warning reset.log | tail -20; exit 1; }
	grep '^RESET' $(RESET_DIR)/reset.log

# a writer whose full flags are not reset must be refused
check-reset-cases:
	! $(MAKE) --no-print-directory -f scripts/checks.mk check-reset RESET_DIR=$(CHECK_DIR)/reset-bad \
		RESET_PATCH=tests/cases/reset_x_full_unreset.patch > $(CHECK_DIR)/reset-bad.txt 2>&1
	grep 'cost_valid is x' $(CHECK_DIR)/reset-bad/reset.log
	@echo "the reset check refused tests/cases/reset_x_full_unreset.patch"

# SLVT share, utilization, channels, orientations, pin sides and IR drop
.PHONY: check-figures check-figures-cases
check-figures: check-flat-inputs
	$(CHECK_SETTINGS) python3 scripts/design_figures.py $(FLAT_DIR)/netlists.f

# A top whose VDD drop leaves the tile 0.3% must be refused.
check-figures-cases: check-flat-inputs
	! $(CHECK_SETTINGS) python3 scripts/design_figures.py $(FLAT_DIR)/netlists.f tests/cases/figures_signoff \
		> $(CHECK_DIR)/figures-bad.txt
	grep -E '^IR drop VDD, top and cvb_tile .* MISSED' $(CHECK_DIR)/figures-bad.txt
	@echo "design figures refused tests/cases/figures_signoff"

include tools/checks.mk
include scripts/releases.mk
export FLOW_HOME ?= /opt/orfs/flow

# Release 1.1 unless HANDOFF_RELEASE names another. The hand-offs of releases
# 1.0 and 1.2 are kept in folders of their own.
HANDOFF_RELEASE ?= 1.1
$(call release_known,$(HANDOFF_RELEASE))
HANDOFF_TITLE := $(RELEASE_TITLE_$(HANDOFF_RELEASE))
HANDOFF_DIR := build/handoff$(if $(filter-out 1.1,$(HANDOFF_RELEASE)),-$(HANDOFF_RELEASE))
HANDOFF_WORK := build/handoff-work$(if $(filter-out 1.1,$(HANDOFF_RELEASE)),-$(HANDOFF_RELEASE))

# each level's layout, views and sign-off run, and the checks, of the release
handoff_results = $(call release_results,$(HANDOFF_RELEASE),$(1))
handoff_signoff = $(call release_signoff,$(HANDOFF_RELEASE),$(1))
HANDOFF_ABSTRACT := $(call release_views,$(HANDOFF_RELEASE))
HANDOFF_CHECKS := $(call release_checks,$(HANDOFF_RELEASE))

HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_FLAT := $(HANDOFF_CHECKS)/flat
HANDOFF_FLAT_RUNS := func_slow func_fast shift_slow shift_fast
HANDOFF_LATENCY := $(HANDOFF_CHECKS)/latency/latency.log

# sign-off names its corners after the kit's libraries
signoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

handoff_level_inputs = $(call handoff_results,$(1))/6_final.gds $(HANDOFF_ABSTRACT)/$(1)/$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ABSTRACT)/$(1)/$(1)_$(corner).lib \
		$(call handoff_signoff,$(1))/parasitics/$(call signoff_corner,$(corner)).spef) \
	$(call handoff_signoff,$(1))/report.json $(call handoff_signoff,$(1))/layout/final.def \
	$(foreach sdc,$(HANDOFF_MODES) ports,constraints/$(1)_$(sdc).sdc)

HANDOFF_INPUTS = $(foreach level,$(LEVELS),$(call handoff_level_inputs,$(level))) \
	$(HANDOFF_FLAT)/inputs.tcl $(HANDOFF_FLAT)/budget_correlation.txt $(HANDOFF_FLAT)/budget_failures.txt \
	$(HANDOFF_LATENCY) \
	$(foreach run,$(HANDOFF_FLAT_RUNS),$(HANDOFF_FLAT)/$(run).summary $(HANDOFF_FLAT)/$(run).paths)

# Hand-off views of every level of the release, from its layouts and sign-off
# runs, the tables of budgets and pins, and the flat timing of its checks,
# with a manifest. The partitions go first, since the top's constraints are
# timed against their views.
.PHONY: handoff handoff-sources handoff-tables handoff-flat handoff-manifest
handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory handoff-sources
	$(MAKE) --no-print-directory $(LEVELS:%=handoff-%)
	$(MAKE) --no-print-directory handoff-tables handoff-flat
	$(MAKE) --no-print-directory handoff-manifest

handoff-sources:
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/handoff_sources.py $(HANDOFF_DIR)/sources.txt "$(HANDOFF_TITLE)" \
		"$(foreach level,$(LEVELS),$(call handoff_signoff,$(level)))" $(HANDOFF_INPUTS)

# GDS, LEF, Liberty, netlists and SPEF of one level, then the constraints of
# each mode and corner written by the timer and read back in a fresh session
define handoff_level_rule
.PHONY: handoff-$(1)
handoff-$(1):
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	cp $(call handoff_results,$(1))/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(HANDOFF_ABSTRACT)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ABSTRACT)/$(1)/$(1)_$(corner).lib) \
		$(HANDOFF_DIR)/$(1)/
	python3 scripts/handoff_layout.py $(1) $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef \
		$(call handoff_signoff,$(1))/layout/final.def
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_signoff,$(1))/parasitics/$(call signoff_corner,$(corner)).spef \
		$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef &&) true
	HANDOFF_LEVEL=$(1) HANDOFF_DEF=$(call handoff_signoff,$(1))/layout/final.def HANDOFF_VIEWS=$(HANDOFF_DIR) \
		HANDOFF_OUT=$(HANDOFF_DIR)/$(1) $(CHECK_TIMER) scripts/handoff_netlist.tcl \
		> $(HANDOFF_WORK)/$(1)/netlist.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(1)/netlist.log; exit 1; }
	grep '^handoff netlist' $(HANDOFF_WORK)/$(1)/netlist.log
	for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			run=$(1)_$$$${mode}_$$$$corner; \
			export HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$$$mode HANDOFF_CORNER=$$$$corner HANDOFF_VIEWS=$(HANDOFF_DIR) \
				HANDOFF_DEF=$(call handoff_signoff,$(1))/layout/final.def \
				HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$$$$corner.spef \
				HANDOFF_SDC=constraints/$(1)_$$$$mode.sdc HANDOFF_OUT=$(HANDOFF_WORK)/$(1)/$$$$run.sdc; \
			$(CHECK_TIMER) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/$$$$run.log 2>&1 \
				|| { tail -5 $(HANDOFF_WORK)/$(1)/$$$$run.log; exit 1; }; \
			$(CHECK_TIMER) scripts/handoff_sdc_check.tcl > $(HANDOFF_WORK)/$(1)/$$$$run.check.log 2>&1 \
				|| { grep 'handoff sdc check' $(HANDOFF_WORK)/$(1)/$$$$run.check.log | tail -20; \
				tail -3 $(HANDOFF_WORK)/$(1)/$$$$run.check.log; exit 1; }; \
			grep '^handoff sdc check' $(HANDOFF_WORK)/$(1)/$$$$run.check.log; \
			cp $(HANDOFF_WORK)/$(1)/$$$$run.sdc $(HANDOFF_DIR)/$(1)/; \
		done; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level_rule,$(level))))

# budgets of every port from the constraints, and the pins from the routed DEFs
handoff-tables:
	python3 scripts/handoff_budgets.py constraints $(HANDOFF_DIR)/budgets.tsv \
		$(foreach level,cvb_tile cvb_writer cvb,$(call handoff_signoff,$(level))/layout/final.def)
	python3 scripts/handoff_pins.py $(foreach level,cvb cvb_tile cvb_writer,$(call handoff_signoff,$(level))/layout/final.def) \
		$(HANDOFF_DIR)/pins.tsv $(HANDOFF_DIR)/pins_summary.tsv

# Flat timing as the checks left it, with the slew and capacitance limits,
# the clock insertion delay and the scan enable tree measured on the same
# inputs.
handoff-flat:
	rm -rf $(HANDOFF_DIR)/flat
	mkdir -p $(HANDOFF_DIR)/flat $(HANDOFF_WORK)/flat
	cp $(foreach run,$(HANDOFF_FLAT_RUNS),$(HANDOFF_FLAT)/$(run).summary $(HANDOFF_FLAT)/$(run).paths) \
		$(HANDOFF_FLAT)/budget_correlation.txt $(HANDOFF_FLAT)/budget_failures.txt $(HANDOFF_LATENCY) \
		$(HANDOFF_DIR)/flat/
	for run in $(HANDOFF_FLAT_RUNS); do \
		CHECK_MODE=$${run%_*} CHECK_CORNER=$${run#*_} CHECK_OUT=$(HANDOFF_DIR)/flat/$$run \
		CHECK_INPUTS=$(HANDOFF_FLAT)/inputs.tcl $(CHECK_TIMER) scripts/flat_limits.tcl \
			> $(HANDOFF_WORK)/flat/$$run.limits.log 2>&1 || { tail -5 $(HANDOFF_WORK)/flat/$$run.limits.log; exit 1; }; \
	done
	for corner in slow fast; do \
		CHECK_CORNER=$$corner CHECK_OUT=$(HANDOFF_DIR)/flat/clock_insertion_$$corner.tsv \
		CHECK_INPUTS=$(HANDOFF_FLAT)/inputs.tcl $(CHECK_TIMER) scripts/clock_insertion.tcl \
			> $(HANDOFF_WORK)/flat/insertion_$$corner.log 2>&1 || { tail -5 $(HANDOFF_WORK)/flat/insertion_$$corner.log; exit 1; }; \
		CHECK_CORNER=$$corner CHECK_OUT=$(HANDOFF_DIR)/flat/scan_enable_$$corner.txt \
		CHECK_INPUTS=$(HANDOFF_FLAT)/inputs.tcl $(CHECK_TIMER) scripts/scan_enable.tcl \
			> $(HANDOFF_WORK)/flat/scan_enable_$$corner.log 2>&1 || { tail -5 $(HANDOFF_WORK)/flat/scan_enable_$$corner.log; exit 1; }; \
	done
	cat $(foreach run,$(HANDOFF_FLAT_RUNS),$(HANDOFF_DIR)/flat/$(run).summary $(HANDOFF_DIR)/flat/$(run).limits.summary) \
		$(HANDOFF_DIR)/flat/scan_enable_slow.txt $(HANDOFF_DIR)/flat/scan_enable_fast.txt > $(HANDOFF_DIR)/flat/summary.txt
	grep -h '^LATENCY' $(HANDOFF_DIR)/flat/latency.log >> $(HANDOFF_DIR)/flat/summary.txt
	for corner in slow fast; do \
		sed -n "s/^all\t[0-9]*\t\([^\t]*\)\t\([^\t]*\)\t\(.*\)/clock insertion $$corner: clk to every register and SRAM \1 to \3 ps, mean \2 ps/p" \
			$(HANDOFF_DIR)/flat/clock_insertion_$$corner.tsv; \
	done >> $(HANDOFF_DIR)/flat/summary.txt
	echo "budget correlation: $$(grep -c . $(HANDOFF_DIR)/flat/budget_failures.txt) port checks over the limit," \
		"listed in budget_failures.txt" >> $(HANDOFF_DIR)/flat/summary.txt
	cat $(HANDOFF_DIR)/flat/summary.txt

# the release, then a sha256 of every file, which 'sha256sum -c manifest.sha256' verifies
handoff-manifest:
	cd $(HANDOFF_DIR) && { echo "# $(HANDOFF_TITLE)"; find . -type f ! -name manifest.sha256 | sort | xargs sha256sum; } \
		> manifest.sha256
	cd $(HANDOFF_DIR) && sha256sum --quiet -c manifest.sha256
	@echo "handoff: $$(grep -vc '^#' $(HANDOFF_DIR)/manifest.sha256) files, $$(du -shL $(HANDOFF_DIR) | cut -f1)," \
		"in $(HANDOFF_DIR), $(HANDOFF_TITLE)"

# The hand-off's own checks on bad inputs, which each must refuse: a written
# SDC with one budget moved or with sign-off's SDC procedures sourced again,
# a top GDS without the partitions' layout, a GDS against a layout that is
# not its own, a transition limit that no net meets and sign-off reports
# without a verdict.
HANDOFF_CASES := $(HANDOFF_WORK)/cases
handoff_case_sdc = $(HANDOFF_WORK)/cvb_tile/cvb_tile_func_slow

.PHONY: handoff-cases
handoff-cases:
	test -f $(handoff_case_sdc).sdc -a -f $(handoff_case_sdc).sdc.slacks
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)
	for case in handoff_sdc_budget:'stall setup is' handoff_sdc_source:'still uses source'; do \
		sed -f tests/cases/$${case%%:*}.sed $(handoff_case_sdc).sdc > $(HANDOFF_CASES)/$${case%%:*}.sdc && \
		! cmp -s $(handoff_case_sdc).sdc $(HANDOFF_CASES)/$${case%%:*}.sdc && \
		cp $(handoff_case_sdc).sdc.slacks $(HANDOFF_CASES)/$${case%%:*}.sdc.slacks && \
		! HANDOFF_LEVEL=cvb_tile HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_VIEWS=$(HANDOFF_DIR) \
			HANDOFF_DEF=$(call handoff_signoff,cvb_tile)/layout/final.def \
			HANDOFF_SPEF=$(HANDOFF_DIR)/cvb_tile/cvb_tile_slow.spef \
			HANDOFF_OUT=$(HANDOFF_CASES)/$${case%%:*}.sdc $(CHECK_TIMER) scripts/handoff_sdc_check.tcl \
			> $(HANDOFF_CASES)/$${case%%:*}.log 2>&1 && \
		grep "handoff sdc check: .*$${case#*:}" $(HANDOFF_CASES)/$${case%%:*}.log | head -3 && \
		echo "the SDC check refused tests/cases/$${case%%:*}.sed" || exit 1; \
	done
	! python3 scripts/handoff_layout.py cvb tests/cases/handoff_top_unmerged.gds $(HANDOFF_DIR)/cvb/cvb.lef \
		$(call handoff_signoff,cvb)/layout/final.def > $(HANDOFF_CASES)/unmerged.txt
	grep 'was not merged' $(HANDOFF_CASES)/unmerged.txt
	@echo "the layout check refused tests/cases/handoff_top_unmerged.gds"
	! python3 scripts/handoff_layout.py cvb_writer $(HANDOFF_DIR)/cvb_writer/cvb_writer.gds \
		$(HANDOFF_DIR)/cvb_writer/cvb_writer.lef tests/cases/floorplan_writer_bad.def > $(HANDOFF_CASES)/stale.txt
	grep 'is not the layout of tests/cases/floorplan_writer_bad.def' $(HANDOFF_CASES)/stale.txt
	@echo "the layout check refused the writer's GDS against tests/cases/floorplan_writer_bad.def"
	! CHECK_MODE=func CHECK_CORNER=slow CHECK_OUT=$(HANDOFF_CASES)/func_slow CHECK_SDC=tests/cases/flat_tight_slew.sdc \
		CHECK_INPUTS=$(HANDOFF_FLAT)/inputs.tcl $(CHECK_TIMER) scripts/flat_limits.tcl > $(HANDOFF_CASES)/limits.log 2>&1
	grep -E 'max slew slack -[0-9.]+ ps at .*, [1-9][0-9]* violations' $(HANDOFF_CASES)/limits.log
	@echo "the flat limits refused tests/cases/flat_tight_slew.sdc"
	! python3 scripts/handoff_sources.py $(HANDOFF_CASES)/sources.txt "$(HANDOFF_TITLE)" \
		"$(addprefix tests/cases/figures_signoff/,$(LEVELS))" > $(HANDOFF_CASES)/sources.log
	grep 'verdict of .* is None, not PASS' $(HANDOFF_CASES)/sources.log
	@echo "the hand-off refused the sign-off reports of tests/cases/figures_signoff"
	! python3 scripts/handoff_sources.py $(HANDOFF_CASES)/sources-open.txt "$(HANDOFF_TITLE)" \
		tests/cases/handoff_open_tool > $(HANDOFF_CASES)/sources-open.log
	grep 'verdict of handoff_open_tool .* is FAIL, not PASS' $(HANDOFF_CASES)/sources-open.log
	@echo "the hand-off refused tests/cases/handoff_open_tool, whose only open item is a fault of sign-off"

# Release 1.2's hand-off against release 1.1's layouts and views: each
# level's LEF byte for byte equal, and its GDS differing only on the
# threshold implants (scripts/gds_implant_diff.py, whose bad cases are
# gds-implant-diff-cases). A LEF that differs must be refused.
HANDOFF_COMPARE_LEVELS := cvb_tile cvb_writer cvb
.PHONY: handoff-compare handoff-compare-cases
handoff-compare:
	test -f build/handoff-1.2/manifest.sha256
	mkdir -p build/handoff-compare
	$(foreach level,$(HANDOFF_COMPARE_LEVELS),$(call handoff_compare_level,$(level)))

define handoff_compare_level
	cmp build/handoff-1.2/$(1)/$(1).lef $(call release_views,1.1)/$(1)/$(1).lef
	@echo "$(1): LEF equal to release 1.1's"
	python3 scripts/gds_implant_diff.py $(call release_results,1.1,$(1))/6_final.gds \
		build/handoff-1.2/$(1)/$(1).gds $(1) build/handoff-compare/gds_$(1).txt > /dev/null
	grep -m1 '^references:' build/handoff-compare/gds_$(1).txt
	grep -x 'gds implant diff: PASS' build/handoff-compare/gds_$(1).txt

endef

handoff-compare-cases: handoff-compare
	sed '0,/^  SIZE /s/^  SIZE \([0-9.]*\)/  SIZE 1\1/' build/handoff-1.2/cvb_tile/cvb_tile.lef > build/handoff-compare/cvb_tile_resized.lef
	! cmp -s build/handoff-compare/cvb_tile_resized.lef $(call release_views,1.1)/cvb_tile/cvb_tile.lef
	@echo "handoff compare: a LEF that differs from release 1.1's is refused"

FLOW_LEVELS := cvb_tile cvb_writer
FLOW_WORK := $(abspath build/flow)
FLOW_THREADS := 4
FLOW_SYNTH ?= $(abspath build/synth)
FLOW_HOME ?= /opt/orfs/flow
FLOW_PICTURE_EXE ?= $(shell command -v openroad)

# The platform bars the scan flip-flops, which the scan swap puts in place of
# every flop, so repair could never size one. Only its own list can replace
# the platform's, from make's command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG*

-include tools/pnr/pnr.mk

flow_results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/base
flow_reports = $(FLOW_WORK)/$(1)/reports/asap7/$(1)/base
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(FLOW_WORK)/$(1) \
	SYNTH_HOME=$(FLOW_SYNTH) NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(2) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Stages and the hooks that they run. A stage restarts when the content of
# its hooks or settings changes, not their dates.
FLOW_STAGE_HOOKS := \
	2_1_floorplan:scripts/outline.tcl,scripts/pins.tcl,scripts/scan_swap.tcl,scripts/scan_cells.tcl,common.mk \
	2_2_floorplan_macro:scripts/macros.tcl \
	2_3_floorplan_tapcell:scripts/tapcell.tcl \
	2_4_floorplan_pdn:scripts/pdn.tcl \
	3_3_place_gp:scripts/scan_stitch.tcl

# Synthesis outputs are given to the flow as already made. A new netlist
# removes the flow's own database, which is otherwise never remade from it.
define flow_place_rule
.PHONY: place-$(1)
place-$(1):
	mkdir -p $(call flow_results,$(1))
	cp -p $(FLOW_SYNTH)/$(1)/$(1)_ports.sdc $(call flow_results,$(1))/
	cmp -s $(FLOW_SYNTH)/$(1)/$(1).v $(call flow_results,$(1))/1_2_yosys.v || { \
		cp -p $(FLOW_SYNTH)/$(1)/$(1).v $(call flow_results,$(1))/1_2_yosys.v; \
		cp -p $(FLOW_SYNTH)/$(1)/$(1).sdc $(call flow_results,$(1))/1_2_yosys.sdc; \
		rm -f $(call flow_results,$(1))/1_synth.odb; }
	for entry in $(FLOW_STAGE_HOOKS:2_1_floorplan:%=2_1_floorplan:%,$(1)/config.mk); do \
		stage=$(call flow_results,$(1))/$$$${entry%%:*}; \
		for hook in $$$$(echo $$$${entry#*:} | tr , ' '); do \
			cat flow/$$$$hook; \
		done | sha256sum > $$$$stage.inputs.new; \
		cmp -s $$$$stage.inputs.new $$$$stage.inputs || rm -f $$$$stage.odb; \
		mv $$$$stage.inputs.new $$$$stage.inputs; \
	done
	$(call flow_make,$(1),$(OPENROAD_EXE)) -o $(call flow_results,$(1))/1_2_yosys.v \
		-o $(call flow_results,$(1))/1_2_yosys.sdc place
	$(call flow_make,$(1),$(OPENROAD_EXE)) run CORNERS=slow RUN_LOG_NAME_STEM=3_place_slow \
		RUN_SCRIPT=$(abspath flow/scripts/report_place.tcl)
	$(call flow_make,$(1),$(OPENROAD_EXE)) run CORNERS=fast RUN_LOG_NAME_STEM=3_place_fast \
		RUN_SCRIPT=$(abspath flow/scripts/report_place.tcl)
	QT_QPA_PLATFORM=offscreen $(call flow_make,$(1),$(FLOW_PICTURE_EXE)) run \
		RUN_SCRIPT=$(abspath flow/scripts/picture.tcl) RUN_LOG_NAME_STEM=picture
	mkdir -p runs/pictures
	cp $(call flow_reports,$(1))/3_place.png runs/pictures/$(1)_place.png
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_place_rule,$(level))))

.PHONY: place
place: $(FLOW_LEVELS:%=place-%)

# Later stages and what each reads besides the stage before it. A stage whose
# inputs changed loses its database or log, so the flow redoes it and all
# after it. Placement is never redone here, but a new placed database counts
# as a changed input of the clock tree.
FLOW_LATER_INPUTS = \
	4_1_cts.odb:$(call flow_results,$(1))/3_place.odb,flow/scripts/cts.tcl,flow/scripts/post_cts.tcl,flow/common.mk,flow/$(1)/config.mk,constraints/$(1)_func.sdc,constraints/$(1)_ports.sdc,tools/pnr/pnr.mk,$(REPAIR_SETTINGS_TCL) \
	5_2_route.odb:$(POST_DETAIL_ROUTE_TCL) \
	6_report.log:flow/scripts/final_report.tcl

flow_later_make = $(call flow_make,$(1),$(OPENROAD_EXE)) \
	$(foreach file,1_2_yosys.v 1_2_yosys.sdc 3_place.odb 3_place.sdc,-o $(call flow_results,$(1))/$(file))

define flow_later_rule
.PHONY: route-$(1) final-$(1) views-$(1) signoff-$(1)
route-$(1):
	test -f $(call flow_results,$(1))/3_place.odb
	for entry in $(call FLOW_LATER_INPUTS,$(1)); do \
		stage=$$$${entry%%:*}; \
		stamp=$(call flow_results,$(1))/$$$${stage%.*}.later; \
		cat $$$$(echo $$$${entry#*:} | tr , ' ') | sha256sum > $$$$stamp.new; \
		if ! cmp -s $$$$stamp.new $$$$stamp; then \
			rm -f $(call flow_results,$(1))/$$$$stage $(FLOW_WORK)/$(1)/logs/asap7/$(1)/base/$$$$stage; \
		fi; \
		mv $$$$stamp.new $$$$stamp; \
	done
	$(call flow_later_make,$(1)) route

# routed database, DEF, extraction, GDS and the final report, then a picture
final-$(1): route-$(1)
	$(call flow_later_make,$(1)) finish
	QT_QPA_PLATFORM=offscreen $(call flow_make,$(1),$(FLOW_PICTURE_EXE)) run \
		RUN_SCRIPT=$(abspath flow/scripts/route_picture.tcl) RUN_LOG_NAME_STEM=route_picture
	mkdir -p runs/pictures
	cp $(call flow_reports,$(1))/6_final.png runs/pictures/$(1)_route.png

# Views for the top from the final database, each corner in a session of its
# own. The driving cells of the constraints name the slow library and would
# be counted into every arc, so they are left out.
views-$(1):
	test -f $(call flow_results,$(1))/6_final.odb -a -f $(call flow_results,$(1))/6_final.spef
	rm -rf $(FLOW_WORK)/abstract/$(1)
	mkdir -p $(FLOW_WORK)/abstract/$(1)
	for sdc in $(1)_func.sdc $(1)_ports.sdc; do \
		sed '/^set_driving_cell/d' constraints/$$$$sdc > $(FLOW_WORK)/abstract/$(1)/$$$$sdc; \
	done
	echo $(call flow_results,$(1))/6_final.odb > $(FLOW_WORK)/abstract/$(1)/source.txt
	$(call flow_make,$(1),$(OPENROAD_EXE)) run RUN_SCRIPT=$(abspath flow/scripts/abstract_lef.tcl) \
		RUN_LOG_NAME_STEM=views_lef ABSTRACT_DIR=$(FLOW_WORK)/abstract/$(1) \
		ABSTRACT_DATABASE=$(call flow_results,$(1))/6_final.odb
	for corner in slow typical fast; do \
		$(call flow_make,$(1),$(OPENROAD_EXE)) run RUN_SCRIPT=$(abspath flow/scripts/views.tcl) \
			RUN_LOG_NAME_STEM=views_$$$$corner VIEW_CORNER=$$$$corner \
			VIEW_SDC=$(FLOW_WORK)/abstract/$(1)/$(1)_func.sdc VIEW_DIR=$(FLOW_WORK)/abstract/$(1) || exit 1; \
	done

# the whole sign-off of the routed partition, one whole run on the machine at a
# time, beside which runs of some groups may go, with SIGNOFF_FLAGS=--record
# after a change that moves its figures
signoff-$(1):
	! pgrep -af "[s]ignoff run" | grep -qv -e "--only" -e "--early" || { echo "another whole sign-off is running"; exit 1; }
	signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) --out build/signoff/$(1)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_later_rule,$(level))))

# floorplan and scan check of each placed partition, and of a bad layout that it must refuse
FLOW_CHECK_LEFS := $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
	fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)

.PHONY: check-floorplan $(FLOW_LEVELS:%=check-floorplan-%) check-floorplan-cases
check-floorplan: $(FLOW_LEVELS:%=check-floorplan-%) check-floorplan-cases

$(FLOW_LEVELS:%=check-floorplan-%): check-floorplan-%:
	python3 scripts/check_floorplan.py $* flow/$*/config.mk \
		$(call flow_results,$*)/3_place.def $(FLOW_CHECK_LEFS)

check-floorplan-cases:
	! python3 scripts/check_floorplan.py cvb_writer flow/cvb_writer/config.mk \
		tests/cases/floorplan_writer_bad.def $(FLOW_CHECK_LEFS) > $(FLOW_WORK)/check_floorplan_bad.txt
	grep -q 'is S, not R0' $(FLOW_WORK)/check_floorplan_bad.txt
	grep -q 'word0_data\[0\] is on the east edge, not west' $(FLOW_WORK)/check_floorplan_bad.txt
	@echo "the check refused tests/cases/floorplan_writer_bad.def"

# constraints, endpoints, macros and supplies of each placed partition, and a constraint it must refuse
check_place_make = $(call flow_make,$(1),$(OPENROAD_EXE)) run CORNERS=slow \
	RUN_SCRIPT=$(abspath flow/scripts/check_place.tcl) RUN_LOG_NAME_STEM=$(2)

.PHONY: check-place $(FLOW_LEVELS:%=check-place-%) check-place-cases
check-place: $(FLOW_LEVELS:%=check-place-%) check-place-cases

$(FLOW_LEVELS:%=check-place-%): check-place-%:
	CHECK_SDC_FILES="$(abspath constraints/$*_func.sdc constraints/$*_shift.sdc)" \
		$(call check_place_make,$*,check_place)

check-place-cases:
	! CHECK_SDC_FILES="$(abspath tests/cases/check_place_unmatched.sdc)" \
		$(call check_place_make,cvb_tile,check_place_bad) > $(FLOW_WORK)/check_place_bad.txt 2>&1
	grep -q "left_column_extra' not found" $(FLOW_WORK)/check_place_bad.txt
	@echo "the check refused tests/cases/check_place_unmatched.sdc"

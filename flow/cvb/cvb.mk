ABSTRACT_WORK := $(FLOW_WORK)/abstract
TOP_WORK := $(FLOW_WORK)/cvb
TOP_RESULTS := $(TOP_WORK)/results/asap7/cvb/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/cvb/base
TOP_PICTURES := runs/pictures

# a partition's newest placed database, else its floorplan, else its outline and pins
newest = $(firstword $(wildcard $(foreach stage,$(2),$(call flow_results,$(1))/$(stage).odb)))
placed_database = $(call newest,$(1),6_final 5_route 4_cts 3_place)
view_database = $(call newest,$(1),6_final 5_route 4_cts 3_place 2_floorplan 2_1_floorplan)

abstract_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(ABSTRACT_WORK)/$(1)/work \
	SYNTH_HOME=$(FLOW_SYNTH) NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
	ABSTRACT_DIR=$(ABSTRACT_WORK)/$(1) ABSTRACT_DATABASE=$(call view_database,$(1)) run

top_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/cvb/config.mk) WORK_HOME=$(TOP_WORK) \
	SYNTH_HOME=$(FLOW_SYNTH) NUM_CORES=$(FLOW_THREADS) PARTITION_VIEWS=$(ABSTRACT_WORK) \
	INSERTION_DIR=$(TOP_WORK)/insertion $(if $(FLOW_DONT_USE),DONT_USE_CELLS='$(FLOW_DONT_USE)')

# Partition views: the LEF from the newest database, and the timing views
# only from a placed one, each corner in a session of its own. Sign-off
# reads the typical view as well as the slow and fast ones. The driving
# cells of the partition's SDC name the slow library and would be counted
# into every arc, so they are taken out.
.PHONY: abstract $(PARTITIONS:%=abstract-%)
abstract: $(PARTITIONS:%=abstract-%)

$(PARTITIONS:%=abstract-%): abstract-%:
	test -n "$(call view_database,$*)" || { echo "no floorplan of $* in $(FLOW_WORK)/$*"; exit 1; }
	rm -rf $(ABSTRACT_WORK)/$*
	mkdir -p $(ABSTRACT_WORK)/$*
	echo "$(call view_database,$*)" > $(ABSTRACT_WORK)/$*/source.txt
	$(call abstract_make,$*) RUN_SCRIPT=$(abspath flow/scripts/abstract_lef.tcl) RUN_LOG_NAME_STEM=abstract_lef
	if [ -n "$(call placed_database,$*)" ]; then \
		sed '/^set_driving_cell/d' $(basename $(call placed_database,$*)).sdc > $(ABSTRACT_WORK)/$*/$*.sdc && \
		for corner in slow typical fast; do \
			$(call abstract_make,$*) RUN_SCRIPT=$(abspath flow/scripts/abstract_timing.tcl) \
				RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_CORNER=$$corner \
				ABSTRACT_SDC=$(ABSTRACT_WORK)/$*/$*.sdc || exit 1; \
		done; \
	fi

# Top floorplan from a fresh copy of the netlist, then the bump sites.
.PHONY: floorplan-cvb place-cvb
floorplan-cvb:
	test -f $(ABSTRACT_WORK)/cvb_tile/cvb_tile.lef -a -f $(ABSTRACT_WORK)/cvb_writer/cvb_writer.lef
	rm -rf $(foreach folder,results logs reports objects,$(TOP_WORK)/$(folder))
	mkdir -p $(TOP_RESULTS)
	cp -p $(FLOW_SYNTH)/cvb/cvb.v $(TOP_RESULTS)/1_2_yosys.v
	cp -p $(FLOW_SYNTH)/cvb/cvb.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	cp -p $(FLOW_SYNTH)/cvb/cvb_ports.sdc $(TOP_RESULTS)/
	$(top_make) OPENROAD_EXE=$(OPENROAD_EXE) -o $(TOP_RESULTS)/1_2_yosys.v \
		-o $(TOP_RESULTS)/1_2_yosys.sdc floorplan
	$(top_make) OPENROAD_EXE=$(OPENROAD_EXE) run RUN_SCRIPT=$(abspath flow/scripts/top_bumps.tcl) \
		RUN_LOG_NAME_STEM=bumps BUMP_LIST=$(abspath flow/cvb/bumps.toml)

# The bump list must be refused when a pad is too small to cover a strap.
.PHONY: check-bumps-cvb
check-bumps-cvb:
	! $(top_make) OPENROAD_EXE=$(OPENROAD_EXE) run RUN_SCRIPT=$(abspath flow/scripts/top_bumps.tcl) \
		RUN_LOG_NAME_STEM=bumps_refused BUMP_LIST=$(TOP_RESULTS)/bumps_refused.toml BUMP_SIZE=1
	grep -q 'FLW-0972' $(TOP_WORK)/logs/asap7/cvb/base/bumps_refused.log
	@echo "the bump list refused a pad of 1 um"

# Placement of the top's own cells, timing at both corners and pictures.
place-cvb: floorplan-cvb
	test -f $(ABSTRACT_WORK)/cvb_tile/cvb_tile_slow.lib -a -f $(ABSTRACT_WORK)/cvb_writer/cvb_writer_slow.lib
	$(top_make) OPENROAD_EXE=$(OPENROAD_EXE) -o $(TOP_RESULTS)/1_2_yosys.v \
		-o $(TOP_RESULTS)/1_2_yosys.sdc place
	$(top_make) OPENROAD_EXE=$(OPENROAD_EXE) run CORNERS=slow RUN_LOG_NAME_STEM=3_place_slow \
		RUN_SCRIPT=$(abspath flow/scripts/top_report.tcl)
	$(top_make) OPENROAD_EXE=$(OPENROAD_EXE) run CORNERS=fast RUN_LOG_NAME_STEM=3_place_fast \
		RUN_SCRIPT=$(abspath flow/scripts/top_report.tcl)
	mkdir -p $(TOP_PICTURES)
	QT_QPA_PLATFORM=offscreen $(top_make) OPENROAD_EXE=$(FLOW_PICTURE_EXE) run \
		RUN_SCRIPT=$(abspath flow/scripts/top_picture.tcl) RUN_LOG_NAME_STEM=picture
	cp $(TOP_REPORTS)/3_place_die.png $(TOP_PICTURES)/cvb_place_die.png
	cp $(TOP_REPORTS)/3_place_west.png $(TOP_PICTURES)/cvb_place_west.png

# Clock tree, repair and routing of the placed top. Every run starts again
# from the placed database, so that a changed hook or view always counts.
top_later_make = $(top_make) OPENROAD_EXE=$(OPENROAD_EXE) \
	$(foreach file,1_2_yosys.v 1_2_yosys.sdc 3_place.odb 3_place.sdc,-o $(TOP_RESULTS)/$(file))

# Mean insertion delay of each partition's registers on its own newest tree,
# which the top's post-tree hook aligns the partition clock pins to.
tree_database = $(call newest,$(1),6_final 5_route 4_cts)

.PHONY: insertion-cvb $(PARTITIONS:%=insertion-%)
insertion-cvb: $(PARTITIONS:%=insertion-%)

$(PARTITIONS:%=insertion-%): insertion-%:
	test -n "$(call tree_database,$*)" || { echo "no clock tree of $* in $(FLOW_WORK)/$*"; exit 1; }
	mkdir -p $(TOP_WORK)/insertion
	sed '/^set_driving_cell/d' $(basename $(call tree_database,$*)).sdc > $(TOP_WORK)/insertion/$*.sdc
	$(call abstract_make,$*) ABSTRACT_DATABASE=$(call tree_database,$*) \
		ABSTRACT_SDC=$(TOP_WORK)/insertion/$*.sdc INSERTION_FILE=$(TOP_WORK)/insertion/$*.txt \
		RUN_SCRIPT=$(abspath flow/scripts/abstract_insertion.tcl) RUN_LOG_NAME_STEM=insertion

.PHONY: route-cvb final-cvb signoff-cvb
route-cvb: insertion-cvb
	test -f $(TOP_RESULTS)/3_place.odb
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_* $(TOP_RESULTS)/route.guide
	rm -f $(TOP_WORK)/logs/asap7/cvb/base/4_* $(TOP_WORK)/logs/asap7/cvb/base/5_* \
		$(TOP_WORK)/logs/asap7/cvb/base/6_*
	$(top_later_make) route

# Final database and DEF, extraction and report, the GDS merged with the
# partitions' GDS, and a picture.
final-cvb:
	test -f $(TOP_RESULTS)/5_route.odb
	rm -f $(TOP_RESULTS)/6_* $(TOP_WORK)/logs/asap7/cvb/base/6_*
	$(top_later_make) $(foreach file,4_cts.odb 5_1_grt.odb 5_2_route.odb 5_3_fillcell.odb 5_route.odb \
		5_route.sdc,-o $(TOP_RESULTS)/$(file)) finish
	QT_QPA_PLATFORM=offscreen $(top_make) OPENROAD_EXE=$(FLOW_PICTURE_EXE) run \
		RUN_SCRIPT=$(abspath flow/scripts/top_route_picture.tcl) RUN_LOG_NAME_STEM=route_picture
	mkdir -p $(TOP_PICTURES)
	cp $(TOP_REPORTS)/6_final.png $(TOP_PICTURES)/cvb_route.png

# The whole sign-off of the top, one run on the machine at a time, with
# SIGNOFF_FLAGS=--record after a change that moves its figures. The bracket
# keeps the check from finding its own shell.
signoff-cvb:
	! pgrep -af "[s]ignoff run" | grep -qv -e "--only" -e "--early" || { echo "another whole sign-off is running"; exit 1; }
	signoff run signoff/cvb.toml $(SIGNOFF_FLAGS) --out build/signoff/cvb

# The top's own views for integration, from its final database, each corner
# in a session of its own and without the constraints' driving cells.
.PHONY: views-cvb
views-cvb:
	test -f $(TOP_RESULTS)/6_final.odb -a -f $(TOP_RESULTS)/6_final.spef
	rm -rf $(ABSTRACT_WORK)/cvb
	mkdir -p $(ABSTRACT_WORK)/cvb
	sed '/^set_driving_cell/d' constraints/cvb_ports.sdc > $(ABSTRACT_WORK)/cvb/cvb_ports.sdc
	sed '/^set_driving_cell/d' constraints/cvb_func.sdc > $(ABSTRACT_WORK)/cvb/cvb_func.sdc
	$(top_make) OPENROAD_EXE=$(OPENROAD_EXE) run RUN_SCRIPT=$(abspath flow/scripts/abstract_lef.tcl) \
		RUN_LOG_NAME_STEM=views_lef ABSTRACT_DIR=$(ABSTRACT_WORK)/cvb ABSTRACT_DATABASE=$(TOP_RESULTS)/6_final.odb
	for corner in slow typical fast; do \
		$(top_make) OPENROAD_EXE=$(OPENROAD_EXE) run RUN_SCRIPT=$(abspath flow/scripts/views.tcl) \
			RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
			VIEW_SDC=$(ABSTRACT_WORK)/cvb/cvb_func.sdc VIEW_DIR=$(ABSTRACT_WORK)/cvb || exit 1; \
	done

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
	$(if $(FLOW_DONT_USE),DONT_USE_CELLS='$(FLOW_DONT_USE)')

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

# Release 1.1 as an ECO on release 1.0's databases. The sources of 1.0 stay
# as they are; the patch is applied to a copy of them under build/eco.
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCH := eco/cost-clamp.patch
ECO_TREE := rtl tb models designs
ECO_SYNTH_DIR := $(ECO_DIR)/synth

$(eval $(call content_stamp,eco-source,$(ECO_PATCH) scripts/eco_designs.py $(wildcard $(ECO_TREE:%=%/*))))

.PHONY: eco-source
eco-source: $(ECO_DIR)/source.done

$(ECO_DIR)/source.done: $(STAMP_DIR)/eco-source.sha
	rm -rf $(ECO_SOURCE) $(ECO_DIR)/designs
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_TREE) $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	python3 scripts/eco_designs.py $(ECO_SOURCE) $(ECO_DIR)/designs
	touch $@

# the patched RTL of a level, as its patched design file lists it
eco_rtl_files = $(shell python3 -c 'import json, sys; print(*json.load(sys.stdin)["files"])' < $(ECO_DIR)/designs/$(1).json)

# The patch of the tile: the cones of the registers whose next state changed,
# copied from the resynthesized netlist into release 1.0's routed netlist.
ECO_TILE_DIR := $(ECO_DIR)/cvb_tile
ECO_TILE_RELEASE := $(call flow_results,cvb_tile)
ECO_TILE_RESULTS := $(FLOW_WORK)/cvb_tile/results/asap7/cvb_tile/eco
ECO_CELL_LIBS := $(foreach group,SIMPLE AO OA INVBUF SEQ,$(foreach vt,RVT LVT, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

$(ECO_TILE_DIR)/patch.tcl: $(ECO_SYNTH_DIR)/cvb_tile/cvb_tile.v $(ECO_TILE_RELEASE)/6_final.v scripts/eco_cones.py
	mkdir -p $(ECO_TILE_DIR)
	python3 scripts/eco_cones.py cvb_tile $(ECO_TILE_RELEASE)/6_final.v $(ECO_TILE_RELEASE)/6_final.def \
		$(ECO_SYNTH_DIR)/cvb_tile/cvb_tile.v \
		$@.new $(ECO_TILE_DIR)/cones.txt $(ECO_CELL_LIBS)
	mv $@.new $@

# The ECO stage on release 1.0's routed tile, as flow variant eco: the patch,
# placement of the new cells only, routes of the touched nets, fill, then the
# flow's own final report and GDS.
# Release 1.0's hold stands as signed off, so the repair after the ECO's
# routes works to a hold margin just under zero. At the flow's 10 ps it
# padded 250 untouched endpoints with 217 buffers.
eco_tile_make = $(call flow_make,cvb_tile,$(OPENROAD_EXE)) FLOW_VARIANT=eco ROUTED_HOLD_MARGIN=-0.01

.PHONY: eco-cvb_tile views-eco-cvb_tile
eco-cvb_tile: $(ECO_TILE_DIR)/patch.tcl
	test -f $(ECO_TILE_RELEASE)/6_final.odb -a -f $(ECO_TILE_RELEASE)/6_final.spef
	rm -rf $(ECO_TILE_RESULTS) $(FLOW_WORK)/cvb_tile/logs/asap7/cvb_tile/eco $(FLOW_WORK)/cvb_tile/reports/asap7/cvb_tile/eco
	mkdir -p $(ECO_TILE_RESULTS)
	cp $(ECO_TILE_RELEASE)/6_final.odb $(ECO_TILE_RESULTS)/6_0_release.odb
	cp $(ECO_TILE_RELEASE)/6_final.sdc $(ECO_TILE_RESULTS)/6_0_release.sdc
	$(eco_tile_make) run RUN_SCRIPT=$(abspath flow/scripts/eco_tile.tcl) RUN_LOG_NAME_STEM=6_0_eco \
		ECO_PATCH=$(abspath $(ECO_TILE_DIR)/patch.tcl) ECO_RELEASE_SPEF=$(ECO_TILE_RELEASE)/6_final.spef
	cp $(ECO_TILE_RESULTS)/6_0_release.sdc $(ECO_TILE_RESULTS)/6_1_fill.sdc
	cp $(ECO_TILE_RESULTS)/6_0_release.sdc $(ECO_TILE_RESULTS)/6_final.sdc
	$(eco_tile_make) do-6_report
	$(eco_tile_make) do-gds

# the ECO tile's views for the top, each corner in a session of its own, with
# release 1.0's writer views beside them
ECO_VIEWS := $(FLOW_WORK)/abstract-eco

views-eco-cvb_tile:
	test -f $(ECO_TILE_RESULTS)/6_final.odb -a -f $(ECO_TILE_RESULTS)/6_final.spef
	rm -rf $(ECO_VIEWS)/cvb_tile
	mkdir -p $(ECO_VIEWS)/cvb_tile
	ln -sfn ../abstract/cvb_writer $(ECO_VIEWS)/cvb_writer
	for sdc in cvb_tile_func.sdc cvb_tile_ports.sdc; do \
		sed '/^set_driving_cell/d' constraints/$$sdc > $(ECO_VIEWS)/cvb_tile/$$sdc; \
	done
	echo $(ECO_TILE_RESULTS)/6_final.odb > $(ECO_VIEWS)/cvb_tile/source.txt
	$(eco_tile_make) run RUN_SCRIPT=$(abspath flow/scripts/abstract_lef.tcl) \
		RUN_LOG_NAME_STEM=views_lef ABSTRACT_DIR=$(ECO_VIEWS)/cvb_tile ABSTRACT_DATABASE=$(ECO_TILE_RESULTS)/6_final.odb
	for corner in slow typical fast; do \
		$(eco_tile_make) run RUN_SCRIPT=$(abspath flow/scripts/views.tcl) \
			RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
			VIEW_SDC=$(ECO_VIEWS)/cvb_tile/cvb_tile_func.sdc VIEW_DIR=$(ECO_VIEWS)/cvb_tile || exit 1; \
	done
	cmp $(ECO_VIEWS)/cvb_tile/cvb_tile.lef $(ABSTRACT_WORK)/cvb_tile/cvb_tile.lef

# The top is not placed or routed again. Release 1.0's filled database is
# reported again as flow variant eco against the ECO tile's views, and its
# GDS is merged with the ECO tile's GDS.
ECO_TOP_RESULTS := $(TOP_WORK)/results/asap7/cvb/eco
ECO_TOP_GDS := $(ECO_TILE_RESULTS)/6_final.gds $(call flow_results,cvb_writer)/6_final.gds
eco_top_make = $(top_make) OPENROAD_EXE=$(OPENROAD_EXE) FLOW_VARIANT=eco PARTITION_VIEWS=$(ECO_VIEWS) \
	ADDITIONAL_GDS='$(abspath $(ECO_TOP_GDS))'

.PHONY: eco-cvb
eco-cvb:
	test -f $(TOP_RESULTS)/6_1_fill.odb -a -f $(ECO_VIEWS)/cvb_tile/cvb_tile_slow.lib
	rm -rf $(ECO_TOP_RESULTS) $(TOP_WORK)/logs/asap7/cvb/eco $(TOP_WORK)/reports/asap7/cvb/eco
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/
	$(eco_top_make) do-6_report
	$(eco_top_make) do-gds

# Release 1.0's routed top as the start of the ECO top's frozen check. The
# router's own database has a newer schema than sign-off reads, so the open
# OpenROAD writes one from release 1.0's DEF and LEFs.
ECO_TOP_START := $(ECO_DIR)/cvb_start.odb
ECO_TOP_START_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL SRAM,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	$(ABSTRACT_WORK)/cvb_tile/cvb_tile.lef $(ABSTRACT_WORK)/cvb_writer/cvb_writer.lef

.PHONY: eco-cvb-start
eco-cvb-start:
	test -f $(TOP_RESULTS)/6_final.def
	mkdir -p $(ECO_DIR)
	rm -f $(ECO_TOP_START)
	START_LEFS='$(ECO_TOP_START_LEFS)' START_DEF=$(TOP_RESULTS)/6_final.def START_DB=$(ECO_TOP_START).new \
		$(FLOW_PICTURE_EXE) -no_splash -no_init -threads 1 -exit flow/scripts/start_db.tcl > $(ECO_DIR)/cvb_start.log 2>&1 \
		|| { tail -5 $(ECO_DIR)/cvb_start.log; exit 1; }
	grep '^start:' $(ECO_DIR)/cvb_start.log
	mv $(ECO_TOP_START).new $(ECO_TOP_START)

# the ECO top's own views for integration, each corner in a session of its
# own and without the constraints' driving cells
.PHONY: views-eco-cvb
views-eco-cvb:
	test -f $(ECO_TOP_RESULTS)/6_final.odb -a -f $(ECO_TOP_RESULTS)/6_final.spef
	rm -rf $(ECO_VIEWS)/cvb
	mkdir -p $(ECO_VIEWS)/cvb
	for sdc in cvb_func.sdc cvb_ports.sdc; do \
		sed '/^set_driving_cell/d' constraints/$$sdc > $(ECO_VIEWS)/cvb/$$sdc; \
	done
	$(eco_top_make) run RUN_SCRIPT=$(abspath flow/scripts/abstract_lef.tcl) \
		RUN_LOG_NAME_STEM=views_lef ABSTRACT_DIR=$(ECO_VIEWS)/cvb ABSTRACT_DATABASE=$(ECO_TOP_RESULTS)/6_final.odb
	for corner in slow typical fast; do \
		$(eco_top_make) run RUN_SCRIPT=$(abspath flow/scripts/views.tcl) \
			RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
			VIEW_SDC=$(ECO_VIEWS)/cvb/cvb_func.sdc VIEW_DIR=$(ECO_VIEWS)/cvb || exit 1; \
	done
	cmp $(ECO_VIEWS)/cvb/cvb.lef $(ABSTRACT_WORK)/cvb/cvb.lef

# the ECO from release 1.0's databases, then the whole sign-off of its tile
# and top, one whole run on the machine at a time
.PHONY: eco signoff-cvb_tile_eco signoff-cvb_eco
eco:
	$(MAKE) eco-source
	$(MAKE) eco-synth
	$(MAKE) eco-cvb_tile
	$(MAKE) picture-eco-cvb_tile
	$(MAKE) views-eco-cvb_tile
	$(MAKE) eco-cvb
	$(MAKE) eco-cvb-start
	$(MAKE) views-eco-cvb

signoff-cvb_tile_eco signoff-cvb_eco: signoff-%:
	! pgrep -af "[s]ignoff run" | grep -qv -e "--only" -e "--early" || { echo "another whole sign-off is running"; exit 1; }
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out build/signoff/$*

# pictures of the routed ECO tile: as routed, and with the cells that the
# ECO added in red on release 1.0's cells
.PHONY: picture-eco-cvb_tile
picture-eco-cvb_tile:
	QT_QPA_PLATFORM=offscreen $(call flow_make,cvb_tile,$(FLOW_PICTURE_EXE)) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(abspath flow/scripts/route_picture.tcl) RUN_LOG_NAME_STEM=route_picture
	mkdir -p runs/pictures
	cp $(FLOW_WORK)/cvb_tile/reports/asap7/cvb_tile/eco/6_final.png runs/pictures/cvb_tile_eco_route.png
	python3 scripts/patch_picture.py $(ECO_TILE_RELEASE)/6_final.def $(ECO_TILE_RESULTS)/6_final.def \
		runs/pictures/cvb_tile_eco_patch.png 600 \
		$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

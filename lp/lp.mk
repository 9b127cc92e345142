# Release 1.2: leakage recovery on release 1.1's routed databases. LVT and
# RVT cells become their RVT or HVT twins where timing allows; no cell moves
# and no wire changes. HVT is the kit's high-threshold class, whose cells
# and files the kit names _SRAM. Each level is flow variant lp, run with
# lp/config.mk around the level's own settings; releases 1.0 and 1.1 stay
# as built.
LP_DIR := build/lp
LP_HVT_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SRAM_220121a.gds

# the guard of setup slack in the stage's timing (sign-off's extraction and
# constraints of release 1.1), in ps, below which no
# endpoint may fall unless it stood lower in release 1.1
LP_SETUP_GUARD_PS := 35

# The top's guard stands 1 ps higher. Its stage read the path from the line
# SRAMs to the launch registers 0.8 ps better than sign-off did (+35.01
# against +34.25 ps after the third attempt's first run), the SRAM's clock
# pin arriving 0.8 ps earlier; the tile's and writer's stages read their
# worst paths as sign-off did or worse.
LP_TOP_SETUP_GUARD_PS := 36

# Swap passes, each a floor over the guard in ps and the classes that it
# moves (L, R or both). The first takes the cells clear of its floor by
# leakage saved; each later one ranks the rest by leakage saved per ps of
# slack spent, and none runs once the estimate stands at the aim less its
# margin. Near the guard only LVT cells move first: an RVT cell saves
# about a tenth of what an LVT cell saves for the same slack (the tile's
# first HVT run took 2,254 RVT to HVT swaps below 95 ps for 266 nW, on
# paths whose LVT cells then stayed), so RVT cells go to HVT there only
# after the LVT cells, at the same falling floors.
LP_PASSES := 60:LR 30:L 15:L 0:L 30:R 15:R 0:R

# The aim is half of release 1.1's standard-cell leakage at TT. The stage
# estimates it from each cell's leakage in release 1.1's sign-off power run,
# scaled by the Liberty defaults of the old and new masters. On the 12,794
# swaps of the fourth attempt's tile, that estimate of the swapped cells
# came within 0.5% of sign-off's figure for them (618.8 against 621.5 nW),
# where the kit's Liberty defaults alone had read the tile 1.8 points over
# sign-off's figure. The margin is 2 points.
LP_AIM_PCT := 50
LP_AIM_MARGIN_PCT := 2

# The stage times release 1.1 with sign-off's extraction of each corner
# (SS.spef for setup, FF.spef for hold), so that the guard stands in the
# terms of the margin policy, each level's own sign-off. The wires do not
# change, so that extraction holds for release 1.2 too. LP_PARASITICS=flow
# takes the flow's single extraction for both corners instead.
# The constraints are sign-off's effective ones of that run, in func mode at
# SS: the project's constraints with the port budgets, reference pins and
# drivers of the level's sign-off configuration (func is the binding mode;
# release 1.1's shift setup has over 4 ns to spare at every level).
LP_PARASITICS ?= signoff
lp_release_signoff = build/signoff/$(if $(filter cvb_writer,$(1)),cvb_writer,$(1)_eco)
lp_spef = $(if $(filter signoff,$(LP_PARASITICS)),$(abspath $(call lp_release_signoff,$(1))/parasitics/$(2).spef),$(abspath $(call lp_release_results,$(1))/6_final.spef))
lp_sdc = $(if $(filter signoff,$(LP_PARASITICS)),$(abspath $(call lp_release_signoff,$(1))/timing/func/SS/effective.sdc),$(abspath $(call lp_results,$(1))/6_0_release.sdc constraints/$(1)_func.sdc))
LP_SDC_TIME_UNIT := $(if $(filter signoff,$(LP_PARASITICS)),ns,ps)
# each cell's leakage at TT as sign-off's power run of release 1.1 gave it
lp_power = $(if $(filter signoff,$(LP_PARASITICS)),$(abspath $(call lp_release_signoff,$(1))/power/instances.tsv))

# where each level of release 1.1 lies
lp_release_results = $(if $(filter cvb_writer,$(1)),$(call flow_results,$(1)),$(FLOW_WORK)/$(1)/results/asap7/$(1)/eco)
# LP_VARIANT=lp-probe with LP_SWAP_LIMIT set takes only the first swaps,
# as a probe of sign-off's handling of the HVT class
LP_VARIANT ?= lp
lp_results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/$(LP_VARIANT)
lp_reports = $(FLOW_WORK)/$(1)/reports/asap7/$(1)/$(LP_VARIANT)
lp_logs = $(FLOW_WORK)/$(1)/logs/asap7/$(1)/$(LP_VARIANT)
lp_objects = $(FLOW_WORK)/$(1)/objects/asap7/$(1)/$(LP_VARIANT)
lp_make = $(call flow_make,$(1),$(OPENROAD_EXE)) FLOW_VARIANT=$(LP_VARIANT) \
	DESIGN_CONFIG=$(abspath lp/config.mk) LP_LEVEL_CONFIG=$(abspath flow/$(1)/config.mk) ADDITIONAL_GDS=$(LP_HVT_GDS)
lp_stage_settings = LP_SDC_TIME_UNIT=$(LP_SDC_TIME_UNIT) LP_SETUP_GUARD_PS=$(if $(filter cvb,$(1)),$(LP_TOP_SETUP_GUARD_PS),$(LP_SETUP_GUARD_PS)) \
	LP_PASSES='$(LP_PASSES)' LP_AIM_PCT=$(LP_AIM_PCT) LP_AIM_MARGIN_PCT=$(LP_AIM_MARGIN_PCT) \
	LP_LEAKAGE=$(abspath $(call lp_reports,$(1))/lp_leakage.txt) $(if $(LP_SWAP_LIMIT),LP_SWAP_LIMIT=$(LP_SWAP_LIMIT)) \
	$(if $(call lp_power,$(1)),LP_INSTANCE_LEAKAGE=$(call lp_power,$(1)))

.PHONY: lp-cvb_tile lp-cvb_writer
lp-cvb_tile lp-cvb_writer: lp-%:
	test -f $(call lp_release_results,$*)/6_final.odb -a -f $(call lp_spef,$*,SS) -a -f $(call lp_spef,$*,FF)
	$(if $(filter signoff,$(LP_PARASITICS)),test -f $(call lp_sdc,$*) -a -f $(call lp_power,$*))
	rm -rf $(call lp_results,$*) $(call lp_logs,$*) $(call lp_reports,$*) $(call lp_objects,$*)
	mkdir -p $(call lp_results,$*) $(call lp_reports,$*)
	date +%s > $(call lp_reports,$*)/lp_start.txt
	printf '%s\n' $(call lp_libs,TT) > $(call lp_reports,$*)/lp_libs_TT.txt
	python3 scripts/master_leakage.py $(call lp_reports,$*)/lp_libs_TT.txt $(call lp_reports,$*)/lp_leakage.txt
	cp $(call lp_release_results,$*)/6_final.odb $(call lp_results,$*)/6_0_release.odb
	cp $(call lp_release_results,$*)/6_final.sdc $(call lp_results,$*)/6_0_release.sdc
	$(call lp_make,$*) run RUN_SCRIPT=$(abspath flow/scripts/vt_swap.tcl) RUN_LOG_NAME_STEM=6_0_lp \
		LP_SDC='$(call lp_sdc,$*)' LP_SPEF_SLOW=$(call lp_spef,$*,SS) LP_SPEF_FAST=$(call lp_spef,$*,FF) \
		$(call lp_stage_settings,$*)
	cp $(call lp_results,$*)/6_0_release.sdc $(call lp_results,$*)/6_1_fill.sdc
	cp $(call lp_results,$*)/6_0_release.sdc $(call lp_results,$*)/6_final.sdc
	$(call lp_make,$*) do-6_report
	$(call lp_make,$*) do-gds
	echo "stage time $$(($$(date +%s) - $$(cat $(call lp_reports,$*)/lp_start.txt))) s" > $(call lp_reports,$*)/lp_time.txt

# each partition's release 1.2 views for the top, each corner in a session of
# its own and without the constraints' driving cells; the LEF must equal
# release 1.1's, since no pin or obstruction changes
LP_VIEWS := $(FLOW_WORK)/abstract-lp
lp_release_views = $(if $(filter cvb_writer,$(1)),$(ABSTRACT_WORK),$(ECO_VIEWS))

.PHONY: views-lp-cvb_tile views-lp-cvb_writer
views-lp-cvb_tile views-lp-cvb_writer: views-lp-%:
	test -f $(call lp_results,$*)/6_final.odb -a -f $(call lp_results,$*)/6_final.spef
	rm -rf $(LP_VIEWS)/$*
	mkdir -p $(LP_VIEWS)/$*
	for sdc in $*_func.sdc $*_ports.sdc; do \
		sed '/^set_driving_cell/d' constraints/$$sdc > $(LP_VIEWS)/$*/$$sdc; \
	done
	echo $(call lp_results,$*)/6_final.odb > $(LP_VIEWS)/$*/source.txt
	$(call lp_make,$*) run RUN_SCRIPT=$(abspath flow/scripts/abstract_lef.tcl) \
		RUN_LOG_NAME_STEM=views_lef ABSTRACT_DIR=$(LP_VIEWS)/$* ABSTRACT_DATABASE=$(call lp_results,$*)/6_final.odb
	for corner in slow typical fast; do \
		$(call lp_make,$*) run RUN_SCRIPT=$(abspath flow/scripts/views.tcl) \
			RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
			VIEW_SDC=$(LP_VIEWS)/$*/$*_func.sdc VIEW_DIR=$(LP_VIEWS)/$* || exit 1; \
	done
	cmp $(LP_VIEWS)/$*/$*.lef $(call lp_release_views,$*)/$*/$*.lef

# The top's own cells, swapped against the release 1.2 partition views, from
# release 1.1's routed top, and its GDS merged with theirs.
LP_TOP_GDS := $(call lp_results,cvb_tile)/6_final.gds $(call lp_results,cvb_writer)/6_final.gds $(LP_HVT_GDS)
lp_top_make = $(top_make) OPENROAD_EXE=$(OPENROAD_EXE) FLOW_VARIANT=lp PARTITION_VIEWS=$(LP_VIEWS) \
	DESIGN_CONFIG=$(abspath lp/config.mk) LP_LEVEL_CONFIG=$(abspath flow/cvb/config.mk) ADDITIONAL_GDS='$(abspath $(LP_TOP_GDS))'

.PHONY: lp-cvb
lp-cvb:
	test -f $(ECO_TOP_RESULTS)/6_final.odb -a -f $(call lp_spef,cvb,SS) -a -f $(call lp_spef,cvb,FF)
	$(if $(filter signoff,$(LP_PARASITICS)),test -f $(call lp_sdc,cvb) -a -f $(call lp_power,cvb))
	test -f $(LP_VIEWS)/cvb_tile/cvb_tile_slow.lib -a -f $(LP_VIEWS)/cvb_writer/cvb_writer_fast.lib
	rm -rf $(call lp_results,cvb) $(call lp_logs,cvb) $(call lp_reports,cvb) $(call lp_objects,cvb)
	mkdir -p $(call lp_results,cvb) $(call lp_reports,cvb)
	date +%s > $(call lp_reports,cvb)/lp_start.txt
	printf '%s\n' $(call lp_libs,TT) > $(call lp_reports,cvb)/lp_libs_TT.txt
	python3 scripts/master_leakage.py $(call lp_reports,cvb)/lp_libs_TT.txt $(call lp_reports,cvb)/lp_leakage.txt
	cp $(ECO_TOP_RESULTS)/6_final.odb $(call lp_results,cvb)/6_0_release.odb
	cp $(ECO_TOP_RESULTS)/6_final.sdc $(call lp_results,cvb)/6_0_release.sdc
	$(lp_top_make) run RUN_SCRIPT=$(abspath flow/scripts/vt_swap.tcl) RUN_LOG_NAME_STEM=6_0_lp \
		LP_SDC='$(call lp_sdc,cvb)' LP_SPEF_SLOW=$(call lp_spef,cvb,SS) LP_SPEF_FAST=$(call lp_spef,cvb,FF) \
		$(call lp_stage_settings,cvb) LP_KEEP_BOUNDARY=1
	cp $(call lp_results,cvb)/6_0_release.sdc $(call lp_results,cvb)/6_1_fill.sdc
	cp $(call lp_results,cvb)/6_0_release.sdc $(call lp_results,cvb)/6_final.sdc
	$(lp_top_make) do-6_report
	$(lp_top_make) do-gds
	echo "stage time $$(($$(date +%s) - $$(cat $(call lp_reports,cvb)/lp_start.txt))) s" > $(call lp_reports,cvb)/lp_time.txt

# the top's own release 1.2 views for integration, each corner in a session
# of its own and without the constraints' driving cells; its LEF must equal
# release 1.1's
.PHONY: views-lp-cvb
views-lp-cvb:
	test -f $(call lp_results,cvb)/6_final.odb -a -f $(call lp_results,cvb)/6_final.spef
	rm -rf $(LP_VIEWS)/cvb
	mkdir -p $(LP_VIEWS)/cvb
	for sdc in cvb_func.sdc cvb_ports.sdc; do \
		sed '/^set_driving_cell/d' constraints/$$sdc > $(LP_VIEWS)/cvb/$$sdc; \
	done
	$(lp_top_make) run RUN_SCRIPT=$(abspath flow/scripts/abstract_lef.tcl) \
		RUN_LOG_NAME_STEM=views_lef ABSTRACT_DIR=$(LP_VIEWS)/cvb ABSTRACT_DATABASE=$(call lp_results,cvb)/6_final.odb
	for corner in slow typical fast; do \
		$(lp_top_make) run RUN_SCRIPT=$(abspath flow/scripts/views.tcl) \
			RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
			VIEW_SDC=$(LP_VIEWS)/cvb/cvb_func.sdc VIEW_DIR=$(LP_VIEWS)/cvb || exit 1; \
	done
	cmp $(LP_VIEWS)/cvb/cvb.lef $(ECO_VIEWS)/cvb/cvb.lef

# the whole sign-off of each level of release 1.2, one at a time
.PHONY: signoff-cvb_tile_lp signoff-cvb_writer_lp signoff-cvb_lp
signoff-cvb_tile_lp signoff-cvb_writer_lp signoff-cvb_lp: signoff-%:
	! pgrep -af "[s]ignoff run" | grep -qv -e "--only" -e "--early" || { echo "another whole sign-off is running"; exit 1; }
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out build/signoff/$*

# Leakage of every placed cell from the kit's Liberty at TT and at SS, 100 C,
# by threshold class and group, for releases 1.1 and 1.2 of each level, and
# the whole block's by part with its SRAMs, whose model is typical only.
LP_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
lp_libs = $(foreach group,AO OA SIMPLE,$(foreach vt,LVT RVT SLVT SRAM,$(LP_LIBERTY)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(foreach vt,LVT RVT SLVT SRAM,$(LP_LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
		$(LP_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LP_TABLE_RUNS := cvb_tile:eco cvb_tile:lp cvb_writer:base cvb_writer:lp cvb:eco cvb:lp

.PHONY: leakage-table leakage-table-cases
leakage-table:
	mkdir -p $(LP_DIR)
	printf '%s\n' $(call lp_libs,TT) > $(LP_DIR)/libs_TT.txt
	printf '%s\n' $(call lp_libs,SS) > $(LP_DIR)/libs_SS.txt
	for run in $(LP_TABLE_RUNS); do \
		level=$${run%:*}; variant=$${run#*:}; \
		python3 scripts/leakage_table.py $$level $(FLOW_WORK)/$$level/results/asap7/$$level/$$variant/6_final.def \
			$(LP_DIR)/leakage_$${level}_$$variant.csv $(LP_DIR)/libs_TT.txt $(LP_DIR)/libs_SS.txt \
			'fakeram*' cvb_tile cvb_writer || exit 1; \
	done
	printf '%s\n' $(LP_LIBERTY)/fakeram7_64x256.lib $(LP_LIBERTY)/fakeram_256x128.lib > $(LP_DIR)/libs_sram.txt
	python3 scripts/leakage_block.py $(LP_DIR)/leakage_block.txt $(LP_DIR)/libs_sram.txt \
		$(foreach run,cvb_tile_eco cvb_writer_base cvb_eco cvb_tile_lp cvb_writer_lp cvb_lp,$(LP_DIR)/leakage_$(run).csv)

# a placed cell that no Liberty file holds must be refused
leakage-table-cases: leakage-table
	! python3 scripts/leakage_table.py bad tests/cases/leakage_unknown_cell.def $(LP_DIR)/bad.csv \
		$(LP_DIR)/libs_TT.txt $(LP_DIR)/libs_SS.txt
	echo "leakage table: a cell missing from the Liberty is refused"
	! python3 scripts/leakage_block.py $(LP_DIR)/bad_block.txt $(LP_DIR)/libs_sram.txt tests/cases/leakage_block_no_total.csv \
		$(LP_DIR)/leakage_cvb_writer_lp.csv $(LP_DIR)/leakage_cvb_lp.csv 2> $(LP_DIR)/bad_block.log
	grep 'has no single total row' $(LP_DIR)/bad_block.log

# the routed tile of release 1.2 coloured by threshold class, with the cells
# outlined that stay LVT and whose worst path stood within 20 ps of the guard
LP_PICTURE_WINDOW_PS := 20
.PHONY: picture-lp-cvb_tile
picture-lp-cvb_tile:
	mkdir -p runs/pictures
	awk -F'\t' 'NR > 1 && $$5 ~ /_L$$/ && $$3 != "none" && $$3 < $(LP_SETUP_GUARD_PS) + $(LP_PICTURE_WINDOW_PS) { print $$1 }' \
		$(call lp_reports,cvb_tile)/lp_cells.tsv > $(call lp_reports,cvb_tile)/lp_critical.txt
	python3 scripts/vt_picture.py $(call lp_results,cvb_tile)/6_final.def runs/pictures/cvb_tile_lp_vt.png 600 \
		$(call lp_reports,cvb_tile)/lp_critical.txt \
		$(foreach vt,L R SL SRAM,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Each level's GDS against release 1.1's: the same cells, references and
# shapes, save the masters of the swapped cells (LVT to RVT or HVT, RVT to
# HVT), whose pairs differ only on the kit's implant layers. A moved wire,
# an SLVT master and a move to a lower class must be refused.
LP_GDS_RUNS := cvb_tile:eco:lp cvb_writer:base:lp cvb:eco:lp
.PHONY: gds-implant-diff gds-implant-diff-cases
gds-implant-diff:
	for run in $(LP_GDS_RUNS); do \
		level=$${run%%:*}; rest=$${run#*:}; old=$${rest%:*}; new=$${rest#*:}; \
		python3 scripts/gds_implant_diff.py $(FLOW_WORK)/$$level/results/asap7/$$level/$$old/6_final.gds \
			$(FLOW_WORK)/$$level/results/asap7/$$level/$$new/6_final.gds $$level $(LP_DIR)/gds_$$level.txt || exit 1; \
	done

gds-implant-diff-cases:
	mkdir -p $(LP_DIR)/gds-bad
	python3 tests/cases/gds_moved_wire.py $(call lp_results,cvb_tile)/6_final.gds cvb_tile $(LP_DIR)/gds-bad
	python3 scripts/gds_implant_diff.py $(call lp_release_results,cvb_tile)/6_final.gds $(LP_DIR)/gds-bad/copy.gds \
		cvb_tile $(LP_DIR)/gds-bad/copy.txt
	! python3 scripts/gds_implant_diff.py $(call lp_release_results,cvb_tile)/6_final.gds $(LP_DIR)/gds-bad/moved_wire.gds \
		cvb_tile $(LP_DIR)/gds-bad/moved_wire.txt
	grep 'FAIL, .*own shapes on 20/0 M2 drawing' $(LP_DIR)/gds-bad/moved_wire.txt
	! python3 scripts/gds_implant_diff.py $(call lp_release_results,cvb_tile)/6_final.gds $(LP_DIR)/gds-bad/sl_master.gds \
		cvb_tile $(LP_DIR)/gds-bad/sl_master.txt
	grep 'FAIL, .*LVT to SLVT, not one of' $(LP_DIR)/gds-bad/sl_master.txt
	python3 scripts/gds_implant_diff.py $(call lp_release_results,cvb_tile)/6_final.gds $(LP_DIR)/gds-bad/hvt.gds \
		cvb_tile $(LP_DIR)/gds-bad/hvt.txt
	grep -E '^references: .*\(L->R [0-9]+, L->HVT [1-9][0-9]*, R->HVT [0-9]+\)' $(LP_DIR)/gds-bad/hvt.txt
	! python3 scripts/gds_implant_diff.py $(call lp_results,cvb_tile)/6_final.gds $(LP_DIR)/gds-bad/downgrade.gds \
		cvb_tile $(LP_DIR)/gds-bad/downgrade.txt
	grep 'FAIL, .*RVT to LVT, not one of' $(LP_DIR)/gds-bad/downgrade.txt
	! python3 scripts/gds_implant_diff.py $(LP_DIR)/gds-bad/hvt.gds $(call lp_results,cvb_tile)/6_final.gds \
		cvb_tile $(LP_DIR)/gds-bad/hvt_downgrade.txt
	grep 'FAIL, .*HVT to [LR]VT, not one of' $(LP_DIR)/gds-bad/hvt_downgrade.txt
	@echo "gds implant diff: a moved wire, an SLVT master and moves to a lower class are refused"

# Slack profile of each level in releases 1.1 and 1.2, on each release's
# sign-off extraction and effective func constraints: worst setup at SS and hold at FF, the endpoints
# within 5 ps of the worst setup slack, and a histogram of endpoint slack
# with the cells of each threshold class on it.
lp_profile_signoff = $(if $(filter 1.2,$(2)),build/signoff/$(1)_lp,$(call lp_release_signoff,$(1)))
lp_profile_database = $(if $(filter 1.2,$(2)),$(call lp_results,$(1)),$(call lp_release_results,$(1)))/6_final.odb
lp_profile_make = $(if $(filter cvb,$(1)),$(if $(filter 1.2,$(2)),$(lp_top_make),$(eco_top_make)),$(call lp_make,$(1)))
LP_PROFILES := $(foreach level,cvb_tile cvb_writer cvb,$(level)-1.1 $(level)-1.2)

.PHONY: lp-profiles $(LP_PROFILES:%=lp-profile-%)
lp-profiles: $(LP_PROFILES:%=lp-profile-%)

define lp_profile_rule
lp-profile-$(1)-$(2):
	mkdir -p $(LP_DIR)
	test -f $(call lp_profile_database,$(1),$(2)) -a -f $(call lp_profile_signoff,$(1),$(2))/parasitics/SS.spef
	$(call lp_profile_make,$(1),$(2)) run RUN_SCRIPT=$(abspath flow/scripts/slack_profile.tcl) \
		RUN_LOG_NAME_STEM=profile_$(2) PROFILE_DATABASE=$(abspath $(call lp_profile_database,$(1),$(2))) \
		PROFILE_SDC=$(abspath $(call lp_profile_signoff,$(1),$(2))/timing/func/SS/effective.sdc) \
		PROFILE_SPEF_SLOW=$(abspath $(call lp_profile_signoff,$(1),$(2))/parasitics/SS.spef) \
		PROFILE_SPEF_FAST=$(abspath $(call lp_profile_signoff,$(1),$(2))/parasitics/FF.spef) \
		PROFILE_OUT=$(abspath $(LP_DIR)/profile_$(1)_$(2).txt)
	cat $(LP_DIR)/profile_$(1)_$(2).txt
endef
$(foreach level,cvb_tile cvb_writer cvb,$(foreach release,1.1 1.2,$(eval $(call lp_profile_rule,$(level),$(release)))))

# The swap stage must refuse release 1.1's timing when it reads wrong: here
# sign-off's constraints, written in ns, read as the kit's ps. It must also
# refuse a table of cells' leakage that gives a cell another master than
# the database does.
LP_BAD := $(FLOW_WORK)/cvb_writer/results/asap7/cvb_writer/lp-bad
.PHONY: lp-cases
lp-cases:
	test -f $(call lp_release_results,cvb_writer)/6_final.odb -a -f $(call lp_sdc,cvb_writer)
	rm -rf $(LP_BAD) $(FLOW_WORK)/cvb_writer/logs/asap7/cvb_writer/lp-bad
	mkdir -p $(LP_BAD)
	cp $(call lp_release_results,cvb_writer)/6_final.odb $(LP_BAD)/6_0_release.odb
	printf '%s\n' $(call lp_libs,TT) > $(LP_BAD)/lp_libs_TT.txt
	python3 scripts/master_leakage.py $(LP_BAD)/lp_libs_TT.txt $(LP_BAD)/lp_leakage.txt
	! $(call lp_make,cvb_writer) FLOW_VARIANT=lp-bad run RUN_SCRIPT=$(abspath flow/scripts/vt_swap.tcl) \
		RUN_LOG_NAME_STEM=6_0_lp LP_SDC='$(call lp_sdc,cvb_writer)' \
		LP_SPEF_SLOW=$(call lp_spef,cvb_writer,SS) LP_SPEF_FAST=$(call lp_spef,cvb_writer,FF) \
		$(call lp_stage_settings,cvb_writer) LP_SDC_TIME_UNIT=ps LP_LEAKAGE=$(LP_BAD)/lp_leakage.txt > $(LP_DIR)/lp-bad.log 2>&1
	grep 'the constraints or parasitics are wrong' $(LP_DIR)/lp-bad.log
	test ! -f $(LP_BAD)/6_1_fill.odb
	@echo "the swap stage refused sign-off's constraints read in the wrong time unit"
	awk -F'\t' -v OFS='\t' '!done && $$2 ~ /^INVx1_ASAP7_75t_R$$/ { sub(/_R$$/, "_L", $$2); done = 1 } 1' \
		$(call lp_power,cvb_writer) > $(LP_BAD)/instances_wrong_master.tsv
	! cmp -s $(call lp_power,cvb_writer) $(LP_BAD)/instances_wrong_master.tsv
	! $(call lp_make,cvb_writer) FLOW_VARIANT=lp-bad run RUN_SCRIPT=$(abspath flow/scripts/vt_swap.tcl) \
		RUN_LOG_NAME_STEM=6_0_lp_table LP_SDC='$(call lp_sdc,cvb_writer)' \
		LP_SPEF_SLOW=$(call lp_spef,cvb_writer,SS) LP_SPEF_FAST=$(call lp_spef,cvb_writer,FF) \
		$(call lp_stage_settings,cvb_writer) LP_LEAKAGE=$(LP_BAD)/lp_leakage.txt \
		LP_INSTANCE_LEAKAGE=$(LP_BAD)/instances_wrong_master.tsv > $(LP_DIR)/lp-bad-table.log 2>&1
	grep 'INVx1_ASAP7_75t_L, the database as INVx1_ASAP7_75t_R' $(LP_DIR)/lp-bad-table.log
	test ! -f $(LP_BAD)/6_1_fill.odb
	@echo "the swap stage refused a leakage table whose master differs from the database's"

# Endpoints within 5 ps of the worst setup slack, in each level's sign-off
# of releases 1.1 and 1.2 (sign-off's own timing facts, func mode at SS). A
# run whose endpoints disagree with its own worst slack must be refused.
LP_MARGIN_RUNS := cvb_tile_1.1=build/signoff/cvb_tile_eco cvb_tile_1.2=build/signoff/cvb_tile_lp \
	cvb_writer_1.1=build/signoff/cvb_writer cvb_writer_1.2=build/signoff/cvb_writer_lp \
	cvb_1.1=build/signoff/cvb_eco cvb_1.2=build/signoff/cvb_lp
.PHONY: endpoint-margins endpoint-margins-cases
endpoint-margins:
	mkdir -p $(LP_DIR)
	python3 scripts/endpoint_margin.py $(LP_DIR)/endpoint_margins.txt $(LP_MARGIN_RUNS)

endpoint-margins-cases:
	mkdir -p $(LP_DIR)
	! python3 scripts/endpoint_margin.py $(LP_DIR)/endpoint_margins_bad.txt \
		bad=tests/cases/endpoint_margin_worst_mismatch > $(LP_DIR)/endpoint_margins_bad.log
	grep 'the worst endpoint reads 50.000 ps, and the run.s own worst 40.000 ps' $(LP_DIR)/endpoint_margins_bad.log
	@echo "endpoint margins refused tests/cases/endpoint_margin_worst_mismatch"

# The kit's HVT masters (its _SRAM class) that the swap stage may take,
# against their RVT twins: the same LEF outside the implant layers, a
# Liberty cell at SS, TT and FF, and a GDS cell that differs only on implant
# layers. A moved pin and a LEF statement that the check does not read must
# be refused.
LP_KIT := $(FLOW_HOME)/platforms/asap7
lp_hvt_class_libs = $(foreach group,AO OA SIMPLE,$(LP_LIBERTY)/asap7sc7p5t_$(group)_SRAM_$(1)_nldm_211120.lib.gz) \
	$(LP_LIBERTY)/asap7sc7p5t_INVBUF_SRAM_$(1)_nldm_220122.lib.gz $(LP_LIBERTY)/asap7sc7p5t_SEQ_SRAM_$(1)_nldm_220123.lib
lp_hvt_class_check = python3 scripts/hvt_class_check.py $(LP_KIT)/lef/asap7_tech_1x_201209.lef $(LP_KIT)/KLayout/asap7.lyp \
	$(1) $(LP_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(LP_HVT_GDS) $(LP_KIT)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(LP_DIR)/hvt_libs_SS.txt $(LP_DIR)/hvt_libs_TT.txt $(LP_DIR)/hvt_libs_FF.txt $(2)

.PHONY: hvt-class hvt-class-cases
hvt-class:
	mkdir -p $(LP_DIR)
	$(foreach corner,SS TT FF,printf '%s\n' $(call lp_hvt_class_libs,$(corner)) > $(LP_DIR)/hvt_libs_$(corner).txt;)
	$(call lp_hvt_class_check,$(LP_KIT)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef,$(LP_DIR)/hvt_class.txt)

hvt-class-cases: hvt-class
	rm -rf $(LP_DIR)/hvt-bad
	python3 tests/cases/hvt_moved_pin.py $(LP_KIT)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef $(LP_DIR)/hvt-bad
	! $(call lp_hvt_class_check,$(LP_DIR)/hvt-bad/moved_pin.lef,$(LP_DIR)/hvt-bad/moved_pin.txt) > $(LP_DIR)/hvt-bad/moved_pin.log
	grep 'NAND2xp33_ASAP7_75t_SRAM: LEF pin B PORT shapes differ' $(LP_DIR)/hvt-bad/moved_pin.log
	! $(call lp_hvt_class_check,$(LP_DIR)/hvt-bad/unknown_statement.lef,$(LP_DIR)/hvt-bad/unknown_statement.txt) \
		> $(LP_DIR)/hvt-bad/unknown_statement.log
	grep 'MACRO NAND2xp33_ASAP7_75t_SRAM PIN A: unknown statement ANTENNAGATEAREA' $(LP_DIR)/hvt-bad/unknown_statement.log
	echo "hvt class: a moved pin and an unknown LEF statement are refused"

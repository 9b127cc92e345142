LEVELS := cvb_tile cvb_writer cvb
PARTITIONS := cvb_tile cvb_writer

# each level's RTL, as its sign-off design file lists it
rtl_files = $(shell python3 -c 'import json, sys; print(*json.load(sys.stdin)["files"])' < designs/$(1).json)

SYNTH_DIR := build/synth
EQUIV_DIR := build/equiv
EARLY_DIR := build/signoff-early

.PHONY: all synth equiv early
all: synth

.DELETE_ON_ERROR:
.SECONDEXPANSION:

# A stage is redone when the content of its inputs changes, not their dates,
# so a fresh checkout beside a kept build folder redoes nothing. Each stamp
# holds a checksum of its inputs and is rewritten only when that changes.
STAMP_DIR := build/stamps

.PHONY: FORCE
define content_stamp
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@{ echo $(2); cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

synth_inputs = tools/synth.tcl tools/tools.mk constraints/$(1)_func.sdc constraints/$(1)_ports.sdc \
	designs/$(1).json $(call rtl_files,$(1))
$(foreach level,$(LEVELS),$(eval $(call content_stamp,synth-$(level),$(call synth_inputs,$(level)))))
$(foreach level,$(PARTITIONS),$(eval $(call content_stamp,equiv-$(level),tools/equiv.yaml tools/equiv_paired.yaml)))

-include flow/flow.mk
-include flow/cvb/cvb.mk
include eco/eco.mk
include lp/lp.mk
include tools/tools.mk
-include scripts/checks.mk

# synthesis of each level on its own, the partitions as boxes in the top
synth: $(foreach level,$(LEVELS),synth-$(level))

.PHONY: $(LEVELS:%=synth-%)
$(LEVELS:%=synth-%): synth-%: $(SYNTH_DIR)/$$*/$$*.v

# equivalence of each partition's netlist with its RTL
equiv: $(foreach level,$(PARTITIONS),equiv-$(level))

.PHONY: $(PARTITIONS:%=equiv-%)
$(PARTITIONS:%=equiv-%): equiv-%: $(EQUIV_DIR)/$$*/report.json

# the same for the placed netlist, with scan inserted
.PHONY: $(PARTITIONS:%=equiv-placed-%)
$(PARTITIONS:%=equiv-placed-%): equiv-placed-%: $(EQUIV_DIR)/$$*-placed/report.json

# constraints of each level against its limits, on the synthesized netlist
early: $(foreach level,$(LEVELS),early-$(level))

.PHONY: $(LEVELS:%=early-%)
$(LEVELS:%=early-%): early-%: $(SYNTH_DIR)/$$*/$$*.v
	signoff run signoff/$*.toml --early $< --out $(EARLY_DIR)/$*

# the same on each partition's placed layout, taps included
.PHONY: $(PARTITIONS:%=early-placed-%)
$(PARTITIONS:%=early-placed-%): early-placed-%:
	signoff run signoff/$*.toml --early $(call flow_results,$*)/3_place.def --out $(EARLY_DIR)/$*-placed

# Every level from a clean checkout to GDS and its views, the whole sign-off
# of each level in turn (the top's 'levels' check reads the partitions'
# runs), then the project's own checks on the flat routed design. The three
# syntheses and the two partitions' layouts run side by side, four threads
# each. Release 1.1 follows as an ECO on those databases, with the same
# sign-off and checks. Release 1.2 follows as an implant-only ECO on release
# 1.1's databases: the swap stage of each partition, their views, the top's
# swap, the sign-off of each level, the checks on its flat design, the check
# of the kit's HVT class and the leakage record's tables. A failed sign-off
# of the ECO top or of a level of release 1.2, or a failed check of release
# 1.1 or 1.2, stops none of the steps after it, and fails the rule at the
# end.
.PHONY: signoff $(PARTITIONS:%=layout-%)
signoff:
	$(MAKE) -j3 synth
	$(MAKE) -j2 $(PARTITIONS:%=layout-%)
	$(MAKE) place-cvb
	$(MAKE) route-cvb
	$(MAKE) final-cvb
	$(MAKE) views-cvb
	$(MAKE) signoff-cvb_tile
	$(MAKE) signoff-cvb_writer
	$(MAKE) signoff-cvb
	$(MAKE) checks check-cases
	$(MAKE) eco
	$(MAKE) signoff-cvb_tile_eco
	rm -f $(ECO_DIR)/failed.txt
	$(MAKE) signoff-cvb_eco || echo "signoff-cvb_eco failed" >> $(ECO_DIR)/failed.txt
	$(MAKE) -k checks check-cases CHECK_RELEASE=1.1 || echo "release 1.1 checks failed" >> $(ECO_DIR)/failed.txt
	$(MAKE) -j2 lp-cvb_tile lp-cvb_writer
	$(MAKE) -j2 views-lp-cvb_tile views-lp-cvb_writer
	$(MAKE) lp-cvb
	$(MAKE) views-lp-cvb
	for level in cvb_tile_lp cvb_writer_lp cvb_lp; do \
		$(MAKE) signoff-$$level || echo "signoff-$$level failed" >> $(ECO_DIR)/failed.txt; \
	done
	$(MAKE) -k checks check-cases CHECK_RELEASE=1.2 || echo "release 1.2 checks failed" >> $(ECO_DIR)/failed.txt
	$(MAKE) -k hvt-class hvt-class-cases leakage-table leakage-table-cases gds-implant-diff gds-implant-diff-cases \
		lp-profiles lp-cases endpoint-margins endpoint-margins-cases picture-lp-cvb_tile \
		|| echo "release 1.2 records failed" >> $(ECO_DIR)/failed.txt
	! cat $(ECO_DIR)/failed.txt 2> /dev/null

# The flow's own makefile is not safe under parallel jobs, so each layout
# runs its stages one at a time.
$(PARTITIONS:%=layout-%): layout-%:
	$(MAKE) -j1 place-$*
	$(MAKE) -j1 final-$*
	$(MAKE) -j1 views-$*

include scripts/handoff.mk

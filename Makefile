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

include tools/tools.mk
-include flow/flow.mk
-include flow/cvb/cvb.mk

# synthesis of each level on its own, the partitions as boxes in the top
synth: $(foreach level,$(LEVELS),synth-$(level))

.PHONY: $(LEVELS:%=synth-%)
$(LEVELS:%=synth-%): synth-%: $(SYNTH_DIR)/$$*/$$*.v

# equivalence of each partition's netlist with its RTL
equiv: $(foreach level,$(PARTITIONS),equiv-$(level))

.PHONY: $(PARTITIONS:%=equiv-%)
$(PARTITIONS:%=equiv-%): equiv-%: $(EQUIV_DIR)/$$*/report.json

# constraints of each level against its limits, on the synthesized netlist
early: $(foreach level,$(LEVELS),early-$(level))

.PHONY: $(LEVELS:%=early-%)
$(LEVELS:%=early-%): early-%: $(SYNTH_DIR)/$$*/$$*.v
	signoff run signoff/$*.toml --early $< --out $(EARLY_DIR)/$*

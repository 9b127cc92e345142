# Release 1.1 as an ECO on release 1.0's databases. The sources of 1.0 stay
# as they are; the patch is applied to a copy of them under build/eco.
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCH := eco/cost-clamp.patch
ECO_TREE := rtl tb models designs doc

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

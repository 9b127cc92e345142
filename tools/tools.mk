FLOW_HOME ?= /opt/orfs/flow
TOOL_THREADS := 4

# slow-corner Liberty, macros last because the first file sets the units
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT RVT, \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(LIB_DIR)/fakeram7_64x256.lib \
	$(LIB_DIR)/fakeram_256x128.lib

# synthesis
define synth_rule
$(SYNTH_DIR)/$(1)/$(1).v: $(STAMP_DIR)/synth-$(1).sha
	rm -rf $(SYNTH_DIR)/$(1)
	mkdir -p $(SYNTH_DIR)/$(1)
	cp constraints/$(1)_func.sdc $(SYNTH_DIR)/$(1)/$(1).sdc
	cp constraints/$(1)_ports.sdc $(SYNTH_DIR)/$(1)/
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(TOOL_THREADS) \
	gatesyn tools/synth.tcl $(1) $(SYNTH_DIR)/$(1)/$(1).sdc $(SYNTH_DIR)/$(1) $(call rtl_files,$(1)) \
		> $(SYNTH_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/$(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[012]|PROOF-001' $(SYNTH_DIR)/$(1)/synth.log
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

comma := ,
space := $(subst x,,x x)
EQUIV_LIBS := $(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))

# Equivalence of a partition's netlist with its RTL, run in the real folder
# because the checker refuses paths through links, with its inputs one folder
# below. The scan outputs are taken off both sides, since the chains are
# stitched later, and scan_en is held at 0.
define equiv_rule
$(EQUIV_DIR)/$(1)/report.json: $(SYNTH_DIR)/$(1)/$(1).v $(STAMP_DIR)/equiv-$(1).sha
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	gatesyn ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --threads $(TOOL_THREADS) \
		--remove-port scan_out --findings $(EQUIV_DIR)/$(1)/in/ref.findings \
		-o $(EQUIV_DIR)/$(1)/in/ref.v $(call rtl_files,$(1)) > $(EQUIV_DIR)/$(1)/ref.log 2>&1
	sed -e 's/\bscan_out, //' -e 's/^\( *\)output \(.*\) scan_out;/\1wire \2 scan_out;/' \
		$(SYNTH_DIR)/$(1)/$(1).v > $(EQUIV_DIR)/$(1)/in/net.v
	cp -r $(SYNTH_DIR)/$(1)/stages $(EQUIV_DIR)/$(1)/in/stages
	sed -e 's/@TOP@/$(1)/g' -e 's/@THREADS@/$(TOOL_THREADS)/' -e 's|@LIBS@|$(EQUIV_LIBS)|' \
		tools/equiv.yaml > $(EQUIV_DIR)/$(1)/job.yaml
	cd "$$$$(realpath $(EQUIV_DIR)/$(1))" && eqcheck --config job.yaml
endef
$(foreach level,$(PARTITIONS),$(eval $(call equiv_rule,$(level))))

# Equivalence of a partition's placed netlist, with its scan flip-flops and
# stitched chains, against its RTL, in two steps: the RTL against the
# synthesized netlist (the rule above), then the synthesized netlist against
# the placed one, register by register with scan_en at 0. Tap cells are
# taken out, and so is scan_out on both sides. The second step leaves the
# control rule off, because placement rebuffers the enables of the
# latch-based clock gates, which the rule reads as pulses that the
# synthesized netlist cannot make; a direct comparison of the placed writer
# with its RTL gave no answer within 24 minutes.
define equiv_placed_rule
$(EQUIV_DIR)/$(1)-placed/report.json: $(call flow_results,$(1))/3_place.v $(EQUIV_DIR)/$(1)/report.json \
		$(STAMP_DIR)/equiv-$(1).sha
	rm -rf $(EQUIV_DIR)/$(1)-placed
	mkdir -p $(EQUIV_DIR)/$(1)-placed/in
	cp $(EQUIV_DIR)/$(1)/in/net.v $(EQUIV_DIR)/$(1)-placed/in/golden.v
	sed -e '/^ *TAPCELL_/d' -e '/^ *scan_out,$$$$/d' -e 's/^ *output \(.*\) scan_out;/ wire \1 scan_out;/' \
		$(call flow_results,$(1))/3_place.v > $(EQUIV_DIR)/$(1)-placed/in/net.v
	sed -e 's/@TOP@/$(1)/g' -e 's/@THREADS@/$(TOOL_THREADS)/' -e 's|@LIBS@|$(EQUIV_LIBS)|' \
		tools/equiv_paired.yaml > $(EQUIV_DIR)/$(1)-placed/job.yaml
	cd "$$$$(realpath $(EQUIV_DIR)/$(1)-placed)" && eqcheck --config job.yaml
endef
$(foreach level,$(PARTITIONS),$(eval $(call equiv_placed_rule,$(level))))

# the design tools that the flow calls
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# synthesis of the ECO's patched tile, with the script, libraries and
# constraints of release 1.0

$(ECO_SYNTH_DIR)/cvb_tile/cvb_tile.v: $(STAMP_DIR)/synth-cvb_tile.sha $(ECO_DIR)/source.done
	rm -rf $(ECO_SYNTH_DIR)/cvb_tile
	mkdir -p $(ECO_SYNTH_DIR)/cvb_tile
	cp constraints/cvb_tile_func.sdc $(ECO_SYNTH_DIR)/cvb_tile/cvb_tile.sdc
	cp constraints/cvb_tile_ports.sdc $(ECO_SYNTH_DIR)/cvb_tile/
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(TOOL_THREADS) \
	gatesyn tools/synth.tcl cvb_tile $(ECO_SYNTH_DIR)/cvb_tile/cvb_tile.sdc $(ECO_SYNTH_DIR)/cvb_tile \
		$(call eco_rtl_files,cvb_tile) > $(ECO_SYNTH_DIR)/cvb_tile/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH_DIR)/cvb_tile/synth.log; exit 1; }
	grep -E 'FLOW-04[012]|PROOF-001' $(ECO_SYNTH_DIR)/cvb_tile/synth.log

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/cvb_tile/cvb_tile.v

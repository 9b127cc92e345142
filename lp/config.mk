include $(LP_LEVEL_CONFIG)

# The kit's high-threshold class, HVT, has files named _SRAM where the
# platform's VT list expects <class>VT, so its LEF and Liberty are added here.
LP_HVT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
lp_hvt_libs = $(foreach group,AO OA SIMPLE,$(LP_HVT_LIB_DIR)/asap7sc7p5t_$(group)_SRAM_$(1)_nldm_211120.lib.gz) \
	$(LP_HVT_LIB_DIR)/asap7sc7p5t_INVBUF_SRAM_$(1)_nldm_220122.lib.gz \
	$(LP_HVT_LIB_DIR)/asap7sc7p5t_SEQ_SRAM_$(1)_nldm_220123.lib
export LP_HVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
export ADDITIONAL_LEFS += $(LP_HVT_LEF)
export SLOW_LIB_FILES += $(call lp_hvt_libs,SS)
export FAST_LIB_FILES += $(call lp_hvt_libs,FF)
TYPICAL_LIB_FILES ?= $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES += $(call lp_hvt_libs,TT)

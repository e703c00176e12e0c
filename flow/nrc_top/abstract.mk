# Slice abstract session settings

export NRC_ROOT
export DESIGN_NAME = nrc_slice
export DESIGN_NICKNAME = nrc_slice_abstract
export PLATFORM = asap7

# Libraries, read one corner at a time
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram7_256x32.lib \
                         $(LIB_DIR)/fakeram_256x64.lib
export ASAP7_USE_VT = LVT RVT
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

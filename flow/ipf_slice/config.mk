# ============================================================================
# config.mk : synthesis settings of the slice
# ============================================================================

export DESIGN_NAME            = ipf_slice
export DESIGN_NICKNAME        = ipf_slice
export PLATFORM               = asap7

export VERILOG_FILES          = $(IPF_SLICE_VERILOG)
export SDC_FILE               = $(IPF_ROOT)/flow/ipf_slice/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Payload store macros
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Mapping
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

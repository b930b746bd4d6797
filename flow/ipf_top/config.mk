# ============================================================================
# config.mk : synthesis settings of the top
# ============================================================================

export DESIGN_NAME            = ipf_top
export DESIGN_NICKNAME        = ipf_top
export PLATFORM               = asap7

export VERILOG_FILES          = $(IPF_TOP_VERILOG)
export SDC_FILE               = $(IPF_ROOT)/flow/ipf_top/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Template and counter SRAMs, and the placed slice as a black box
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                                $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                                $(IPF_SLICE_ABSTRACT)/ipf_slice.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                                $(IPF_SLICE_ABSTRACT)/ipf_slice_ss.lib

# Mapping
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

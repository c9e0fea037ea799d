export DESIGN_NAME     = redm_stream
export DESIGN_NICKNAME = redm_stream
export PLATFORM        = asap7

export VERILOG_FILES = $(STREAM_RTL)
export SDC_FILE      = $(PROJECT_ROOT)/flow/redm_stream.sdc

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 904.2

# SRAMS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export DESIGN_NAME     = zircon_redm
export DESIGN_NICKNAME = zircon_redm
export PLATFORM        = asap7

export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE      = $(PROJECT_ROOT)/flow/zircon_redm.sdc

# SYNTHESIS
# The partition is a hardened macro, so the top keeps it as a black box.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = redm_stream
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 904.2

# MACROS
# Only the partition holds SRAMs. Their views are read so that the wrappers
# among the sources elaborate. The partition's own LEF comes from its placed
# database.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PROJECT_ROOT)/build/redm_stream/redm_stream.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

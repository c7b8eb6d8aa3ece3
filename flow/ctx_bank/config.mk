export DESIGN_NAME = ctx_bank
export DESIGN_NICKNAME = ctx_bank
export PLATFORM = asap7

PROJECT_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)

# SOURCES
# The partition's files stand in rtl.f beside this file, in reading order.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(strip $(file < $(PROJECT_ROOT)/flow/ctx_bank/rtl.f)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ctx_bank_func.sdc

LOCK_ENTRIES ?= 32
export VERILOG_TOP_PARAMS = LOCK_ENTRIES $(LOCK_ENTRIES)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# SYNTHESIS
# The first threshold voltage named gives the flops and the clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
CLK_PERIOD_PS ?= 1111
export ABC_CLOCK_PERIOD_IN_PS = $(CLK_PERIOD_PS)

export DESIGN_NAME = ctx_cache
export DESIGN_NICKNAME = ctx_cache
export PLATFORM = asap7

PROJECT_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)

# SOURCES
# The top's files stand in rtl.f beside this file, in reading order.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(strip $(file < $(PROJECT_ROOT)/flow/ctx_cache/rtl.f)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ctx_cache_func.sdc

# HARDENED PARTITION
# ctx_bank stays a black box in synthesis, and its views time the netlist afterwards. The partition's
# files are read all the same, and the SRAMs' Liberty names the macros inside it.
export SYNTH_BLACKBOXES = ctx_bank
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/ctx_cache/synth_canonicalize.tcl

# SYNTHESIS
# The first threshold voltage named gives the flops and the clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
CLK_PERIOD_PS ?= 1111
export ABC_CLOCK_PERIOD_IN_PS = $(CLK_PERIOD_PS)

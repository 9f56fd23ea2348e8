# ORFS synthesis of hoylake_acq

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

export PLATFORM = asap7
export DESIGN_NAME = hoylake_acq
export DESIGN_NICKNAME = hoylake_acq

# Sources and clocks
RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
FUNC_SDC ?= $(PROJECT_ROOT)/constraints/hoylake_acq_func.sdc
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FUNC_SDC)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Empty adder map and no generic ABC pass; the liberty ABC run still maps for delay
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Registers keep the RTL's names and encodings (see the script)
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_canonicalize.tcl

# Keep every module so that placement can find the lanes by path
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Macros as black boxes
MACRO_NAMES = fakeram_256x64 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

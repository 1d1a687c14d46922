# OpenROAD-flow-scripts synthesis of the top level

TOP_REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SLICE_VIEWS ?= $(TOP_REPOSITORY)/build/cce_slice

export DESIGN_NAME = pukeko_cce
export DESIGN_NICKNAME = pukeko_cce
export PLATFORM = asap7

# The slice is a black box here, read from the Liberty view of the placed slice, so its own
# sources stay out of this list. Their SRAMs would otherwise need views at this level.
TOP_SOURCES = rtl/common/cce_pkg.sv \
  $(filter-out rtl/common/cce_pkg.sv rtl/common/cce_clock_gate.sv,\
    $(patsubst $(TOP_REPOSITORY)/%,%,$(sort $(wildcard $(TOP_REPOSITORY)/rtl/common/*.sv)))) \
  $(patsubst $(TOP_REPOSITORY)/%,%,$(sort $(wildcard $(TOP_REPOSITORY)/rtl/top/*.sv))) \
  flow/cells/cce_clock_gate.v
export VERILOG_FILES = $(addprefix $(TOP_REPOSITORY)/,$(TOP_SOURCES))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = cce_slice
export SDC_FILE = $(TOP_SDC)

# Library and corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Module boundaries stay, so every register keeps its unit in its name
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Placed slice
export ADDITIONAL_LEFS = $(TOP_SLICE_VIEWS)/cce_slice.lef
export ADDITIONAL_LIBS = $(TOP_SLICE_VIEWS)/cce_slice_slow.lib

export SKIP_REPORT_METRICS = 1

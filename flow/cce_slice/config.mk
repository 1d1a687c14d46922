# OpenROAD-flow-scripts synthesis of the flow-state slice

REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(REPOSITORY)/flow/cce_slice/sources.mk

export DESIGN_NAME = cce_slice
export DESIGN_NICKNAME = cce_slice
export PLATFORM = asap7

export VERILOG_FILES = $(addprefix $(REPOSITORY)/,$(SOURCES_cce_slice))
export SDC_FILE = $(abspath $(addprefix $(REPOSITORY)/,$(SDC_cce_slice)))
export SYNTH_HDL_FRONTEND = slang

# Library and corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The kit's full-adder map gives slow ripple adders in the recurrence. ORFS's area script for
# ABC maps for delay as well and gave the recurrence 220 ps more slack than its speed script.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# Keep every module, so flops keep their RTL path in the netlist
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# SRAM macros
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

export SKIP_REPORT_METRICS = 1

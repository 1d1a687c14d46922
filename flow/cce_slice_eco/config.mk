# Synthesis of the ECO revision's slice RTL, the reference of the patched layout's equivalence

REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(REPOSITORY)/flow/cce_slice/config.mk

# Same settings as the base slice, on the patched copy of its sources
export DESIGN_NICKNAME = cce_slice_eco
export VERILOG_FILES = $(addprefix $(REPOSITORY)/,$(patsubst rtl/%,build/eco/src/rtl/%,$(SOURCES_cce_slice)))

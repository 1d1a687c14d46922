# Top level: views of the placed slice, synthesis, floorplan, power grid and placement.
# Recipes run from the repository root.

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD ?= build/pukeko_cce
SLICE_VIEWS := build/cce_slice
TOP_THREADS ?= 4
TOP_SDC ?= constraints/pukeko_cce.flow.sdc
SLICE_VIEW_SDC ?= constraints/cce_slice.view.sdc
FLOW_HOME ?= /opt/orfs/flow
TOP_OPENROAD ?= openroad -no_init -exit -threads $(TOP_THREADS)
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
top_corner_libs = $(foreach vt,LVT RVT SLVT,\
  $(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_*.lib.gz) \
  $(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_*.lib.gz) \
  $(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_*.lib.gz) \
  $(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_*.lib.gz) \
  $(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_*.lib)) \
  $(TOP_LIB_DIR)/fakeram_256x128.lib $(TOP_LIB_DIR)/fakeregfile_128x64.lib
TOP_RTL := $(wildcard rtl/common/*.sv rtl/top/*.sv) flow/cells/cce_clock_gate.v
TOP_ENV := TOP_THREADS=$(TOP_THREADS) TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) \
  SLICE_VIEWS=$(SLICE_VIEWS) FLOW_HOME=$(FLOW_HOME)
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_ORFS_NETLIST := $(TOP_ORFS)/results/asap7/pukeko_cce/base/1_2_yosys.v

.PHONY: views-cce_slice synth-pukeko_cce floorplan-pukeko_cce pdn-pukeko_cce place-pukeko_cce \
  report-pukeko_cce clean-pukeko_cce

# Views of the placed slice
# Once the slice is routed, its own flow writes these files from the routed database with the
# built clock tree, and these rules stand aside so that they never overwrite them.
view_process_slow := SS
view_process_typical := TT
view_process_fast := FF

ifeq ($(wildcard $(SLICE_VIEWS)/final.odb),)
views-cce_slice: $(SLICE_VIEWS)/cce_slice.lef $(SLICE_VIEWS)/cce_slice_slow.lib \
  $(SLICE_VIEWS)/cce_slice_typical.lib $(SLICE_VIEWS)/cce_slice_fast.lib

$(SLICE_VIEWS)/cce_slice.lef: $(SLICE_VIEWS)/placed.odb flow/slice_views/write_lef.tcl
	SLICE_ODB=$< VIEW_OUT=$@ $(TOP_OPENROAD) -log $(SLICE_VIEWS)/views_lef.log \
	  flow/slice_views/write_lef.tcl

$(SLICE_VIEWS)/cce_slice_slow.lib $(SLICE_VIEWS)/cce_slice_typical.lib $(SLICE_VIEWS)/cce_slice_fast.lib: \
  $(SLICE_VIEWS)/cce_slice_%.lib: \
  $(SLICE_VIEWS)/placed.odb flow/slice_views/write_lib.tcl $(SLICE_VIEW_SDC)
	SLICE_ODB=$< VIEW_OUT=$@ VIEW_CORNER=$* VIEW_SDC=$(SLICE_VIEW_SDC) \
	  VIEW_THREADS=$(TOP_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  VIEW_LIBS="$(strip $(call top_corner_libs,$(view_process_$*)))" \
	  $(TOP_OPENROAD) -log $(SLICE_VIEWS)/views_$*.log flow/slice_views/write_lib.tcl
else
views-cce_slice: final-views-cce_slice
endif

# Synthesis by OpenROAD-flow-scripts. DONT_USE_CELLS goes on the command line, since the
# platform sets it after the design's configuration.
synth-pukeko_cce: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(TOP_RTL) flow/pukeko_cce/config.mk $(TOP_SDC) \
  $(SLICE_VIEWS)/cce_slice.lef $(SLICE_VIEWS)/cce_slice_slow.lib
	mkdir -p $(TOP_BUILD)/reports
	env -u MAKEFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(TOP_ROOT)/flow/pukeko_cce/config.mk WORK_HOME=$(TOP_ROOT)/$(TOP_ORFS) \
	  TOP_SDC=$(TOP_ROOT)/$(TOP_SDC) TOP_SLICE_VIEWS=$(TOP_ROOT)/$(SLICE_VIEWS) \
	  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  $(TOP_ROOT)/$(TOP_ORFS_NETLIST)
	cp $(TOP_ORFS_NETLIST) $@
	python3 flow/common/synth_cells.py $(TOP_ORFS)/reports/asap7/pukeko_cce/base/synth_stat.txt \
	  > $(TOP_BUILD)/reports/synth_cells.txt

# Own stages
floorplan-pukeko_cce: $(TOP_BUILD)/2_floorplan.odb
pdn-pukeko_cce: $(TOP_BUILD)/3_pdn.odb
place-pukeko_cce: $(TOP_BUILD)/placed.odb
report-pukeko_cce: $(TOP_BUILD)/reports/place_timing.rpt

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/synth.v flow/pukeko_cce/floorplan.tcl \
  flow/pukeko_cce/setup.tcl flow/pukeko_cce/pins.tcl flow/pukeko_cce/scan.tcl flow/common/scan.tcl \
  $(TOP_SDC)
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_floorplan.log flow/pukeko_cce/floorplan.tcl

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/pukeko_cce/pdn.tcl
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_pdn.log flow/pukeko_cce/pdn.tcl

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/3_pdn.odb flow/pukeko_cce/place.tcl flow/pukeko_cce/pins.tcl \
  flow/pukeko_cce/scan.tcl
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_place.log flow/pukeko_cce/place.tcl
	cp $(TOP_BUILD)/4_place.odb $@

$(TOP_BUILD)/reports/place_timing.rpt: $(TOP_BUILD)/placed.odb flow/pukeko_cce/report.tcl
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_report.log flow/pukeko_cce/report.tcl

clean-pukeko_cce:
	rm -rf $(TOP_BUILD)

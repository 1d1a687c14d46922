# Pukeko-CCE implementation flow
#
# Each stage of a level keeps the hash of its inputs in build/LEVEL/STAGE.sha and rewrites it
# only when the hash changes, so a stage is rebuilt when the content of an input changes and
# not when a file is merely touched.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
THREADS := 8

LEVELS := cce_slice
include $(foreach level,$(LEVELS),flow/$(level)/sources.mk)

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line. DFFHQx4 has no
# scan twin.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

define update_hash
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_openroad
@mkdir -p build/$(1)/logs build/$(1)/reports
start=$$SECONDS; LEVEL=$(1) SDC=$(SDC_$(1)) $(OPENROAD) -exit -no_init -threads $(THREADS) $(2) \
  > build/$(1)/logs/$(3).log 2>&1 || { tail -20 build/$(1)/logs/$(3).log; exit 1; }; \
  echo "elapsed $$((SECONDS - start)) s" >> build/$(1)/logs/$(3).log
endef

KIT := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeregfile_128x64.lef
KLAYOUT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Stages of one level
define level_rules
build/$(1)/synth.sha: flow/$(1)/config.mk flow/$(1)/sources.mk $(SOURCES_$(1)) flow/common/synth_cells.py FORCE
	$$(update_hash)

build/$(1)/synth.v: build/$(1)/synth.sha
	rm -rf build/$(1)/orfs
	@mkdir -p build/$(1)/logs build/$(1)/reports
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(abspath build/$(1)/orfs) \
	  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(ORFS_DONT_USE)" synth > build/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -20 build/$(1)/logs/1_synth.log; exit 1; }
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	python3 flow/common/synth_cells.py build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt \
	  > build/$(1)/reports/synth_cells.txt

build/$(1)/floorplan.sha: build/$(1)/synth.v flow/$(1)/floorplan.tcl flow/$(1)/settings.tcl \
  flow/common/asap7.tcl flow/common/scan.tcl FORCE
	$$(update_hash)

build/$(1)/2_floorplan.odb: build/$(1)/floorplan.sha
	$$(call run_openroad,$(1),flow/$(1)/floorplan.tcl,2_floorplan)

build/$(1)/pdn.sha: build/$(1)/2_floorplan.odb flow/$(1)/pdn.tcl flow/$(1)/settings.tcl FORCE
	$$(update_hash)

build/$(1)/3_pdn.odb: build/$(1)/pdn.sha
	$$(call run_openroad,$(1),flow/$(1)/pdn.tcl,3_pdn)

build/$(1)/place.sha: build/$(1)/3_pdn.odb flow/$(1)/place.tcl flow/$(1)/settings.tcl \
  flow/common/asap7.tcl flow/common/scan.tcl $(CONSTRAINTS_$(1)) FORCE
	$$(update_hash)

build/$(1)/4_place.odb: build/$(1)/place.sha
	$$(call run_openroad,$(1),flow/$(1)/place.tcl,4_place)

build/$(1)/placed.odb: build/$(1)/4_place.odb
	ln -sf 4_place.odb $$@

build/$(1)/report.sha: build/$(1)/placed.odb flow/$(1)/report.tcl flow/common/asap7.tcl $(CONSTRAINTS_$(1)) FORCE
	$$(update_hash)

build/$(1)/reports/place_timing.rpt: build/$(1)/report.sha
	$$(call run_openroad,$(1),flow/$(1)/report.tcl,4_report)

BACKEND_$(1) := flow/$(1)/backend_settings.tcl flow/$(1)/settings.tcl flow/$(1)/stage_report.tcl flow/$(1)/flow_timing.tcl \
  flow/common/corners.tcl $(CONSTRAINTS_$(1))

build/$(1)/cts.sha: build/$(1)/4_place.odb flow/$(1)/cts.tcl $$(BACKEND_$(1)) FORCE
	$$(update_hash)

build/$(1)/5_cts.odb: build/$(1)/cts.sha
	$$(call run_openroad,$(1),flow/$(1)/cts.tcl,5_cts)

build/$(1)/grt.sha: build/$(1)/5_cts.odb flow/$(1)/grt.tcl $$(BACKEND_$(1)) FORCE
	$$(update_hash)

build/$(1)/6_grt.odb: build/$(1)/grt.sha
	$$(call run_openroad,$(1),flow/$(1)/grt.tcl,6_grt)

build/$(1)/route.sha: build/$(1)/6_grt.odb flow/$(1)/route.tcl $$(BACKEND_$(1)) FORCE
	$$(update_hash)

build/$(1)/7_route.odb: build/$(1)/route.sha
	$$(call run_openroad,$(1),flow/$(1)/route.tcl,7_route)

build/$(1)/final.sha: build/$(1)/7_route.odb flow/$(1)/final.tcl $$(BACKEND_$(1)) FORCE
	$$(update_hash)

build/$(1)/8_final.odb: build/$(1)/final.sha
	$$(call run_openroad,$(1),flow/$(1)/final.tcl,8_final)

build/$(1)/final.odb: build/$(1)/8_final.odb
	ln -sf 8_final.odb $$@

# GDS from the final DEF and the kit's cells. The SRAMs have no layout in the kit and stay
# empty cells, which the merge allows by name.
build/$(1)/final.gds: build/$(1)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output build/$(1)/klayout.lyt --reference-dir build/$(1) \
	  --lef-files $(KLAYOUT_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def \
	  -rd in_files="$(KLAYOUT_GDS)" -rd seal_file="" -rd out_file=$$@ -rd tech_file=build/$(1)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/9_gds.log 2>&1 \
	  || { tail -20 build/$(1)/logs/9_gds.log; exit 1; }

# Views of the routed level for the level above: abstract LEF, Liberty at each corner in a
# session of its own, and the GDS. They are written again only when their inputs change: the
# top's stages go by the views' dates, and a rewrite in the middle of make signoff rebuilt the
# top from synthesis.
.PHONY: final-views-$(1)
final-views-$(1): build/$(1)/views.stamp

build/$(1)/views.sha: build/$(1)/final.gds flow/slice_views/write_lef.tcl flow/$(1)/views.tcl \
  flow/slice_views/input_limits.tcl constraints/$(1).view.sdc constraints/$(1).inputs.sdc FORCE
	$$(update_hash)

build/$(1)/views.stamp: build/$(1)/views.sha
	SLICE_ODB=build/$(1)/final.odb VIEW_OUT=build/$(1)/$(1).lef $(OPENROAD) -exit -no_init \
	  flow/slice_views/write_lef.tcl > build/$(1)/logs/10_lef.log 2>&1
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$$$corner $(OPENROAD) -exit -no_init -threads $(THREADS) flow/$(1)/views.tcl \
	    > build/$(1)/logs/10_lib_$$$$corner.log 2>&1 || { tail -20 build/$(1)/logs/10_lib_$$$$corner.log; exit 1; }; \
	done
	cp build/$(1)/final.gds build/$(1)/$(1).gds
	touch $$@

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) report-$(1) check-flow-$(1)
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1) gds-$(1)
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
pdn-$(1): build/$(1)/3_pdn.odb
place-$(1): build/$(1)/placed.odb
report-$(1): build/$(1)/reports/place_timing.rpt
cts-$(1): build/$(1)/5_cts.odb
grt-$(1): build/$(1)/6_grt.odb
route-$(1): build/$(1)/7_route.odb
final-$(1): build/$(1)/final.odb
gds-$(1): build/$(1)/final.gds

check-flow-$(1): build/$(1)/placed.odb
	$$(call run_openroad,$(1),flow/common/check_flow.tcl,check_flow)
	@grep -E "^(PASS|FAIL)|passed, " build/$(1)/logs/check_flow.log
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Floorplan and scan targets of the slice, on its floorplan and its placement. The second target
# plants each known fault in turn and passes only if the check catches every one.
FLOORPLAN_FAULTS := utilization keepout orientation pin_side chain_break chain_length layer pending

.PHONY: check-floorplan check-floorplan-faults
check-floorplan: build/cce_slice/2_floorplan.odb build/cce_slice/placed.odb
	$(OPENROAD) -exit -no_init flow/check_floorplan.tcl > build/cce_slice/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|PEND|FAIL|fault)|passed, " build/cce_slice/logs/check_floorplan.log; exit $$status

check-floorplan-faults: build/cce_slice/2_floorplan.odb build/cce_slice/placed.odb
	@for fault in $(FLOORPLAN_FAULTS); do \
	  if FLOORPLAN_FAULT=$$fault $(OPENROAD) -exit -no_init flow/check_floorplan.tcl \
	    > build/cce_slice/logs/check_floorplan_$$fault.log 2>&1; then \
	    echo "fault $$fault: not caught"; exit 1; \
	  fi; \
	  grep -E "^FAIL" build/cce_slice/logs/check_floorplan_$$fault.log | sed "s/^/fault $$fault: /"; \
	done

# Continuous integration: the slice through placement with its flow, floorplan and scan checks.
# Other parts of the project add their own prerequisites to ci.
.PHONY: ci ci-flow
ci-flow: check-flow-cce_slice check-floorplan check-floorplan-faults
ci: ci-flow

include $(wildcard mk/*.mk flow/pukeko_cce/top.mk)

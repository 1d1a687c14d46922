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

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) report-$(1) check-flow-$(1)
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
pdn-$(1): build/$(1)/3_pdn.odb
place-$(1): build/$(1)/placed.odb
report-$(1): build/$(1)/reports/place_timing.rpt

check-flow-$(1): build/$(1)/placed.odb
	$$(call run_openroad,$(1),flow/common/check_flow.tcl,check_flow)
	@grep -E "^(PASS|FAIL)|passed, " build/$(1)/logs/check_flow.log
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Floorplan and scan targets of the slice, on its floorplan and its placement. The second target
# plants each known fault in turn and passes only if the check catches every one.
FLOORPLAN_FAULTS := utilization keepout orientation pin_side chain_break chain_length layer

.PHONY: check-floorplan check-floorplan-faults
check-floorplan: build/cce_slice/2_floorplan.odb build/cce_slice/placed.odb
	$(OPENROAD) -exit -no_init flow/check_floorplan.tcl > build/cce_slice/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|fault)|passed, " build/cce_slice/logs/check_floorplan.log; exit $$status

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

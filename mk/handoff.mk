# Hand-off of both levels in both revisions, collected from their build folders and sign-off runs

HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD ?= openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_LEVELS := cce_slice cce_slice_eco pukeko_cce pukeko_cce_eco
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

# Inputs
# No target here builds them, so the hand-off never rebuilds a level behind its sign-off run.
HANDOFF_BUILD_cce_slice ?= build/cce_slice
HANDOFF_BUILD_cce_slice_eco ?= build/cce_slice_eco
HANDOFF_BUILD_pukeko_cce ?= build/pukeko_cce
HANDOFF_BUILD_pukeko_cce_eco ?= build/pukeko_cce_eco
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_ECO_CELLS ?= $(HANDOFF_BUILD_cce_slice_eco)/eco_cells.txt

# The top's delays take the slice view of the same revision
HANDOFF_SLICE_VIEWS_pukeko_cce ?= $(HANDOFF_BUILD_cce_slice)
HANDOFF_SLICE_VIEWS_pukeko_cce_eco ?= $(HANDOFF_BUILD_cce_slice_eco)

handoff_process_slow := SS
handoff_process_typical := TT
handoff_process_fast := FF
HANDOFF_VIEWS := slow typical fast

handoff_inputs = $(addprefix $(HANDOFF_BUILD_$(1))/,final.gds final.odb final.v final_pg.v \
    $(subst _eco,,$(1)).lef $(foreach view,$(HANDOFF_VIEWS),$(subst _eco,,$(1))_$(view).lib)) \
  $(addprefix $(HANDOFF_SIGNOFF)/$(1)/,report.json $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),timing/$(mode)/$(corner)/sta.tsv))) \
  $(if $(HANDOFF_SLICE_VIEWS_$(1)),$(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_SLICE_VIEWS_$(1))/cce_slice_$(view).lib)) \
  $(if $(findstring _eco,$(1)),$(HANDOFF_ECO_CELLS))

# Names within the recipe of one level
handoff_design = $(subst _eco,,$*)
handoff_build = $(HANDOFF_BUILD_$*)
handoff_signoff = $(HANDOFF_SIGNOFF)/$*
handoff_out = $(HANDOFF_OUT)/$*

# A row for the manifest: kind, corner, mode, file in the level's folder, source, log of the run that
# made it. The copy takes the same arguments with the source ahead of the file.
handoff_row = printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $* $(1) $(2) $(3) $*/$(4) $(5) $(6) \
  >> $(HANDOFF_OUT)/logs/$*/files.tsv
handoff_copy = cp $(4) $(handoff_out)/$(5) && $(call handoff_row,$(1),$(2),$(3),$(5),$(4),$(6))

# Liberty, parasitics and delays of one corner. The delays are written from the parasitics as
# handed over, with the functional mode's constraints.
define handoff_corner
$(call handoff_copy,liberty,$(handoff_process_$(1)),-,$(handoff_build)/$(handoff_design)_$(1).lib,$(handoff_design)_$(1).lib,$(handoff_build)/logs/10_lib_$(1).log)
$(call handoff_copy,spef,$(handoff_process_$(1)),-,$(handoff_signoff)/parasitics/$(handoff_process_$(1)).spef,$(handoff_design)_$(1).spef,$(handoff_signoff)/report.json)
SDF_CORNER=$(1) SDF_THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(FLOW_HOME) SDF_ODB=$(handoff_build)/final.odb \
  SDF_SPEF=$(handoff_out)/$(handoff_design)_$(1).spef SDF_SDC=constraints/$(handoff_design).func.sdc \
  SDF_SLICE_LIB=$(if $(HANDOFF_SLICE_VIEWS_$*),$(HANDOFF_SLICE_VIEWS_$*)/cce_slice_$(1).lib) \
  SDF_OUT=$(handoff_out)/$(handoff_design)_$(1).sdf $(HANDOFF_OPENROAD) flow/common/write_sdf.tcl \
  > $(HANDOFF_OUT)/logs/$*/sdf_$(1).log 2>&1 || { tail -20 $(HANDOFF_OUT)/logs/$*/sdf_$(1).log; exit 1; }
$(call handoff_row,sdf,$(handoff_process_$(1)),func,$(handoff_design)_$(1).sdf,$(handoff_build)/final.odb,$(HANDOFF_OUT)/logs/$*/sdf_$(1).log)

endef

HANDOFF_LEVEL_TARGETS := $(addprefix handoff-,$(HANDOFF_LEVELS))
HANDOFF_FAULT_OUT ?= $(HANDOFF_OUT)-fault

.PHONY: handoff handoff-inputs handoff-fault $(HANDOFF_LEVEL_TARGETS)
handoff: handoff-inputs
	rm -rf $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_LEVELS) logs MANIFEST.csv)
	for level in $(HANDOFF_LEVELS); do $(MAKE) --no-print-directory handoff-$$level || exit 1; done
	python3 flow/common/handoff_manifest.py $(HANDOFF_OUT) $(HANDOFF_SIGNOFF) $(HANDOFF_LEVELS)

handoff-inputs:
	@missing=0; \
	for file in $(sort $(foreach level,$(HANDOFF_LEVELS),$(call handoff_inputs,$(level)))); do \
	  [ -s $$file ] || { echo "FAIL handoff: input $$file is missing or empty"; missing=1; }; \
	done; \
	exit $$missing

$(HANDOFF_LEVEL_TARGETS): handoff-%:
	rm -rf $(handoff_out) $(HANDOFF_OUT)/logs/$*
	mkdir -p $(handoff_out) $(HANDOFF_OUT)/logs/$*

# Layout, abstract and netlists
	$(call handoff_copy,gds,-,-,$(handoff_build)/final.gds,$(handoff_design).gds,$(handoff_build)/logs/9_gds.log)
	$(call handoff_copy,lef,-,-,$(handoff_build)/$(handoff_design).lef,$(handoff_design).lef,$(handoff_build)/logs/10_lef.log)
	$(call handoff_copy,netlist,-,-,$(handoff_build)/final.v,$(handoff_design).v,$(handoff_build)/logs/8_final.log)
	$(call handoff_copy,pg_netlist,-,-,$(handoff_build)/final_pg.v,$(handoff_design)_pg.v,$(handoff_build)/logs/8_final.log)

# Each corner
	$(foreach view,$(HANDOFF_VIEWS),$(call handoff_corner,$(view)))

# Constraints and sign-off timing
	python3 flow/common/handoff_sdc.py $* signoff/$*.toml $(HANDOFF_OUT) >> $(HANDOFF_OUT)/logs/$*/files.tsv
	python3 flow/common/handoff_timing.py $(handoff_signoff) $(handoff_out)/timing_summary.csv \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS)
	$(call handoff_row,timing,all,all,timing_summary.csv,$(handoff_signoff)/report.json,$(handoff_signoff)/report.json)

# Cells that the ECO touched
	$(if $(findstring _eco,$*),$(call handoff_copy,eco_cells,-,-,$(HANDOFF_ECO_CELLS),eco_cells.txt,$(HANDOFF_BUILD_cce_slice_eco)/logs/eco_cells.log))

# Planted fault: the list of ECO cells points at a file that does not exist. The hand-off must stop
# at its input check, before anything is copied or a manifest is written.
handoff-fault:
	@mkdir -p $(HANDOFF_FAULT_OUT)
	! $(MAKE) --no-print-directory handoff HANDOFF_OUT=$(HANDOFF_FAULT_OUT) \
	  HANDOFF_ECO_CELLS=$(HANDOFF_BUILD_cce_slice_eco)/eco_cells_missing.txt > $(HANDOFF_FAULT_OUT)/fault.log 2>&1
	grep "^FAIL handoff" $(HANDOFF_FAULT_OUT)/fault.log
	grep -q "^FAIL handoff: input .*/eco_cells_missing.txt is missing or empty" $(HANDOFF_FAULT_OUT)/fault.log
	test ! -e $(HANDOFF_FAULT_OUT)/MANIFEST.csv
	@echo "fault seen: the hand-off stops on the missing list of ECO cells"

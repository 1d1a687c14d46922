# Own checks beside the sign-off command, each with a planted fault

# Inputs. No target here builds them, so they may come from another build folder.

SLICE_BUILD ?= build/cce_slice
TOP_BUILD ?= build/pukeko_cce
CHECKS_OUT ?= build/checks
CHECKS_STA ?= sta -no_init -no_splash -exit -threads 2
CHECKS_OPENROAD ?= openroad -no_init -no_splash -exit -threads 2

SLICE_ODB ?= $(SLICE_BUILD)/final.odb
SLICE_FLOORPLAN_ODB ?= $(SLICE_BUILD)/2_floorplan.odb
SLICE_NETLIST ?= $(SLICE_BUILD)/final.v
SLICE_SPEF ?= $(SLICE_BUILD)/final.spef
TOP_ODB ?= $(TOP_BUILD)/final.odb
TOP_NETLIST ?= $(TOP_BUILD)/final.v
TOP_SPEF ?= $(TOP_BUILD)/final.spef

CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach family,AO OA SIMPLE,\
  $(CHECK_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_211120.lib.gz) \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

OWN_CHECKS := scan-shift slice-utilization channels slvt-share cell-count die-outline ir-drop flat-timing clock-skew

.PHONY: own-checks own-checks-faults placed-netlists
own-checks: $(addprefix check-,$(OWN_CHECKS))
own-checks-faults: $(addsuffix -fault,$(addprefix check-,$(OWN_CHECKS)))

# Netlists of the placed levels, to work on the checks before the routed ones exist
placed-netlists:
	@mkdir -p $(CHECKS_OUT)
	NETLIST_ODB=$(SLICE_BUILD)/4_place.odb NETLIST_OUT=$(CHECKS_OUT)/cce_slice_placed.v \
	  $(CHECKS_OPENROAD) flow/checks/write_netlist.tcl > $(CHECKS_OUT)/placed_netlists.log
	if [ -f $(TOP_BUILD)/4_place.odb ]; then NETLIST_ODB=$(TOP_BUILD)/4_place.odb \
	  NETLIST_OUT=$(CHECKS_OUT)/pukeko_cce_placed.v $(CHECKS_OPENROAD) flow/checks/write_netlist.tcl \
	  >> $(CHECKS_OUT)/placed_netlists.log; fi

# Scan shift simulation in Icarus, on cell models written from the kit's Liberty files
$(CHECKS_OUT)/cells.v: flow/checks/cell_models.py
	@mkdir -p $(CHECKS_OUT)
	python3 flow/checks/cell_models.py $@ $(CHECK_CELL_LIBS)

SCAN_MODELS := --model rtl/macros/fakeram_256x128.sv --model rtl/macros/fakeregfile_128x64.sv
SCAN_SHIFT = python3 flow/checks/scan_shift.py --cells $(CHECKS_OUT)/cells.v $(SCAN_MODELS)

.PHONY: check-scan-shift check-scan-shift-slice check-scan-shift-top check-scan-shift-fault
check-scan-shift: check-scan-shift-slice check-scan-shift-top

check-scan-shift-slice: $(CHECKS_OUT)/cells.v
	$(SCAN_SHIFT) --top cce_slice --netlist $(SLICE_NETLIST) --out $(CHECKS_OUT)/scan_slice

check-scan-shift-top: $(CHECKS_OUT)/cells.v
	$(SCAN_SHIFT) --top pukeko_cce --netlist $(SLICE_NETLIST) --netlist $(TOP_NETLIST) --out $(CHECKS_OUT)/scan_top

# One flop of a slice chain takes the scan input of the flop before it. The simulation, not the
# trace, must catch it.
check-scan-shift-fault: $(CHECKS_OUT)/cells.v
	! $(SCAN_SHIFT) --top cce_slice --netlist $(SLICE_NETLIST) --out $(CHECKS_OUT)/scan_fault --fault \
	  > $(CHECKS_OUT)/scan_fault.log
	grep -E "^(fault|FAIL)" $(CHECKS_OUT)/scan_fault.log
	grep -q "^FAIL chain" $(CHECKS_OUT)/scan_fault.log

# Layout figures of both levels, each in its own OpenROAD session
LAYOUT_ENV = SLICE_ODB=$(SLICE_ODB) SLICE_FLOORPLAN_ODB=$(SLICE_FLOORPLAN_ODB) TOP_ODB=$(TOP_ODB) CHECKS_OUT=$(CHECKS_OUT)
LAYOUT_CHECKS := slice-utilization channels slvt-share cell-count die-outline

define layout_check
.PHONY: check-$(1) check-$(1)-fault
check-$(1):
	@mkdir -p $(CHECKS_OUT)
	$(LAYOUT_ENV) $(CHECKS_OPENROAD) flow/checks/$(subst -,_,$(1)).tcl

check-$(1)-fault:
	@mkdir -p $(CHECKS_OUT)
	! $(LAYOUT_ENV) CHECK_FAULT=1 $(CHECKS_OPENROAD) flow/checks/$(subst -,_,$(1)).tcl > $(CHECKS_OUT)/$(1)-fault.log
	cat $(CHECKS_OUT)/$(1)-fault.log
	grep -q "$(2)" $(CHECKS_OUT)/$(1)-fault.log
endef

# Each fault must fail on the line that it aims at
$(eval $(call layout_check,slice-utilization,^FAIL slice_utilization))
$(eval $(call layout_check,channels,^FAIL channel_width))
$(eval $(call layout_check,slvt-share,^FAIL SLVT share cce_slice))
$(eval $(call layout_check,cell-count,^FAIL cells_placed))
$(eval $(call layout_check,die-outline,^FAIL slices_inside))

# Static IR drop of both levels, read from the sign-off command's reports
SLICE_SIGNOFF_REPORT ?= build/signoff/cce_slice/report.json
TOP_SIGNOFF_REPORT ?= build/signoff/pukeko_cce/report.json
IR_DROP = python3 flow/checks/ir_drop.py --slice $(SLICE_SIGNOFF_REPORT) --top $(TOP_SIGNOFF_REPORT)

.PHONY: check-ir-drop check-ir-drop-fault
check-ir-drop:
	$(IR_DROP)

check-ir-drop-fault:
	@mkdir -p $(CHECKS_OUT)
	! $(IR_DROP) --fault > $(CHECKS_OUT)/ir-drop-fault.log
	cat $(CHECKS_OUT)/ir-drop-fault.log
	grep -q "^FAIL ir_drop cce_slice .*: 2.000%" $(CHECKS_OUT)/ir-drop-fault.log

# Flat timing across both levels: each mode with setup at the slow corner and hold at the fast
# one, one corner to a session. FLAT_LEVEL=cce_slice times the slice alone.
FLAT_LEVEL ?= pukeko_cce
FLAT_ENV = FLOW_HOME=$(FLOW_HOME) FLAT_LEVEL=$(FLAT_LEVEL) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(SLICE_SPEF) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF)
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast

.PHONY: check-flat-timing check-flat-timing-fault check-clock-skew check-clock-skew-fault
check-flat-timing:
	@mkdir -p $(CHECKS_OUT)
	@status=0; for session in $(FLAT_SESSIONS); do \
	  log=$(CHECKS_OUT)/flat_$(FLAT_LEVEL)_$$session.log; \
	  $(FLAT_ENV) FLAT_MODE=$${session%-*} FLAT_CORNER=$${session#*-} $(CHECKS_STA) flow/checks/flat_timing.tcl \
	    > $$log 2>&1 || status=1; \
	  grep -vE "^Warning" $$log; \
	done; exit $$status

check-flat-timing-fault:
	@mkdir -p $(CHECKS_OUT)
	! $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=slow CHECK_FAULT=1 $(CHECKS_STA) flow/checks/flat_timing.tcl \
	  > $(CHECKS_OUT)/flat-timing-fault.log 2>&1
	grep -E "^(fault|FAIL)" $(CHECKS_OUT)/flat-timing-fault.log
	grep -q "^FAIL parasitics" $(CHECKS_OUT)/flat-timing-fault.log

# Clock arrival across the levels, from a flat session in the functional mode at the slow corner
check-clock-skew:
	@mkdir -p $(CHECKS_OUT)
	$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=slow $(CHECKS_STA) flow/checks/clock_skew.tcl > $(CHECKS_OUT)/clock-skew.log 2>&1; \
	  status=$$?; grep -vE "^Warning" $(CHECKS_OUT)/clock-skew.log; exit $$status

check-clock-skew-fault:
	@mkdir -p $(CHECKS_OUT)
	! $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=slow CHECK_FAULT=1 $(CHECKS_STA) flow/checks/clock_skew.tcl \
	  > $(CHECKS_OUT)/clock-skew-fault.log 2>&1
	grep -E "^(fault|FAIL)" $(CHECKS_OUT)/clock-skew-fault.log
	grep -q "^FAIL clock skew" $(CHECKS_OUT)/clock-skew-fault.log

# The project's own checks beside the sign-off command.

FOURSTATE_BUILD := build/fourstate
FOURSTATE_FILES = rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv \
  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  tests/fourstate/fourstate_tb.sv

# Four-state simulation in Icarus: no control output unknown after reset. The second target
# leaves the core reset out and passes only if the check then fails.
.PHONY: check-fourstate check-fourstate-fault
check-fourstate: $(FOURSTATE_BUILD)/fourstate.vvp
	vvp -n $< | tee $(FOURSTATE_BUILD)/fourstate.log | grep FOURSTATE
	grep -q "FOURSTATE PASS" $(FOURSTATE_BUILD)/fourstate.log

check-fourstate-fault: $(FOURSTATE_BUILD)/fourstate.vvp
	vvp -n $< +skip_core_reset > $(FOURSTATE_BUILD)/fourstate_fault.log
	grep FOURSTATE $(FOURSTATE_BUILD)/fourstate_fault.log
	grep -q "FOURSTATE FAIL" $(FOURSTATE_BUILD)/fourstate_fault.log

$(FOURSTATE_BUILD)/fourstate.vvp: $(FOURSTATE_FILES)
	@mkdir -p $(FOURSTATE_BUILD)
	iverilog -g2012 -s fourstate_tb -o $@ $^

# The same check on the routed netlists of both levels, on the cell models that the scan shift
# check writes from the kit's Liberty files. Zero-delay simulation.
FOURSTATE_GATES_FILES = build/checks/cells.v tests/fourstate/physical_cells.v rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv \
  rtl/common/cce_pkg.sv build/cce_slice/final.v build/pukeko_cce/final.v tests/fourstate/fourstate_tb.sv

.PHONY: check-fourstate-gates check-fourstate-gates-fault
check-fourstate-gates: $(FOURSTATE_BUILD)/fourstate_gates.vvp
	vvp -n $< | tee $(FOURSTATE_BUILD)/fourstate_gates.log | grep FOURSTATE
	grep -q "FOURSTATE PASS" $(FOURSTATE_BUILD)/fourstate_gates.log

check-fourstate-gates-fault: $(FOURSTATE_BUILD)/fourstate_gates.vvp
	vvp -n $< +skip_core_reset > $(FOURSTATE_BUILD)/fourstate_gates_fault.log
	grep FOURSTATE $(FOURSTATE_BUILD)/fourstate_gates_fault.log
	grep -q "FOURSTATE FAIL" $(FOURSTATE_BUILD)/fourstate_gates_fault.log

$(FOURSTATE_BUILD)/fourstate_gates.vvp: $(FOURSTATE_GATES_FILES)
	@mkdir -p $(FOURSTATE_BUILD)
	iverilog -g2012 -s fourstate_tb -o $@ $^

# Sources of the slice, relative to the repository root. The package goes first, and the
# clock gate's behavioural model is replaced by the kit's ICG cell.
SOURCES_cce_slice = rtl/common/cce_pkg.sv \
  $(filter-out rtl/common/cce_pkg.sv rtl/common/cce_clock_gate.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/slice/*.sv)) \
  flow/cells/cce_clock_gate.v

# The flow's constraints and the files that they source
SDC_cce_slice = constraints/cce_slice.flow.sdc
CONSTRAINTS_cce_slice = $(SDC_cce_slice) constraints/cce_slice.ports.sdc constraints/cce_slice.inputs.sdc

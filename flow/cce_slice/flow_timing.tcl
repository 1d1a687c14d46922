# Read after the flow SDC in every stage from the clock tree on.
# The flow SDC leaves scan_en and test_mode free so that the shift paths get their hold repair.
# Their setup at the functional period exists in neither sign-off mode (held at 0 in func, 10 ns
# in shift), and chasing it cost the repair effort on a 5,600-pin enable tree, so the flow drops it.
set_false_path -setup -from [get_ports {scan_en test_mode}]

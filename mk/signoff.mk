# Sign-off of every level from a clean checkout: the slice and the top to GDS with their views,
# the ECO revision of both, the sign-off command on each, then the project's own checks on the
# final layouts. Each part,
# and each own check within own-checks (make -k), runs even when an earlier one reports a miss,
# and the target fails at the end if any did.

SIGNOFF_JOBS ?= 8
SIGNOFF_OWN_CHECKS ?= check-fourstate check-fourstate-gates own-checks check-scan-shift-eco check-top-eco-frozen

.PHONY: signoff signoff-cce_slice signoff-pukeko_cce signoff-own-checks
.PHONY: signoff-cce_slice_eco signoff-pukeko_cce_eco
signoff-cce_slice: final-views-cce_slice
	signoff run signoff/cce_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-pukeko_cce: final-views-cce_slice gds-pukeko_cce views-pukeko_cce
	signoff run signoff/pukeko_cce.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-cce_slice_eco: views-cce_slice_eco synth-cce_slice_eco
	signoff run signoff/cce_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-pukeko_cce_eco: gds-pukeko_cce_eco views-pukeko_cce views-pukeko_cce_eco
	signoff run signoff/pukeko_cce_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-own-checks: final-views-cce_slice gds-pukeko_cce
	@failed=""; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) -k --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(SIGNOFF_OWN_CHECKS)"

# The slice's sign-off runs, base and ECO, go beside the top's build, which needs only the base
# slice's views; their output is shown when the top's sign-off has ended. They call the command
# itself rather than make, so that two makes never check the slice's stage hashes at once. The
# ECO slice is built before the top, since its detailed route and the top's together need more
# memory than the machine has. SIGNOFF_FLAGS goes to every sign-off run (--record after a change
# that moves the recorded figures).
SIGNOFF_FLAGS ?=
SIGNOFF_SLICE_LOG := build/signoff-cce_slice.log

signoff:
	@status=0; \
	$(MAKE) --no-print-directory final-views-cce_slice views-cce_slice_eco eco-cells-cce_slice synth-cce_slice_eco || exit 1; \
	( failed=0; signoff run signoff/cce_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	  signoff run signoff/cce_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	  exit $$failed ) > $(SIGNOFF_SLICE_LOG) 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory signoff-pukeko_cce || status=1; \
	wait $$slice || status=1; \
	echo "--- sign-off of cce_slice and cce_slice_eco ($(SIGNOFF_SLICE_LOG))"; cat $(SIGNOFF_SLICE_LOG); \
	$(MAKE) --no-print-directory signoff-pukeko_cce_eco || status=1; \
	$(MAKE) --no-print-directory signoff-own-checks || status=1; \
	exit $$status

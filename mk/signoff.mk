# Sign-off of every level from a clean checkout: the slice and the top to GDS with their views,
# the ECO revision of both, the sign-off command on each, then the project's own checks on the
# final layouts and the hand-off. Each part,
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

# Order and parallel parts
# The slice is built first, since the top reads its views. Its ECO revision and both slice
# sign-off runs then go beside the top's build: the ECO's detailed route (27 minutes, 17 GB) ends
# early in the top's detailed route, whose first iterations need the least memory. The two top
# revisions are signed off side by side, since each run is mostly DRC and mutants on a few jobs.
# The slice's part calls make only for the ECO revision's targets, whose stage hashes no other
# make checks meanwhile. SIGNOFF_FLAGS goes to every sign-off run (--record after a change that
# moves the recorded figures). Thread counts are pinned, so that every run repeats exactly.
SIGNOFF_FLAGS ?=
SIGNOFF_SLICE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 8
SIGNOFF_TOP_ECO_JOBS ?= 7
SIGNOFF_SLICE_LOG := build/signoff-cce_slice.log
SIGNOFF_TOP_ECO_LOG := build/signoff-pukeko_cce_eco.log

signoff:
	@status=0; start=$$SECONDS; \
	stamp() { echo "--- $$1 at $$(date +%H:%M), $$(( (SECONDS - start) / 60 )) min"; }; \
	$(MAKE) --no-print-directory final-views-cce_slice || exit 1; \
	stamp "slice views"; \
	( failed=0; \
	  signoff run signoff/cce_slice.toml -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	  $(MAKE) --no-print-directory views-cce_slice_eco eco-cells-cce_slice synth-cce_slice_eco || exit 1; \
	  signoff run signoff/cce_slice_eco.toml -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	  exit $$failed ) > $(SIGNOFF_SLICE_LOG) 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory final-pukeko_cce gds-pukeko_cce views-pukeko_cce || status=1; \
	stamp "top final, GDS and views"; \
	wait $$slice || status=1; \
	stamp "slice ECO revision and slice sign-off runs"; \
	echo "--- sign-off of cce_slice and cce_slice_eco ($(SIGNOFF_SLICE_LOG))"; cat $(SIGNOFF_SLICE_LOG); \
	$(MAKE) --no-print-directory gds-pukeko_cce_eco views-pukeko_cce_eco || status=1; \
	signoff run signoff/pukeko_cce_eco.toml -j $(SIGNOFF_TOP_ECO_JOBS) $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_TOP_ECO_LOG) 2>&1 & top_eco=$$!; \
	signoff run signoff/pukeko_cce.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$top_eco || status=1; \
	echo "--- sign-off of pukeko_cce_eco ($(SIGNOFF_TOP_ECO_LOG))"; cat $(SIGNOFF_TOP_ECO_LOG); \
	stamp "top sign-off runs"; \
	$(MAKE) --no-print-directory signoff-own-checks || status=1; \
	stamp "own checks"; \
	$(MAKE) --no-print-directory handoff || status=1; \
	stamp "hand-off"; \
	exit $$status

# Continuous integration. Two chains run side by side under make -j2: the function checks
# (lock, model, bench, coverage and mutants of both levels) on 6 cores, and the slice through placement
# with its checks, then the early constraint runs of both levels, on the flow's 8 threads.

CI_OUT := build/ci
CI_SIGNOFF_CORES := 6
PYTHON_SYSTEM ?= /usr/bin/python3

.PHONY: ci-function ci-early
ci: ci-function ci-early

ci-function:
	@mkdir -p $(CI_OUT)
	signoff lock
	$(PYTHON_SYSTEM) -m pytest -q model
	signoff run signoff/pukeko_cce.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/pukeko_cce-function
	signoff run signoff/cce_slice.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/cce_slice-function

ci-early: ci-flow synth-pukeko_cce views-cce_slice
	signoff run signoff/cce_slice.toml -j 8 --early build/cce_slice/placed.odb --out $(CI_OUT)/cce_slice-early
	signoff run signoff/pukeko_cce.toml -j 8 --early build/pukeko_cce/synth.v --out $(CI_OUT)/pukeko_cce-early

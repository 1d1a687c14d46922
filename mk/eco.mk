# Sources of the ECO revision: the frozen RTL, testbench, model and tests with the patches of eco/
# applied, and the cases written again by the patched generator

ECO_SOURCE := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS := $(shell find rtl tb model tests -name __pycache__ -prune -o -type f -print) $(ECO_PATCHES)

.PHONY: eco-sources
eco-sources: $(ECO_SOURCE)/sources.stamp

build/eco/sources.sha: $(ECO_INPUTS) FORCE
	$(update_hash)

$(ECO_SOURCE)/sources.stamp: build/eco/sources.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 $(ECO_SOURCE)/model/gen_cases.py > build/eco/gen_cases.log
	touch $@

# ECO revision of the slice: the immediate decrease patched into the routed base slice, then its
# route, final views and GDS. The revised RTL is synthesized only as the reference for the
# equivalence check.

ECO_BUILD := build/cce_slice_eco
ECO_BACKEND := flow/cce_slice/backend_settings.tcl flow/cce_slice/settings.tcl flow/common/corners.tcl \
  flow/cce_slice/flow_timing.tcl $(CONSTRAINTS_cce_slice)

define run_eco_stage
@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
start=$$SECONDS; $(OPENROAD) -exit -no_init -threads $(THREADS) $(1) > $(ECO_BUILD)/logs/$(2).log 2>&1 \
  || { tail -20 $(ECO_BUILD)/logs/$(2).log; exit 1; }; \
  echo "elapsed $$((SECONDS - start)) s" >> $(ECO_BUILD)/logs/$(2).log
endef

.PHONY: synth-cce_slice_eco eco-cce_slice final-cce_slice_eco views-cce_slice_eco
synth-cce_slice_eco: $(ECO_BUILD)/synth.v
eco-cce_slice: $(ECO_BUILD)/7_route.odb
final-cce_slice_eco: $(ECO_BUILD)/final.odb
views-cce_slice_eco: $(ECO_BUILD)/views.stamp

# Revised RTL, synthesized as the base slice is
$(ECO_BUILD)/synth.sha: $(ECO_SOURCE)/sources.stamp flow/cce_slice/config.mk flow/cce_slice_eco/config.mk FORCE
	$(update_hash)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sha
	rm -rf $(ECO_BUILD)/orfs
	@mkdir -p $(ECO_BUILD)/logs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/cce_slice_eco/config.mk WORK_HOME=$(abspath $(ECO_BUILD)/orfs) \
	  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(ORFS_DONT_USE)" synth > $(ECO_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/1_synth.log; exit 1; }
	cp $(ECO_BUILD)/orfs/results/asap7/cce_slice_eco/base/1_2_yosys.v $@

# Patch, route, timing and final stages on the base slice's final database
$(ECO_BUILD)/eco.sha: build/cce_slice/final.odb flow/cce_slice_eco/eco.tcl $(ECO_BACKEND) FORCE
	$(update_hash)

$(ECO_BUILD)/7_eco_placed.odb: $(ECO_BUILD)/eco.sha
	$(call run_eco_stage,flow/cce_slice_eco/eco.tcl,7_eco)

$(ECO_BUILD)/route.sha: $(ECO_BUILD)/7_eco_placed.odb flow/cce_slice_eco/route.tcl $(ECO_BACKEND) FORCE
	$(update_hash)

# A try that stops on a pin without an access point adds the pin to the list that the next try
# takes up (flow/cce_slice_eco/route.tcl). On slice-18 the tries that took up the stopping pins'
# cells met another such pin in a later iteration each time (20 minutes a try), so the second try
# takes up every signal net but the wide ones, which keep their wires, and a third try adds the
# cells of any pin that the second stopped on.
SLICE_ECO_ROUTE_TRIES ?= 3
$(ECO_BUILD)/7_route.odb: $(ECO_BUILD)/route.sha
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	rm -f $@ $(ECO_BUILD)/7_route_unroute.txt; \
	for try in $$(seq $(SLICE_ECO_ROUTE_TRIES)); do \
	  log=$(ECO_BUILD)/logs/7_route_$$try.log; \
	  if [ $$try -eq 2 ]; then echo ALL >> $(ECO_BUILD)/7_route_unroute.txt; fi; \
	  start=$$SECONDS; \
	  if ECO_UNROUTE=$(ECO_BUILD)/7_route_unroute.txt $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    flow/cce_slice_eco/route.tcl > $$log 2>&1 && [ -f $@ ]; then \
	    echo "elapsed $$((SECONDS - start)) s" >> $$log; cp $$log $(ECO_BUILD)/logs/7_route.log; exit 0; \
	  fi; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
	  if [ -z "$$pins" ]; then tail -20 $$log; exit 1; fi; \
	  echo "try $$try: no access point on $$pins"; \
	  echo "$$pins" >> $(ECO_BUILD)/7_route_unroute.txt; \
	done; \
	exit 1

$(ECO_BUILD)/7_route.spef: $(ECO_BUILD)/7_route.odb flow/cce_slice_eco/extract.tcl
	$(call run_eco_stage,flow/cce_slice_eco/extract.tcl,7_extract)

$(ECO_BUILD)/timing.sha: $(ECO_BUILD)/7_route.odb $(ECO_BUILD)/7_route.spef flow/cce_slice_eco/timing.tcl $(ECO_BACKEND) FORCE
	$(update_hash)

$(ECO_BUILD)/7_timing.odb: $(ECO_BUILD)/timing.sha
	$(call run_eco_stage,flow/cce_slice_eco/timing.tcl,7_timing)

$(ECO_BUILD)/final.sha: $(ECO_BUILD)/7_timing.odb flow/cce_slice_eco/final.tcl $(ECO_BACKEND) FORCE
	$(update_hash)

$(ECO_BUILD)/8_final.odb: $(ECO_BUILD)/final.sha
	$(call run_eco_stage,flow/cce_slice_eco/final.tcl,8_final)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/8_final.odb
	ln -sf 8_final.odb $@

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --reference-dir $(ECO_BUILD) --lef-files $(KLAYOUT_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=cce_slice -rd in_def=$(ECO_BUILD)/final.def \
	  -rd in_files="$(KLAYOUT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/logs/9_gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/9_gds.log; exit 1; }

# Cells that the ECO touched, for the hand-off
.PHONY: eco-cells-cce_slice
eco-cells-cce_slice: $(ECO_BUILD)/eco_cells.txt

$(ECO_BUILD)/eco_cells.txt: $(ECO_BUILD)/final.odb build/cce_slice/final.odb flow/cce_slice_eco/cells.tcl
	BASE_ODB=build/cce_slice/final.odb ECO_ODB=$(ECO_BUILD)/final.odb CELLS_OUT=$@ $(OPENROAD) -exit -no_init \
	  flow/cce_slice_eco/cells.tcl > $(ECO_BUILD)/logs/eco_cells.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco_cells.log; exit 1; }

# Views for the top's ECO revision. Outline and pins are frozen, so the abstract must come out
# the same as the base slice's. Liberty is written at each corner in a session of its own.
$(ECO_BUILD)/views.sha: $(ECO_BUILD)/final.gds build/cce_slice/cce_slice.lef flow/slice_views/write_lef.tcl \
  flow/cce_slice_eco/views.tcl flow/slice_views/input_limits.tcl constraints/cce_slice.inputs.sdc \
  constraints/cce_slice.view.sdc FORCE
	$(update_hash)

$(ECO_BUILD)/views.stamp: $(ECO_BUILD)/views.sha
	SLICE_ODB=$(ECO_BUILD)/final.odb VIEW_OUT=$(ECO_BUILD)/cce_slice.lef $(OPENROAD) -exit -no_init \
	  flow/slice_views/write_lef.tcl > $(ECO_BUILD)/logs/10_lef.log 2>&1
	cmp $(ECO_BUILD)/cce_slice.lef build/cce_slice/cce_slice.lef
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(OPENROAD) -exit -no_init -threads $(THREADS) flow/cce_slice_eco/views.tcl \
	    > $(ECO_BUILD)/logs/10_lib_$$corner.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/10_lib_$$corner.log; exit 1; }; \
	done
	cp $(ECO_BUILD)/final.gds $(ECO_BUILD)/cce_slice.gds
	touch $@

# Top of the ECO revision: the signed-off top layout, streamed with the ECO slice's GDS. Its
# DEF stays in the base top's folder, from which the layer file's LEF paths count.
.PHONY: gds-pukeko_cce_eco
gds-pukeko_cce_eco: build/pukeko_cce_eco/final.gds

build/pukeko_cce_eco/final.gds: build/pukeko_cce/final.odb $(ECO_BUILD)/views.stamp
	@mkdir -p build/pukeko_cce_eco/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT)/KLayout/asap7.lyt \
	  --output build/pukeko_cce_eco/klayout.lyt --reference-dir build/pukeko_cce --lef-files $(TOP_KLAYOUT_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=pukeko_cce -rd in_def=build/pukeko_cce/final.def \
	  -rd in_files="$(filter-out $(SLICE_VIEWS)/cce_slice.gds,$(TOP_KLAYOUT_GDS)) $(ECO_BUILD)/cce_slice.gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=build/pukeko_cce_eco/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > build/pukeko_cce_eco/logs/9_gds.log 2>&1 \
	  || { tail -20 build/pukeko_cce_eco/logs/9_gds.log; exit 1; }

# Scan shift through the ECO slice's chains, alone and inside the top
.PHONY: check-scan-shift-eco
check-scan-shift-eco: $(CHECKS_OUT)/cells.v
	$(SCAN_SHIFT) --top cce_slice --netlist $(ECO_BUILD)/final.v --out $(CHECKS_OUT)/scan_slice_eco
	$(SCAN_SHIFT) --top pukeko_cce --netlist $(ECO_BUILD)/final.v --netlist $(TOP_NETLIST) --out $(CHECKS_OUT)/scan_top_eco

# Hand-off views of the top's ECO revision. The layout is the base top's, whose database, DEF,
# netlists and parasitics are copied into the revision's folder, and its abstract is the base
# top's LEF. Its Liberty views are written again with the ECO slice's views, one corner in each
# session.
.PHONY: views-pukeko_cce_eco
views-pukeko_cce_eco: build/pukeko_cce_eco/views.stamp

build/pukeko_cce_eco/views.stamp: build/pukeko_cce/final.odb build/pukeko_cce/pukeko_cce.lef $(ECO_BUILD)/views.stamp \
  flow/pukeko_cce/views.tcl flow/pukeko_cce/view.sdc
	@mkdir -p build/pukeko_cce_eco/logs
	rm -f build/pukeko_cce_eco/final.odb build/pukeko_cce_eco/final.spef
	for file in final.odb final.def final.v final_pg.v final.spef; do cp build/pukeko_cce/$$file build/pukeko_cce_eco/$$file; done
	for corner in slow typical fast; do \
	  TOP_BUILD=build/pukeko_cce_eco SLICE_VIEWS=$(ECO_BUILD) VIEW_CORNER=$$corner TOP_THREADS=$(TOP_THREADS) \
	    FLOW_HOME=$(FLOW_HOME) $(TOP_OPENROAD) -log build/pukeko_cce_eco/logs/10_lib_$$corner.log \
	    flow/pukeko_cce/views.tcl > /dev/null 2>&1 || { tail -20 build/pukeko_cce_eco/logs/10_lib_$$corner.log; exit 1; }; \
	done
	cp build/pukeko_cce/pukeko_cce.lef build/pukeko_cce_eco/pukeko_cce.lef
	touch $@

# The top's ECO revision keeps the base top's layout, and its sign-off configuration has no
# frozen table, since the ECO lands in the slice. The revision's database, DEF and abstract are
# compared with the base top's byte for byte instead. The fault compares the
# database from before the swap stage, which differs in two cells.
.PHONY: check-top-eco-frozen check-top-eco-frozen-fault
FROZEN_BASE_ODB ?= build/pukeko_cce/final.odb
check-top-eco-frozen:
	cmp $(FROZEN_BASE_ODB) build/pukeko_cce_eco/final.odb
	cmp build/pukeko_cce/final.def build/pukeko_cce_eco/final.def
	cmp build/pukeko_cce/pukeko_cce.lef build/pukeko_cce_eco/pukeko_cce.lef
	@echo "PASS top_eco_frozen: database, DEF and abstract of the top's ECO revision equal the base top's"

check-top-eco-frozen-fault:
	! $(MAKE) --no-print-directory check-top-eco-frozen FROZEN_BASE_ODB=build/pukeko_cce/7_eco.odb
	@echo "fault seen: the database from before the swap stage fails the check"

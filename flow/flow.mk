# Physical design flow

FLOW_THREADS := 4
FLOW_ROUTE_THREADS := 8
FLOW_OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
FLOW_GUI := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui -threads $(FLOW_THREADS)
FLOW_LIB := flow/lib/views.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl
FLOW_RTL_ptw_slice := rtl/ptw_pkg.sv rtl/ptw_clock_gate.sv rtl/ptw_ram.sv rtl/ptw_regfile.sv $(sort $(wildcard rtl/ptw_slice*.sv))
FLOW_RTL_ptw_top := $(filter-out $(wildcard rtl/ptw_slice*.sv),$(sort $(wildcard rtl/*.sv))) build/ptw_slice/1_synth.v
SLICE := build/ptw_slice
TOP := build/ptw_top

# A stage reruns only when the content of its inputs changes: the stamp holds their hashes and is rewritten only when they differ
define flow_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

# Run one OpenROAD session for a stage of level $*
define flow_stage
@echo "flow: $* $(1)"
@mkdir -p build/$*/logs
@/usr/bin/time -f "flow: $* $(1) took %e s" env LEVEL=$* ROUTE_THREADS=$(FLOW_ROUTE_THREADS) $(FLOW_OPENROAD) flow/stages/$(1).tcl > build/$*/logs/$(1).log 2>&1 || (tail -20 build/$*/logs/$(1).log; false)
@tail -1 build/$*/logs/$(1).log
endef

.PHONY: FORCE
FORCE:

.PRECIOUS: build/%/synth.stamp build/%/floorplan.stamp build/%/pdn.stamp build/%/global_place.stamp build/%/place.stamp
.PRECIOUS: build/%/timing.stamp build/%/1_synth.v build/%/2_floorplan.odb build/%/3_pdn.odb build/%/4_global_place.odb build/%/5_place.odb

# Synthesis, the top with the slice as a black box
.SECONDEXPANSION:
build/%/synth.stamp: $$(FLOW_RTL_$$*) flow/stages/synth.tcl flow/%/setup.tcl FORCE
	$(flow_stamp)

build/%/1_synth.v: build/%/synth.stamp
	@echo "flow: $* synth"
	@mkdir -p build/$*/logs
	@/usr/bin/time -f "flow: $* synth took %e s" env LEVEL=$* yosys -q -l build/$*/logs/synth.log -c flow/stages/synth.tcl > /dev/null || (tail -20 build/$*/logs/synth.log; false)
	@grep -E "cells$$" build/$*/reports/synth_stat.txt | tail -1

# Floorplan: outline, arrays, taps and pins
build/%/floorplan.stamp: build/%/1_synth.v flow/stages/floorplan.tcl flow/%/setup.tcl flow/%/floorplan.tcl constraints/%.func.sdc $(FLOW_LIB) FORCE
	$(flow_stamp)

$(TOP)/floorplan.stamp: $(SLICE)/ptw_slice.lef $(SLICE)/ptw_slice_SS.lib

build/%/2_floorplan.odb: build/%/floorplan.stamp
	$(call flow_stage,floorplan)

# Power grid
build/%/pdn.stamp: build/%/2_floorplan.odb flow/stages/pdn.tcl flow/%/setup.tcl flow/%/pdn.tcl FORCE
	$(flow_stamp)

build/%/3_pdn.odb: build/%/pdn.stamp
	$(call flow_stage,pdn)

# Global placement
build/%/global_place.stamp: build/%/3_pdn.odb flow/stages/global_place.tcl flow/%/setup.tcl $$(wildcard flow/$$*/bands.tcl) constraints/%.func.sdc $(FLOW_LIB) FORCE
	$(flow_stamp)

build/%/4_global_place.odb: build/%/global_place.stamp
	$(call flow_stage,global_place)

# Repair and detailed placement
build/%/place.stamp: build/%/4_global_place.odb flow/stages/place.tcl flow/%/setup.tcl flow/%/ports.tcl constraints/%.func.sdc $(FLOW_LIB) FORCE
	$(flow_stamp)

build/%/5_place.odb: build/%/place.stamp
	$(call flow_stage,place)

# Placed timing, congestion and pictures at the slow corner
build/%/timing.stamp: build/%/5_place.odb flow/stages/timing.tcl flow/%/setup.tcl constraints/%.func.sdc $(FLOW_LIB) FORCE
	$(flow_stamp)

build/%/reports/placed_wns.txt: build/%/timing.stamp
	@echo "flow: $* timing"
	@/usr/bin/time -f "flow: $* timing took %e s" env LEVEL=$* $(FLOW_GUI) flow/stages/timing.tcl > build/$*/logs/timing.log 2>&1 || (tail -20 build/$*/logs/timing.log; false)
	@grep "^placed:" build/$*/logs/timing.log

# Abstract and timing views, one session a corner, from constraints without the boundary driver
build/%/model.sdc: constraints/%.func.sdc
	grep -v set_driving_cell $< > $@

build/%/abstract.stamp: build/%/final.odb build/%/model.sdc flow/stages/abstract.tcl flow/%/setup.tcl $(FLOW_LIB) FORCE
	$(flow_stamp)

define flow_views
@mkdir -p build/$(1)/logs
@for corner in SS TT FF; do \
  echo "flow: $(1) abstract $$corner"; \
  env LEVEL=$(1) CORNER=$$corner $(FLOW_OPENROAD) flow/stages/abstract.tcl > build/$(1)/logs/abstract_$$corner.log 2>&1 || { tail -20 build/$(1)/logs/abstract_$$corner.log; exit 1; }; \
done
endef

$(SLICE)/ptw_slice.lef $(SLICE)/ptw_slice_SS.lib $(SLICE)/ptw_slice_TT.lib $(SLICE)/ptw_slice_FF.lib $(SLICE)/ptw_slice_SS.clock &: $(SLICE)/abstract.stamp
	$(call flow_views,ptw_slice)

$(TOP)/ptw_top.lef $(TOP)/ptw_top_SS.lib $(TOP)/ptw_top_TT.lib $(TOP)/ptw_top_FF.lib $(TOP)/ptw_top_SS.clock &: $(TOP)/abstract.stamp
	$(call flow_views,ptw_top)

.PRECIOUS: build/%/abstract.stamp build/%/model.sdc

# Continuous integration: the slice through global placement, then the flow's own checks
build/%/ci.txt: build/%/4_global_place.odb flow/stages/ci_checks.tcl constraints/%.func.sdc
	env LEVEL=$* $(FLOW_OPENROAD) flow/stages/ci_checks.tcl 2>&1 | tee build/$*/logs/ci_checks.log | grep "^ci:"
	@grep -q "^ci: PASS" build/$*/logs/ci_checks.log
	@cp build/$*/logs/ci_checks.log $@

# Floorplan and scan targets on the latest database of a level
check-floorplan-%: FORCE
	env LEVEL=ptw_$* $(FLOW_OPENROAD) scripts/check_floorplan.tcl

.PHONY: synth-slice floorplan-slice pdn-slice global-place-slice place-slice timing-slice abstract-slice
.PHONY: synth-top floorplan-top pdn-top global-place-top place-top timing-top ci-flow early-slice early-top
synth-slice: $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
pdn-slice: $(SLICE)/3_pdn.odb
global-place-slice: $(SLICE)/4_global_place.odb
place-slice: $(SLICE)/5_place.odb
timing-slice: $(SLICE)/reports/placed_wns.txt
abstract-slice: $(SLICE)/ptw_slice.lef
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
global-place-top: $(TOP)/4_global_place.odb
place-top: $(TOP)/5_place.odb
timing-top: $(TOP)/reports/placed_wns.txt
ci-flow: $(SLICE)/ci.txt

# Early sign-off on the placed slice and on the top's netlist
early-slice: $(SLICE)/5_place.odb
	signoff run signoff/ptw_slice.toml --early $< --out build/flow-signoff/ptw_slice.early -j $(FLOW_THREADS)

early-top: $(TOP)/1_synth.v
	signoff run signoff/ptw_top.toml --early $< --out build/flow-signoff/ptw_top.early -j $(FLOW_THREADS)

# Clock tree, with setup and hold repair against the built tree
build/%/cts.stamp: build/%/5_place.odb flow/stages/cts.tcl flow/%/setup.tcl flow/%/clock.tcl flow/lib/clock.tcl constraints/%.func.sdc $(FLOW_LIB) FORCE
	$(flow_stamp)

build/%/6_cts.odb: build/%/cts.stamp
	$(call flow_stage,cts)

$(TOP)/cts.stamp: $(SLICE)/ptw_slice_SS.clock

.PRECIOUS: build/%/cts.stamp build/%/6_cts.odb
.PHONY: cts-slice cts-top
cts-slice: $(SLICE)/6_cts.odb
cts-top: $(TOP)/6_cts.odb

# Global route with repair and antenna diodes, detailed route, the ECO on the routed design, and fill
build/%/global_route.stamp: build/%/6_cts.odb flow/stages/global_route.tcl flow/%/setup.tcl constraints/%.func.sdc $(FLOW_LIB) FORCE
	$(flow_stamp)

build/%/7_global_route.odb: build/%/global_route.stamp
	$(call flow_stage,global_route)

build/%/route.stamp: build/%/7_global_route.odb flow/stages/route.tcl flow/%/setup.tcl flow/lib/supply.tcl $(FLOW_LIB) \
  FORCE
	$(flow_stamp)

build/%/8_route.odb: build/%/route.stamp
	$(call flow_stage,route)

build/%/eco.stamp: build/%/8_route.odb flow/stages/eco.tcl flow/stages/eco_apply.tcl flow/%/setup.tcl flow/%/eco.tcl flow/lib/eco.tcl constraints/%.func.sdc $(FLOW_LIB) FORCE
	$(flow_stamp)

build/%/9_eco.odb: build/%/eco.stamp
	$(call flow_stage,eco)
	$(call flow_stage,eco_apply)

# Routed ECO with new cells, for the levels whose ECO database is listed: the top
# The swapped design goes to 9_eco_swap.odb and is extracted afresh. The routed ECO writes its own design to
# 9_eco.odb only when it routes clean and leaves no figure worse than the level's eco_route.tcl allows; otherwise it
# says why and writes the swapped design there. The slice meets every target with the swaps alone.
FLOW_ECO_ROUTE ?= $(TOP)/9_eco.odb

$(FLOW_ECO_ROUTE:%/9_eco.odb=%/eco.stamp): build/%/eco.stamp: flow/stages/eco_extract.tcl flow/stages/eco_route.tcl flow/lib/eco_route.tcl \
  flow/stages/held_route.tcl flow/lib/held_route.tcl flow/lib/supply.tcl flow/%/eco_route.tcl

$(FLOW_ECO_ROUTE): build/%/9_eco.odb: build/%/eco.stamp
	$(call flow_stage,eco)
	$(call flow_stage,eco_apply)
	@mv $@ build/$*/9_eco_swap.odb
	$(call flow_stage,eco_extract)
	$(call flow_stage,eco_route)

build/%/finish.stamp: build/%/9_eco.odb flow/stages/finish.tcl flow/lib/eco.tcl FORCE
	$(flow_stamp)

build/%/final.odb: build/%/finish.stamp
	$(call flow_stage,finish)

.PRECIOUS: build/%/global_route.stamp build/%/route.stamp build/%/eco.stamp build/%/finish.stamp
.PRECIOUS: build/%/7_global_route.odb build/%/8_route.odb build/%/9_eco.odb build/%/final.odb

# Stream out, with the cells' layouts merged and the slice's for the top
ASAP7 := $(FLOW_HOME)/platforms/asap7
FLOW_GDS_CELLS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(wildcard $(ASAP7)/lef/fakeram7_*.lef) $(wildcard $(ASAP7)/lef/fakeregfile_*.lef)

build/%/klayout.lyt: FORCE
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt --output $@.new \
	  --lef-files $(FLOW_LEFS) $(if $(filter ptw_top,$*),$(abspath $(SLICE)/ptw_slice.lef)) --reference-dir $(abspath $(@D))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE)/final.gds: $(SLICE)/final.odb $(SLICE)/klayout.lyt
	$(call flow_stream,ptw_slice,$(FLOW_GDS_CELLS))

$(TOP)/final.gds: $(TOP)/final.odb $(TOP)/klayout.lyt $(SLICE)/final.gds
	$(call flow_stream,ptw_top,$(FLOW_GDS_CELLS) $(abspath $(SLICE)/final.gds))

# The SRAM views have no layout, so their cells stay empty in the stream
define flow_stream
@echo "flow: $(1) stream"
@env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def -rd in_files="$(2)" \
  -rd seal_file="" -rd out_file=build/$(1)/final.gds -rd tech_file=build/$(1)/klayout.lyt -rd layer_map="" \
  -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/stream.log 2>&1 || (tail -20 build/$(1)/logs/stream.log; false)
@grep -i "error" build/$(1)/logs/stream.log | head -5 || true
endef

.PHONY: global-route-slice route-slice eco-slice final-slice gds-slice global-route-top route-top eco-top final-top gds-top
global-route-slice: $(SLICE)/7_global_route.odb
route-slice: $(SLICE)/8_route.odb
eco-slice: $(SLICE)/9_eco.odb
final-slice: $(SLICE)/final.odb
gds-slice: $(SLICE)/final.gds
global-route-top: $(TOP)/7_global_route.odb
route-top: $(TOP)/8_route.odb
eco-top: $(TOP)/9_eco.odb
final-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

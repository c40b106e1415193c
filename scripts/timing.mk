# Flat timing across the hierarchy

SHELL := /bin/bash
FLAT_DIR := build/flat-timing
FLAT_CORNERS := SS FF
FLAT_SIGNOFF ?= build/signoff
FLAT_THREADS ?= 4
FLAT_STA = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl
FLAT_SDC := constraints/ptw_top.func.sdc

# Run one session a corner and keep its log; a corner passes only on its last line
define flat_corners
mkdir -p $(1); \
failed=0; \
for corner in $(FLAT_CORNERS); do \
  echo "flat-timing: $$corner"; \
  env CORNER=$$corner REPORT=$(1)/$$corner.txt SDC=$(FLAT_SDC) SIGNOFF_DIR=$(FLAT_SIGNOFF) $(2) $(FLAT_STA) > $(1)/$$corner.log 2>&1; \
  grep "^flat_timing:" $(1)/$$corner.log | sed 's/^flat_timing: /  /'; \
  grep -q "^flat_timing: PASS $$corner$$" $(1)/$$corner.log || failed=1; \
done; \
for corner in $(FLAT_CORNERS); do grep -A5 "slack (ps)" $(1)/$$corner.txt; echo; done > $(1)/summary.txt 2>/dev/null; \
exit $$failed
endef

.PHONY: flat-timing flat-timing-synth flat-timing-fails

# Time both levels flat from sign-off's netlists and parasitics
flat-timing:
	@$(call flat_corners,$(FLAT_DIR),\
	  SLICE_NETLIST=$(FLAT_SIGNOFF)/ptw_slice/layout/final.v TOP_NETLIST=$(FLAT_SIGNOFF)/ptw_top/layout/final.v \
	  SLICE_SPEF=$(FLAT_SIGNOFF)/ptw_slice/parasitics/$$corner.spef TOP_SPEF=$(FLAT_SIGNOFF)/ptw_top/parasitics/$$corner.spef)

# Try the script on the synthesized netlists, with ideal clocks and no parasitics
flat-timing-synth:
	@$(call flat_corners,$(FLAT_DIR)/synth,\
	  NO_SPEF=1 SLICE_NETLIST=build/ptw_slice/1_synth.v TOP_NETLIST=build/ptw_top/1_synth.v)

# Show that the script fails on a missing parasitics file and on a cell that no Liberty holds
flat-timing-fails:
	@mkdir -p $(FLAT_DIR)/fails
	@echo "flat-timing-fails: missing slice parasitics"
	@! env CORNER=SS REPORT=$(FLAT_DIR)/fails/missing_spef.txt SDC=$(FLAT_SDC) SLICE_NETLIST=build/ptw_slice/1_synth.v \
	  TOP_NETLIST=build/ptw_top/1_synth.v SLICE_SPEF=$(FLAT_DIR)/fails/none.spef TOP_SPEF=$(FLAT_DIR)/fails/none.spef \
	  $(FLAT_STA) > $(FLAT_DIR)/fails/missing_spef.log 2>&1
	@grep "FAIL SS: missing input" $(FLAT_DIR)/fails/missing_spef.txt
	@echo "flat-timing-fails: slice netlist with one cell renamed to a master that no Liberty holds"
	@sed '0,/ DFFHQNx1_ASAP7_75t_L /s// DFFHQNx1_ASAP7_75t_NONE /' build/ptw_slice/1_synth.v > $(FLAT_DIR)/fails/slice_unlinked.v
	@! env CORNER=SS REPORT=$(FLAT_DIR)/fails/unlinked.txt SDC=$(FLAT_SDC) NO_SPEF=1 SLICE_NETLIST=$(FLAT_DIR)/fails/slice_unlinked.v \
	  TOP_NETLIST=build/ptw_top/1_synth.v $(FLAT_STA) > $(FLAT_DIR)/fails/unlinked.log 2>&1
	@grep "FAIL SS: .* have no Liberty cell" $(FLAT_DIR)/fails/unlinked.txt
	@echo "flat-timing-fails: both inputs failed, as they must"

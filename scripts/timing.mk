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

# Clock insertion and skew, one session a level and corner
CLOCK_DIR := build/clock-report
CLOCK_CORNERS := SS TT FF
CLOCK_TIMEOUT ?= 3600
CLOCK_STA = timeout $(CLOCK_TIMEOUT) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/clock_report.tcl
CLOCK_SLICE = SIGNOFF_DIR=$(FLAT_SIGNOFF) SLICE_NETLIST=$(FLAT_SIGNOFF)/ptw_slice/layout/final.v

.PHONY: clock-report clock-report-fails

# Report the slice alone and the flat design at each corner; a session passes only on its last line
clock-report:
	@mkdir -p $(CLOCK_DIR); \
	failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  for scope in slice flat; do \
	    echo "clock-report: $$corner $$scope"; \
	    part=$(CLOCK_DIR)/$$corner.$$scope; \
	    env SCOPE=$$scope CORNER=$$corner REPORT=$$part.txt $(CLOCK_SLICE) SLICE_SPEF=$(FLAT_SIGNOFF)/ptw_slice/parasitics/$$corner.spef \
	      SDC=constraints/ptw_$${scope/flat/top}.func.sdc TOP_NETLIST=$(FLAT_SIGNOFF)/ptw_top/layout/final.v \
	      TOP_SPEF=$(FLAT_SIGNOFF)/ptw_top/parasitics/$$corner.spef $(CLOCK_STA) 2>&1 | tee $$part.log | sed -nu 's/^clock_report: /  /p'; \
	    grep -q "^clock_report: PASS $$scope $$corner$$" $$part.log || failed=1; \
	  done; \
	done; \
	for corner in $(CLOCK_CORNERS); do cat $(CLOCK_DIR)/$$corner.slice.txt $(CLOCK_DIR)/$$corner.flat.txt; done > $(CLOCK_DIR)/report.txt; \
	echo "clock-report: $(CLOCK_DIR)/report.txt"; \
	exit $$failed

# Show that the report fails on a missing parasitics file and on a clock stopped at its port
clock-report-fails:
	@mkdir -p $(CLOCK_DIR)/fails
	@echo "clock-report-fails: missing slice parasitics"
	@! env SCOPE=slice CORNER=SS REPORT=$(CLOCK_DIR)/fails/missing_spef.txt $(CLOCK_SLICE) SLICE_SPEF=$(CLOCK_DIR)/fails/none.spef \
	  SDC=constraints/ptw_slice.func.sdc $(CLOCK_STA) > $(CLOCK_DIR)/fails/missing_spef.log 2>&1
	@grep "FAIL slice SS: missing input" $(CLOCK_DIR)/fails/missing_spef.txt
	@echo "clock-report-fails: slice constraints with core_clk held at 0, so that no flip-flop is clocked"
	@printf 'source constraints/ptw_slice.func.sdc\nset_case_analysis 0 [get_ports core_clk]\n' > $(CLOCK_DIR)/fails/stopped_clock.sdc
	@! env SCOPE=slice CORNER=SS REPORT=$(CLOCK_DIR)/fails/stopped_clock.txt $(CLOCK_SLICE) \
	  SLICE_SPEF=$(FLAT_SIGNOFF)/ptw_slice/parasitics/SS.spef SDC=$(CLOCK_DIR)/fails/stopped_clock.sdc \
	  $(CLOCK_STA) > $(CLOCK_DIR)/fails/stopped_clock.log 2>&1
	@grep "FAIL slice SS: no flip-flop" $(CLOCK_DIR)/fails/stopped_clock.txt
	@echo "clock-report-fails: both inputs failed, as they must"

# Power runs and power targets

PYTHON_EXE ?= python3
POWER_DIR := build/power
POWER_WORKLOADS := full_load partial_load idle
POWER_THREADS := 4
POWER_REPORT := $(PYTHON_EXE) scripts/power_report.py
POWER_SLICE_NETLIST ?= $(POWER_DIR)/ptw_slice-full_load/layout/final.v
POWER_TOP_NETLIST ?= $(POWER_DIR)/ptw_top-full_load/layout/final.v
POWER_ENABLES := $(POWER_DIR)/enables
POWER_BAD := $(POWER_DIR)/bad

.PHONY: power power-slice power-top power-runs-slice power-runs-top power-enables-slice power-enables-top \
	power-report-slice power-report-top power-bad power-bad-report power-bad-gating power-bad-slvt power-bad-enable

# Run the workloads of one level one after another, each in its own folder, and go on past a failed one
define power_runs
	@status=0; \
	for workload in $(POWER_WORKLOADS); do \
		echo "power: $(1) $$workload"; \
		signoff run signoff/$(1).toml --only power -D workload=$$workload --out $(POWER_DIR)/$(1)-$$workload \
			-j $(POWER_THREADS) || status=1; \
	done; \
	exit $$status
endef

# Simulate the idle and partial-load runs on the netlists given
define power_enables
	for workload in idle partial_load; do \
		$(POWER_REPORT) simulate --workload $$workload $(1) --out $(2) --threads $(POWER_THREADS) || exit 1; \
	done
endef

power: power-slice power-top

# Slice: workloads, enables with the top as RTL, report; the report runs even after a failed run
power-slice:
	-$(call power_runs,ptw_slice)
	-$(call power_enables,--slice-netlist $(POWER_SLICE_NETLIST),$(POWER_ENABLES))
	$(POWER_REPORT) report ptw_slice --runs $(POWER_DIR) --netlist ptw_slice=$(POWER_SLICE_NETLIST) \
		--enables $(POWER_ENABLES) --summary $(POWER_DIR)/summary.txt

# Top: workloads, enables on both netlists, report of both levels and the block
power-top:
	-$(call power_runs,ptw_top)
	-$(call power_enables,--slice-netlist $(POWER_SLICE_NETLIST) --top-netlist $(POWER_TOP_NETLIST),$(POWER_ENABLES))
	$(POWER_REPORT) report ptw_slice ptw_top --runs $(POWER_DIR) --netlist ptw_slice=$(POWER_SLICE_NETLIST) \
		--netlist ptw_top=$(POWER_TOP_NETLIST) --enables $(POWER_ENABLES) --summary $(POWER_DIR)/summary.txt

power-runs-slice:
	$(call power_runs,ptw_slice)

power-runs-top:
	$(call power_runs,ptw_top)

power-enables-slice:
	$(call power_enables,--slice-netlist $(POWER_SLICE_NETLIST),$(POWER_ENABLES))

power-enables-top:
	$(call power_enables,--slice-netlist $(POWER_SLICE_NETLIST) --top-netlist $(POWER_TOP_NETLIST),$(POWER_ENABLES))

power-report-slice:
	$(POWER_REPORT) report ptw_slice --runs $(POWER_DIR) --netlist ptw_slice=$(POWER_SLICE_NETLIST) \
		--enables $(POWER_ENABLES) --summary $(POWER_DIR)/summary.txt

power-report-top:
	$(POWER_REPORT) report ptw_slice ptw_top --runs $(POWER_DIR) --netlist ptw_slice=$(POWER_SLICE_NETLIST) \
		--netlist ptw_top=$(POWER_TOP_NETLIST) --enables $(POWER_ENABLES) --summary $(POWER_DIR)/summary.txt

# Failure cases: each target passes only when the report fails on its doctored input
power-bad: power-bad-report power-bad-gating power-bad-slvt power-bad-enable

# Raise idle power to 20% of full load in copies of the slice's reports
power-bad-report:
	rm -rf $(POWER_BAD)/report
	for workload in $(POWER_WORKLOADS); do \
		mkdir -p $(POWER_BAD)/report/ptw_slice-$$workload; \
		cp $(POWER_DIR)/ptw_slice-$$workload/report.json $(POWER_BAD)/report/ptw_slice-$$workload/ || exit 1; \
	done
	$(PYTHON_EXE) -c 'import json, sys; \
		full, idle = (json.load(open(f"$(POWER_BAD)/report/ptw_slice-{w}/report.json")) for w in ("full_load", "idle")); \
		figures = lambda report: report["checks"]["power"]["figures"]; \
		cells = lambda f: f["power_mw"] - f["macro_power_mw"] - f["pad_power_mw"]; \
		extra = 0.20 * cells(figures(full)) - cells(figures(idle)); \
		[table.update(power_mw=table["power_mw"] + extra, combinational_power_mw=table["combinational_power_mw"] + extra) \
			for table in (figures(idle), idle["figures"]) if "power_mw" in table]; \
		json.dump(idle, open("$(POWER_BAD)/report/ptw_slice-idle/report.json", "w"), indent=1)'
	! $(POWER_REPORT) report ptw_slice --only power --runs $(POWER_BAD)/report --summary $(POWER_BAD)/report/summary.txt
	grep -E "idle against full load \(%\) .*FAIL" $(POWER_BAD)/report/summary.txt

# Bypass the slice's root clock gate with a wire
power-bad-gating:
	mkdir -p $(POWER_BAD)/gating
	perl -0pe 's{ICGx\w+\s+\\u_root_gate\.u_icg\s*\((?=.*?\.GCLK\(([^)]*)\))(?=.*?\.CLK\(([^)]*)\)).*?\);}{assign $$1 = $$2;}s' \
		$(POWER_SLICE_NETLIST) > $(POWER_BAD)/gating/ptw_slice.v
	! cmp -s $(POWER_SLICE_NETLIST) $(POWER_BAD)/gating/ptw_slice.v
	! $(POWER_REPORT) report ptw_slice --only netlist --netlist ptw_slice=$(POWER_BAD)/gating/ptw_slice.v \
		--summary $(POWER_BAD)/gating/summary.txt
	grep -E "flops behind clock gates \(%\) .*FAIL" $(POWER_BAD)/gating/summary.txt

# Move the slice's commonest cells to SLVT
power-bad-slvt:
	mkdir -p $(POWER_BAD)/slvt
	sed -E 's/^(\s*)(SDFHx1|DFFHQNx1|INVx1|AO21x1|OAI22x1)_ASAP7_75t_[RL] /\1\2_ASAP7_75t_SL /' $(POWER_SLICE_NETLIST) \
		> $(POWER_BAD)/slvt/ptw_slice.v
	! $(POWER_REPORT) report ptw_slice --only netlist --netlist ptw_slice=$(POWER_BAD)/slvt/ptw_slice.v \
		--summary $(POWER_BAD)/slvt/summary.txt
	grep -E "SLVT cells \(%\) .*FAIL" $(POWER_BAD)/slvt/summary.txt

# Tie the enable of the page-walk-cache data array high
power-bad-enable:
	mkdir -p $(POWER_BAD)/enable
	perl -0pe 's{(fakeram7_64x256\s+\\u_walk_cache\.u_data\.\S+\s*\(.*?\.ce_in\()[^)]*\)}{$${1}1\x27b1)}s' \
		$(POWER_SLICE_NETLIST) > $(POWER_BAD)/enable/ptw_slice.v
	! cmp -s $(POWER_SLICE_NETLIST) $(POWER_BAD)/enable/ptw_slice.v
	$(call power_enables,--slice-netlist $(POWER_BAD)/enable/ptw_slice.v,$(POWER_BAD)/enable)
	! $(POWER_REPORT) report ptw_slice --only enables --netlist ptw_slice=$(POWER_BAD)/enable/ptw_slice.v \
		--enables $(POWER_BAD)/enable --summary $(POWER_BAD)/enable/summary.txt
	grep -E "SRAM enables in idle cycles \([0-9]+ cycles\) .*FAIL" $(POWER_BAD)/enable/summary.txt

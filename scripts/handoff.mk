# Hand-off of both levels

HANDOFF_DIR := build/handoff
HANDOFF_SCRATCH := build/handoff-checks
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_POWER ?= build/power
HANDOFF_THREADS := 3
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_PYTHON := python3 -B
HANDOFF_SCRIPT := $(HANDOFF_PYTHON) scripts/handoff.py
HANDOFF_LIBERTY := $(HANDOFF_PYTHON) scripts/handoff_liberty.py
HANDOFF_RESOLVE := openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl
HANDOFF_PLAIN_STA := env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=$(HOME)
HANDOFF_STA := sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc_check.tcl
HANDOFF_ITEMS_ptw_slice := views parasitics constraints timing power ir liberty
HANDOFF_ITEMS_ptw_top := views parasitics constraints timing power ir

.PHONY: handoff handoff-slice handoff-top integration-figures handoff-fails handoff-liberty-fails handoff-sdc-fails handoff-manifest-fails

# Both levels; a level gets its manifest only when every item passed
handoff:
	@failed=""; \
	for level in slice top; do \
	  $(MAKE) --no-print-directory handoff-$$level || failed="$$failed ptw_$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: failed:$$failed"; exit 1; fi; \
	echo "handoff: both levels in $(HANDOFF_DIR)"

# Start a level afresh, then run every item even after a failed one
# The level's abstract and timing views are made first, since make signoff makes only the slice's, for the top.
handoff-slice handoff-top: handoff-%: build/ptw_$$*/ptw_$$*.lef
	@rm -rf $(HANDOFF_DIR)/ptw_$* $(HANDOFF_SCRATCH)/ptw_$*
	@failed=""; \
	for item in $(HANDOFF_ITEMS_ptw_$*); do \
	  echo "handoff: ptw_$* $$item"; \
	  $(MAKE) --no-print-directory handoff-$$item-ptw_$* || failed="$$failed $$item"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: ptw_$* failed:$$failed; no manifest written"; exit 1; fi
	@$(MAKE) --no-print-directory handoff-manifest-ptw_$*

# Layout, abstract, timing views and netlist
handoff-views-%: FORCE
	$(HANDOFF_SCRIPT) views $* --signoff $(HANDOFF_SIGNOFF)/$* --out $(HANDOFF_DIR)/$* \
	  --sources $(HANDOFF_SCRATCH)/$*/sources/views.txt

# Sign-off's own extraction at each corner
handoff-parasitics-%: FORCE
	$(HANDOFF_SCRIPT) parasitics $* --signoff $(HANDOFF_SIGNOFF)/$* --out $(HANDOFF_DIR)/$* \
	  --sources $(HANDOFF_SCRATCH)/$*/sources/parasitics.txt

# Resolve each mode at each corner on the final database, then read the copy back in a plain timer and compare
# Sign-off picks the port reference register at each corner on its own, so each corner has its own copy.
handoff-constraints-%: FORCE
	@$(HANDOFF_SCRIPT) run $* --signoff $(HANDOFF_SIGNOFF)/$*
	@mkdir -p $(HANDOFF_SCRATCH)/$*/sdc $(HANDOFF_SCRATCH)/$*/sources
	@rm -f $(HANDOFF_SCRATCH)/$*/sources/constraints.txt
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    copy=$(HANDOFF_DIR)/$*/$*.$$mode.$$corner.sdc; \
	    work=$(HANDOFF_SCRATCH)/$*/sdc; \
	    echo "handoff: $* $$mode $$corner, resolving constraints/$*.$$mode.sdc"; \
	    env LEVEL=$* MODE=$$mode CORNER=$$corner SIGNOFF_DIR=$(HANDOFF_SIGNOFF)/$* COPY=$$copy \
	      REPORT=$$work/original.$$mode.$$corner $(HANDOFF_RESOLVE) > $$work/resolve.$$mode.$$corner.log 2>&1 \
	      || { tail -5 $$work/resolve.$$mode.$$corner.log; exit 1; }; \
	    echo "handoff: $* $$mode $$corner, reading $$copy in sta"; \
	    $(HANDOFF_PLAIN_STA) LEVEL=$* CORNER=$$corner SIGNOFF_DIR=$(HANDOFF_SIGNOFF)/$* COPY=$$copy \
	      NETLIST=build/$*/final.v REPORT=$$work/copy.$$mode.$$corner $(HANDOFF_STA) > $$work/check.$$mode.$$corner.log 2>&1 \
	      || { tail -5 $$work/check.$$mode.$$corner.log; rm -f $$copy; exit 1; }; \
	    $(HANDOFF_SCRIPT) compare-sdc $* --mode $$mode --corner $$corner --signoff $(HANDOFF_SIGNOFF)/$* \
	      --copy $$copy --work $$work --log $$work/check.$$mode.$$corner.log || { rm -f $$copy; exit 1; }; \
	    printf '%s\t%s\n' $*.$$mode.$$corner.sdc "constraints/$*.$$mode.sdc resolved on build/$*/final.odb" \
	      >> $(HANDOFF_SCRATCH)/$*/sources/constraints.txt; \
	  done; \
	done

# Timing, power and IR reports from the sign-off and power runs
handoff-timing-%: FORCE
	$(HANDOFF_SCRIPT) timing $* --signoff $(HANDOFF_SIGNOFF)/$* --out $(HANDOFF_DIR)/$* \
	  --sources $(HANDOFF_SCRATCH)/$*/sources/timing.txt

handoff-power-%: FORCE
	$(HANDOFF_SCRIPT) power $* --signoff $(HANDOFF_SIGNOFF)/$* --power $(HANDOFF_POWER) --out $(HANDOFF_DIR)/$* \
	  --sources $(HANDOFF_SCRATCH)/$*/sources/power.txt

handoff-ir-%: FORCE
	$(HANDOFF_SCRIPT) ir $* --signoff $(HANDOFF_SIGNOFF)/$* --out $(HANDOFF_DIR)/$* \
	  --sources $(HANDOFF_SCRATCH)/$*/sources/ir.txt

# The slice's views against its own sign-off, and as the top's sign-off read them
handoff-liberty-ptw_slice: FORCE
	@$(HANDOFF_SCRIPT) run ptw_slice --signoff $(HANDOFF_SIGNOFF)/ptw_slice
	@mkdir -p $(HANDOFF_DIR)/ptw_slice/reports $(HANDOFF_SCRATCH)/ptw_slice/sources
	@$(HANDOFF_LIBERTY) --liberty-dir $(HANDOFF_DIR)/ptw_slice --signoff $(HANDOFF_SIGNOFF)/ptw_slice \
	  --reader $(HANDOFF_SIGNOFF)/ptw_top | tee $(HANDOFF_DIR)/ptw_slice/reports/liberty_check.txt; \
	  exit $${PIPESTATUS[0]}
	@printf '%s\t%s\n' reports/liberty_check.txt "scripts/handoff_liberty.py" > $(HANDOFF_SCRATCH)/ptw_slice/sources/liberty.txt

# Every file with its source, size and sha256; a file without a source fails the level
handoff-manifest-%: FORCE
	@cat $(HANDOFF_SCRATCH)/$*/sources/*.txt | LC_ALL=C sort > $(HANDOFF_DIR)/$*/SOURCES.txt
	@cd $(HANDOFF_DIR)/$* && find . -type f ! -name MANIFEST.txt ! -name SOURCES.txt -printf '%P\n' | LC_ALL=C sort > ../$*.files
	@cut -f1 $(HANDOFF_DIR)/$*/SOURCES.txt | diff - $(HANDOFF_DIR)/$*.files > /dev/null \
	  || { echo "handoff: $* files and sources differ"; diff <(cut -f1 $(HANDOFF_DIR)/$*/SOURCES.txt) $(HANDOFF_DIR)/$*.files; exit 1; }
	@cd $(HANDOFF_DIR)/$* && while read -r file; do \
	  printf '%s  %12d  %s\n' "$$(sha256sum "$$file" | cut -d' ' -f1)" "$$(stat -c %s "$$file")" "$$file"; \
	done < ../$*.files > MANIFEST.txt
	@rm -f $(HANDOFF_DIR)/$*.files
	@echo "handoff: $* manifest, $$(wc -l < $(HANDOFF_DIR)/$*/MANIFEST.txt) files in $(HANDOFF_DIR)/$*"

# Failure cases: each passes only when the check fails on its bad input
handoff-fails: handoff-liberty-fails handoff-sdc-fails handoff-manifest-fails

HANDOFF_BAD := $(HANDOFF_SCRATCH)/bad

# The TT view filed as the SS one, and a sign-off run without its SS shift report
handoff-liberty-fails:
	@test -f $(HANDOFF_DIR)/ptw_slice/ptw_slice_TT.lib || { echo "handoff: run make handoff-slice first"; exit 1; }
	@rm -rf $(HANDOFF_BAD)/liberty && mkdir -p $(HANDOFF_BAD)/liberty/views $(HANDOFF_BAD)/liberty/signoff
	sed 's/^library (ptw_slice_TT)/library (ptw_slice_SS)/' $(HANDOFF_DIR)/ptw_slice/ptw_slice_TT.lib > $(HANDOFF_BAD)/liberty/views/ptw_slice_SS.lib
	cp $(HANDOFF_DIR)/ptw_slice/ptw_slice_TT.lib $(HANDOFF_DIR)/ptw_slice/ptw_slice_FF.lib $(HANDOFF_BAD)/liberty/views/
	! $(HANDOFF_LIBERTY) --liberty-dir $(HANDOFF_BAD)/liberty/views --signoff $(HANDOFF_SIGNOFF)/ptw_slice > $(HANDOFF_BAD)/liberty/corner.log
	@cat $(HANDOFF_BAD)/liberty/corner.log
	grep -q "SS output .*: FAIL" $(HANDOFF_BAD)/liberty/corner.log
	cp -rs $(abspath $(HANDOFF_SIGNOFF)/ptw_slice/timing) $(HANDOFF_BAD)/liberty/signoff/timing
	rm $(HANDOFF_BAD)/liberty/signoff/timing/shift/SS/setup.rpt
	! $(HANDOFF_LIBERTY) --liberty-dir $(HANDOFF_DIR)/ptw_slice --signoff $(HANDOFF_BAD)/liberty/signoff > $(HANDOFF_BAD)/liberty/missing.log
	@cat $(HANDOFF_BAD)/liberty/missing.log
	grep -q "SS: FAIL missing input" $(HANDOFF_BAD)/liberty/missing.log
	@echo "handoff-liberty-fails: both bad inputs failed, as they must"

# One input port's budget cut by 50 ps in the copy, and the original constraints, which source the sign-off helper
HANDOFF_BAD_SDC := $(HANDOFF_BAD)/sdc
handoff-sdc-fails:
	@test -f $(HANDOFF_DIR)/ptw_slice/ptw_slice.func.SS.sdc || { echo "handoff: run make handoff-slice first"; exit 1; }
	@rm -rf $(HANDOFF_BAD_SDC) && mkdir -p $(HANDOFF_BAD_SDC)
	cp $(HANDOFF_SCRATCH)/ptw_slice/sdc/original.func.SS.sdc $(HANDOFF_SCRATCH)/ptw_slice/sdc/original.func.SS.tsv $(HANDOFF_BAD_SDC)/
	sed '0,/^set_input_delay 500.000000 \(.*\) \[get_ports {new_vpn\[22\]}\]$$/s//set_input_delay 450.000000 \1 [get_ports {new_vpn[22]}]/' \
	  $(HANDOFF_DIR)/ptw_slice/ptw_slice.func.SS.sdc > $(HANDOFF_BAD_SDC)/budget.sdc
	! cmp -s $(HANDOFF_DIR)/ptw_slice/ptw_slice.func.SS.sdc $(HANDOFF_BAD_SDC)/budget.sdc
	$(HANDOFF_PLAIN_STA) LEVEL=ptw_slice CORNER=SS SIGNOFF_DIR=$(HANDOFF_SIGNOFF)/ptw_slice COPY=$(HANDOFF_BAD_SDC)/budget.sdc \
	  NETLIST=build/ptw_slice/final.v REPORT=$(HANDOFF_BAD_SDC)/copy.func.SS $(HANDOFF_STA) > $(HANDOFF_BAD_SDC)/budget.log 2>&1
	! $(HANDOFF_SCRIPT) compare-sdc ptw_slice --mode func --corner SS --signoff $(HANDOFF_SIGNOFF)/ptw_slice \
	  --copy $(HANDOFF_BAD_SDC)/budget.sdc --work $(HANDOFF_BAD_SDC) --log $(HANDOFF_BAD_SDC)/budget.log > $(HANDOFF_BAD_SDC)/budget.txt
	@cat $(HANDOFF_BAD_SDC)/budget.txt
	grep -q "FAIL ptw_slice compare-sdc: the constraints written back differ" $(HANDOFF_BAD_SDC)/budget.txt
	! $(HANDOFF_PLAIN_STA) LEVEL=ptw_slice CORNER=SS SIGNOFF_DIR=$(HANDOFF_SIGNOFF)/ptw_slice COPY=constraints/ptw_slice.func.sdc \
	  NETLIST=build/ptw_slice/final.v REPORT=$(HANDOFF_BAD_SDC)/helper $(HANDOFF_STA) > $(HANDOFF_BAD_SDC)/helper.log 2>&1
	grep "FAIL constraints/ptw_slice.func.sdc loaded the sign-off helper" $(HANDOFF_BAD_SDC)/helper.log
	@echo "handoff-sdc-fails: both bad copies failed, as they must"

# The manifest of a copy of the slice's folder, then of the copy with a file that no item delivered
handoff-manifest-fails:
	@test -f $(HANDOFF_DIR)/ptw_slice/ptw_slice.v || { echo "handoff: run make handoff-slice first"; exit 1; }
	@rm -rf $(HANDOFF_BAD)/manifest && mkdir -p $(HANDOFF_BAD)/manifest
	cp -r $(HANDOFF_DIR)/ptw_slice $(HANDOFF_BAD)/manifest/ptw_slice
	rm -f $(HANDOFF_BAD)/manifest/ptw_slice/MANIFEST.txt $(HANDOFF_BAD)/manifest/ptw_slice/SOURCES.txt
	$(MAKE) --no-print-directory handoff-manifest-ptw_slice HANDOFF_DIR=$(HANDOFF_BAD)/manifest
	touch $(HANDOFF_BAD)/manifest/ptw_slice/notes.txt
	! $(MAKE) --no-print-directory handoff-manifest-ptw_slice HANDOFF_DIR=$(HANDOFF_BAD)/manifest > $(HANDOFF_BAD)/manifest/stray.log 2>&1
	@cat $(HANDOFF_BAD)/manifest/stray.log
	grep -q "handoff: ptw_slice files and sources differ" $(HANDOFF_BAD)/manifest/stray.log
	@echo "handoff-manifest-fails: the stray file failed the manifest, as it must"

# Figures that the integration notes cite, from the top's sign-off run and its hand-off abstract
integration-figures: FORCE
	$(HANDOFF_PYTHON) scripts/integration_figures.py --signoff $(HANDOFF_SIGNOFF)/ptw_top \
	  --lef $(HANDOFF_DIR)/ptw_top/ptw_top.lef --clock-report build/clock-report/report.txt

# PUMICE-PTW build

SHELL := /bin/bash
THREADS := 4

.DEFAULT_GOAL := ci

include tb/bench.mk
include protocol/model.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/ir.mk
include scripts/timing.mk
include scripts/handoff.mk

.PHONY: ci function-slice function-top

# Sign-off function checks, each level in its own folder
function-slice:
	signoff run signoff/ptw_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci/ptw_slice -j $(THREADS)

function-top:
	signoff run signoff/ptw_top.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci/ptw_top -j 6

# Everything that runs on every landing; the layout checks run in order, beside the function checks
.PHONY: ci-layout
ci: function-top function-slice ci-layout

ci-layout:
	$(MAKE) ci-flow early-slice early-top
	$(MAKE) check-floorplan-slice

# Pictures for the documents, drawn from the routed databases and scaled to 700 pixels across
.PHONY: pictures
pictures: $(TOP)/final.odb $(SLICE)/final.odb
	mkdir -p doc/images
	for level in ptw_top ptw_slice; do \
	  env LEVEL=$$level DATABASE=final.odb PICTURE=build/$$level/reports/routed.png $(FLOW_GUI) flow/stages/picture.tcl || exit 1; \
	  convert build/$$level/reports/routed.png -resize 700x doc/images/$${level}_routed.png || exit 1; \
	done

# Whole sign-off: both levels to GDS, the command at each level, and the project's own scripts
# Every step runs even after an earlier one failed, and the target fails if any did. The slice's sign-off runs while
# the top is built, and the top's while the scripts that read no sign-off folder run; the top's run needs the slice's
# verdict, and flat timing and the clock report read both runs' folders. Side-by-side runs log to build/logs.
SIGNOFF_THREADS := 7
SIGNOFF_BESIDE_TOP := check-arbiter-equiv check-scan-slice check-scan-top check-four-state-slice check-four-state-top \
	power-slice power-top
SIGNOFF_AFTER := flat-timing clock-report
.PHONY: signoff signoff-slice signoff-top

signoff-slice: $(SLICE)/final.gds
	signoff run signoff/ptw_slice.toml -j $(SIGNOFF_THREADS)

signoff-top: $(TOP)/final.gds
	signoff run signoff/ptw_top.toml -j $(SIGNOFF_THREADS)

# The side-by-side runs call the command itself once the GDS stands, because a second make would walk the same
# stamps as the build beside it

signoff:
	@failed=""; \
	mkdir -p build/logs; \
	rm -f build/logs/signoff-slice.* build/logs/signoff-top.*; \
	beside() { echo "signoff: $$1 (log in build/logs/$$1.log)"; \
	  { signoff run signoff/$$2.toml -j $(SIGNOFF_THREADS) > build/logs/$$1.log 2>&1; \
	    echo $$? > build/logs/$$1.status; } & }; \
	verdict() { if [ -f build/logs/$$1.log ]; then tail -3 build/logs/$$1.log; fi; \
	  [ "$$(cat build/logs/$$1.status 2>/dev/null)" = 0 ] || failed="$$failed $$1"; }; \
	step() { echo "signoff: $$1"; \
	  if $(MAKE) --no-print-directory $$1; then return 0; else failed="$$failed $$1"; return 1; fi; }; \
	if step $(SLICE)/final.gds; then beside signoff-slice ptw_slice; fi; \
	step $(TOP)/final.gds; top_built=$$?; \
	wait; verdict signoff-slice; \
	if [ $$top_built = 0 ]; then beside signoff-top ptw_top; fi; \
	for each in $(SIGNOFF_BESIDE_TOP); do step $$each; done; \
	wait; verdict signoff-top; \
	for each in $(SIGNOFF_AFTER); do step $$each; done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# PUMICE-PTW build

SHELL := /bin/bash
THREADS := 4

.DEFAULT_GOAL := ci

include tb/bench.mk
include protocol/model.mk
include flow/flow.mk

.PHONY: ci function-slice function-top

# Sign-off function checks, each level in its own folder
function-slice:
	signoff run signoff/ptw_slice.toml --only lock,design,bench,mutants --out build/signoff-ci/ptw_slice -j $(THREADS)

function-top:
	signoff run signoff/ptw_top.toml --only lock,design,bench,mutants --out build/signoff-ci/ptw_top -j $(THREADS)

# Everything that runs on every landing
ci: function-top function-slice ci-flow early-slice early-top check-floorplan-slice

# IR feed points

SHELL := /bin/bash
IR_SOURCES_RUN := openroad -exit -no_init -threads 1 scripts/ir_sources.tcl
IR_SLICE_DB ?= $(firstword $(wildcard build/ptw_slice/final.odb) $(lastword $(sort $(wildcard build/ptw_slice/[5-9]_*.odb))))
IR_TOP_DB ?= $(firstword $(wildcard build/ptw_top/final.odb) $(lastword $(sort $(wildcard build/ptw_top/[5-9]_*.odb))))
IR_CHECK_DIR := build/ir-helper/check
IR_SLICE_ORIENT ?= $(or $(shell sed -n '1s/.* placed \([A-Z0-9]*\);.*/\1/p' signoff/ptw_slice.sources.toml 2>/dev/null),R0)

.PHONY: ir-sources ir-sources-slice ir-sources-top check-ir-sources check-ir-sources-slice check-ir-sources-top check-ir-sources-fails

# Write the committed fragments from the final database, else the newest placed one
ir-sources: ir-sources-slice ir-sources-top

ir-sources-slice:
	@test -n "$(IR_SLICE_DB)" || { echo "ir-sources: no placed or routed slice database"; exit 1; }
	env LEVEL=ptw_slice ORIENT=$(IR_SLICE_ORIENT) DB=$(IR_SLICE_DB) OUT=signoff/ptw_slice.sources.toml $(IR_SOURCES_RUN)

ir-sources-top:
	@test -n "$(IR_TOP_DB)" || { echo "ir-sources: no placed or routed top database"; exit 1; }
	env LEVEL=ptw_top DB=$(IR_TOP_DB) OUT=signoff/ptw_top.sources.toml SLICE_SOURCES=signoff/ptw_slice.sources.toml $(IR_SOURCES_RUN)

# Write the fragments again beside the committed ones and compare all but the first line, which names the database
check-ir-sources: check-ir-sources-slice check-ir-sources-top

check-ir-sources-slice:
	@test -n "$(IR_SLICE_DB)" || { echo "check-ir-sources: no placed or routed slice database"; exit 1; }
	@mkdir -p $(IR_CHECK_DIR)
	env LEVEL=ptw_slice ORIENT=$(IR_SLICE_ORIENT) DB=$(IR_SLICE_DB) OUT=$(IR_CHECK_DIR)/ptw_slice.sources.toml $(IR_SOURCES_RUN)
	@diff -u <(tail -n +2 signoff/ptw_slice.sources.toml) <(tail -n +2 $(IR_CHECK_DIR)/ptw_slice.sources.toml) > $(IR_CHECK_DIR)/ptw_slice.diff \
	  || { head -20 $(IR_CHECK_DIR)/ptw_slice.diff; echo "check-ir-sources: FAIL signoff/ptw_slice.sources.toml differs from $(IR_SLICE_DB)"; exit 1; }
	@echo "check-ir-sources: PASS signoff/ptw_slice.sources.toml matches $(IR_SLICE_DB)"

check-ir-sources-top:
	@test -n "$(IR_TOP_DB)" || { echo "check-ir-sources: no placed or routed top database"; exit 1; }
	@mkdir -p $(IR_CHECK_DIR)
	env LEVEL=ptw_top DB=$(IR_TOP_DB) OUT=$(IR_CHECK_DIR)/ptw_top.sources.toml SLICE_SOURCES=signoff/ptw_slice.sources.toml $(IR_SOURCES_RUN)
	@diff -u <(tail -n +2 signoff/ptw_top.sources.toml) <(tail -n +2 $(IR_CHECK_DIR)/ptw_top.sources.toml) > $(IR_CHECK_DIR)/ptw_top.diff \
	  || { head -20 $(IR_CHECK_DIR)/ptw_top.diff; echo "check-ir-sources: FAIL signoff/ptw_top.sources.toml differs from $(IR_TOP_DB)"; exit 1; }
	@echo "check-ir-sources: PASS signoff/ptw_top.sources.toml matches $(IR_TOP_DB)"

# Show that the check fails: the slice database with one VDD strap taken out
check-ir-sources-fails:
	@mkdir -p build/ir-helper
	@printf '%s\n' 'read_db $$::env(DB)' \
	  'set wire [lindex [[[ord::get_db_block] findNet VDD] getSWires] 0]' \
	  'foreach box [$$wire getWires] { if {![$$box isVia] && [[$$box getTechLayer] getName] eq "M5"} { odb::dbSBox_destroy $$box; break } }' \
	  'write_db build/ir-helper/slice_strap_removed.odb' > build/ir-helper/remove_strap.tcl
	env DB=$(IR_SLICE_DB) openroad -exit -no_init -threads 1 build/ir-helper/remove_strap.tcl > build/ir-helper/remove_strap.log 2>&1
	! $(MAKE) --no-print-directory -f scripts/ir.mk check-ir-sources-slice IR_SLICE_DB=build/ir-helper/slice_strap_removed.odb
	@echo "check-ir-sources-fails: the check failed on the slice without one strap, as it must"

# IR drop maps for the documents, from each level's sign-off run and against its own limit
IR_MAP_SLICE_RUN ?= build/signoff/ptw_slice
IR_MAP_TOP_RUN ?= build/signoff/ptw_top
IR_MAP_DIR ?= doc/images
ir_map_limit = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(1).limits.toml)

.PHONY: ir-maps

ir-maps:
	@for net in VDD VSS; do \
	  python3 -B scripts/ir_map.py $(IR_MAP_SLICE_RUN) $$net --level ptw_slice --limit "$(call ir_map_limit,ptw_slice)" \
	    --out $(IR_MAP_DIR)/ptw_slice_ir_$$net.png || exit 1; \
	  python3 -B scripts/ir_map.py $(IR_MAP_TOP_RUN) $$net --level ptw_top --limit "$(call ir_map_limit,ptw_top)" \
	    --out $(IR_MAP_DIR)/ptw_top_ir_$$net.png || exit 1; \
	done

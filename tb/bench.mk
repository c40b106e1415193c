# Testbench runs in Verilator, outside sign-off

BENCH_DIR := build/tb
BENCH_JOBS ?= 4
BENCH_BIN := $(BENCH_DIR)/obj_dir/ptw_tb
BENCH_RTL := rtl/ptw_pkg.sv $(filter-out rtl/ptw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SIM := $(sort $(wildcard sim/macros/*.sv)) sim/cells/ICGx1_ASAP7_75t_R.sv
BENCH_TB := model/ptw_ref_model.sv tb/ptw_tb_env.sv tb/ptw_tb_ports.sv tb/ptw_tb_l2.sv tb/ptw_tb_ring.sv \
	tb/ptw_tb_pass.sv tb/ptw_tb.sv
BENCH_RUNS := full_load:1 partial_load:2 idle:3 stream:4 batching:5 caches:6 flush:7 core_reset:8 \
	ring_reset:9 faults:10 registers:11 two_heads:12

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_SIM) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--output-groups 4 --output-split-cfuncs 1000 -CFLAGS -O1 \
		--top-module ptw_tb -Mdir $(BENCH_DIR)/obj_dir -o ptw_tb \
		$(BENCH_SIM) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 || \
		(tail -40 $(BENCH_DIR)/build.log; exit 1)

# Run every test and list its verdict and time
bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		test=$${run%%:*}; seed=$${run##*:}; \
		start=$$(date +%s.%N); \
		$(BENCH_BIN) +test=$$test +seed=$$seed +period_ns=1.111 > $(BENCH_DIR)/$$test.log 2>&1; \
		end=$$(date +%s.%N); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$test.log | tail -1); \
		[ -n "$$verdict" ] || verdict="BENCH FAIL (no verdict)"; \
		printf '%-14s %-24s %6.1f s\n' $$test "$$verdict" $$(echo "$$end - $$start" | bc); \
		case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

# ============================================================================
# bench.mk: testbench cases, build and runs
# ============================================================================

BENCH_DIR     ?= build/bench
BENCH_JOBS    ?= 3
BENCH_PYTHON  ?= python3
BENCH_RUNS    := workload conflicts writes ecc tagmiss snoop throttle \
                 reset_core reset_fabric ahb mixed

# Packages first, then every unit, the macro models and the bench
BENCH_PACKAGES := rtl/lsu_pkg.sv rtl/bank/lsu_ecc_pkg.sv
BENCH_RTL      := $(BENCH_PACKAGES) \
                  $(filter-out $(BENCH_PACKAGES), \
                    $(wildcard rtl/common/*.sv rtl/mem/*.sv rtl/bank/*.sv rtl/top/*.sv)) \
                  $(wildcard models/*.v)
BENCH_TB       := tb/lsu_tb_tags.sv tb/lsu_tb_ahb.sv tb/lsu_cluster_tb.sv
BENCH_BINARY   := $(BENCH_DIR)/obj/Vlsu_cluster_tb

.PHONY: cases cases-check bench bench-run

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

cases:
	$(BENCH_PYTHON) model/gen_cases.py --out tests/cases

cases-check: cases
	git diff --exit-code -- tests/cases

# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------

bench: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lsu_cluster_tb -Mdir $(BENCH_DIR)/obj \
	  --build-jobs $(BENCH_JOBS) -j $(BENCH_JOBS) \
	  $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line ahead of the simulator's closing lines
# (those starting with a dash) is BENCH PASS
bench-run: $(BENCH_BINARY)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_BINARY) +test=$$run +period_ns=1.25 > $(BENCH_DIR)/$$run.log 2>&1; \
	  result=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1 | grep -c '^BENCH PASS$$'); \
	  if grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log || [ $$result -ne 1 ]; then \
	    echo "$$run: FAIL ($(BENCH_DIR)/$$run.log)"; status=1; \
	  else \
	    echo "$$run: PASS"; \
	  fi; \
	done; \
	exit $$status

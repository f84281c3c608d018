# ============================================================================
# checks.mk: bus plan latencies and four-state reset simulation
# ============================================================================

# The bench runs come from bench.mk, which the top Makefile reads first.
ifndef BENCH_RUNS
include $(dir $(lastword $(MAKEFILE_LIST)))bench.mk
endif

CHECK_DIR     ?= build/checks
CHECK_PYTHON  ?= python3

.PHONY: check-bus-plan check-bus-plan-signoff check-bus-plan-bad xcheck xcheck-bad

# ----------------------------------------------------------------------------
# Bus plan
# ----------------------------------------------------------------------------

BUS_PLAN       := doc/bus_plan.rst
BUS_PLAN_CHECK := $(CHECK_PYTHON) scripts/check_bus_plan.py --plan $(BUS_PLAN)
BUS_PLAN_BAD   := tests/cases/bus_plan_bad.log
SIGNOFF_REPORT ?= build/signoff/lsu_cluster/report.json

# Every bench run prints the three latency figures.
check-bus-plan: bench-run
	$(BUS_PLAN_CHECK) $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/$(run).log)

check-bus-plan-signoff:
	$(BUS_PLAN_CHECK) $(SIGNOFF_REPORT)

# A log with a wrong load-to-use figure must fail, on that figure.
check-bus-plan-bad:
	mkdir -p $(CHECK_DIR)
	if $(BUS_PLAN_CHECK) $(BUS_PLAN_BAD) > $(CHECK_DIR)/bus_plan_bad.log 2>&1; then \
	  cat $(CHECK_DIR)/bus_plan_bad.log; \
	  echo "check-bus-plan-bad: the wrong figure passed"; exit 1; \
	fi
	cat $(CHECK_DIR)/bus_plan_bad.log
	grep -q '^FAIL load_to_use_cycles 11, plan 10' $(CHECK_DIR)/bus_plan_bad.log \
	  || { echo "check-bus-plan-bad: failed for another reason"; exit 1; }
	echo "check-bus-plan-bad: the wrong figure was caught"

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

XCHECK_PACKAGES := rtl/lsu_pkg.sv rtl/bank/lsu_ecc_pkg.sv
XCHECK_UNITS    := $(filter-out $(XCHECK_PACKAGES), \
                     $(sort $(wildcard rtl/common/*.sv rtl/mem/*.sv rtl/bank/*.sv rtl/top/*.sv)))
XCHECK_MODELS   := $(sort $(wildcard models/*.v))
XCHECK_TB       := tests/xcheck/lsu_xcheck_tb.sv
XCHECK_BAD      := $(CHECK_DIR)/xcheck_bad

# Icarus prints a "sorry" line for each constant select in an always_comb
# block and then makes the block sensitive to the whole vector, which
# changes no result.
# $(call xcheck_build,DIRECTORY,RTL FILES)
xcheck_build = mkdir -p $(1) && \
  iverilog -g2012 -o $(1)/xcheck.vvp -s lsu_xcheck_tb $(2) $(XCHECK_MODELS) $(XCHECK_TB) \
    > $(1)/build.log 2>&1 || { grep -v 'sorry: constant selects' $(1)/build.log; exit 1; }

# $(call xcheck_run,DIRECTORY,NAME,PLUSARGS)
xcheck_run = vvp -n $(1)/xcheck.vvp $(3) > $(1)/$(2).log 2>&1; \
  grep '^XCHECK' $(1)/$(2).log; \
  grep -v '\$$finish' $(1)/$(2).log | tail -n 1 | grep -qx 'XCHECK PASS'

# Idle data inputs at zero, then unknown
xcheck:
	$(call xcheck_build,$(CHECK_DIR)/xcheck,$(XCHECK_PACKAGES) $(XCHECK_UNITS))
	$(call xcheck_run,$(CHECK_DIR)/xcheck,idle_zero,)
	$(call xcheck_run,$(CHECK_DIR)/xcheck,idle_unknown,+idle_unknown)

# The same simulation of a copy in which the VA register's valid bit, which
# drives tgN_valid, has lost its reset must fail on tg_valid.
xcheck-bad:
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)
	cp -r rtl $(XCHECK_BAD)/rtl
	sed -i "/va_valid <= 1'b0;/d" $(XCHECK_BAD)/rtl/top/lsu_lane.sv
	if cmp -s rtl/top/lsu_lane.sv $(XCHECK_BAD)/rtl/top/lsu_lane.sv; then \
	  echo "xcheck-bad: the reset line was not found"; exit 1; \
	fi
	$(call xcheck_build,$(XCHECK_BAD),$(addprefix $(XCHECK_BAD)/,$(XCHECK_PACKAGES) $(XCHECK_UNITS)))
	if $(call xcheck_run,$(XCHECK_BAD),idle_zero,); then \
	  echo "xcheck-bad: the damaged copy passed"; exit 1; \
	fi
	grep -q '^XCHECK unknown tg_valid' $(XCHECK_BAD)/idle_zero.log \
	  || { echo "xcheck-bad: tg_valid was not reported"; exit 1; }
	echo "xcheck-bad: the lost reset was caught"

# ----------------------------------------------------------------------------
# Register accesses against the order and timing of the resets
# ----------------------------------------------------------------------------

# tests/ahb_reset/lsu_ahb_reset_tb.sv in four cases (Interface
# specification, sections 5.2 to 5.4): hclk started only after the core
# reset at every power-up value of the handshake flops without reset, with
# the clk and hresetn offsets varied, and at 16 power-up states of the fabric
# side in the middle of a write, with hresetn held for the minimum of four
# edges and for eight; hresetn falling in the first data-phase
# cycle of a write, early, midway and 200 ps before the edge that ends it,
# held for four and eight edges; falling in the second data-phase cycle; and
# a core reset of the minimum length at offsets from 7.5 ns before to 25 ns
# after a write, followed by accesses from the fourth hclk edge after edge H.
AHB_RESET_TB  := tests/ahb_reset/lsu_ahb_reset_tb.sv
AHB_RESET_BAD := $(CHECK_DIR)/ahb_reset_bad

# $(call ahb_reset_build,DIRECTORY,RTL FILES)
ahb_reset_build = mkdir -p $(1) && \
  iverilog -g2012 -o $(1)/ahb_reset.vvp -s lsu_ahb_reset_tb $(2) $(XCHECK_MODELS) $(AHB_RESET_TB) \
    > $(1)/build.log 2>&1 || { grep -v 'sorry: constant selects' $(1)/build.log; exit 1; }

# Every run, AHB_RESET_JOBS at a time (scripts/ahb_reset_runs.sh)
AHB_RESET_JOBS ?= 4
ahb_reset_runs = scripts/ahb_reset_runs.sh $(1) $(AHB_RESET_JOBS)

.PHONY: ahb-reset ahb-reset-bad
ahb-reset:
	$(call ahb_reset_build,$(CHECK_DIR)/ahb_reset,$(XCHECK_PACKAGES) $(XCHECK_UNITS))
	$(call ahb_reset_runs,$(CHECK_DIR)/ahb_reset)

# The same runs on a copy with the three faults that they exist for: the
# core-reset status dropped at once after the reset, with no acknowledge in
# its place; a request seen low while hresetn is low counted; and the request
# raised one edge after the capture, before a reset at the capture edge has
# passed the synchronizer. The late-hclk runs, the runs with a power-up state
# of the fabric side and the cut-write runs must all fail.
ahb-reset-bad:
	rm -rf $(AHB_RESET_BAD)
	mkdir -p $(AHB_RESET_BAD)
	cp -r rtl $(AHB_RESET_BAD)/rtl
	sed -i -e "s/pending <= request_sync & !seen_low & fabric_up & !acknowledge;/pending <= 1'b0;/" \
	  -e "s/assign flush  = request_sync & !seen_low & !fabric_up;/assign flush  = 1'b0;/" \
	  -e "s/if (!request_sync \&\& fabric_up) begin/if (!request_sync) begin/" \
	  $(AHB_RESET_BAD)/rtl/top/lsu_regs.sv
	for line in "pending <= 1'b0;" "assign flush  = 1'b0;" "if (!request_sync) begin"; do \
	  grep -qF "$$line" $(AHB_RESET_BAD)/rtl/top/lsu_regs.sv \
	    || { echo "ahb-reset-bad: a line to damage was not found"; exit 1; }; \
	done
	sed -i "s/state_next = CAPTURED;/state_next = CHECKED;/" $(AHB_RESET_BAD)/rtl/top/lsu_ahb_slave.sv
	if cmp -s rtl/top/lsu_regs.sv $(AHB_RESET_BAD)/rtl/top/lsu_regs.sv \
	   || cmp -s rtl/top/lsu_ahb_slave.sv $(AHB_RESET_BAD)/rtl/top/lsu_ahb_slave.sv; then \
	  echo "ahb-reset-bad: a line to damage was not found"; exit 1; \
	fi
	$(call ahb_reset_build,$(AHB_RESET_BAD),$(addprefix $(AHB_RESET_BAD)/,$(XCHECK_PACKAGES) $(XCHECK_UNITS)))
	if ( $(call ahb_reset_runs,$(AHB_RESET_BAD)) ); then \
	  echo "ahb-reset-bad: the damaged copy passed"; exit 1; \
	fi
	grep -q '^late_hclk_.* FAIL' $(AHB_RESET_BAD)/summary.txt \
	  || { echo "ahb-reset-bad: the hang after a late hclk was not caught"; exit 1; }
	grep -q '^late_state_.* FAIL' $(AHB_RESET_BAD)/summary.txt \
	  || { echo "ahb-reset-bad: the write from a power-up state was not caught"; exit 1; }
	grep -q '^cut_write_.* FAIL' $(AHB_RESET_BAD)/summary.txt \
	  || { echo "ahb-reset-bad: the cut write was not caught"; exit 1; }
	echo "ahb-reset-bad: all three faults were caught"

# ============================================================================
# ir.mk: static IR drop split between bank and top
# ============================================================================

IR_DIR          ?= build/ownchecks/ir
IR_PYTHON       ?= python3
IR_BANK_REPORT  ?= build/signoff/lsu_bank/report.json
IR_TOP_REPORT   ?= build/signoff/lsu_cluster/report.json

# The specification's static drop for each rail, bank and top together
IR_TOTAL_PCT    := 3.0

# $(call ir_split,BANK REPORT,TOP REPORT)
ir_split = $(IR_PYTHON) scripts/ir_split.py --bank-report $(1) --top-report $(2) \
  --bank-limits signoff/lsu_bank.limits.toml --top-limits signoff/lsu_cluster.limits.toml \
  --total-pct $(IR_TOTAL_PCT)

.PHONY: ir-split ir-split-bad

ir-split:
	$(call ir_split,$(IR_BANK_REPORT),$(IR_TOP_REPORT))

# Hand-made reports: a top whose VDD drop takes the sum over the total, and
# a top report without the ir check. Both must fail, each for its reason.
ir-split-bad:
	mkdir -p $(IR_DIR)
	if $(call ir_split,tests/cases/ir_split_bank.json,tests/cases/ir_split_top.json) \
	     > $(IR_DIR)/bad_sum.log 2>&1; then \
	  cat $(IR_DIR)/bad_sum.log; echo "ir-split-bad: a VDD sum over the total passed"; exit 1; \
	fi
	cat $(IR_DIR)/bad_sum.log
	grep -q '^FAIL VDD ' $(IR_DIR)/bad_sum.log && grep -q '^PASS VSS ' $(IR_DIR)/bad_sum.log \
	  || { echo "ir-split-bad: the VDD sum was not the failure"; exit 1; }
	if $(call ir_split,tests/cases/ir_split_bank.json,tests/cases/ir_split_top_unrun.json) \
	     > $(IR_DIR)/bad_missing.log 2>&1; then \
	  cat $(IR_DIR)/bad_missing.log; echo "ir-split-bad: a report without drop figures passed"; exit 1; \
	fi
	cat $(IR_DIR)/bad_missing.log
	grep -q '^FAIL .*holds no ir_drop_pct figure' $(IR_DIR)/bad_missing.log \
	  || { echo "ir-split-bad: the missing figure was not the failure"; exit 1; }
	echo "ir-split-bad: both bad cases were caught"

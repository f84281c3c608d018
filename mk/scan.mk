# ============================================================================
# scan.mk: scan chain trace and shift simulation
# ============================================================================

SCAN_DIR          ?= build/ownchecks/scan
SCAN_PYTHON       ?= python3
SCAN_JOBS         ?= 2
SCAN_SEED         ?= 1

SCAN_BANK_NETLIST ?= build/flow/lsu_bank/results/asap7/lsu_bank/base/6_final.v
SCAN_TOP_NETLIST  ?= build/flow/lsu_cluster/results/asap7/lsu_cluster/base/6_final.v
SCAN_BANK_LOG     ?= build/flow/lsu_bank/logs/asap7/lsu_bank/base/3_3_place_gp.log
SCAN_TOP_LOG      ?= build/flow/lsu_cluster/logs/asap7/lsu_cluster/base/3_3_place_gp.log
SCAN_MODELS       := $(sort $(wildcard models/*.v))

.PHONY: scan-shift scan-shift-lsu_bank scan-shift-lsu_cluster scan-shift-bad

# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

# Cell functions come from the bank's slow-corner Liberty list, as the flow
# reads it.
scan_liberty = $$($(MAKE) -s --no-print-directory -C $(FLOW_HOME) -f Makefile -f $(CURDIR)/flow/lib/orfs.mk \
                 DESIGN_CONFIG=$(CURDIR)/flow/lsu_bank/config.mk print-SLOW_LIB_FILES \
                 | sed -n 's/^SLOW_LIB_FILES: //p')

# $(call scan_shift,WORK,ARGUMENTS)
scan_shift = libs="$(scan_liberty)"; test -n "$$libs" || { echo "FAIL no Liberty list from the flow"; exit 1; }; \
  $(SCAN_PYTHON) scripts/scan_shift.py --work $(1) --liberty $$libs --models $(SCAN_MODELS) \
    --package rtl/lsu_pkg.sv --jobs $(SCAN_JOBS) --seed $(SCAN_SEED) $(2)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

scan-shift: scan-shift-lsu_bank scan-shift-lsu_cluster

scan-shift-lsu_bank:
	mkdir -p $(SCAN_DIR)/lsu_bank
	$(call scan_shift,$(SCAN_DIR)/lsu_bank, \
	  --top lsu_bank --chains BANK_CHAINS --netlist $(SCAN_BANK_NETLIST) --stitch-log $(SCAN_BANK_LOG) \
	  --sdc constraints/lsu_bank.shift.sdc) 2>&1 | tee $(SCAN_DIR)/lsu_bank.log

# Top chains run through the banks' chains, so the bank netlist is
# simulated inside the top, eight times.
scan-shift-lsu_cluster:
	mkdir -p $(SCAN_DIR)/lsu_cluster
	$(call scan_shift,$(SCAN_DIR)/lsu_cluster, \
	  --top lsu_cluster --chains SCAN_CHAINS --netlist $(SCAN_TOP_NETLIST) --stitch-log $(SCAN_TOP_LOG) \
	  --block lsu_bank --block-chains BANK_CHAINS --block-netlist $(SCAN_BANK_NETLIST) --block-stitch-log $(SCAN_BANK_LOG) \
	  --sdc constraints/lsu_cluster.shift.sdc) 2>&1 | tee $(SCAN_DIR)/lsu_cluster.log

# ----------------------------------------------------------------------------
# Damaged bank
# ----------------------------------------------------------------------------

# Chain 1 loses its order (two SI nets swapped), chain 2 is cut (one SI tied
# low) and one flop of chain 3 leaves shift (its SE tied low). The check
# must fail on these three chains and on no other.
SCAN_BAD := $(SCAN_DIR)/bad

scan-shift-bad:
	mkdir -p $(SCAN_BAD)
	$(SCAN_PYTHON) scripts/scan_shift_damage.py --netlist $(SCAN_BANK_NETLIST) \
	  --swap-chain 1 --cut-chain 2 --hold-chain 3 --out $(SCAN_BAD)/lsu_bank.v
	if $(call scan_shift,$(SCAN_BAD), \
	     --top lsu_bank --chains BANK_CHAINS --netlist $(SCAN_BAD)/lsu_bank.v --stitch-log $(SCAN_BANK_LOG) \
	     --sdc constraints/lsu_bank.shift.sdc) > $(SCAN_BAD)/check.log 2>&1; then \
	  cat $(SCAN_BAD)/check.log; echo "scan-shift-bad: the damaged bank passed"; exit 1; \
	fi
	grep '^FAIL' $(SCAN_BAD)/check.log
	for chain in 1 2 3; do \
	  grep -q "^FAIL chain $$chain " $(SCAN_BAD)/check.log \
	    || { echo "scan-shift-bad: chain $$chain was not named"; exit 1; }; \
	done
	if grep -q "^FAIL chain 0 " $(SCAN_BAD)/check.log; then \
	  echo "scan-shift-bad: an intact chain failed"; exit 1; \
	fi
	echo "scan-shift-bad: every damaged chain was caught"

# ----------------------------------------------------------------------------
# Placed bank
# ----------------------------------------------------------------------------

# Chains stand from global placement on, so continuous integration checks
# them on the bank that it places.
SCAN_PLACED := $(SCAN_DIR)/lsu_bank_placed.v

$(SCAN_PLACED): $(FLOW_BUILD)/lsu_bank/gplace.done flow/lib/netlist.tcl
	mkdir -p $(SCAN_DIR)
	$(call script,lsu_bank,flow/lib/netlist.tcl, \
	  NETLIST_ODB=$(CURDIR)/$(call results,lsu_bank)/3_3_place_gp.odb NETLIST_OUT=$(CURDIR)/$@)

.PHONY: scan-shift-placed
scan-shift-placed: $(SCAN_PLACED)
	$(MAKE) --no-print-directory scan-shift-lsu_bank scan-shift-bad SCAN_BANK_NETLIST=$(SCAN_PLACED)

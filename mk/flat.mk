# ============================================================================
# flat.mk: flat timing of the top through the banks
# ============================================================================

FLAT_DIR          ?= build/flat
FLAT_PYTHON       ?= python3
FLAT_TIMEOUT      ?= 5400
FLAT_RUN          ?=
FLAT_SESSIONS     ?= func_SS func_FF shift_SS shift_FF

FLAT_TOP_NETLIST  ?= build/flow/lsu_cluster/results/asap7/lsu_cluster/base/6_final.v
FLAT_TOP_SPEF     ?= build/flow/lsu_cluster/results/asap7/lsu_cluster/base/6_final.spef
FLAT_BANK_NETLIST ?= build/flow/lsu_bank/results/asap7/lsu_bank/base/6_final.v
FLAT_BANK_SPEF    ?= build/flow/lsu_bank/results/asap7/lsu_bank/base/6_final.spef
FLAT_SPEF_SKIP    ?=

.PHONY: flat-timing flat-timing-bad

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Liberty lists and SRAM names as the bank's flow reads them
# $(call flat_print,VARIABLE)
flat_print = $$($(MAKE) -s --no-print-directory -C $(FLOW_HOME) -f Makefile -f $(CURDIR)/flow/lib/orfs.mk \
               DESIGN_CONFIG=$(CURDIR)/flow/lsu_bank/config.mk print-$(1) | sed -n 's/^$(1): //p')
flat_liberty_SS := SLOW_LIB_FILES
flat_liberty_FF := FAST_LIB_FILES

# One sta session for each mode and corner. A session that fails leaves
# its status for the summary to judge.
flat-session-%:
	rm -f $(FLAT_DIR)/$*.result $(FLAT_DIR)/$*.status $(FLAT_DIR)/$*.log
	status=0; \
	FLAT_LIBERTY="$(call flat_print,$(flat_liberty_$(word 2,$(subst _, ,$*))))" \
	FLAT_SRAMS="$(call flat_print,SRAMS)" \
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	FLAT_SDC=constraints/lsu_cluster.$(word 1,$(subst _, ,$*)).sdc \
	FLAT_OUT=$(FLAT_DIR) FLAT_TOP=lsu_cluster FLAT_BLOCK=lsu_bank \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_BLOCK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BLOCK_SPEF=$(FLAT_BANK_SPEF) \
	FLAT_SPEF_SKIP="$(FLAT_SPEF_SKIP)" \
	  timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/$*.log 2>&1 || status=$$?; \
	echo $$status > $(FLAT_DIR)/$*.status; \
	grep '^FLAT ' $(FLAT_DIR)/$*.log | sed 's/^/$*: /'

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Two sessions at a time
flat-timing:
	mkdir -p $(FLAT_DIR)
	$(MAKE) --no-print-directory -j 2 -k $(addprefix flat-session-,$(FLAT_SESSIONS)) || true
	$(FLAT_PYTHON) scripts/flat_timing_summary.py --dir $(FLAT_DIR) --sessions $(FLAT_SESSIONS) \
	  --out $(FLAT_DIR)/summary.txt --run "$(FLAT_RUN)"

# The same timing with the parasitics of u_bank3 left out must fail on the
# annotation, naming that copy.
FLAT_BAD := $(FLAT_DIR)/bad

flat-timing-bad:
	mkdir -p $(FLAT_BAD)
	if $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_BAD) FLAT_SESSIONS=func_SS \
	     FLAT_SPEF_SKIP=u_bank3 > $(FLAT_BAD)/check.log 2>&1; then \
	  cat $(FLAT_BAD)/check.log; echo "flat-timing-bad: the timing passed without u_bank3's parasitics"; exit 1; \
	fi
	cat $(FLAT_BAD)/summary.txt
	grep -q '^FAIL func_SS: [0-9]* loaded drivers without parasitics (u_bank3/' $(FLAT_BAD)/summary.txt \
	  || { echo "flat-timing-bad: failed for another reason"; exit 1; }
	echo "flat-timing-bad: the missing parasitics were caught"

# ============================================================================
# clocks.mk: port-register clocks, bank latency targets and port budgets
# ============================================================================

CLOCK_DIR       ?= build/clockrep
CLOCK_PYTHON    ?= python3
CLOCK_CORNERS   := slow fast

BANK_CLOCK_ODB  ?= $(call results,lsu_bank)/6_final.odb
BANK_CLOCK_SPEF ?= $(call results,lsu_bank)/6_final.spef
TOP_CLOCK_ODB   ?= $(call results,lsu_cluster)/6_final.odb
TOP_CLOCK_SPEF  ?= $(call results,lsu_cluster)/6_final.spef

# A placed database has no SPEF. Set the SPEF empty for it, and the wires
# are estimated from placement.
lsu_bank_clock_vars    = CLOCK_ODB=$(abspath $(BANK_CLOCK_ODB)) \
                         CLOCK_SPEF=$(if $(BANK_CLOCK_SPEF),$(abspath $(BANK_CLOCK_SPEF)))
lsu_cluster_clock_vars = CLOCK_ODB=$(abspath $(TOP_CLOCK_ODB)) \
                         CLOCK_SPEF=$(if $(TOP_CLOCK_SPEF),$(abspath $(TOP_CLOCK_SPEF)))

# One corner a session, because the arrival and slack of a pin are the
# worst over every corner that a session holds.
# $(call clock_session,LEVEL,SCRIPT,CORNER,FOLDER)
clock_session = $(call script,$(1),$(2),CORNERS=$(3) $($(1)_clock_vars) \
                  CLOCK_SDC=$(CURDIR)/constraints/$(1).func.sdc CLOCK_DIR=$(abspath $(4)))

.PHONY: port-clocks-lsu_bank port-clocks-lsu_cluster clock-targets clock-targets-bad \
        budgets budgets-bad

# ----------------------------------------------------------------------------
# Port-register clocks
# ----------------------------------------------------------------------------

port-clocks-lsu_bank port-clocks-lsu_cluster: port-clocks-%:
	mkdir -p $(CLOCK_DIR)
	$(foreach corner,$(CLOCK_CORNERS),$(call clock_session,$*,scripts/report_port_clocks.tcl,$(corner),$(CLOCK_DIR)) \
	  > $(CLOCK_DIR)/$*.$(corner).log 2>&1 || { tail -n 20 $(CLOCK_DIR)/$*.$(corner).log; exit 1; }; \
	  sed -n '/^# Clock insertion/,$$p' $(CLOCK_DIR)/$*.$(corner).log;)

# ----------------------------------------------------------------------------
# Bank clock latency targets
# ----------------------------------------------------------------------------

# A bank whose port registers are clocked apart from the top's by D shifts
# every path across the boundary by D, one way or the other. Both levels
# repair hold to 15 ps beyond the specification's 10 ps uncertainty, so D
# may take that margin and leave the uncertainty whole. The bank's own worst
# port setup slack at SS and hold slack at FF must still cover it, which
# the check reads from the bank's reports.
CLOCK_TOLERANCE_PS := 15
CLOCK_TARGETS = $(CLOCK_PYTHON) scripts/report_port_clocks_targets.py --tolerance-ps $(CLOCK_TOLERANCE_PS)

clock-targets:
	$(CLOCK_TARGETS) --bank $(CLOCK_DIR)/lsu_bank --top $(CLOCK_DIR)/lsu_cluster

# A top whose u_bank5 clock pin is 24 ps late at FF, with every other
# figure in place, must fail on that pin. So must a bank report that has
# lost its table.
CLOCK_BAD_DIR := $(CLOCK_DIR)/bad

clock-targets-bad:
	mkdir -p $(CLOCK_BAD_DIR)
	if $(CLOCK_TARGETS) --bank tests/cases/port_clocks_bank --top tests/cases/port_clocks_top_skewed \
	     > $(CLOCK_BAD_DIR)/skewed.log 2>&1; then \
	  cat $(CLOCK_BAD_DIR)/skewed.log; echo "clock-targets-bad: the late bank pin passed"; exit 1; \
	fi
	cat $(CLOCK_BAD_DIR)/skewed.log
	grep -q '^FAIL u_bank5 fast ' $(CLOCK_BAD_DIR)/skewed.log \
	  || { echo "clock-targets-bad: failed for another reason"; exit 1; }
	if [ $$(grep -c '^FAIL' $(CLOCK_BAD_DIR)/skewed.log) -ne 1 ]; then \
	  echo "clock-targets-bad: more than the late pin failed"; exit 1; \
	fi
	if $(CLOCK_TARGETS) --bank tests/cases/port_clocks_bank_cut --top tests/cases/port_clocks_top_skewed \
	     > $(CLOCK_BAD_DIR)/cut.log 2>&1; then \
	  cat $(CLOCK_BAD_DIR)/cut.log; echo "clock-targets-bad: the cut report passed"; exit 1; \
	fi
	cat $(CLOCK_BAD_DIR)/cut.log
	grep -q '^FAIL .*port_clocks_bank_cut.fast.txt: no row' $(CLOCK_BAD_DIR)/cut.log \
	  || { echo "clock-targets-bad: the cut report failed for another reason"; exit 1; }
	echo "clock-targets-bad: the late pin and the cut report were caught"

# ----------------------------------------------------------------------------
# Bank port budgets in the top
# ----------------------------------------------------------------------------

# The bank's func port budgets in ps, as signoff/lsu_bank.toml states them:
# the entry "*" and the named entries that tighten it for some buses
# (scripts/budget_table.py). The bank abstract is written with scan_en at
# 0, so the shift budget can't be judged in the top.
BUDGET_TOML ?= signoff/lsu_bank.toml
BUDGET_TABLE = $(CLOCK_PYTHON) scripts/budget_table.py

budgets:
	mkdir -p $(CLOCK_DIR)
	$(BUDGET_TABLE) $(BUDGET_TOML) > $(CLOCK_DIR)/budget_table.txt
	status=0; \
	$(foreach corner,$(CLOCK_CORNERS),\
	  $(call clock_session,lsu_cluster,scripts/report_budgets.tcl,$(corner),$(CLOCK_DIR)) \
	    BUDGET_TABLE=$(abspath $(CLOCK_DIR))/budget_table.txt \
	    > $(CLOCK_DIR)/budgets.$(corner).log 2>&1 || status=1; \
	  sed -n '/^# Bank port budgets/,$$p' $(CLOCK_DIR)/budgets.$(corner).txt; \
	  grep -q '^\(PASS\|FAIL\) ' $(CLOCK_DIR)/budgets.$(corner).txt \
	    || { tail -n 20 $(CLOCK_DIR)/budgets.$(corner).log; status=1; };) \
	exit $$status

# The same report against made-up func budgets must fail where they are
# short, which the real budgets are not. The first gives the top 500 ps
# after each bank output and asks at least 200 ps of it for hold; the
# second gives the top 600 ps before each bank input under "*" and 1,200 ps
# before an al_ input under a named entry, so inputs of other buses must
# miss and no al_ pin may.
budgets-bad:
	mkdir -p $(CLOCK_BAD_DIR)
	$(BUDGET_TABLE) tests/cases/port_clocks_budget_short.toml > $(CLOCK_BAD_DIR)/budget_short.txt
	if $(call clock_session,lsu_cluster,scripts/report_budgets.tcl,slow,$(CLOCK_BAD_DIR)) \
	     BUDGET_TABLE=$(abspath $(CLOCK_BAD_DIR))/budget_short.txt \
	     > $(CLOCK_BAD_DIR)/budgets.log 2>&1; then \
	  sed -n '/^# Bank port budgets/,$$p' $(CLOCK_BAD_DIR)/budgets.slow.txt; \
	  echo "budgets-bad: the short output budget passed"; exit 1; \
	fi
	sed -n '/^# Bank port budgets/,$$p' $(CLOCK_BAD_DIR)/budgets.slow.txt
	grep -q '^FAIL u_bank[0-7] slow output top side .* over the budget of 500.0 ps' $(CLOCK_BAD_DIR)/budgets.slow.txt \
	  || { echo "budgets-bad: the late outputs were not reported"; exit 1; }
	grep -q '^FAIL u_bank[0-7] slow output top side .* under the minimum of 200.0 ps' $(CLOCK_BAD_DIR)/budgets.slow.txt \
	  || { echo "budgets-bad: the early outputs were not reported"; exit 1; }
	$(BUDGET_TABLE) tests/cases/port_clocks_budget_named.toml > $(CLOCK_BAD_DIR)/budget_named.txt
	mkdir -p $(CLOCK_BAD_DIR)/named
	if $(call clock_session,lsu_cluster,scripts/report_budgets.tcl,slow,$(CLOCK_BAD_DIR)/named) \
	     BUDGET_TABLE=$(abspath $(CLOCK_BAD_DIR))/budget_named.txt \
	     > $(CLOCK_BAD_DIR)/named/budgets.log 2>&1; then \
	  echo "budgets-bad: the named budgets passed"; exit 1; \
	fi
	grep '^FAIL' $(CLOCK_BAD_DIR)/named/budgets.slow.txt
	grep -q '^FAIL u_bank[0-7] slow input top side .* over the budget of 600.0 ps at u_bank[0-7]/' \
	  $(CLOCK_BAD_DIR)/named/budgets.slow.txt \
	  || { echo "budgets-bad: the short input budget was not reported"; exit 1; }
	if grep '^FAIL' $(CLOCK_BAD_DIR)/named/budgets.slow.txt | grep ' at u_bank[0-7]/al_\| output '; then \
	  echo "budgets-bad: an al_ pin or an output failed despite its named budget"; exit 1; \
	fi
	if $(BUDGET_TABLE) tests/cases/port_clocks_budget_loose.toml > $(CLOCK_BAD_DIR)/budget_loose.txt 2>&1; then \
	  echo "budgets-bad: a named entry that loosens '*' was taken"; exit 1; \
	fi
	grep -q "al_\*: loosens the '\*' entry" $(CLOCK_BAD_DIR)/budget_loose.txt \
	  || { echo "budgets-bad: the loose entry failed for another reason"; exit 1; }
	echo "budgets-bad: the short output budget, the short input budget beside a named one and a loose entry were caught"

# ----------------------------------------------------------------------------
# Register clock arrivals by clock gate (a report)
# ----------------------------------------------------------------------------

# make clock-groups CLOCK_GROUPS_STAGE=5_1_grt CLOCK_GROUPS_WIRES=global_route
CLOCK_GROUPS_STAGE ?= 4_cts
CLOCK_GROUPS_WIRES ?= placement

.PHONY: clock-groups
clock-groups:
	mkdir -p $(CLOCK_DIR)
	$(call script,lsu_cluster,scripts/report_clock_groups.tcl, \
	  CLOCK_GROUPS_ODB=$(CLOCK_GROUPS_STAGE).odb CLOCK_GROUPS_SDC=$(CLOCK_GROUPS_STAGE).sdc \
	  CLOCK_GROUPS_WIRES=$(CLOCK_GROUPS_WIRES)) > $(CLOCK_DIR)/clock_groups.$(CLOCK_GROUPS_STAGE).log 2>&1
	grep -E '^(GROUP|ALL|BANK)' $(CLOCK_DIR)/clock_groups.$(CLOCK_GROUPS_STAGE).log

# ----------------------------------------------------------------------------
# Clock leaves of the routed top by region (a report)
# ----------------------------------------------------------------------------

# The mean clock arrival of each clk leaf's registers at SS, with the
# routed top's SPEF, and the spread in the north and south strips, the
# bank rows and the spine.
.PHONY: clock-leaves
clock-leaves:
	mkdir -p $(CLOCK_DIR)
	$(call clock_session,lsu_cluster,scripts/report_clock_leaves.tcl,slow,$(CLOCK_DIR)) \
	  > $(CLOCK_DIR)/clock_leaves.log 2>&1
	grep '^LEAF' $(CLOCK_DIR)/clock_leaves.log | sort -k3 -n > $(CLOCK_DIR)/clock_leaves.txt
	grep '^REGION' $(CLOCK_DIR)/clock_leaves.log


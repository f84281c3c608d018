# ============================================================================
# handoff.mk: hand-off set of both levels and its manifest
# ============================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_VIEWS   ?= build/handoff_views
HANDOFF_BAD     ?= build/handoff_bad
HANDOFF_PYTHON  ?= python3
HANDOFF_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff handoff-bad

# The Makefile defines its stage and view lists after reading this file,
# so the prerequisites are spelled out here.
handoff_finals     := $(FLOW_BUILD)/lsu_bank/final.done $(FLOW_BUILD)/lsu_cluster/final.done
handoff_bank_views := $(addprefix $(FLOW_BUILD)/lsu_bank/abstract/lsu_bank,.lef _slow.lib _typical.lib _fast.lib)
handoff_top_views  := $(addprefix $(HANDOFF_VIEWS)/lsu_cluster,.lef _slow.lib _fast.lib)

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

# One session for each corner, as for the bank, on the routed top with its
# SPEF and the routed bank's views.
handoff_top = $(CURDIR)/$(call results,lsu_cluster)

$(handoff_top_views) &: $(handoff_finals) $(handoff_bank_views) scripts/handoff_views.tcl \
                        constraints/lsu_cluster.func.sdc
	$(foreach corner,slow fast,$(call script,lsu_cluster,scripts/handoff_views.tcl,CORNERS=$(corner) \
	  HANDOFF_ODB=$(handoff_top)/6_final.odb HANDOFF_SPEF=$(handoff_top)/6_final.spef \
	  HANDOFF_SDC=$(CURDIR)/constraints/lsu_cluster.func.sdc HANDOFF_VIEWS=$(abspath $(HANDOFF_VIEWS)));)

# ----------------------------------------------------------------------------
# Set
# ----------------------------------------------------------------------------

# NAME=SOURCE, NAME inside the set
handoff_files = \
  lsu_bank/lsu_bank.gds=$(call results,lsu_bank)/6_final.gds \
  lsu_bank/lsu_bank.lef=$(FLOW_BUILD)/lsu_bank/abstract/lsu_bank.lef \
  $(foreach corner,slow typical fast,lsu_bank/lsu_bank_$(corner).lib=$(FLOW_BUILD)/lsu_bank/abstract/lsu_bank_$(corner).lib) \
  lsu_bank/lsu_bank.v=$(call results,lsu_bank)/6_final.v \
  lsu_bank/lsu_bank.spef=$(call results,lsu_bank)/6_final.spef \
  lsu_bank/lsu_bank.func.sdc=constraints/lsu_bank.func.sdc \
  lsu_bank/lsu_bank.shift.sdc=constraints/lsu_bank.shift.sdc \
  lsu_bank/lsu_bank.final.sdc=$(call results,lsu_bank)/6_final.sdc \
  lsu_cluster/lsu_cluster.gds=$(call results,lsu_cluster)/6_final.gds \
  lsu_cluster/lsu_cluster.lef=$(HANDOFF_VIEWS)/lsu_cluster.lef \
  $(foreach corner,slow fast,lsu_cluster/lsu_cluster_$(corner).lib=$(HANDOFF_VIEWS)/lsu_cluster_$(corner).lib) \
  lsu_cluster/lsu_cluster.v=$(call results,lsu_cluster)/6_final.v \
  lsu_cluster/lsu_cluster.spef=$(call results,lsu_cluster)/6_final.spef \
  lsu_cluster/lsu_cluster.func.sdc=constraints/lsu_cluster.func.sdc \
  lsu_cluster/lsu_cluster.shift.sdc=constraints/lsu_cluster.shift.sdc \
  lsu_cluster/lsu_cluster.final.sdc=$(call results,lsu_cluster)/6_final.sdc \
  doc/bus_plan.rst=doc/bus_plan.rst \
  doc/budgets.rst=doc/budgets.rst \
  doc/handoff.rst=doc/handoff.rst

# A set that fails its check keeps no manifest.
handoff: $(handoff_finals) $(handoff_bank_views) $(handoff_top_views)
	rm -rf $(HANDOFF_DIR)
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_DIR) $(handoff_files)
	$(HANDOFF_KLAYOUT) scripts/handoff_check.py --dir $(HANDOFF_DIR) \
	  || { rm -f $(HANDOFF_DIR)/MANIFEST.tsv; echo "handoff: the set failed its check"; exit 1; }

# ----------------------------------------------------------------------------
# Bad sets
# ----------------------------------------------------------------------------

# Made from the set that make handoff wrote (HANDOFF_DIR). An empty
# netlist must stop the manifest. A set whose top LEF has lost
# scan_en and whose top GDS is the bank's own must fail the check on both.
# The views script must refuse constraints without the driving cell command
# that it edits (the bank's, which name their inputs by a variable).
handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/set/lsu_bank $(HANDOFF_BAD)/set/lsu_cluster
	: > $(HANDOFF_BAD)/empty.v
	if $(HANDOFF_PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_BAD)/empty \
	     lsu_bank/lsu_bank.v=$(HANDOFF_BAD)/empty.v doc/budgets.rst=doc/budgets.rst \
	     > $(HANDOFF_BAD)/manifest.log 2>&1; then \
	  cat $(HANDOFF_BAD)/manifest.log; echo "handoff-bad: the empty netlist passed"; exit 1; \
	fi
	cat $(HANDOFF_BAD)/manifest.log
	grep -q '^FAIL lsu_bank/lsu_bank.v: .* is empty' $(HANDOFF_BAD)/manifest.log \
	  || { echo "handoff-bad: the manifest failed for another reason"; exit 1; }
	for file in $(HANDOFF_DIR)/lsu_bank/* $(HANDOFF_DIR)/lsu_cluster/*; do \
	  ln -s "$$(realpath $$file)" $(HANDOFF_BAD)/set/$${file#$(HANDOFF_DIR)/}; \
	done
	rm $(HANDOFF_BAD)/set/lsu_cluster/lsu_cluster.lef $(HANDOFF_BAD)/set/lsu_cluster/lsu_cluster.gds
	sed '/^  PIN scan_en$$/,/^  END scan_en$$/d' $(HANDOFF_DIR)/lsu_cluster/lsu_cluster.lef \
	  > $(HANDOFF_BAD)/set/lsu_cluster/lsu_cluster.lef
	ln -s "$$(realpath $(HANDOFF_DIR)/lsu_bank/lsu_bank.gds)" $(HANDOFF_BAD)/set/lsu_cluster/lsu_cluster.gds
	if $(HANDOFF_KLAYOUT) scripts/handoff_check.py --dir $(HANDOFF_BAD)/set > $(HANDOFF_BAD)/check.log 2>&1; then \
	  cat $(HANDOFF_BAD)/check.log; echo "handoff-bad: the damaged set passed"; exit 1; \
	fi
	cat $(HANDOFF_BAD)/check.log
	grep -q "^FAIL lsu_cluster.lef: missing \['scan_en'\]" $(HANDOFF_BAD)/check.log \
	  || { echo "handoff-bad: the lost LEF pin was not named"; exit 1; }
	grep -q "^FAIL lsu_cluster.gds: 0 instances of lsu_bank" $(HANDOFF_BAD)/check.log \
	  || { echo "handoff-bad: the unmerged GDS was not named"; exit 1; }
	if $(call script,lsu_cluster,scripts/handoff_views.tcl,CORNERS=slow \
	     HANDOFF_ODB=$(handoff_top)/6_final.odb HANDOFF_SPEF=$(handoff_top)/6_final.spef \
	     HANDOFF_SDC=$(CURDIR)/constraints/lsu_bank.func.sdc HANDOFF_VIEWS=$(abspath $(HANDOFF_BAD))/views) \
	     > $(HANDOFF_BAD)/views.log 2>&1; then \
	  echo "handoff-bad: the views were written without the clock port edit"; exit 1; \
	fi
	grep 'FLW-0973' $(HANDOFF_BAD)/views.log \
	  || { tail -n 5 $(HANDOFF_BAD)/views.log; echo "handoff-bad: the views failed for another reason"; exit 1; }
	echo "handoff-bad: the empty netlist, the lost pin, the unmerged GDS and the unedited SDC were caught"

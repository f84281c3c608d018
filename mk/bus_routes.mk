# ============================================================================
# bus_routes.mk: measured routes and flat slack of each bus
# ============================================================================

BUS_DIR          ?= build/bus_routes
BUS_ODB          ?= build/flow/lsu_cluster/results/asap7/lsu_cluster/base/6_final.odb
BUS_THREADS      ?= 4
BUS_SESSIONS     ?= func_SS func_FF shift_SS shift_FF

# Flat timing inputs, the same as flat-timing unless set
BUS_TOP_NETLIST  ?= $(FLAT_TOP_NETLIST)
BUS_TOP_SPEF     ?= $(FLAT_TOP_SPEF)
BUS_BANK_NETLIST ?= $(FLAT_BANK_NETLIST)
BUS_BANK_SPEF    ?= $(FLAT_BANK_SPEF)

.PHONY: bus-routes bus-routes-wire bus-routes-bad

# ----------------------------------------------------------------------------
# Routed wire
# ----------------------------------------------------------------------------

# The database is read as it is, so the target runs on any routed top and
# never starts a flow stage.
bus-routes-wire:
	mkdir -p $(BUS_DIR)
	BUS_STEP=routes BUS_DIR=$(BUS_DIR) BUS_ODB=$(BUS_ODB) \
	  openroad -no_splash -threads $(BUS_THREADS) -exit scripts/bus_routes.tcl \
	  > $(BUS_DIR)/routes.log 2>&1 || { tail -n 20 $(BUS_DIR)/routes.log; exit 1; }
	grep '^BUS ' $(BUS_DIR)/routes.log

# ----------------------------------------------------------------------------
# Flat slack
# ----------------------------------------------------------------------------

# One flat timing session for each mode and corner, through
# scripts/flat_timing.tcl, with the buses timed at its end
bus-slack-%:
	mkdir -p $(BUS_DIR)
	FLAT_LIBERTY="$(call flat_print,$(flat_liberty_$(word 2,$(subst _, ,$*))))" \
	FLAT_SRAMS="$(call flat_print,SRAMS)" \
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	FLAT_SDC=constraints/lsu_cluster.$(word 1,$(subst _, ,$*)).sdc \
	FLAT_OUT=$(BUS_DIR) FLAT_TOP=lsu_cluster FLAT_BLOCK=lsu_bank \
	FLAT_TOP_NETLIST=$(BUS_TOP_NETLIST) FLAT_TOP_SPEF=$(BUS_TOP_SPEF) \
	FLAT_BLOCK_NETLIST=$(BUS_BANK_NETLIST) FLAT_BLOCK_SPEF=$(BUS_BANK_SPEF) \
	BUS_STEP=slack BUS_DIR=$(BUS_DIR) \
	  timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads 1 -exit scripts/bus_routes.tcl \
	  > $(BUS_DIR)/slack.$*.log 2>&1 || { tail -n 20 $(BUS_DIR)/slack.$*.log; exit 1; }
	grep '^BUS ' $(BUS_DIR)/slack.$*.log

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# The tables of the bus plan's routed section, in $(BUS_DIR)/bus_routes.rst.
# Sessions run two at a time.
bus-routes:
	rm -f $(BUS_DIR)/bus_routes.tsv $(BUS_DIR)/bus_tracks.tsv $(BUS_DIR)/bus_slack.*.tsv
	$(MAKE) --no-print-directory bus-routes-wire
	$(MAKE) --no-print-directory -j 2 $(addprefix bus-slack-,$(BUS_SESSIONS))
	BUS_STEP=table BUS_DIR=$(BUS_DIR) tclsh scripts/bus_routes.tcl

# A database path that does not exist must fail.
bus-routes-bad:
	mkdir -p $(BUS_DIR)
	if $(MAKE) --no-print-directory bus-routes-wire BUS_DIR=$(BUS_DIR)/bad \
	     BUS_ODB=$(BUS_DIR)/missing.odb > $(BUS_DIR)/bad.log 2>&1; then \
	  cat $(BUS_DIR)/bad.log; echo "bus-routes-bad: the missing database passed"; exit 1; \
	fi
	grep -q 'BUS FAIL no database' $(BUS_DIR)/bad.log \
	  || { cat $(BUS_DIR)/bad.log; echo "bus-routes-bad: failed for another reason"; exit 1; }
	echo "bus-routes-bad: the missing database was caught"

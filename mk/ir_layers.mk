# ============================================================================
# ir_layers.mk: top static IR drop by layer, own analysis
# ============================================================================

IR_LAYERS_DIR         ?= build/ir_layers
IR_LAYERS_ODB         ?= $(call results,lsu_cluster)/6_final.odb
IR_LAYERS_POWER       ?= build/signoff/lsu_cluster/power/instances.tsv
IR_LAYERS_BANK_REPORT ?= build/signoff/lsu_bank/report.json
IR_LAYERS_THREADS     ?= 2
IR_LAYERS_FEED_SIZE   ?= 1.6
IR_LAYERS_SPLIT       ?= 1

# $(call ir_layers_run,FOLDER,NET)
ir_layers_run = IR_ODB=$(abspath $(IR_LAYERS_ODB)) IR_NET=$(2) IR_DIR=$(abspath $(1)) \
  IR_POWER=$(abspath $(IR_LAYERS_POWER)) IR_BANK_REPORT=$(abspath $(IR_LAYERS_BANK_REPORT)) \
  IR_SOURCES=$(abspath $(1))/sources.toml IR_FEED_SIZE=$(IR_LAYERS_FEED_SIZE) IR_SPLIT=$(IR_LAYERS_SPLIT) \
  openroad -python -exit -threads $(IR_LAYERS_THREADS) scripts/ir_layers.py

.PHONY: ir-layers ir-layers-sources ir-layers-VDD ir-layers-VSS ir-layers-bad

# Both rails, in parallel under make -j2
ir-layers: ir-layers-VDD ir-layers-VSS
	cat $(IR_LAYERS_DIR)/VDD.summary $(IR_LAYERS_DIR)/VSS.summary

# Feed points of the database's own M9 straps, as sign-off places them
ir-layers-sources:
	test -s $(IR_LAYERS_ODB) || { echo "ir-layers: missing database $(IR_LAYERS_ODB)"; exit 1; }
	mkdir -p $(IR_LAYERS_DIR)
	CHECK_ODB=$(abspath $(IR_LAYERS_ODB)) openroad -python -exit scripts/power_sources.py \
	  > $(IR_LAYERS_DIR)/sources.toml

ir-layers-VDD ir-layers-VSS: ir-layers-%: ir-layers-sources
	$(call ir_layers_run,$(IR_LAYERS_DIR),$*) > $(IR_LAYERS_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(IR_LAYERS_DIR)/$*.log; exit 1; }

# A power report that names no instance of the database must fail on it.
IR_LAYERS_BAD := $(IR_LAYERS_DIR)/bad
ir-layers-bad:
	mkdir -p $(IR_LAYERS_BAD)
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nnone\tBUFx2_ASAP7_75t_R\t0\t0\t0\t1e-6\n' \
	  > $(IR_LAYERS_BAD)/instances.tsv
	if $(MAKE) --no-print-directory ir-layers-VDD IR_LAYERS_DIR=$(IR_LAYERS_BAD) \
	     IR_LAYERS_POWER=$(IR_LAYERS_BAD)/instances.tsv > $(IR_LAYERS_BAD)/make.log 2>&1; then \
	  echo "ir-layers-bad: a power report without instances passed"; exit 1; \
	fi
	grep -q '^ir_layers: FAIL .* matches 0 instances' $(IR_LAYERS_BAD)/VDD.log \
	  || { cat $(IR_LAYERS_BAD)/make.log; echo "ir-layers-bad: failed for another reason"; exit 1; }
	echo "ir-layers-bad: the report without instances was caught"

# ============================================================================
# orfs.mk: project scripts run inside the ORFS make environment
# ============================================================================

# FLOW_SCRIPT sees every variable of the block's config.mk and the platform,
# and its exit status reaches make.
.PHONY: flow-script
flow-script:
	@mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	$(OPENROAD_CMD) -no_splash $(if $(filter %.py,$(FLOW_SCRIPT)),-python) $(FLOW_SCRIPT)

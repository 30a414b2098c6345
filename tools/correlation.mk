# =============================================================================
# correlation.mk      Tool command of the slack correlation
# =============================================================================

.PHONY: correlation-slacks

correlation-slacks:
	@test -n "$(CORR_CONSTRAINTS)" || { echo "correlation: CORR_REVISION is scu_r21 or scu_r21_revb"; exit 1; }
	@test -f $(CORR_ODB) || { echo "correlation: no routed checkpoint $(CORR_ODB)"; exit 1; }
	mkdir -p $(CORR_BUILD)
	FLOW_BUILD=$(CORR_BUILD) CORR_ODB=$(CORR_ODB) CORR_CONSTRAINTS=$(CORR_CONSTRAINTS) \
	    CORR_SLACKS=$(CORR_BUILD)/slacks.tsv.tmp laypnr -exit scripts/slack_correlation.tcl \
	    > $(CORR_BUILD)/slacks.log 2>&1 || { tail -20 $(CORR_BUILD)/slacks.log; exit 1; }
	mv $(CORR_BUILD)/slacks.tsv.tmp $(CORR_BUILD)/slacks.tsv

# =============================================================================
# eco.mk              Tool commands of the revision B ECO
# =============================================================================

ECO_TOOL_ENV := FLOW_BUILD=$(ECO_BUILD)

# The ECO starts from a copy of revision A's routed checkpoint.
$(call eco_stage,start): $(FLOW_BUILD)/final/scu.odb
	mkdir -p $(dir $@)
	cp $(FLOW_BUILD)/final/scu.def $(FLOW_BUILD)/final/scu.v $(dir $@)
	cp $< $@

$(ECO_BUILD)/%/scu.odb: flow/setup.tcl flow/parasitics.tcl tools/hooks/route.tcl
	mkdir -p $(ECO_BUILD)/logs
	$(ECO_TOOL_ENV) laypnr -exit $(firstword $(filter-out eco/report.tcl,$(filter eco/%.tcl,$^))) \
	    > $(ECO_BUILD)/logs/$*.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/$*.log; exit 1; }

# Insertion delay and skew over every sink, as for revision A.
$(ECO_BUILD)/final/clock.rpt: $(call eco_stage,final) scripts/clock_report.tcl
	$(ECO_TOOL_ENV) CLOCK_STAGE=final laypnr -exit scripts/clock_report.tcl > $@.log 2>&1 \
	    || { grep 'clock_report:' $@.log; exit 1; }
	grep 'clock_report:' $@.log > $@

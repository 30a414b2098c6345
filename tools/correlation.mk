# =============================================================================
# correlation.mk      Tool command of the slack correlation
# =============================================================================

.PHONY: correlation-slacks

correlation-slacks:
	@test -n "$(CORR_CONSTRAINTS)" || { echo "correlation: CORR_REVISION is scu_r23 or scu_r23_revb"; exit 1; }
	@test -f $(CORR_ODB) || { echo "correlation: no routed checkpoint $(CORR_ODB)"; exit 1; }
	mkdir -p $(CORR_BUILD)
	FLOW_BUILD=$(CORR_BUILD) CORR_ODB=$(CORR_ODB) CORR_CONSTRAINTS=$(CORR_CONSTRAINTS) \
	    CORR_SLACKS=$(CORR_BUILD)/slacks.tsv.tmp laypnr -exit scripts/slack_correlation.tcl \
	    > $(CORR_BUILD)/slacks.log 2>&1 || { tail -20 $(CORR_BUILD)/slacks.log; exit 1; }
	mv $(CORR_BUILD)/slacks.tsv.tmp $(CORR_BUILD)/slacks.tsv

# -----------------------------------------------------------------------------
# Tracing the gaps
# -----------------------------------------------------------------------------

# The routed checkpoint timed again by the flow's timer with one change at a
# time, so that each gap to sign-off splits into its parts: the corners that
# the session holds (TRACE_CORNERS) and the parasitics (TRACE_SPEF_DIR
# empty: the flow's own extraction; else sign-off's SPEF files). The full
# slow-corner setup paths of the endpoints in the correlation report's setup
# lists are written beside the slacks.
TRACE_NAME     ?= flow
TRACE_CORNERS  ?= slow fast
TRACE_SPEF_DIR ?=
TRACE_BUILD    := $(CORR_BUILD)/trace_$(TRACE_NAME)

.PHONY: correlation-trace

correlation-trace:
	@test -n "$(CORR_CONSTRAINTS)" || { echo "correlation: CORR_REVISION is scu_r23 or scu_r23_revb"; exit 1; }
	@test -f $(CORR_BUILD)/correlation.rpt || { echo "correlation-trace: run make correlation first"; exit 1; }
	mkdir -p $(TRACE_BUILD)
	awk '/^Setup, /{s=1; next} /^Hold, /{s=0} s && /^  / && !/Endpoint|worst/ {print $$1}' \
	    $(CORR_BUILD)/correlation.rpt | sort -u > $(TRACE_BUILD)/endpoints.txt
	@test -s $(TRACE_BUILD)/endpoints.txt || { echo "correlation-trace: no setup endpoint in the report"; exit 1; }
	FLOW_BUILD=$(TRACE_BUILD) CORR_ODB=$(CORR_ODB) CORR_CONSTRAINTS=$(CORR_CONSTRAINTS) \
	    TRACE_CORNERS="$(TRACE_CORNERS)" TRACE_SPEF_DIR=$(TRACE_SPEF_DIR) \
	    TRACE_ENDPOINTS=$(TRACE_BUILD)/endpoints.txt TRACE_SLACKS=$(TRACE_BUILD)/slacks.tsv.tmp \
	    TRACE_PATHS=$(TRACE_BUILD)/paths.rpt laypnr -exit scripts/slack_trace.tcl \
	    > $(TRACE_BUILD)/trace.log 2>&1 || { tail -20 $(TRACE_BUILD)/trace.log; exit 1; }
	mv $(TRACE_BUILD)/slacks.tsv.tmp $(TRACE_BUILD)/slacks.tsv
	@if [ "$(words $(TRACE_CORNERS))" = 2 ]; then \
	    python3 scripts/slack_correlation.py $(TRACE_BUILD)/slacks.tsv $(CORR_SIGNOFF) --count $(CORR_COUNT) \
	        --bound $(CORR_BOUND) --report $(TRACE_BUILD)/correlation.rpt > /dev/null; \
	    echo "correlation-trace: $(TRACE_NAME) against sign-off, exit $$?: $$(tail -n 1 $(TRACE_BUILD)/correlation.rpt)"; \
	fi

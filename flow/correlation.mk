# =============================================================================
# correlation.mk      Flow against sign-off slack, settings and target
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

CORR_REVISION ?= scu_r23
CORR_SIGNOFF  ?= build/signoff/$(CORR_REVISION)
CORR_BUILD    ?= build/corr/$(CORR_REVISION)
CORR_COUNT    ?= 20
CORR_BOUND    ?= 0.03

ifeq ($(CORR_REVISION),scu_r23)
CORR_ODB         ?= $(FLOW_BUILD)/final/scu.odb
CORR_CONSTRAINTS := load_timing
else ifeq ($(CORR_REVISION),scu_r23_revb)
CORR_ODB         ?= $(ECO_BUILD)/final/scu.odb
CORR_CONSTRAINTS := load_revb_timing
endif

# -----------------------------------------------------------------------------
# Target
# -----------------------------------------------------------------------------

# The routed checkpoint is timed as the flow's last stage times it, and the
# worst endpoints of the sign-off run are compared. The checkpoint is not
# a prerequisite, so that a changed flow script never starts a new route.
.PHONY: correlation

correlation: correlation-slacks
	python3 scripts/slack_correlation.py $(CORR_BUILD)/slacks.tsv $(CORR_SIGNOFF) \
	    --count $(CORR_COUNT) --bound $(CORR_BOUND) --report $(CORR_BUILD)/correlation.rpt

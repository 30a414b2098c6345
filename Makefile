# =============================================================================
# Makefile            Build, check and sign-off of the snoop control unit
# =============================================================================

SHELL := /bin/bash

.PHONY: all ci ci-signoff ci-early ci-ref model signoff clean

all: place

include flow/flow.mk
include tools/flow.mk
include tools/ownchecks.mk
include model/model.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_NETLIST        := $(FLOW_BUILD)/$(FLOW_CHECK_STAGE)/scu.v

ci: ci-ref reset-xcheck ci-flow ci-scan ci-early ci-signoff
	@echo "ci: every step passed"

ci-scan: ci-flow
	$(MAKE) scan-sim NETLIST=$(CI_NETLIST)

ci-ref:
	python3 -m pytest -q tests

SIGNOFF_CORES ?= 12

ci-signoff:
	signoff run signoff/scu.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci

ci-early: $(FLOW_BUILD)/$(FLOW_CHECK_STAGE)/scu.def
	signoff run signoff/scu.toml --early $< --out build/signoff/early

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The project's own checks run first: clock insertion and skew over every
# sink, the routed floorplan, a scan shift through every chain of the routed
# netlist and the reset X check. Supply feed points follow the routed grid.
# Each step prints its start time, so that a run record can give wall times.
SIGNOFF_FLAGS ?=
STEP = @date '+signoff step %T $(1)'

signoff: gds clock
	$(call STEP,floorplan check)
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/final/scu.def --settings flow/flow.mk \
	    --flow-dir flow --stage routed
	$(call STEP,scan shift)
	$(MAKE) scan-sim NETLIST=$(FLOW_BUILD)/final/scu.v
	$(call STEP,reset X check)
	$(MAKE) reset-xcheck
	$(call STEP,supply feed points)
	python3 scripts/power_sources.py $(FLOW_BUILD)/final/scu.def -o signoff/scu_power.toml
	$(call STEP,sign-off run)
	signoff run signoff/scu.toml -D layout=$(FLOW_BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(call STEP,done)

clean:
	rm -rf build/flow build/signoff

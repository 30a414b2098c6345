# =============================================================================
# Makefile            Build, check and sign-off of the snoop control unit
# =============================================================================

SHELL := /bin/bash

.PHONY: all ci ci-layout ci-signoff ci-early ci-ref floorplan-selftest model signoff clean

all: place

include flow/flow.mk
include tools/flow.mk
include tools/ownchecks.mk
include eco/eco.mk
include tools/eco.mk
include flow/correlation.mk
include tools/correlation.mk
include tools/views.mk
include model/model.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_NETLIST        := $(FLOW_BUILD)/$(FLOW_CHECK_STAGE)/scu.v

# The sign-off bench, coverage and mutant checks read only the RTL, so they
# run beside the layout steps.
ci:
	$(MAKE) -j 2 ci-signoff ci-layout
	@echo "ci: every step passed"

ci-layout: ci-ref reset-xcheck gate-enables gate-enables-selftest \
           ci-flow floorplan-selftest ci-scan ci-early

ci-scan: ci-flow
	$(MAKE) scan-sim NETLIST=$(CI_NETLIST)

ci-ref:
	python3 -m pytest -q tests

# The floorplan check on a placed DEF with a pin moved, with two bits of a
# bus swapped and with a spare flip-flop's reset tied off
floorplan-selftest: ci-flow
	bash tests/cases/floorplan_moved_pin.sh $(FLOW_BUILD)/$(FLOW_CHECK_STAGE)/scu.def
	bash tests/cases/floorplan_swapped_bits.sh $(FLOW_BUILD)/$(FLOW_CHECK_STAGE)/scu.def
	python3 tests/cases/floorplan_spare_reset.py $(FLOW_BUILD)/$(FLOW_CHECK_STAGE)/scu.def

SIGNOFF_CORES ?= 12

ci-signoff:
	signoff validate signoff/scu_r23_revb.toml
	signoff run signoff/scu_r23.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci

ci-early: ci-flow
	signoff run signoff/scu_r23.toml --early $(FLOW_BUILD)/$(FLOW_CHECK_STAGE)/scu.def \
	    --out build/signoff/early

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Both revisions are built and checked by the project's own scripts first
# (clock insertion and skew over every sink, the routed floorplan, one cell
# beside every input pin, a scan shift through every chain, the reset X
# check, the gate enables of the memory link, the revision B ECO's change
# limits, the views against the frames of releases 2.2, 2.1, 2.0 and 1.2), and
# the two sign-off runs then go side by side. Each step prints its start time,
# so that a run record can give wall times. Releases 2.2, 2.1, 2.0, 1.2 and 1.1
# are built from their own commits.
SIGNOFF_FLAGS     ?=
SIGNOFF_RUN_CORES ?= 6
STEP = @date '+signoff step %T $(1)'

signoff: signoff-checks-scu signoff-checks-scu_revb views views-frame-selftest
	$(call STEP,sign-off runs)
	$(MAKE) -j 2 signoff-run-scu_r23 signoff-run-scu_r23_revb
	$(call STEP,done)

.PHONY: signoff-checks-scu signoff-checks-scu_revb signoff-run-scu_r23 signoff-run-scu_r23_revb

signoff-checks-scu: gds clock
	$(call STEP,revision A floorplan check)
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/final/scu.def --settings flow/flow.mk \
	    --flow-dir flow --stage routed
	$(call STEP,revision A input port cells)
	python3 scripts/check_input_cells.py $(FLOW_BUILD)/final/scu.def
	python3 tests/cases/input_cells_moved_buffer.py $(FLOW_BUILD)/final/scu.def
	$(call STEP,revision A scan shift)
	$(MAKE) scan-sim NETLIST=$(FLOW_BUILD)/final/scu.v
	$(call STEP,reset X check)
	$(MAKE) reset-xcheck
	$(call STEP,supply feed points)
	python3 scripts/power_sources.py $(FLOW_BUILD)/final/scu.def -o signoff/scu_power.toml

signoff-checks-scu_revb: signoff-checks-scu eco-gds eco-clock eco-check
	$(call STEP,revision B floorplan check)
	python3 scripts/check_floorplan.py $(ECO_BUILD)/final/scu.def --settings flow/flow.mk \
	    --flow-dir flow --stage routed --memory-third north
	$(call STEP,revision B input port cells)
	python3 scripts/check_input_cells.py $(ECO_BUILD)/final/scu.def
	$(call STEP,revision B scan shift)
	$(MAKE) scan-sim NETLIST=$(ECO_BUILD)/final/scu.v
	$(call STEP,memory link gate enables)
	$(MAKE) gate-enables gate-enables-selftest

signoff-run-scu_r23:
	$(call STEP,revision A sign-off run)
	signoff run signoff/scu_r23.toml -D layout=$(FLOW_BUILD) -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_FLAGS)

signoff-run-scu_r23_revb:
	$(call STEP,revision B sign-off run)
	signoff run signoff/scu_r23_revb.toml -D layout=$(ECO_BUILD) -D revision=$(FLOW_BUILD) \
	    -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_FLAGS)

# -----------------------------------------------------------------------------
# The kit's extra DRC rules
# -----------------------------------------------------------------------------

# A release of this size leaves the extra rules out, so they are run on
# the final GDS of each revision by the drc check alone, side by side, with
# nothing else on the machine. The check runs the rules as nine KLayout
# runs a revision; on release 2.1 the whole target took 37 minutes. The
# configurations' patience of 6 gives each run six hours before the check's
# time-out.
DRC_EXTRA_CORES ?= 4

.PHONY: drc-extra drc-extra-scu_r23 drc-extra-scu_r23_revb

drc-extra:
	$(MAKE) -j 2 drc-extra-scu_r23 drc-extra-scu_r23_revb

drc-extra-scu_r23:
	signoff run signoff/scu_r23.toml --only drc -D layout=$(FLOW_BUILD) -j $(DRC_EXTRA_CORES) \
	    --out build/signoff/drc_extra/scu_r23

drc-extra-scu_r23_revb:
	signoff run signoff/scu_r23_revb.toml --only drc -D layout=$(ECO_BUILD) -D revision=$(FLOW_BUILD) \
	    -j $(DRC_EXTRA_CORES) --out build/signoff/drc_extra/scu_r23_revb

clean:
	rm -rf build/flow build/revb build/views build/signoff

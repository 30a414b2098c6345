# =============================================================================
# Makefile            Build, check and sign-off of the snoop control unit
# =============================================================================

SHELL := /bin/bash

.PHONY: all ci ci-layout ci-signoff ci-early ci-ref floorplan-selftest model signoff drc-extra clean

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
include eco/framing.mk
include tools/framing.mk
include tools/framing_bench.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_NETLIST        := $(FLOW_BUILD)/$(FLOW_CHECK_STAGE)/scu.v

# The sign-off bench, coverage and mutant checks read only the RTL, so they
# run beside the layout steps, on the patched copy of release 1.2. Release
# 1.1's bench list runs on the frozen RTL in the simulator. The framing run
# must fail on the frozen RTL and pass on the patched copy.
ci:
	$(MAKE) -j 3 ci-signoff ci-framing ci-layout
	@echo "ci: every step passed"

.PHONY: ci-signoff-1.1 ci-framing

ci-framing:
	$(MAKE) frozen-bench
	$(MAKE) framing-bench-frozen
	$(MAKE) framing-bench
	$(MAKE) framing-mutants
	$(MAKE) framing-mutants-selftest

ci-layout: ci-ref reset-xcheck ci-flow floorplan-selftest ci-scan ci-early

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

ci-signoff: framing-rtl
	signoff validate signoff/scu_revb.toml
	signoff validate signoff/scu_r12_revb.toml
	signoff run signoff/scu_r12.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci

# The sign-off bench of release 1.1, outside CI
ci-signoff-1.1:
	signoff run signoff/scu.toml --only design,bench -j 4 --out build/signoff/ci_1.1

ci-early: ci-flow
	signoff run signoff/scu.toml --early $(FLOW_BUILD)/$(FLOW_CHECK_STAGE)/scu.def \
	    --out build/signoff/early

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Release 1.2 is signed off here. Both 1.1 revisions are built and checked
# by the project's own scripts first (clock insertion and skew over every
# sink, the routed floorplan, a scan shift through every chain, the reset X
# check, the revision B ECO's change limits), then the framing ECO is made
# on each and checked the same way, with its own change limit of zero, its
# figures, its equivalence with the patched RTL and the 1.2 views. The two
# sign-off runs then go side by side. Each step prints its start time, so
# that a run record can give wall times. signoff-1.1 signs off the 1.1
# layouts with their own configurations.
SIGNOFF_FLAGS     ?=
SIGNOFF_RUN_CORES ?= 6
STEP = @date '+signoff step %T $(1)'

signoff: signoff-checks-scu signoff-checks-scu_revb signoff-checks-framing framing-views
	$(call STEP,sign-off runs)
	$(MAKE) -j 2 signoff-run-scu_r12 signoff-run-scu_r12_revb
	$(call STEP,done)

signoff-1.1: signoff-checks-scu signoff-checks-scu_revb views
	$(call STEP,sign-off runs)
	$(MAKE) -j 2 signoff-run-scu signoff-run-scu_revb
	$(call STEP,done)

.PHONY: signoff-1.1 signoff-checks-scu signoff-checks-scu_revb signoff-checks-framing
.PHONY: signoff-run-scu signoff-run-scu_revb signoff-run-scu_r12 signoff-run-scu_r12_revb

signoff-checks-scu: gds clock
	$(call STEP,revision A floorplan check)
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/final/scu.def --settings flow/flow.mk \
	    --flow-dir flow --stage routed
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
	$(call STEP,revision B scan shift)
	$(MAKE) scan-sim NETLIST=$(ECO_BUILD)/final/scu.v

signoff-checks-framing: signoff-checks-scu_revb framing-gds framing-checks
	$(call STEP,release 1.2 floorplan checks)
	python3 scripts/check_floorplan.py $(FRAMING_A)/final/scu.def --settings flow/flow.mk \
	    --flow-dir flow --stage routed
	python3 scripts/check_floorplan.py $(FRAMING_B)/final/scu.def --settings flow/flow.mk \
	    --flow-dir flow --stage routed --memory-third north
	$(call STEP,release 1.2 scan shift)
	$(MAKE) scan-sim NETLIST=$(FRAMING_A)/final/scu.v OWNCHECKS_BUILD=$(FRAMING_BUILD)/ownchecks/scu
	$(MAKE) scan-sim NETLIST=$(FRAMING_B)/final/scu.v OWNCHECKS_BUILD=$(FRAMING_BUILD)/ownchecks/scu_revb
	$(call STEP,release 1.2 reset X check)
	python3 scripts/reset_xcheck $(addprefix --replace ,$(FRAMING_FILES)) \
	    --out $(FRAMING_BUILD)/ownchecks/reset_xcheck
	$(call STEP,release 1.2 ECO figures)
	cat $(FRAMING_A)/final/framing.rpt $(FRAMING_B)/final/framing.rpt
	$(call STEP,release 1.2 logic comparison on a wrong mapping)
	$(MAKE) framing-selftest
	$(call STEP,release 1.2 framing runs and patch mutants)
	$(MAKE) framing-bench-frozen
	$(MAKE) framing-bench
	$(MAKE) framing-mutants
	$(MAKE) framing-mutants-selftest

signoff-run-scu:
	$(call STEP,revision A sign-off run)
	signoff run signoff/scu.toml -D layout=$(FLOW_BUILD) -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_FLAGS)

signoff-run-scu_revb:
	$(call STEP,revision B sign-off run)
	signoff run signoff/scu_revb.toml -D layout=$(ECO_BUILD) -D revision=$(FLOW_BUILD) \
	    -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_FLAGS)

signoff-run-scu_r12:
	$(call STEP,release 1.2 revision A sign-off run)
	signoff run signoff/scu_r12.toml -D layout=$(FRAMING_A) -D start=$(FLOW_BUILD) \
	    -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_FLAGS)

signoff-run-scu_r12_revb:
	$(call STEP,release 1.2 revision B sign-off run)
	signoff run signoff/scu_r12_revb.toml -D layout=$(FRAMING_B) -D start=$(ECO_BUILD) \
	    -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_FLAGS)

# -----------------------------------------------------------------------------
# The kit's extra DRC rules
# -----------------------------------------------------------------------------

# A release of this size leaves the extra rules out, so they are run on
# the final GDS of each revision by the drc check alone, side by side.
# Each takes about an hour.
DRC_EXTRA_CORES ?= 4

drc-extra:
	$(MAKE) -j 2 drc-extra-scu drc-extra-scu_revb

.PHONY: drc-extra-scu drc-extra-scu_revb

drc-extra-scu:
	signoff run signoff/scu.toml --only drc -D layout=$(FLOW_BUILD) -j $(DRC_EXTRA_CORES) \
	    --out build/signoff/drc_extra/scu

drc-extra-scu_revb:
	signoff run signoff/scu_revb.toml --only drc -D layout=$(ECO_BUILD) -D revision=$(FLOW_BUILD) \
	    -j $(DRC_EXTRA_CORES) --out build/signoff/drc_extra/scu_revb

# The same on the two changed layouts of release 1.2
.PHONY: drc-extra-1.2 drc-extra-scu_r12 drc-extra-scu_r12_revb

drc-extra-1.2:
	$(MAKE) -j 2 drc-extra-scu_r12 drc-extra-scu_r12_revb

drc-extra-scu_r12:
	signoff run signoff/scu_r12.toml --only drc -D layout=$(FRAMING_A) -D start=$(FLOW_BUILD) \
	    -j $(DRC_EXTRA_CORES) --out build/signoff/drc_extra/scu_r12

drc-extra-scu_r12_revb:
	signoff run signoff/scu_r12_revb.toml --only drc -D layout=$(FRAMING_B) -D start=$(ECO_BUILD) \
	    -j $(DRC_EXTRA_CORES) --out build/signoff/drc_extra/scu_r12_revb

clean:
	rm -rf build/flow build/revb build/views build/signoff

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

signoff: gds clock
	signoff run signoff/scu.toml

clean:
	rm -rf build/flow build/signoff

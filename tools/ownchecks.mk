# =============================================================================
# ownchecks.mk        Scan shift, reset X and gate enable checks
# =============================================================================

OWNCHECKS_BUILD ?= build/ownchecks
NETLIST         ?= $(FLOW_BUILD)/final/scu.v

.PHONY: scan-sim reset-xcheck ownchecks-selftest

# -----------------------------------------------------------------------------
# Scan shift through every chain of a stitched netlist
# -----------------------------------------------------------------------------

scan-sim:
	python3 scripts/scan_shift_sim $(NETLIST) --out $(OWNCHECKS_BUILD)/scan_shift

# -----------------------------------------------------------------------------
# Control outputs known after reset, RTL from X
# -----------------------------------------------------------------------------

reset-xcheck:
	python3 scripts/reset_xcheck --out $(OWNCHECKS_BUILD)/reset_xcheck

# -----------------------------------------------------------------------------
# Both checks on inputs with known faults
# -----------------------------------------------------------------------------

ownchecks-selftest:
	python3 tests/cases/scan_bad_netlist.py swap $(NETLIST)
	python3 tests/cases/scan_bad_netlist.py cut $(NETLIST)
	python3 tests/cases/scan_bad_netlist.py gate $(NETLIST)
	bash tests/cases/reset_bad_rtl.sh

# -----------------------------------------------------------------------------
# No memory link input at a clock gate enable (laypnr)
# -----------------------------------------------------------------------------

# The synthesized netlist passes, and a copy whose slot 5 gate takes
# mem_rd_valid must fail.
GATE_CHECK = GATE_NETLIST=$(1) GATE_SDC=$(FLOW_SDC) laypnr -exit scripts/check_gate_enables.tcl

.PHONY: gate-enables gate-enables-selftest

gate-enables: $(FLOW_NETLIST)
	mkdir -p $(OWNCHECKS_BUILD)/gate_enables
	$(call GATE_CHECK,$(FLOW_NETLIST)) > $(OWNCHECKS_BUILD)/gate_enables/check.log 2>&1 \
	    || { grep 'gate_enables:' $(OWNCHECKS_BUILD)/gate_enables/check.log; exit 1; }
	grep -E 'gate_enables: (receive gates|PASS)' $(OWNCHECKS_BUILD)/gate_enables/check.log

gate-enables-selftest: $(FLOW_NETLIST)
	mkdir -p $(OWNCHECKS_BUILD)/gate_enables
	bash tests/cases/gate_enable_from_input.sh $(FLOW_NETLIST) $(OWNCHECKS_BUILD)/gate_enables/wrong.v
	! $(call GATE_CHECK,$(OWNCHECKS_BUILD)/gate_enables/wrong.v) > $(OWNCHECKS_BUILD)/gate_enables/wrong.log 2>&1
	grep 'gate_enables: FAIL mem_rd_valid reaches' $(OWNCHECKS_BUILD)/gate_enables/wrong.log

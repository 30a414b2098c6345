# =============================================================================
# ownchecks.mk        Scan shift and reset X simulations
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

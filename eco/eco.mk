# =============================================================================
# eco.mk              Revision B settings and stage order
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

ECO_BUILD        ?= build/revb
ECO_SDC          ?= constraints/scu_revb_func.sdc
# The flow reads the memory link outputs up to 0.18 ns below sign-off,
# because the layout's timer takes the budget's reference pin as a capture
# clock. The setup margin is that gap plus 0.05 ns.
ECO_SETUP_MARGIN ?= 0.25
ECO_HOLD_MARGIN  ?= 0.03
# Share of each pin's capacitance limit, in percent, that the limit repair
# keeps in hand, because the router's extraction reads long nets up to 6%
# below sign-off's (specification, section 16.6).
ECO_CAP_MARGIN   ?= 6
ECO_MAX_CHANGES  ?= 2000
ECO_PORT_CELLS   ?= buf sg13g2_buf_8 inv sg13g2_inv_8

export ECO_SDC ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_CAP_MARGIN ECO_PORT_CELLS
export ECO_DIR := eco

# -----------------------------------------------------------------------------
# Stage order
# -----------------------------------------------------------------------------

# Revision A's routed checkpoint is copied, its memory link pins are moved
# and their nets routed again, timing and limits are repaired, and fill and
# the last routing follow. No RTL or testbench change is needed, so eco/
# holds no patch.
ECO_STAGES := start eco_pins eco_repair final
eco_stage   = $(ECO_BUILD)/$(1)/scu.odb

$(call eco_stage,eco_pins):   eco/route_pins.tcl eco/report.tcl $(ECO_SDC) $(call eco_stage,start)
$(call eco_stage,eco_repair): eco/repair.tcl eco/report.tcl $(call eco_stage,eco_pins)
$(call eco_stage,final):      eco/finish.tcl eco/report.tcl $(call eco_stage,eco_repair)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: eco eco-gds eco-clock eco-check

eco:       $(call eco_stage,final)
eco-gds:   $(ECO_BUILD)/final/scu.gds
eco-clock: $(ECO_BUILD)/final/clock.rpt
eco-check: $(ECO_BUILD)/final/eco_check.rpt

# The ECO's own limits: changed instances, SRAM places, clock tree cells
# and the clock leaves of moved port flip-flops.
$(ECO_BUILD)/final/eco_check.rpt: $(call eco_stage,final) scripts/check_eco.py
	python3 scripts/check_eco.py $(ECO_BUILD)/start/scu.def $(ECO_BUILD)/final/scu.def \
	    --limit $(ECO_MAX_CHANGES) --report $@.tmp
	mv $@.tmp $@

$(ECO_BUILD)/final/scu.gds: $(call eco_stage,final) scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(ECO_BUILD)/final/scu.def $@.tmp > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }
	mv $@.tmp $@

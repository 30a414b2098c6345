# =============================================================================
# flow.mk             Layout settings and stage order
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

FLOW_BUILD         ?= build/flow
FLOW_THREADS       ?= 4
FLOW_UTILIZATION   ?= 47
FLOW_ASPECT        ?= 1.4
FLOW_CELL_GROWTH   ?= 0.16
FLOW_PLACE_DENSITY ?= 0.5
FLOW_SDC           ?= constraints/scu_func.sdc
FLOW_SHIFT_SDC     ?= constraints/scu_shift.sdc

RTL_FILES    := rtl/scu_pkg.sv $(filter-out rtl/scu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_NETLIST := $(FLOW_BUILD)/synth/scu.v

export FLOW_BUILD FLOW_THREADS FLOW_UTILIZATION FLOW_ASPECT FLOW_CELL_GROWTH
export FLOW_PLACE_DENSITY FLOW_SDC FLOW_NETLIST
export FLOW_DIR := flow

# -----------------------------------------------------------------------------
# Stage order
# -----------------------------------------------------------------------------

FLOW_STAGES := floorplan macros pins pdn scan_swap place scan_stitch detail_place
flow_stage   = $(FLOW_BUILD)/$(1)/scu.odb

$(call flow_stage,floorplan):    $(FLOW_NETLIST) $(FLOW_SDC) flow/setup.tcl
$(call flow_stage,macros):       $(call flow_stage,floorplan)
$(call flow_stage,pins):         $(call flow_stage,macros)
$(call flow_stage,pdn):          $(call flow_stage,pins)
$(call flow_stage,scan_swap):    $(call flow_stage,pdn)
$(call flow_stage,place):        $(call flow_stage,scan_swap)
$(call flow_stage,scan_stitch):  $(call flow_stage,place)
$(call flow_stage,detail_place): $(call flow_stage,scan_stitch)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: synth floorplan place ci-flow

synth:     $(FLOW_NETLIST)
floorplan: $(call flow_stage,pdn)
place:     $(call flow_stage,detail_place)

# The checks of a placement: the floorplan script on its DEF, and the
# constraint, macro and supply checks of the layout tool in both modes.
FLOW_CHECK_STAGE ?= scan_stitch
$(FLOW_BUILD)/checks/floorplan.txt: $(call flow_stage,$(FLOW_CHECK_STAGE)) scripts/check_floorplan.py flow/flow.mk
	mkdir -p $(dir $@)
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/$(FLOW_CHECK_STAGE)/scu.def \
	    --settings flow/flow.mk --flow-dir flow > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

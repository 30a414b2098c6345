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
FLOW_PLACE_DENSITY ?= 0.42

# Core of the outline frozen in release 1.0, in um; empty sizes it from
# the cell area, the utilization and the aspect
FLOW_CORE_SIZE     ?= 2007.84 2812.32

# Spare cell clusters, one on each grid point of this pitch in um
FLOW_SPARE_PITCH   ?= 300
FLOW_SDC           ?= constraints/scu_func.sdc
FLOW_SHIFT_SDC     ?= constraints/scu_shift.sdc

# Clock tree and hold repair. The hold margin of the tree and global route
# stages covers the change from estimated to extracted wires; the routed
# repair then aims at its own margin on extracted wires.
FLOW_CTS_CLUSTER_SIZE   ?= 8
FLOW_CTS_MAX_SKEW       ?= 0.25
FLOW_HOLD_MARGIN        ?= 0.05
FLOW_SRAM_CLOCK_BUFFER  ?= sg13g2_buf_4
FLOW_CLOCK_DELAY_BUFFER ?= sg13g2_buf_2
FLOW_FILTER_CLOCK_ADVANCE ?= 0.15

# Clock tree cells, empty for the tree builder's own choice. The leaves aim
# at a slew of FLOW_CTS_MAX_SLEW in ns at the slow corner, against the
# builder's own 92.5 ps. Sign-off bounds the clock pin slew at the typical
# corner, which is the faster, to 150 ps, and the slower edge lets each
# leaf buffer drive a longer net with a smaller cell. With
# FLOW_GATES_AT_SINKS = 1 the clock gates are moved onto their registers,
# except those whose enables have less setup slack than FLOW_GATE_MOVE_SLACK
# in ns; it stays off, since it cost setup at the tree and gained little
# power.
FLOW_CTS_BUFFERS        ?=
FLOW_CTS_ROOT_BUFFER    ?=
FLOW_CTS_MAX_SLEW       ?= 0.15
FLOW_GATES_AT_SINKS     ?= 0
FLOW_GATE_MOVE_SLACK    ?= 1.5

# Input port cells, the wider one for inputs over the fanout limit
FLOW_PORT_BUFFER        ?= sg13g2_buf_2
FLOW_PORT_BUFFER_WIDE   ?= sg13g2_buf_4

# Global routing capacity kept back on each layer. With release 2.0's
# shares (0.65, 0.65, 0.5, 0.15, 0.15) the 2.1 netlist left 1,744 tracks of
# overflow, mostly in the way west of bridge 1's ECC SRAM and at the filter
# SRAMs' east corners; these shares leave one track at one SRAM corner.
FLOW_GRT_ADJUST    ?= Metal1 0.5 Metal2 0.25 Metal3 0.3 Metal4 0.0 Metal5 0.0

# Setup slack that the global route stage's repair keeps in hand, in ns; it
# gives the rest to area
FLOW_SPEND_MARGIN  ?= 0.35

# Detailed routing and fill. Setup is repaired on extracted wires to a margin
# of its own, at least the flow's optimistic gap to sign-off plus 0.05 ns.
FLOW_ROUTED_SETUP_MARGIN ?= 0.1
FLOW_ROUTED_HOLD_MARGIN ?= 0.03

# Area recovery on routed wires. A cell is sized down only where every path
# through it has more setup slack than revision B's repair margin plus the
# flow's optimistic gap to sign-off on port paths (specification, section
# 16.6), in both revisions.
FLOW_RECOVER_GAP        ?= 0.024
FLOW_RECOVER_PASSES     ?= 3
FLOW_FILL_CELLS         ?= sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Clock targets of the specification
CLOCK_MAX_LATENCY  ?= 3.0
CLOCK_MAX_SKEW     ?= 0.6

RTL_FILES    := rtl/scu_pkg.sv $(filter-out rtl/scu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_NETLIST := $(FLOW_BUILD)/synth/scu.v

export FLOW_BUILD FLOW_THREADS FLOW_UTILIZATION FLOW_ASPECT FLOW_CELL_GROWTH
export FLOW_PLACE_DENSITY FLOW_CORE_SIZE FLOW_SPARE_PITCH FLOW_SDC FLOW_SHIFT_SDC FLOW_NETLIST
export FLOW_CTS_CLUSTER_SIZE FLOW_CTS_MAX_SKEW FLOW_HOLD_MARGIN FLOW_GRT_ADJUST FLOW_SPEND_MARGIN
export FLOW_SRAM_CLOCK_BUFFER FLOW_CLOCK_DELAY_BUFFER FLOW_FILTER_CLOCK_ADVANCE
export FLOW_CTS_BUFFERS FLOW_CTS_ROOT_BUFFER FLOW_CTS_MAX_SLEW FLOW_GATES_AT_SINKS FLOW_GATE_MOVE_SLACK
export FLOW_PORT_BUFFER FLOW_PORT_BUFFER_WIDE
export FLOW_ROUTED_SETUP_MARGIN FLOW_ROUTED_HOLD_MARGIN FLOW_RECOVER_GAP FLOW_RECOVER_PASSES \
       FLOW_FILL_CELLS CLOCK_MAX_LATENCY CLOCK_MAX_SKEW
export FLOW_DIR := flow

# -----------------------------------------------------------------------------
# Stage order
# -----------------------------------------------------------------------------

FLOW_STAGES := floorplan macros pins pdn scan_swap place scan_stitch detail_place \
               cts shift_repair groute droute recover
flow_stage   = $(FLOW_BUILD)/$(1)/scu.odb

$(call flow_stage,floorplan):    $(FLOW_NETLIST) $(FLOW_SDC) flow/setup.tcl flow/flow.mk
$(call flow_stage,macros):       $(call flow_stage,floorplan)
$(call flow_stage,pins):         $(call flow_stage,macros)
$(call flow_stage,pdn):          $(call flow_stage,pins)
$(call flow_stage,scan_swap):    $(call flow_stage,pdn)
$(call flow_stage,place):        $(call flow_stage,scan_swap) flow/spares.tcl flow/capture.tcl
$(call flow_stage,scan_stitch):  $(call flow_stage,place)
$(call flow_stage,detail_place): $(call flow_stage,scan_stitch)
$(call flow_stage,cts):          $(call flow_stage,detail_place)
$(call flow_stage,shift_repair): $(call flow_stage,cts) $(FLOW_SHIFT_SDC)
$(call flow_stage,groute):       $(call flow_stage,shift_repair)
$(call flow_stage,droute):       $(call flow_stage,groute)
$(call flow_stage,recover):      $(call flow_stage,droute) constraints/scu_revb_func.sdc eco/eco.mk

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: synth floorplan place cts groute route gds clock ci-flow

synth:     $(FLOW_NETLIST)
floorplan: $(call flow_stage,pdn)
place:     $(call flow_stage,detail_place)
cts:       $(call flow_stage,cts)
groute:    $(call flow_stage,groute)
route:     $(FLOW_BUILD)/final/scu.odb
gds:       $(FLOW_BUILD)/final/scu.gds
clock:     $(FLOW_BUILD)/final/clock.rpt

# The GDS is the routed DEF with the kit's cell and SRAM layouts merged in.
$(FLOW_BUILD)/final/scu.gds: $(FLOW_BUILD)/final/scu.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(FLOW_BUILD)/final/scu.def $@.tmp > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }
	mv $@.tmp $@

include flow/picture.mk

# The checks of a placement: the floorplan script on its DEF, and the
# constraint, macro and supply checks of the layout tool in both modes.
FLOW_CHECK_STAGE ?= scan_stitch
$(FLOW_BUILD)/checks/floorplan.txt: $(call flow_stage,$(FLOW_CHECK_STAGE)) scripts/check_floorplan.py flow/flow.mk
	mkdir -p $(dir $@)
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/$(FLOW_CHECK_STAGE)/scu.def \
	    --settings flow/flow.mk --flow-dir flow > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# =============================================================================
# flow.mk             Tool commands of synthesis, layout and equivalence
# =============================================================================

KIT_LIB   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB  := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS := $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                 RM_IHPSG13_2P_256x16_c2_bm_bist,$(KIT_LIB)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

# -----------------------------------------------------------------------------
# Synthesis (gatesyn)
# -----------------------------------------------------------------------------

$(FLOW_NETLIST): $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(dir $@)
	gatesyn tools/synth.tcl $(dir $@) $(FLOW_SDC) $(RTL_FILES) > $(dir $@)synth.log 2>&1 \
	    || { tail -20 $(dir $@)synth.log; exit 1; }
	grep 'FLOW-040' $(dir $@)synth.log

# -----------------------------------------------------------------------------
# Layout stages (laypnr)
# -----------------------------------------------------------------------------

# Steps that need the layout tool's own commands are procedures in hooks/,
# which the stage scripts source.
export FLOW_TOOL_HOOKS := tools/hooks

$(FLOW_BUILD)/%/scu.odb: flow/%.tcl flow/setup.tcl flow/parasitics.tcl
	mkdir -p $(FLOW_BUILD)/logs
	laypnr -exit flow/$*.tcl > $(FLOW_BUILD)/logs/$*.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/$*.log; exit 1; }

# The routed stages use the router hooks, and the last of them, fill and
# final routing, writes the final checkpoint.
$(call flow_stage,droute) $(call flow_stage,recover): tools/hooks/route.tcl

$(FLOW_BUILD)/final/scu.odb: flow/finish.tcl flow/setup.tcl flow/parasitics.tcl tools/hooks/route.tcl $(call flow_stage,recover)
	mkdir -p $(FLOW_BUILD)/logs
	laypnr -exit flow/finish.tcl > $(FLOW_BUILD)/logs/finish.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/finish.log; exit 1; }

# Insertion delay and skew of both trees at the slow corner.
$(FLOW_BUILD)/final/clock.rpt: $(FLOW_BUILD)/final/scu.odb scripts/clock_report.tcl
	CLOCK_STAGE=final laypnr -exit scripts/clock_report.tcl > $@.log 2>&1 \
	    || { grep 'clock_report:' $@.log; exit 1; }
	grep 'clock_report:' $@.log > $@

# Constraint, macro and supply checks in each mode. A constraint that
# matches nothing is only a warning of the timer, so its log is searched.
$(FLOW_BUILD)/checks/%.ci: $(call flow_stage,$(FLOW_CHECK_STAGE)) flow/ci_checks.tcl constraints/scu_%.sdc
	mkdir -p $(dir $@)
	CHECK_STAGE=$(FLOW_CHECK_STAGE) CHECK_SDC=constraints/scu_$*.sdc \
	    laypnr -exit flow/ci_checks.tcl > $@.log 2>&1 || { grep 'ci_checks:' $@.log; exit 1; }
	! grep -E 'STA-03[0-9][0-9].* not found|does nothing|matches nothing' $@.log
	grep 'ci_checks:' $@.log > $@

# -----------------------------------------------------------------------------
# Equivalence (eqcheck)
# -----------------------------------------------------------------------------

# eqcheck refuses linked paths and inputs in its working folder, so the job
# runs in the resolved folder with its inputs one level down.
EQCHECK_STAGE ?= $(FLOW_CHECK_STAGE)
EQCHECK_DIR   := $(FLOW_BUILD)/eqcheck

$(EQCHECK_DIR)/pass: $(call flow_stage,$(EQCHECK_STAGE)) $(FLOW_NETLIST) tools/eqcheck/job.yaml tools/eqcheck/netlist.tcl
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top scu --lib $(CELL_LIB) $(addprefix --lib ,$(SRAM_LIBS)) --remove-port scan_out \
	    --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	EQCHECK_STAGE=$(EQCHECK_STAGE) EQCHECK_NETLIST=$(EQCHECK_DIR)/in/net.v \
	    laypnr -exit tools/eqcheck/netlist.tcl > $(EQCHECK_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(EQCHECK_DIR)/netlist.log; exit 1; }
	cp $(CELL_LIB) $(EQCHECK_DIR)/in/cells.lib
	cp $(word 1,$(SRAM_LIBS)) $(EQCHECK_DIR)/in/sram_512x64.lib
	cp $(word 2,$(SRAM_LIBS)) $(EQCHECK_DIR)/in/sram_256x32.lib
	cp $(word 3,$(SRAM_LIBS)) $(EQCHECK_DIR)/in/sram_256x16.lib
	cp -r $(dir $(FLOW_NETLIST))hints $(EQCHECK_DIR)/in/hints
	cp tools/eqcheck/job.yaml $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	tail -3 $$(realpath $(EQCHECK_DIR))/run.log
	touch $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: equivalence
equivalence: $(EQCHECK_DIR)/pass

ci-flow: $(FLOW_BUILD)/checks/func.ci $(FLOW_BUILD)/checks/shift.ci \
         $(FLOW_BUILD)/checks/floorplan.txt $(EQCHECK_DIR)/pass

# Worst setup slack by path class of one stage (CLASS_STAGE). The routed
# stage, final, is timed on extracted wires. classes-revb reads revision B's
# routed checkpoint with its own constraints, into build/classes/revb.
CLASS_STAGE       ?= groute
CLASS_ODB         ?=
CLASS_CONSTRAINTS ?= load_timing

.PHONY: classes classes-revb
classes:
	mkdir -p $(FLOW_BUILD)/$(CLASS_STAGE)
	CLASS_STAGE=$(CLASS_STAGE) CLASS_ODB=$(CLASS_ODB) CLASS_CONSTRAINTS=$(CLASS_CONSTRAINTS) \
	    laypnr -exit flow/classes.tcl > $(FLOW_BUILD)/$(CLASS_STAGE)/classes.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/$(CLASS_STAGE)/classes.log; exit 1; }
	cat $(FLOW_BUILD)/$(CLASS_STAGE)/classes.rpt

classes-revb:
	$(MAKE) classes FLOW_BUILD=build/classes/revb CLASS_STAGE=final \
	    CLASS_ODB=$(ECO_BUILD)/final/scu.odb CLASS_CONSTRAINTS=load_revb_timing

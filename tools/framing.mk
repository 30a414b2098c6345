# =============================================================================
# framing.mk          Tool commands of release 1.2
# =============================================================================

# Synthesis of the patched copy, with the script and constraints of the
# frozen RTL's netlist. It is the reference of the 1.2 logic comparison.
$(FRAMING_SYNTH): $(FRAMING_RTL)/.patched $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(dir $@)
	gatesyn tools/synth.tcl $(dir $@) $(FLOW_SDC) $(FRAMING_FILES) > $(dir $@)synth.log 2>&1 \
	    || { tail -20 $(dir $@)synth.log; exit 1; }
	grep 'FLOW-040' $(dir $@)synth.log

# -----------------------------------------------------------------------------
# Equivalence with the patched copy (eqcheck)
# -----------------------------------------------------------------------------

# As for the frozen RTL: the reference is the patched copy without scan
# outputs, and the job runs in the resolved folder with its inputs one
# level down. $(1) is the layout folder, $(2) its stage.
define framing_eqcheck
$(1)/eqcheck/pass: $(1)/$(2)/scu.odb $(FRAMING_SYNTH) tools/eqcheck/job.yaml tools/eqcheck/netlist.tcl
	rm -rf $(1)/eqcheck && mkdir -p $(1)/eqcheck/in
	gatesyn ref --top scu --lib $(CELL_LIB) $(addprefix --lib ,$(SRAM_LIBS)) --remove-port scan_out \
	    --findings $(1)/eqcheck/in/findings.txt -o $(1)/eqcheck/in/ref.v $(FRAMING_FILES) \
	    > $(1)/eqcheck/ref.log 2>&1 || { tail -20 $(1)/eqcheck/ref.log; exit 1; }
	FLOW_BUILD=$(1) EQCHECK_STAGE=$(2) EQCHECK_NETLIST=$(1)/eqcheck/in/net.v \
	    laypnr -exit tools/eqcheck/netlist.tcl > $(1)/eqcheck/netlist.log 2>&1 \
	    || { tail -20 $(1)/eqcheck/netlist.log; exit 1; }
	cp $(CELL_LIB) $(1)/eqcheck/in/cells.lib
	cp $(word 1,$(SRAM_LIBS)) $(1)/eqcheck/in/sram_512x64.lib
	cp $(word 2,$(SRAM_LIBS)) $(1)/eqcheck/in/sram_256x32.lib
	cp $(word 3,$(SRAM_LIBS)) $(1)/eqcheck/in/sram_256x16.lib
	cp -r $(dir $(FRAMING_SYNTH))hints $(1)/eqcheck/in/hints
	cp tools/eqcheck/job.yaml $(1)/eqcheck/job.yaml
	cd $$$$(realpath $(1)/eqcheck) && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	tail -3 $$$$(realpath $(1)/eqcheck)/run.log
	touch $$@
endef

# -----------------------------------------------------------------------------
# Metal-only ECO stages (laypnr)
# -----------------------------------------------------------------------------

$(FRAMING_A)/start/scu.odb: $(FLOW_BUILD)/final/scu.odb
	mkdir -p $(dir $@)
	cp $(FLOW_BUILD)/final/scu.def $(FLOW_BUILD)/final/scu.v $(dir $@)
	cp $< $@

$(FRAMING_B)/start/scu.odb: $(ECO_BUILD)/final/scu.odb
	mkdir -p $(dir $@)
	cp $(ECO_BUILD)/final/scu.def $(ECO_BUILD)/final/scu.v $(dir $@)
	cp $< $@

# framing_tool FOLDER, SDC: one rule for the stages of a revision
define framing_tool
$(1)/%/scu.odb: flow/setup.tcl flow/parasitics.tcl tools/hooks/route.tcl
	mkdir -p $(1)/logs
	FLOW_BUILD=$(1) ECO_DIR=eco FRAMING_TABLE=$(FRAMING_TABLE) FRAMING_SDC="$(2)" \
	    laypnr -exit $$(firstword $$(filter eco/framing_%.tcl,$$(filter-out eco/framing_common.tcl,$$^))) \
	    > $(1)/logs/$$*.log 2>&1 || { tail -20 $(1)/logs/$$*.log; exit 1; }
	grep -E 'framing [a-z]+:' $(1)/logs/$$*.log

$(1)/final/clock.rpt: $(1)/final/scu.odb scripts/clock_report.tcl
	FLOW_BUILD=$(1) CLOCK_STAGE=final laypnr -exit scripts/clock_report.tcl > $$@.log 2>&1 \
	    || { grep 'clock_report:' $$@.log; exit 1; }
	grep 'clock_report:' $$@.log > $$@
endef

$(eval $(call framing_tool,$(FRAMING_A),$(FRAMING_SDC_A)))
$(eval $(call framing_tool,$(FRAMING_B),$(FRAMING_SDC_B)))
$(eval $(call framing_eqcheck,$(FRAMING_A),final))
$(eval $(call framing_eqcheck,$(FRAMING_B),final))

# -----------------------------------------------------------------------------
# The equivalence run on a wrong mapping
# -----------------------------------------------------------------------------

# A copy of the table takes the counter's bit 1 in place of bit 0 into the
# carry of three events. The ECO is mapped from it on revision A's start,
# and eqcheck must find the difference; a crash or time-out fails the case.
FRAMING_BAD := $(FRAMING_BUILD)/bad

$(FRAMING_BAD)/table.csv: $(FRAMING_TABLE)
	mkdir -p $(dir $@)
	sed 's/^spare_counters_nand0,B,u_csr.u_proto_count.count\[0\],/spare_counters_nand0,B,u_csr.u_proto_count.count[1],/' \
	    $< > $@
	! cmp -s $< $@

$(FRAMING_BAD)/start/scu.odb: $(FRAMING_A)/start/scu.odb
	mkdir -p $(dir $@)
	cp $(FRAMING_A)/start/scu.def $(FRAMING_A)/start/scu.v $(dir $@)
	cp $< $@

$(FRAMING_BAD)/map/scu.odb: eco/framing_map.tcl eco/framing_common.tcl $(FRAMING_BAD)/table.csv \
        $(FRAMING_BAD)/start/scu.odb flow/setup.tcl flow/parasitics.tcl
	mkdir -p $(FRAMING_BAD)/logs
	FLOW_BUILD=$(FRAMING_BAD) ECO_DIR=eco FRAMING_TABLE=$(FRAMING_BAD)/table.csv FRAMING_SDC="$(FRAMING_SDC_A)" \
	    laypnr -exit eco/framing_map.tcl > $(FRAMING_BAD)/logs/map.log 2>&1 \
	    || { tail -20 $(FRAMING_BAD)/logs/map.log; exit 1; }

$(eval $(call framing_eqcheck,$(FRAMING_BAD),map))

.PHONY: framing-selftest
framing-selftest: $(FRAMING_BAD)/map/scu.odb
	rm -f $(FRAMING_BAD)/eqcheck/pass
	! $(MAKE) $(FRAMING_BAD)/eqcheck/pass
	grep 'Verdict: NOT-EQUIVALENT' $(FRAMING_BAD)/eqcheck/run.log
	grep -q 'suspect: spare_counters_nand0' $(FRAMING_BAD)/eqcheck/run.log
	@echo "framing-selftest: the wrong mapping is found"

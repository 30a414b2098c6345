# =============================================================================
# module_equivalence.mk  Changed modules against release 2.0 (eqcheck)
# =============================================================================

MODULE_EQUIVALENCE       := scu_mem_link scu_bridge
MODULE_EQUIVALENCE_BUILD := build/module_equivalence

# Sources of a module besides its own file
MODULE_NEEDS              := scu_pkg.sv scu_clock_gate.sv
MODULE_NEEDS_scu_mem_link := scu_tmr_reg.sv
MODULE_NEEDS_scu_bridge   := scu_tmr_reg.sv scu_wb_ram.sv scu_secded72_check.sv

module_sources = $(MODULE_NEEDS) $(MODULE_NEEDS_$(1)) $(1).sv

# Release 2.0's RTL, from its release commit
MODULE_RELEASE := 8db5705

# -----------------------------------------------------------------------------
# Tool commands
# -----------------------------------------------------------------------------

# module_reference TOP, SOURCES, FILE
# The kit's clock gate is read from the library, so that the reference
# holds it as a known cell and eqcheck models its latch. The SRAMs are
# compared at their pins.
module_reference = gatesyn ref --top $(1) --lib $(CELL_LIB) $(addprefix --lib ,$(SRAM_LIBS)) --findings $(3).findings -o $(3) $(2) \
    > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

# module_gates TOP, SOURCES, FILE
# eqcheck takes word-level cells in the golden only, so the candidate is the
# new source in generic gates, written right after bit blasting and before
# any optimisation. A second job proves these gates against the new source.
# The name has to end in .gates.v, or the dump is written in another form.
module_gates = gatesyn --top $(1) --lib $(CELL_LIB) $(addprefix --lib ,$(SRAM_LIBS)) --registers keep --threads 4 \
    --dump blast=$(3) --stop-after blast $(2) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

# module_eqcheck FOLDER, TOP, GOLDEN, CANDIDATE, EXIT, VERDICT
# eqcheck refuses linked paths and inputs in its working folder, so the job
# runs in the resolved folder with its inputs one level down. A run counts
# only with the expected exit code and the matching verdict line.
define module_eqcheck
rm -rf $(1) && mkdir -p $(1)/in
cp $(3) $(1)/in/golden.v
cp $(3).boxes $(1)/in/golden.v.boxes
cp $(4) $(1)/in/candidate.v
cp $(CELL_LIB) $(1)/in/cells.lib
cp $(word 1,$(SRAM_LIBS)) $(1)/in/sram_512x64.lib
cp $(word 2,$(SRAM_LIBS)) $(1)/in/sram_256x32.lib
cp $(word 3,$(SRAM_LIBS)) $(1)/in/sram_256x16.lib
sed 's/@top@/$(2)/' tools/eqcheck/module_job.yaml > $(1)/job.yaml
cd $$(realpath $(1)) && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
test "$$(cat $(1)/exit_code)" = $(5) || { tail -20 $(1)/run.log; exit 1; }
grep -E 'Verdict: $(6) \(exit $(5)\)' $(1)/run.log
endef

# -----------------------------------------------------------------------------
# Module rules
# -----------------------------------------------------------------------------

# module_equivalence_rules TOP
# The release job compares the 2.0 reference with the new gates, and the
# form job the new reference with the same gates.
define module_equivalence_rules
$(MODULE_EQUIVALENCE_BUILD)/$(1)/old/.sources: tools/module_equivalence.mk
	rm -rf $$(@D) && mkdir -p $$(@D)/rtl
	for file in $(call module_sources,$(1)); do \
	    git show $(MODULE_RELEASE):rtl/$$$$file > $$(@D)/rtl/$$$$file || exit 1; \
	done
	touch $$@

$(MODULE_EQUIVALENCE_BUILD)/$(1)/old/ref.v: $(MODULE_EQUIVALENCE_BUILD)/$(1)/old/.sources
	$$(call module_reference,$(1),$(addprefix $$(@D)/rtl/,$(call module_sources,$(1))),$$@)

$(MODULE_EQUIVALENCE_BUILD)/$(1)/new/ref.v: $(addprefix rtl/,$(call module_sources,$(1)))
	mkdir -p $$(@D)
	$$(call module_reference,$(1),$$^,$$@)

$(MODULE_EQUIVALENCE_BUILD)/$(1)/new/blast.gates.v: $(addprefix rtl/,$(call module_sources,$(1)))
	mkdir -p $$(@D)
	$$(call module_gates,$(1),$$^,$$@)

$(MODULE_EQUIVALENCE_BUILD)/$(1)/release/pass: $(MODULE_EQUIVALENCE_BUILD)/$(1)/old/ref.v \
        $(MODULE_EQUIVALENCE_BUILD)/$(1)/new/blast.gates.v tools/eqcheck/module_job.yaml
	$$(call module_eqcheck,$$(@D),$(1),$$(word 1,$$^),$$(word 2,$$^),0,EQUIVALENT)
	touch $$@

$(MODULE_EQUIVALENCE_BUILD)/$(1)/form/pass: $(MODULE_EQUIVALENCE_BUILD)/$(1)/new/ref.v \
        $(MODULE_EQUIVALENCE_BUILD)/$(1)/new/blast.gates.v tools/eqcheck/module_job.yaml
	$$(call module_eqcheck,$$(@D),$(1),$$(word 1,$$^),$$(word 2,$$^),0,EQUIVALENT)
	touch $$@

.PHONY: module-equivalence-$(1)
module-equivalence-$(1): $(MODULE_EQUIVALENCE_BUILD)/$(1)/release/pass $(MODULE_EQUIVALENCE_BUILD)/$(1)/form/pass
	@grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' $$(addsuffix run.log,$$(dir $$^))
endef

$(foreach module,$(MODULE_EQUIVALENCE),$(eval $(call module_equivalence_rules,$(module))))

.PHONY: module-equivalence
module-equivalence: $(addprefix module-equivalence-,$(MODULE_EQUIVALENCE))

# -----------------------------------------------------------------------------
# Failing case
# -----------------------------------------------------------------------------

# A copy of the memory link in which the clock gate of receive slot 5 opens
# on rx_write 6 must end NOT-EQUIVALENT. A crash or time-out fails the case.
MODULE_WRONG := $(MODULE_EQUIVALENCE_BUILD)/scu_mem_link/wrong

.PHONY: module-equivalence-selftest
module-equivalence-selftest: $(MODULE_EQUIVALENCE_BUILD)/scu_mem_link/old/ref.v
	rm -rf $(MODULE_WRONG) && mkdir -p $(MODULE_WRONG)
	bash tests/cases/mem_link_wrong_enable.sh $(MODULE_WRONG)/scu_mem_link.sv
	$(call module_gates,scu_mem_link,$(addprefix rtl/,$(MODULE_NEEDS) $(MODULE_NEEDS_scu_mem_link)) \
	    $(MODULE_WRONG)/scu_mem_link.sv,$(MODULE_WRONG)/blast.gates.v)
	$(call module_eqcheck,$(MODULE_WRONG)/check,scu_mem_link,$<,$(MODULE_WRONG)/blast.gates.v,1,NOT-EQUIVALENT)
	@echo "module-equivalence-selftest: the wrong slot gate enable is found"

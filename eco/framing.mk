# =============================================================================
# framing.mk          Release 1.2: the memory link framing check
# =============================================================================

# The RTL under rtl/ stays frozen. Release 1.2 is the patch framing.patch,
# applied to a copy of it under the build folder; that copy is what the 1.2
# layouts are compared with, in logic and in simulation.

FRAMING_BUILD ?= build/framing
FRAMING_RTL   := $(FRAMING_BUILD)/rtl
FRAMING_FILES := $(patsubst rtl/%,$(FRAMING_RTL)/%,$(RTL_FILES))
FRAMING_SYNTH := $(FRAMING_BUILD)/synth/scu.v

.PHONY: framing-rtl framing-synth

framing-rtl:   $(FRAMING_RTL)/.patched
framing-synth: $(FRAMING_SYNTH)

# The copy is made anew whenever rtl/ or the patch changes, and the patch
# must apply without fuzz or offset.
$(FRAMING_RTL)/.patched: eco/framing.patch $(RTL_FILES)
	rm -rf $(FRAMING_RTL)
	mkdir -p $(FRAMING_RTL)
	cp $(RTL_FILES) $(FRAMING_RTL)/
	patch --directory=$(FRAMING_BUILD) --strip=1 --fuzz=0 --no-backup-if-mismatch \
	    < eco/framing.patch > $(FRAMING_BUILD)/patch.log
	! grep -E 'offset|fuzz|FAILED|reject' $(FRAMING_BUILD)/patch.log
	touch $@

$(FRAMING_FILES): $(FRAMING_RTL)/.patched

# -----------------------------------------------------------------------------
# Metal-only ECO on the 1.1 databases
# -----------------------------------------------------------------------------

# The spare cells and pins that the change rewires, for both revisions
FRAMING_TABLE := eco/framing_spares.csv
FRAMING_A     := $(FRAMING_BUILD)/scu
FRAMING_B     := $(FRAMING_BUILD)/scu_revb
FRAMING_SDC_A := $(FLOW_SDC)
FRAMING_SDC_B := $(FLOW_SDC) $(ECO_SDC)

# Each revision's routed 1.1 database is copied, the spare cells are
# rewired (map), the touched nets are routed (route), and the result is
# checked and timed (final). Fill, cells and the clock tree are left alone.
FRAMING_STAGES := start map route final

# framing_stages FOLDER: stage order and the scripts of each stage
define framing_stages
$(1)/map/scu.odb:   eco/framing_map.tcl eco/framing_common.tcl $(FRAMING_TABLE) $(1)/start/scu.odb
$(1)/route/scu.odb: eco/framing_route.tcl eco/framing_common.tcl $(1)/map/scu.odb
$(1)/final/scu.odb: eco/framing_final.tcl eco/framing_common.tcl eco/report.tcl $(1)/route/scu.odb
endef

$(eval $(call framing_stages,$(FRAMING_A)))
$(eval $(call framing_stages,$(FRAMING_B)))

# The ECO's own limits: no instance added, removed, resized or moved
FRAMING_MAX_CHANGES := 0

.PHONY: framing framing-gds framing-checks framing-views

framing:        $(FRAMING_A)/final/scu.odb $(FRAMING_B)/final/scu.odb
framing-gds:    $(FRAMING_A)/final/scu.gds $(FRAMING_B)/final/scu.gds
framing-checks: $(addsuffix /final/eco_check.rpt,$(FRAMING_A) $(FRAMING_B)) \
                $(addsuffix /final/clock.rpt,$(FRAMING_A) $(FRAMING_B)) \
                $(addsuffix /final/framing.rpt,$(FRAMING_A) $(FRAMING_B)) \
                $(addsuffix /eqcheck/pass,$(FRAMING_A) $(FRAMING_B))

%/final/eco_check.rpt: %/final/scu.odb scripts/check_eco.py
	python3 scripts/check_eco.py $*/start/scu.def $*/final/scu.def \
	    --limit $(FRAMING_MAX_CHANGES) --report $@.tmp
	mv $@.tmp $@

$(FRAMING_BUILD)/%/final/scu.gds: $(FRAMING_BUILD)/%/final/scu.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(FRAMING_BUILD)/$*/final/scu.def $@.tmp > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }
	mv $@.tmp $@

# Views of 1.2 from the changed layouts, named as before. A change in metal
# alone leaves the abstract and the pin file as they were in 1.1.
FRAMING_VIEWS = VIEWS_ROOT=$(FRAMING_BUILD)/views VIEWS_SAME_AS=views/1.1

.PHONY: framing-views-commit

framing-views:
	$(MAKE) views-one VIEWS_NAME=scu $(FRAMING_VIEWS) VIEWS_LAYOUT=$(FRAMING_A)
	$(MAKE) views-one VIEWS_NAME=scu_revb $(FRAMING_VIEWS) VIEWS_LAYOUT=$(FRAMING_B)

framing-views-commit: framing-views
	$(MAKE) views-commit-one VIEWS_NAME=scu $(FRAMING_VIEWS) VIEWS_LAYOUT=$(FRAMING_A) VIEWS_COMMITTED=views
	$(MAKE) views-commit-one VIEWS_NAME=scu_revb $(FRAMING_VIEWS) VIEWS_LAYOUT=$(FRAMING_B) VIEWS_COMMITTED=views

# Spare cells used and left, nets rerouted, wire by layer, antenna repairs
%/final/framing.rpt: %/final/scu.odb scripts/framing_report.py
	python3 scripts/framing_report.py $*/start/scu.def $*/final/scu.def \
	    --route-log $*/logs/route.log > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# Pictures of the change: the touched nets' wires by layer and the spare
# cells used, over the SRAMs and the spare clusters
.PHONY: framing-picture

framing-picture: doc/framing_eco.png doc/framing_eco_revb.png

doc/framing_eco.png: $(FRAMING_A)/final/scu.odb scripts/framing_picture.py $(FRAMING_TABLE)
	$(PYTHON_EXE) scripts/framing_picture.py $(FRAMING_A)/final/scu.def $(FRAMING_A)/map/touched_nets.txt \
	    $(FRAMING_TABLE) $@

doc/framing_eco_revb.png: $(FRAMING_B)/final/scu.odb scripts/framing_picture.py $(FRAMING_TABLE)
	$(PYTHON_EXE) scripts/framing_picture.py $(FRAMING_B)/final/scu.def $(FRAMING_B)/map/touched_nets.txt \
	    $(FRAMING_TABLE) $@

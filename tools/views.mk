# =============================================================================
# views.mk            Hand-off views of a routed revision
# =============================================================================

# Revision A is taken from the flow's folder, and revision B (scu_revb)
# from the ECO's.
VIEWS_NAME      ?= scu
VIEWS_REVISIONS := scu scu_revb
VIEWS_LAYOUT    ?= $(if $(filter scu,$(VIEWS_NAME)),$(FLOW_BUILD),$(ECO_BUILD))
VIEWS_STAGE     ?= final
VIEWS_FUNC_SDC  ?= constraints/scu_func.sdc \
                   $(filter-out constraints/scu_func.sdc,$(wildcard constraints/$(VIEWS_NAME)_func.sdc))
VIEWS_SHIFT_SDC ?= constraints/scu_shift.sdc \
                   $(filter-out constraints/scu_shift.sdc,$(wildcard constraints/$(VIEWS_NAME)_shift.sdc))
VIEWS_THREADS   ?= 4
VIEWS_CORNERS   := slow typ fast
VIEWS_SHIFT_CORNERS := slow fast

# Inputs that must be loaded in the netlist and have setup and hold arcs in
# every functional model
VIEWS_LOADED    ?= mem_rd_last

VIEWS_ROOT      ?= build/views

# Release 2.3's views are kept in their own folder. Those of releases 2.2,
# 2.1, 2.0 and 1.2 (in views/) give the frame that 2.3 keeps: LEF size, pin
# shapes and obstructions, and the pin file but for its budgets.
VIEWS_COMMITTED ?= views/2.3
VIEWS_SAME_AS   ?=
VIEWS_FRAME_AS  ?= views/2.2 views/2.1 views/2.0 views
VIEWS_DIR       := $(VIEWS_ROOT)/$(VIEWS_NAME)
VIEWS_ROUTED    := $(VIEWS_LAYOUT)/$(VIEWS_STAGE)
VIEWS_FUNC_LIBS  = $(foreach c,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(c).lib)
VIEWS_SHIFT_LIBS = $(foreach c,$(VIEWS_SHIFT_CORNERS),$(VIEWS_NAME)_shift_$(c).lib)
VIEWS_KEPT      := $(VIEWS_NAME).lef $(VIEWS_FUNC_LIBS) $(VIEWS_SHIFT_LIBS) $(VIEWS_NAME)_pins.csv
VIEWS_ENV        = FLOW_DIR=flow FLOW_BUILD=$(VIEWS_LAYOUT) FLOW_THREADS=$(VIEWS_THREADS) \
                   VIEWS_NAME=$(VIEWS_NAME) VIEWS_DIR=$(VIEWS_DIR) VIEWS_STAGE=$(VIEWS_STAGE) \
                   VIEWS_FUNC_SDC="$(strip $(VIEWS_FUNC_SDC))" VIEWS_SHIFT_SDC="$(strip $(VIEWS_SHIFT_SDC))"

.PHONY: views views-one views-commit views-commit-one views-selftest views-frame-selftest

# -----------------------------------------------------------------------------
# Abstract and pin file (laypnr)
# -----------------------------------------------------------------------------

$(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME)_pins.csv &: $(VIEWS_ROUTED)/scu.odb \
        $(VIEWS_FUNC_SDC) flow/views_abstract.tcl flow/setup.tcl
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_ENV) laypnr -exit flow/views_abstract.tcl > $(VIEWS_DIR)/logs/abstract.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }
	grep 'views_abstract:' $(VIEWS_DIR)/logs/abstract.log

# -----------------------------------------------------------------------------
# Parasitics and timing models, one corner and mode a session (laypnr)
# -----------------------------------------------------------------------------

$(VIEWS_DIR)/$(VIEWS_NAME)_%.lib $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef: $(VIEWS_ROUTED)/scu.odb \
        $(VIEWS_FUNC_SDC) flow/views_timing.tcl flow/parasitics.tcl tools/hooks/route.tcl
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_ENV) VIEWS_MODE=func VIEWS_CORNER=$* laypnr -exit flow/views_timing.tcl \
	    > $(VIEWS_DIR)/logs/timing_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/timing_$*.log; exit 1; }
	grep -E 'views_timing:|^worst slack' $(VIEWS_DIR)/logs/timing_$*.log

# The shift session reads the SPEF of the functional one. Make takes this
# rule for the shift models because its stem is the shorter.
$(VIEWS_DIR)/$(VIEWS_NAME)_shift_%.lib: $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef $(VIEWS_ROUTED)/scu.odb \
        $(VIEWS_SHIFT_SDC) flow/views_timing.tcl flow/parasitics.tcl tools/hooks/route.tcl
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_ENV) VIEWS_MODE=shift VIEWS_CORNER=$* laypnr -exit flow/views_timing.tcl \
	    > $(VIEWS_DIR)/logs/timing_shift_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/timing_shift_$*.log; exit 1; }
	grep -E 'views_timing:|^worst slack' $(VIEWS_DIR)/logs/timing_shift_$*.log

# -----------------------------------------------------------------------------
# Netlist and constraints by mode
# -----------------------------------------------------------------------------

$(VIEWS_DIR)/$(VIEWS_NAME).v: $(VIEWS_ROUTED)/scu.v
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/$(VIEWS_NAME)_func.sdc: $(VIEWS_FUNC_SDC)
	mkdir -p $(dir $@)
	cat $^ > $@

$(VIEWS_DIR)/$(VIEWS_NAME)_shift.sdc: $(VIEWS_SHIFT_SDC)
	mkdir -p $(dir $@)
	cat $^ > $@

# -----------------------------------------------------------------------------
# Views check
# -----------------------------------------------------------------------------

# check_views DIR: the kept views in DIR against the netlist, routed DEF and
# constraints of each mode
check_views = python3 scripts/check_views.py --netlist $(VIEWS_DIR)/$(VIEWS_NAME).v \
    --def $(VIEWS_ROUTED)/scu.def --lef $(1)/$(VIEWS_NAME).lef \
    --lib $(addprefix $(1)/,$(VIEWS_FUNC_LIBS)) --shift-lib $(addprefix $(1)/,$(VIEWS_SHIFT_LIBS)) \
    --func-sdc $(VIEWS_DIR)/$(VIEWS_NAME)_func.sdc --shift-sdc $(VIEWS_DIR)/$(VIEWS_NAME)_shift.sdc \
    $(addprefix --loaded ,$(VIEWS_LOADED)) --pins $(1)/$(VIEWS_NAME)_pins.csv \
    $(if $(VIEWS_SAME_AS),--same-as $(VIEWS_SAME_AS)) $(if $(VIEWS_FRAME_AS),--frame-as $(VIEWS_FRAME_AS))

VIEWS_BUILT := $(VIEWS_DIR)/$(VIEWS_NAME).lef \
    $(foreach c,$(VIEWS_CORNERS),.WAIT $(VIEWS_DIR)/$(VIEWS_NAME)_$(c).lib $(VIEWS_DIR)/$(VIEWS_NAME)_$(c).spef) \
    $(foreach c,$(VIEWS_SHIFT_CORNERS),.WAIT $(VIEWS_DIR)/$(VIEWS_NAME)_shift_$(c).lib) \
    $(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_DIR)/$(VIEWS_NAME)_func.sdc $(VIEWS_DIR)/$(VIEWS_NAME)_shift.sdc

# The sessions use VIEWS_THREADS each, so they run one after the other.
$(VIEWS_DIR)/check.txt: $(VIEWS_BUILT) scripts/check_views.py
	$(call check_views,$(VIEWS_DIR)) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

views: $(addprefix views-,$(VIEWS_REVISIONS))

views-one: $(VIEWS_DIR)/check.txt $(VIEWS_DIR)/$(VIEWS_NAME)_func.sdc $(VIEWS_DIR)/$(VIEWS_NAME)_shift.sdc

views-%:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-one VIEWS_NAME=$*

# The kept views are copied as built, headers included, and checked again.
views-commit: views
	for name in $(VIEWS_REVISIONS); do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-commit-one VIEWS_NAME=$$name || exit 1; \
	done

views-commit-one:
	mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_KEPT)) $(VIEWS_COMMITTED)/
	$(call check_views,$(VIEWS_COMMITTED))

# The cases damage copies of the built views, so they need the views but not
# their passing check.
VIEWS_BAD = python3 tests/cases/views_bad_pin.py $(1) $(VIEWS_DIR) $(VIEWS_ROUTED)/scu.def \
    --name $(VIEWS_NAME) --out $(VIEWS_ROOT)/bad

views-selftest: $(VIEWS_BUILT)
	$(call VIEWS_BAD,moved)
	$(call VIEWS_BAD,narrowed)
	$(call VIEWS_BAD,truncated)
	$(call VIEWS_BAD,shift_pin)
	$(call VIEWS_BAD,unclocked)

# The frame comparison on each earlier release's LEF with one pin moved, for
# both revisions
views-frame-selftest: views
	for name in $(VIEWS_REVISIONS); do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-frame-selftest-one VIEWS_NAME=$$name || exit 1; \
	done

views-frame-selftest-one:
	for frame in $(VIEWS_FRAME_AS); do $(call VIEWS_BAD,frame) --frame-as $$frame || exit 1; done

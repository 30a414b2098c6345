# =============================================================================
# picture.mk          Pictures of the routed block
# =============================================================================

.PHONY: picture

picture: doc/floorplan.png doc/layout.png

# Both pictures are drawn from the routed DEF as it stands, so that asking
# for a picture never starts the layout flow. Route first.
PICTURE_DEF := $(FLOW_BUILD)/final/scu.def

# Floorplan: cells coloured by unit, macros, pins and supply straps, no wiring.
doc/floorplan.png: $(PICTURE_DEF) scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py $(PICTURE_DEF) $@ \
	    > $(FLOW_BUILD)/final/floorplan_picture.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/final/floorplan_picture.log; exit 1; }
	tail -1 $(FLOW_BUILD)/final/floorplan_picture.log

# Routed view with the signal wiring, drawn by OpenROAD.
doc/layout.png: $(PICTURE_DEF) scripts/layout_picture.tcl
	LAYOUT_DEF=$(PICTURE_DEF) LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/layout_picture.tcl > $(FLOW_BUILD)/final/picture.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/final/picture.log; exit 1; }

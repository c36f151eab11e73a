# ---------------------------------------------------------------------------
# fill.mk   Release 1.3: fill on the 1.2 layout
# ---------------------------------------------------------------------------

# Release 1.2's final layout, rebuilt by grid/grid.mk, is the start. The
# sign-off's extraction leaves fill in the database out (specification,
# section 13.3), so the fill stage changes no database: release 1.3's
# database is release 1.2's final one, and the fill goes into the GDS alone,
# in the top cell on each metal's filler datatype.
FILL_BUILD := $(BUILD)/fill

# SHA-256 of release 1.2's final DEF, the layout of run signoff-7
GRID_DEF_SHA256 := 44038198010a97a7041d8412be4d16cc91c178e9c6b6069e83089786ff055d9b

FILL_COMMON    := fill/fill.mk $(GRID_COMMON)
FILL_FINAL_GDS := $(FILL_BUILD)/final.gds
FILL_WORKERS   ?= 8

# fill_run SCRIPT, STEM, ENVIRONMENT: one stage in the router on build/fill
fill_run = @echo "fill: $(2)" && \
           $(FLOW_ENV) FLOW_BUILD=$(CURDIR)/$(FILL_BUILD) \
           FLOW_SDC="$(addprefix $(CURDIR)/,$(ECO_FUNC_SDC))" $(3) ROUTER_HOOK=$(BACKEND_HOOK) \
           /usr/bin/time -f "wall %e s, peak %M kB" -o $(FILL_BUILD)/$(2).time \
           $(PNR) $(PNR_FLAGS) $(1) > $(FILL_BUILD)/$(2).log 2>&1 \
           || { tail -30 $(FILL_BUILD)/$(2).log; exit 1; }; \
           cat $(FILL_BUILD)/$(2).time

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------

$(FILL_BUILD)/base.ok: $(GRID_FINAL_DEF)
	mkdir -p $(FILL_BUILD)
	echo "$(GRID_DEF_SHA256)  $(GRID_FINAL_DEF)" | sha256sum --check
	cp $(GRID_BUILD)/floorplan_data.tcl $(GRID_BUILD)/scan_chains.tcl $(GRID_BUILD)/scan_chains.rpt \
	   $(GRID_BUILD)/power_sources.json $(FILL_BUILD)/
	touch $@

.PHONY: fill-base
fill-base: $(FILL_BUILD)/base.ok

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# The fill shapes, found on the 1.2 layout as the GDS stream reads it
$(STAMPS)/fill_shapes.hash: $(FILL_BUILD)/base.ok FORCE
	$(call stamp,$(GRID_FINAL_DEF) fill/fill_shapes.py fill/fill.toml $(FILL_COMMON) $(GDS_CELLS) $(FLOW_LEF),$(TOOL_VERSIONS))

$(FILL_BUILD)/fill_boxes.txt: $(STAMPS)/fill_shapes.hash
	$(GDS_PYTHON) fill/fill_shapes.py --def $(GRID_FINAL_DEF) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --lef $(FLOW_LEF) --cells $(GDS_CELLS) --top rhone_ldpc --settings fill/fill.toml \
	    --boxes $(FILL_BUILD)/fill_boxes.tmp --report $(FILL_BUILD)/fill_shapes.json \
	    --workers $(FILL_WORKERS) > $(FILL_BUILD)/fill_shapes.log 2>&1 \
	    || { tail -30 $(FILL_BUILD)/fill_shapes.log; exit 1; }
	mv $(FILL_BUILD)/fill_boxes.tmp $@
	grep '%' $(FILL_BUILD)/fill_shapes.log | tail -5

# The shapes into release 1.2's GDS, in its top cell
$(STAMPS)/fill_gds.hash: $(FILL_BUILD)/fill_boxes.txt $(GRID_FINAL_GDS) FORCE
	$(call stamp,$(GRID_FINAL_GDS) $(FILL_BUILD)/fill_boxes.txt $(FILL_BUILD)/fill_shapes.json \
	    fill/gds_fill.py $(FILL_COMMON),$(TOOL_VERSIONS))

$(FILL_FINAL_GDS): $(STAMPS)/fill_gds.hash
	$(GDS_PYTHON) fill/gds_fill.py --gds $(GRID_FINAL_GDS) --boxes $(FILL_BUILD)/fill_boxes.txt \
	    --report $(FILL_BUILD)/fill_shapes.json --top rhone_ldpc --out $(FILL_BUILD)/final.tmp.gds \
	    > $(FILL_BUILD)/gds.log 2>&1 || { tail -5 $(FILL_BUILD)/gds.log; exit 1; }
	mv $(FILL_BUILD)/final.tmp.gds $@
	tail -1 $(FILL_BUILD)/gds.log

.PHONY: fill-shapes fill-gds
fill-shapes: $(FILL_BUILD)/fill_boxes.txt
fill-gds:    $(FILL_FINAL_GDS)

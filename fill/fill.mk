# ---------------------------------------------------------------------------
# fill.mk   Metal fill in the release GDS
# ---------------------------------------------------------------------------

# Release 1.4's final layout, rebuilt by eco/resync/resync.mk, is the start.
# The sign-off's extraction leaves fill in the database out (specification,
# section 13.3), so the fill stage changes no database: the fill goes into
# the GDS alone, in the top cell on each metal's filler datatype. Release
# 1.3 filled release 1.2's layout in the same way.
FILL_BUILD := $(BUILD)/fill

FILL_START_BUILD := $(RESYNC_BUILD)
FILL_START_DEF   := $(RESYNC_FINAL_DEF)
FILL_START_GDS   := $(RESYNC_FINAL_GDS)

FILL_COMMON    := fill/fill.mk $(RESYNC_COMMON)
FILL_FINAL_GDS := $(FILL_BUILD)/final.gds
FILL_WORKERS   ?= 8

# fill_run SCRIPT, STEM, ENVIRONMENT: one stage in the router on build/fill
fill_run = @echo "fill: $(2)" && \
           $(FLOW_ENV) FLOW_BUILD=$(CURDIR)/$(FILL_BUILD) \
           FLOW_SDC="$(addprefix $(CURDIR)/,$(RESYNC_FUNC_SDC))" $(3) ROUTER_HOOK=$(BACKEND_HOOK) \
           /usr/bin/time -f "wall %e s, peak %M kB" -o $(FILL_BUILD)/$(2).time \
           $(PNR) $(PNR_FLAGS) $(1) > $(FILL_BUILD)/$(2).log 2>&1 \
           || { tail -30 $(FILL_BUILD)/$(2).log; exit 1; }; \
           cat $(FILL_BUILD)/$(2).time

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------

$(FILL_BUILD)/base.ok: $(FILL_START_DEF)
	mkdir -p $(FILL_BUILD)
	cp $(FILL_START_BUILD)/floorplan_data.tcl $(FILL_START_BUILD)/scan_chains.tcl $(FILL_START_BUILD)/scan_chains.rpt \
	   $(FILL_START_BUILD)/power_sources.json $(FILL_BUILD)/
	touch $@

.PHONY: fill-base
fill-base: $(FILL_BUILD)/base.ok

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# The fill shapes, found on the start layout as the GDS stream reads it
$(STAMPS)/fill_shapes.hash: $(FILL_BUILD)/base.ok FORCE
	$(call stamp,$(FILL_START_DEF) fill/fill_shapes.py fill/fill.toml $(FILL_COMMON) $(GDS_CELLS) $(FLOW_LEF),$(TOOL_VERSIONS))

$(FILL_BUILD)/fill_boxes.txt: $(STAMPS)/fill_shapes.hash
	$(GDS_PYTHON) fill/fill_shapes.py --def $(FILL_START_DEF) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --lef $(FLOW_LEF) --cells $(GDS_CELLS) --top rhone_ldpc --settings fill/fill.toml \
	    --boxes $(FILL_BUILD)/fill_boxes.tmp --report $(FILL_BUILD)/fill_shapes.json \
	    --workers $(FILL_WORKERS) > $(FILL_BUILD)/fill_shapes.log 2>&1 \
	    || { tail -30 $(FILL_BUILD)/fill_shapes.log; exit 1; }
	mv $(FILL_BUILD)/fill_boxes.tmp $@
	grep '%' $(FILL_BUILD)/fill_shapes.log | tail -5

# The shapes into the start layout's GDS, in its top cell
$(STAMPS)/fill_gds.hash: $(FILL_BUILD)/fill_boxes.txt $(FILL_START_GDS) FORCE
	$(call stamp,$(FILL_START_GDS) $(FILL_BUILD)/fill_boxes.txt $(FILL_BUILD)/fill_shapes.json \
	    fill/gds_fill.py $(FILL_COMMON),$(TOOL_VERSIONS))

$(FILL_FINAL_GDS): $(STAMPS)/fill_gds.hash
	$(GDS_PYTHON) fill/gds_fill.py --gds $(FILL_START_GDS) --boxes $(FILL_BUILD)/fill_boxes.txt \
	    --report $(FILL_BUILD)/fill_shapes.json --top rhone_ldpc --out $(FILL_BUILD)/final.tmp.gds \
	    > $(FILL_BUILD)/gds.log 2>&1 || { tail -5 $(FILL_BUILD)/gds.log; exit 1; }
	mv $(FILL_BUILD)/final.tmp.gds $@
	tail -1 $(FILL_BUILD)/gds.log

.PHONY: fill-shapes fill-gds
fill-shapes: $(FILL_BUILD)/fill_boxes.txt
fill-gds:    $(FILL_FINAL_GDS)

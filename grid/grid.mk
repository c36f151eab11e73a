# ---------------------------------------------------------------------------
# grid.mk   Release 1.2: supply grid ECO on the 1.1 layout
# ---------------------------------------------------------------------------

# Release 1.1's final layout, rebuilt by eco/eco.mk, is the start. The grid
# stage changes only the top metals' supply shapes and their vias, and the
# final stage of the flow checks, extracts and times the result in
# build/grid.
GRID_BUILD := $(BUILD)/grid

# SHA-256 of release 1.1's final DEF, the layout of run signoff-6
ECO_DEF_SHA256 := a5ac944ffe46432e96ba0510c3bc894ae4e53e2c0c35877fe6c14efcb963ec1c

GRID_COMMON    := grid/grid.mk $(ECO_COMMON)
GRID_FINAL_DEF := $(GRID_BUILD)/final.def
GRID_FINAL_GDS := $(GRID_BUILD)/final.gds

# grid_run SCRIPT, STEM, ENVIRONMENT: one stage in the router on build/grid
grid_run = @echo "grid: $(2)" && \
           $(FLOW_ENV) FLOW_BUILD=$(CURDIR)/$(GRID_BUILD) \
           FLOW_SDC="$(addprefix $(CURDIR)/,$(ECO_FUNC_SDC))" $(3) ROUTER_HOOK=$(BACKEND_HOOK) \
           /usr/bin/time -f "wall %e s, peak %M kB" -o $(GRID_BUILD)/$(2).time \
           $(PNR) $(PNR_FLAGS) $(1) > $(GRID_BUILD)/$(2).log 2>&1 \
           || { tail -30 $(GRID_BUILD)/$(2).log; exit 1; }; \
           cat $(GRID_BUILD)/$(2).time

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------

$(GRID_BUILD)/base.ok: $(ECO_FINAL_DEF)
	mkdir -p $(GRID_BUILD)
	echo "$(ECO_DEF_SHA256)  $(ECO_FINAL_DEF)" | sha256sum --check
	cp $(ECO_BUILD)/floorplan_data.tcl $(ECO_BUILD)/scan_chains.tcl $(ECO_BUILD)/scan_chains.rpt $(GRID_BUILD)/
	touch $@

.PHONY: grid-base
grid-base: $(GRID_BUILD)/base.ok

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(STAMPS)/grid_g1.hash: $(GRID_BUILD)/base.ok FORCE
	$(call stamp,$(ECO_FINAL_DEF) grid/supply_grid.tcl $(GRID_COMMON),$(TOOL_VERSIONS))

$(GRID_BUILD)/g1_grid.def $(GRID_BUILD)/power_sources.json &: $(STAMPS)/grid_g1.hash
	$(call grid_run,grid/supply_grid.tcl,g1_grid,GRID_INPUT=../eco/final.def GRID_STAGE=g1_grid)
	cat $(GRID_BUILD)/g1_grid.changes

# The flow's final stage reads the last timing round's DEF by name. No
# signal wire changes, so the grid stage's DEF stands in for it.
$(STAMPS)/grid_final.hash: $(GRID_BUILD)/g1_grid.def FORCE
	$(call stamp,$< flow/final.tcl $(GRID_COMMON),$(TOOL_VERSIONS))

$(GRID_FINAL_DEF) $(GRID_BUILD)/final.v &: $(STAMPS)/grid_final.hash
	ln -sf g1_grid.def $(GRID_BUILD)/11_eco_shift.def
	$(call grid_run,flow/final.tcl,final,)
	cat $(GRID_BUILD)/final.corners
	test -f $(GRID_BUILD)/final.drc
	@echo "router violations: $$(grep -c '^violation type' $(GRID_BUILD)/final.drc)"

$(STAMPS)/grid_gds.hash: $(GRID_FINAL_DEF) FORCE
	$(call stamp,$< flow/gds.py grid/grid.mk $(GDS_CELLS) $(FLOW_LEF),$(TOOL_VERSIONS))

$(GRID_FINAL_GDS): $(STAMPS)/grid_gds.hash
	$(GDS_PYTHON) flow/gds.py --def $(GRID_FINAL_DEF) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --lef $(FLOW_LEF) --cells $(GDS_CELLS) --top rhone_ldpc \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(GRID_BUILD)/final.tmp.gds \
	    > $(GRID_BUILD)/gds.log 2>&1 || { tail -30 $(GRID_BUILD)/gds.log; exit 1; }
	mv $(GRID_BUILD)/final.tmp.gds $@
	tail -1 $(GRID_BUILD)/gds.log

.PHONY: grid-stage grid-final grid-gds
grid-stage: $(GRID_BUILD)/g1_grid.def
grid-final: $(GRID_FINAL_DEF)
grid-gds:   $(GRID_FINAL_GDS)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

.PHONY: grid-route-check
grid-route-check: $(GRID_FINAL_DEF)
	$(PYTHON) scripts/check_route.py --def $(GRID_FINAL_DEF) --drc $(GRID_BUILD)/final.drc \
	    --corners $(GRID_BUILD)/final.corners

# Top metals of the 1.2 layout; release 1.1's grid is under the density
# minimum, which makes it the density check's bad input.
TOP_METAL_GDS := $(GRID_FINAL_GDS)
include grid/top_metal.mk

.PHONY: top-metal-density-bad
top-metal-density-bad: $(ECO_FINAL_GDS)
	mkdir -p $(TOP_METAL_BUILD)/density_bad
	@$(call finding,$(TOP_METAL) density --gds $(ECO_FINAL_GDS) --lef $(TOP_METAL_LEF) \
	    --work $(TOP_METAL_BUILD)/density_bad --threads $(TOP_METAL_THREADS),$(TOP_METAL_BUILD)/density_bad/check,release 1.1 grid under the density minimum)

# ---------------------------------------------------------------------------
# Drop by part of the supply path
# ---------------------------------------------------------------------------

# The sign-off's drop network of a layout, solved again and split at the
# worst points of each rail. The instances' power is a sign-off's power
# run, by default the last one's for both layouts. OpenROAD writes the
# network, since the router's own solver joins the macros' pins otherwise
# and reads a higher drop than the sign-off.
DROP_POWER        ?= $(BUILD)/signoff/rhone_ldpc/power/instances.tsv
DROP_POWER_BEFORE ?= $(DROP_POWER)
DROP_BUILD   := $(BUILD)/drop
DROP_POINTS  := --point worst=worst --point middle=worst:1357.19:1557.19
DROP_VSS     := --point clk_port=clkbuf_port_clk
DROP_VDD     := --point buffer=fanout4014

# drop_split NAME, DEF, SOURCES_JSON, POWER: both rails of one layout
define drop_split
	mkdir -p $(DROP_BUILD)/$(1)
	$(PYTHON) -c 'import json, sys; [print(net, *point) for net, points in json.load(open(sys.argv[1])).items() for point in points]' \
	    $(3) > $(DROP_BUILD)/$(1)/sources.txt
	$(FLOW_ENV) DROP_DEF=$(CURDIR)/$(2) DROP_OUT=$(CURDIR)/$(DROP_BUILD)/$(1) DROP_VOLTS=1.2 \
	    DROP_POWER=$(abspath $(4)) DROP_SOURCES=$(CURDIR)/$(DROP_BUILD)/$(1)/sources.txt \
	    openroad -no_init -no_splash -exit -threads 4 grid/drop_network.tcl > $(DROP_BUILD)/$(1)/network.log 2>&1 \
	    || { tail -20 $(DROP_BUILD)/$(1)/network.log; exit 1; }
	grep -A1 'Worstcase IR drop' $(DROP_BUILD)/$(1)/network.log
	$(PYTHON) grid/drop_share.py --network $(DROP_BUILD)/$(1)/VSS.sp --shapes $(DROP_BUILD)/$(1)/shapes.txt \
	    --net VSS --volts 0 --voltages $(DROP_BUILD)/$(1)/VSS.voltage.csv $(DROP_POINTS) $(DROP_VSS) \
	    --out $(DROP_BUILD)/$(1)/VSS.share
	$(PYTHON) grid/drop_share.py --network $(DROP_BUILD)/$(1)/VDD.sp --shapes $(DROP_BUILD)/$(1)/shapes.txt \
	    --net VDD --volts 1.2 --voltages $(DROP_BUILD)/$(1)/VDD.voltage.csv $(DROP_POINTS) $(DROP_VDD) \
	    --out $(DROP_BUILD)/$(1)/VDD.share
endef

.PHONY: drop-shares
drop-shares: $(ECO_FINAL_DEF) $(GRID_FINAL_DEF)
	@for file in $(DROP_POWER_BEFORE) $(DROP_POWER); do \
	  test -f $$file || { echo "drop shares: no power run at $$file"; exit 1; }; \
	done
	$(call drop_split,release_1_1,$(ECO_FINAL_DEF),$(ECO_BUILD)/power_sources.json,$(DROP_POWER_BEFORE))
	$(call drop_split,release_1_2,$(GRID_FINAL_DEF),$(GRID_BUILD)/power_sources.json,$(DROP_POWER))
	$(PYTHON) grid/drop_map.py --voltages $(DROP_BUILD)/release_1_1/VDD.voltage.csv \
	    $(DROP_BUILD)/release_1_2/VDD.voltage.csv --volts 1.2 --die $(DROP_DIE) \
	    --full-scale $(DROP_FULL_SCALE) --png $(DROP_BUILD)/drop_VDD.png
	$(PYTHON) grid/drop_map.py --voltages $(DROP_BUILD)/release_1_1/VSS.voltage.csv \
	    $(DROP_BUILD)/release_1_2/VSS.voltage.csv --volts 0 --die $(DROP_DIE) \
	    --full-scale $(DROP_FULL_SCALE) --png $(DROP_BUILD)/drop_VSS.png

# The maps of the run record, releases 1.1 and 1.2 side by side on one
# scale, red at the 1.6% limit (19.2 mV)
DROP_DIE        := 2332.8 2914.38
DROP_FULL_SCALE := 19.2

.PHONY: drop-pictures
drop-pictures: drop-shares
	cp $(DROP_BUILD)/drop_VDD.png $(DROP_BUILD)/drop_VSS.png runs/

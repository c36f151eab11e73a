# ---------------------------------------------------------------------------
# flow.mk   Layout stages from floorplan to global route
# ---------------------------------------------------------------------------

FLOW_BUILD   := $(BUILD)/flow
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
OPENROAD     ?= openroad

FLOW_PLACED_DEF := $(FLOW_BUILD)/5_scan.def
FLOW_ROUTED_DEF := $(FLOW_BUILD)/6_route.def
FLOW_NETLIST    := $(FLOW_BUILD)/final.v
FLOW_TEST_TARGETS := final floorplan-check route-check

FLOW_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
            $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef

# The scan script walks sets of names, whose order follows Python's string
# hashing; a fixed seed makes the chains, and so the layout, repeat exactly.
FLOW_ENV := PYTHONHASHSEED=0 FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(CURDIR)/$(FLOW_BUILD) \
            PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) PYTHON=$(PYTHON) \
            NETLIST=$(CURDIR)/$(SYNTH_NETLIST) INTERFACE_DOC=$(CURDIR)/doc/interface.rst \
            FLOW_SDC="$(addprefix $(CURDIR)/,$(FUNC_SDC))"

FLOW_COMMON := flow/flow.mk flow/settings.tcl flow/libraries.tcl flow/load.tcl \
               flow/floorplan.toml $(FUNC_SDC)

# flow_run SCRIPT, LOG: one stage in the router, its log kept beside the DEF
flow_run = @echo "flow: $(1)" && mkdir -p $(FLOW_BUILD) && \
           $(FLOW_ENV) $(PNR) $(PNR_FLAGS) flow/$(1) > $(FLOW_BUILD)/$(2) 2>&1 \
           || { tail -30 $(FLOW_BUILD)/$(2); exit 1; }

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(STAMPS)/flow_floorplan.hash: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FLOW_COMMON) doc/interface.rst flow/floorplan.tcl \
	    flow/floorplan.py flow/grid.tcl flow/scan_swap.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/1_floorplan.def: $(STAMPS)/flow_floorplan.hash $(SYNTH_NETLIST)
	$(call flow_run,floorplan.tcl,1_floorplan.log)

$(STAMPS)/flow_place.hash: $(FLOW_BUILD)/1_floorplan.def FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/place.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/2_place.def: $(STAMPS)/flow_place.hash
	$(call flow_run,place.tcl,2_place.log)

$(STAMPS)/flow_repair.hash: $(FLOW_BUILD)/2_place.def FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/repair.tcl flow/port_buffers.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/3_repair.def: $(STAMPS)/flow_repair.hash
	$(call flow_run,repair.tcl,3_repair.log)

$(STAMPS)/flow_detail.hash: $(FLOW_BUILD)/3_repair.def FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/detail.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/4_detail.def: $(STAMPS)/flow_detail.hash
	$(call flow_run,detail.tcl,4_detail.log)

$(STAMPS)/flow_scan.hash: $(FLOW_BUILD)/4_detail.def FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/scan.tcl flow/scan_stitch.tcl flow/scan_chains.py \
	    flow/report.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/5_scan.def: $(STAMPS)/flow_scan.hash
	$(call flow_run,scan.tcl,5_scan.log)

$(STAMPS)/flow_route.hash: $(FLOW_BUILD)/5_scan.def FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/route.tcl flow/report.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/6_route.def $(FLOW_BUILD)/6_route.v $(FLOW_BUILD)/6_route.guide \
$(FLOW_BUILD)/routed.wire &: $(STAMPS)/flow_route.hash
	$(call flow_run,route.tcl,6_route.log)

.PHONY: floorplan place repair detail scan groute
floorplan: $(FLOW_BUILD)/1_floorplan.def
place:     $(FLOW_BUILD)/2_place.def
repair:    $(FLOW_BUILD)/3_repair.def
detail:    $(FLOW_BUILD)/4_detail.def
scan:      $(FLOW_BUILD)/5_scan.def
groute:    $(FLOW_BUILD)/6_route.def

# ---------------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------------

.PHONY: floorplan-check
floorplan-check: $(FLOW_PLACED_DEF) $(FLOW_BUILD)/6_route.guide
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_PLACED_DEF) --netlist $(SYNTH_NETLIST) \
	    --lef $(FLOW_LEF) --guide $(FLOW_BUILD)/6_route.guide --wire $(FLOW_BUILD)/routed.wire \
	    --congestion $(FLOW_BUILD)/6_congestion.rpt

.PHONY: flow-pictures
flow-pictures: $(FLOW_ROUTED_DEF) $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) PICTURE_DEF=$(CURDIR)/$(FINAL_DEF) \
	    PICTURE_PNG=$(CURDIR)/$(FLOW_BUILD)/layout.png PICTURE_WIDTH=700 \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	    > $(FLOW_BUILD)/picture.log 2>&1 || { tail -30 $(FLOW_BUILD)/picture.log; exit 1; }
	$(PYTHON) flow/congestion_map.py --report $(FLOW_BUILD)/6_congestion.rpt \
	    --plan $(FLOW_BUILD)/floorplan_plan.json --png $(FLOW_BUILD)/congestion.png

# Clock tree to GDS
include flow/backend.mk

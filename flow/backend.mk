# ---------------------------------------------------------------------------
# backend.mk   Layout stages from clock tree to GDS
# ---------------------------------------------------------------------------

# Tcl file of the router's own settings, which the tools' include may name
ROUTER_HOOK ?=
GDS_PYTHON  ?= $(or $(PYTHON_EXE),$(PYTHON))

BACKEND_HOOK := $(if $(ROUTER_HOOK),$(CURDIR)/$(ROUTER_HOOK))
BACKEND_COMMON := $(FLOW_COMMON) flow/backend.mk flow/port_buffers.tcl flow/report.tcl flow/tree_report.tcl flow/extract.tcl \
                  $(ROUTER_HOOK)

FINAL_DEF := $(FLOW_BUILD)/final.def
FINAL_GDS := $(FLOW_BUILD)/final.gds
SIGNOFF_INPUTS += $(FINAL_DEF) $(FINAL_GDS)

GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
             $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds

# The SRAM layouts hold placeholder cells that are empty on purpose.
GDS_ALLOW_EMPTY := RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$$[0-9]+)?

# Scan capture and shift get a repair round each on the routed layout. In
# capture the resets come straight from their ports to every register.
CAPTURE_SDC := constraints/capture.sdc constraints/rhone_ldpc.sdc
SHIFT_SDC   := constraints/shift.sdc constraints/rhone_ldpc.sdc

# backend_run SCRIPT, STEM, ENVIRONMENT: one stage in the router, with its
# log, wall time and peak memory kept beside the DEF
backend_run = @echo "flow: $(2)" && mkdir -p $(FLOW_BUILD) && \
              $(FLOW_ENV) $(3) ROUTER_HOOK=$(BACKEND_HOOK) \
              /usr/bin/time -f "wall %e s, peak %M kB" -o $(FLOW_BUILD)/$(2).time \
              $(PNR) $(PNR_FLAGS) flow/$(1) > $(FLOW_BUILD)/$(2).log 2>&1 \
              || { tail -30 $(FLOW_BUILD)/$(2).log; exit 1; }; \
              cat $(FLOW_BUILD)/$(2).time

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(STAMPS)/flow_cts.hash: $(FLOW_BUILD)/6_route.def FORCE
	$(call stamp,$< $(BACKEND_COMMON) flow/cts.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/7_cts.def: $(STAMPS)/flow_cts.hash
	$(call backend_run,cts.tcl,7_cts,)
	cat $(FLOW_BUILD)/7_cts.corners $(FLOW_BUILD)/7_cts.hold

$(STAMPS)/flow_droute.hash: $(FLOW_BUILD)/7_cts.def FORCE
	$(call stamp,$< $(BACKEND_COMMON) flow/droute.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/8_droute.def: $(STAMPS)/flow_droute.hash
	$(call backend_run,droute.tcl,8_droute,)
	cat $(FLOW_BUILD)/8_droute.corners
	test -f $(FLOW_BUILD)/8_droute.drc
	@echo "router violations: $$(grep -c '^violation type' $(FLOW_BUILD)/8_droute.drc)"

$(STAMPS)/flow_eco.hash: $(FLOW_BUILD)/8_droute.def FORCE
	$(call stamp,$< $(BACKEND_COMMON) flow/eco.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/9_eco.def: $(STAMPS)/flow_eco.hash
	$(call backend_run,eco.tcl,9_eco,ECO_INPUT=8_droute.def ECO_STAGE=9_eco)
	cat $(FLOW_BUILD)/9_eco_input.corners $(FLOW_BUILD)/9_eco.changes $(FLOW_BUILD)/9_eco.corners
	test -f $(FLOW_BUILD)/9_eco.drc
	@echo "router violations: $$(grep -c '^violation type' $(FLOW_BUILD)/9_eco.drc)"

$(STAMPS)/flow_eco_capture.hash: $(FLOW_BUILD)/9_eco.def FORCE
	$(call stamp,$< $(BACKEND_COMMON) $(CAPTURE_SDC) flow/eco.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/10_eco_capture.def: $(STAMPS)/flow_eco_capture.hash
	$(call backend_run,eco.tcl,10_eco_capture,ECO_INPUT=9_eco.def ECO_STAGE=10_eco_capture \
	    FLOW_SDC="$(addprefix $(CURDIR)/,$(CAPTURE_SDC))")
	cat $(FLOW_BUILD)/10_eco_capture_input.corners $(FLOW_BUILD)/10_eco_capture.changes \
	    $(FLOW_BUILD)/10_eco_capture.corners
	test -f $(FLOW_BUILD)/10_eco_capture.drc
	@echo "router violations: $$(grep -c '^violation type' $(FLOW_BUILD)/10_eco_capture.drc)"

$(STAMPS)/flow_eco_shift.hash: $(FLOW_BUILD)/10_eco_capture.def FORCE
	$(call stamp,$< $(BACKEND_COMMON) $(SHIFT_SDC) flow/eco.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/11_eco_shift.def: $(STAMPS)/flow_eco_shift.hash
	$(call backend_run,eco.tcl,11_eco_shift,ECO_INPUT=10_eco_capture.def ECO_STAGE=11_eco_shift \
	    FLOW_SDC="$(addprefix $(CURDIR)/,$(SHIFT_SDC))")
	cat $(FLOW_BUILD)/11_eco_shift_input.corners $(FLOW_BUILD)/11_eco_shift.changes \
	    $(FLOW_BUILD)/11_eco_shift.corners
	test -f $(FLOW_BUILD)/11_eco_shift.drc
	@echo "router violations: $$(grep -c '^violation type' $(FLOW_BUILD)/11_eco_shift.drc)"

$(STAMPS)/flow_final.hash: $(FLOW_BUILD)/11_eco_shift.def FORCE
	$(call stamp,$< $(BACKEND_COMMON) flow/final.tcl,$(TOOL_VERSIONS))

$(FINAL_DEF) $(FLOW_BUILD)/final.v &: $(STAMPS)/flow_final.hash
	$(call backend_run,final.tcl,final,)
	cat $(FLOW_BUILD)/final.corners
	test -f $(FLOW_BUILD)/final.drc
	@echo "router violations: $$(grep -c '^violation type' $(FLOW_BUILD)/final.drc)"

$(STAMPS)/flow_gds.hash: $(FINAL_DEF) FORCE
	$(call stamp,$< flow/gds.py flow/backend.mk $(GDS_CELLS) $(FLOW_LEF),$(TOOL_VERSIONS))

$(FINAL_GDS): $(STAMPS)/flow_gds.hash
	$(GDS_PYTHON) flow/gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --lef $(FLOW_LEF) --cells $(GDS_CELLS) --top rhone_ldpc \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(FLOW_BUILD)/final.tmp.gds \
	    > $(FLOW_BUILD)/gds.log 2>&1 || { tail -30 $(FLOW_BUILD)/gds.log; exit 1; }
	mv $(FLOW_BUILD)/final.tmp.gds $@
	tail -1 $(FLOW_BUILD)/gds.log

.PHONY: cts droute eco final gds
cts:    $(FLOW_BUILD)/7_cts.def
droute: $(FLOW_BUILD)/8_droute.def
eco:    $(FLOW_BUILD)/11_eco_shift.def
final:  $(FINAL_DEF)
gds:    $(FINAL_GDS)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

.PHONY: route-check
route-check: $(FINAL_DEF)
	$(PYTHON) scripts/check_route.py --def $(FINAL_DEF) --drc $(FLOW_BUILD)/final.drc \
	    --corners $(FLOW_BUILD)/final.corners


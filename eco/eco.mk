# ---------------------------------------------------------------------------
# eco.mk   Release 1.1: sources, synthesis and ECO stages on the 1.0 layout
# ---------------------------------------------------------------------------

# Release 1.0's RTL, constraints and flow stay as released and build the
# base layout in build/flow. Release 1.1 patches a copy of the RTL and the
# benches, resynthesizes it, and changes the base layout by the stages
# below, in build/eco.
ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_DESIGN  := $(ECO_BUILD)/design.json
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_COPIED  := rtl tb tests tools model

ECO_FUNC_SDC    := constraints/func.sdc eco/constraints/rhone_ldpc.sdc
ECO_SHIFT_SDC   := eco/constraints/shift.sdc eco/constraints/rhone_ldpc.sdc
ECO_CAPTURE_SDC := constraints/capture.sdc eco/constraints/rhone_ldpc.sdc
ECO_BIST_SDC    := constraints/bist.sdc eco/constraints/rhone_ldpc.sdc

# eco_sdc MODE: the mode's 1.1 constraints
eco_sdc = $(if $(wildcard eco/constraints/$(1).sdc),eco/constraints/$(1).sdc,constraints/$(1).sdc) \
          eco/constraints/rhone_ldpc.sdc

# SHA-256 of release 1.0's final DEF, the layout of run signoff-3
BASE_DEF_SHA256 := 7d37ebe8daf71ffa119dde118a2c71da64c899ad944f29a6126e1ca00ae42bb8

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

$(STAMPS)/eco_src.hash: FORCE
	$(call stamp,$(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort) design.json \
	    $(ECO_PATCHES) eco/design_json.py,$(ECO_FUNC_SDC))

$(ECO_DESIGN): $(STAMPS)/eco_src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "patch: $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_json.py $(ECO_SRC) $@ $(ECO_FUNC_SDC)

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)

ECO_RTL = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# ---------------------------------------------------------------------------
# Synthesis of the 1.1 RTL
# ---------------------------------------------------------------------------

ECO_SYNTH_DIR     := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/rhone_ldpc.v

$(STAMPS)/eco_synth.hash: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_DESIGN) $(STAMPS)/eco_src.hash $(ECO_FUNC_SDC) $(SYNTH_TOOL_FILES),$(TOOL_VERSIONS))

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco_synth.hash
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	cat $(ECO_FUNC_SDC) > $(ECO_SYNTH_DIR)/rhone_ldpc.sdc
	$(call synth_run,$(ECO_SYNTH_DIR),$(ECO_SYNTH_DIR)/rhone_ldpc.sdc,,$(ECO_RTL))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# ---------------------------------------------------------------------------
# Base layout
# ---------------------------------------------------------------------------

# The base must be release 1.0's layout exactly.
$(ECO_BUILD)/base.ok: $(FINAL_DEF)
	mkdir -p $(ECO_BUILD)
	echo "$(BASE_DEF_SHA256)  $(FINAL_DEF)" | sha256sum --check
	cp $(FLOW_BUILD)/floorplan_data.tcl $(FLOW_BUILD)/scan_chains.tcl $(FLOW_BUILD)/scan_chains.rpt $(ECO_BUILD)/
	touch $@

.PHONY: eco-base
eco-base: $(ECO_BUILD)/base.ok

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

ECO_COMMON := eco/eco.mk $(BACKEND_COMMON) $(ECO_FUNC_SDC)

# eco_run SCRIPT, STEM, ENVIRONMENT: one stage in the router on build/eco
eco_run = @echo "eco: $(2)" && \
          $(FLOW_ENV) FLOW_BUILD=$(CURDIR)/$(ECO_BUILD) \
          FLOW_SDC="$(addprefix $(CURDIR)/,$(ECO_FUNC_SDC))" $(3) ROUTER_HOOK=$(BACKEND_HOOK) \
          /usr/bin/time -f "wall %e s, peak %M kB" -o $(ECO_BUILD)/$(2).time \
          $(PNR) $(PNR_FLAGS) $(1) > $(ECO_BUILD)/$(2).log 2>&1 \
          || { tail -30 $(ECO_BUILD)/$(2).log; exit 1; }; \
          cat $(ECO_BUILD)/$(2).time

# The TAP's cells from the 1.1 synthesis replace release 1.0's, matched to
# the layout's nets through what drives them.
$(STAMPS)/eco_patch.hash: $(ECO_SYNTH_NETLIST) $(ECO_BUILD)/base.ok FORCE
	$(call stamp,$(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(FLOW_BUILD)/final.v eco/netlist_patch.py,)

$(ECO_BUILD)/netlist_patch.tcl: $(STAMPS)/eco_patch.hash
	$(PYTHON) eco/netlist_patch.py --new $(ECO_SYNTH_NETLIST) --old $(SYNTH_NETLIST) \
	    --layout $(FLOW_BUILD)/final.v --module u_tap --out $@ --summary $(ECO_BUILD)/netlist_patch.txt
	head -2 $(ECO_BUILD)/netlist_patch.txt

$(STAMPS)/eco_netlist.hash: $(ECO_BUILD)/netlist_patch.tcl FORCE
	$(call stamp,$(FINAL_DEF) $(ECO_BUILD)/netlist_patch.tcl eco/netlist.tcl $(ECO_COMMON),$(TOOL_VERSIONS))

$(ECO_BUILD)/e1_netlist.def: $(STAMPS)/eco_netlist.hash
	$(call eco_run,eco/netlist.tcl,e1_netlist,ECO_INPUT=../flow/final.def ECO_STAGE=e1_netlist \
	    ECO_PATCH=$(CURDIR)/$(ECO_BUILD)/netlist_patch.tcl \
	    FLOW_SDC="$(addprefix $(CURDIR)/,$(FUNC_SDC))")
	tail -1 $(ECO_BUILD)/e1_netlist.changes

# eco_stage STEM, SCRIPT, INPUT, HELPERS: a stage of the ECO's own, on the
# stage before
define eco_stage
$$(STAMPS)/eco_$(1).hash: $$(ECO_BUILD)/$(3).def FORCE
	$$(call stamp,$$< $(2) $(4) $$(ECO_COMMON),$$(TOOL_VERSIONS))

$$(ECO_BUILD)/$(1).def: $$(STAMPS)/eco_$(1).hash
	$$(call eco_run,$(2),$(1),ECO_INPUT=$(3).def ECO_STAGE=$(1))
	tail -1 $$(ECO_BUILD)/$(1).changes
endef

$(eval $(call eco_stage,e2_clock,eco/clock_port.tcl,e1_netlist))
$(eval $(call eco_stage,e3_reset,eco/reset_tree.tcl,e2_clock,eco/reset_tree.py))
$(eval $(call eco_stage,e4_taps,eco/power_taps.tcl,e3_reset))
$(eval $(call eco_stage,e5_route,eco/route.tcl,e4_taps))

# Leaf drivers of the clock trees to upsize for the typical corner's slew,
# swapped by the electrical stage
$(STAMPS)/eco_e6_leaves.hash: $(ECO_BUILD)/e5_route.def FORCE
	$(call stamp,$< eco/clock_leaves.tcl $(ECO_COMMON),$(TOOL_VERSIONS))

$(ECO_BUILD)/e6_leaves.swaps: $(STAMPS)/eco_e6_leaves.hash
	$(call eco_run,eco/clock_leaves.tcl,e6_leaves,ECO_INPUT=e5_route.def ECO_STAGE=e6_leaves)
	tail -1 $(ECO_BUILD)/e6_leaves.log

$(STAMPS)/eco_e6_electrical.hash: $(ECO_BUILD)/e5_route.def $(ECO_BUILD)/e6_leaves.swaps FORCE
	$(call stamp,$< $(ECO_BUILD)/e6_leaves.swaps eco/electrical.tcl $(ECO_COMMON),$(TOOL_VERSIONS))

$(ECO_BUILD)/e6_electrical.def: $(STAMPS)/eco_e6_electrical.hash
	$(call eco_run,eco/electrical.tcl,e6_electrical,ECO_INPUT=e5_route.def ECO_STAGE=e6_electrical \
	    ECO_SWAPS=$(CURDIR)/$(ECO_BUILD)/e6_leaves.swaps)
	tail -1 $(ECO_BUILD)/e6_electrical.changes

# eco_round STEM, INPUT, SDC: a release 1.0 timing round, with the 1.1
# constraints of the mode
define eco_round
$$(STAMPS)/eco_$(1).hash: $$(ECO_BUILD)/$(2).def FORCE
	$$(call stamp,$$< flow/eco.tcl $(3) $$(ECO_COMMON),$$(TOOL_VERSIONS))

$$(ECO_BUILD)/$(1).def: $$(STAMPS)/eco_$(1).hash
	$$(call eco_run,flow/eco.tcl,$(1),ECO_INPUT=$(2).def ECO_STAGE=$(1) \
	    FLOW_SDC="$$(addprefix $$(CURDIR)/,$(3))")
	cat $$(ECO_BUILD)/$(1).changes $$(ECO_BUILD)/$(1).corners
	@echo "router violations: $$$$(grep -c '^violation type' $$(ECO_BUILD)/$(1).drc)"
endef

$(eval $(call eco_round,9_eco,e6_electrical,$(ECO_FUNC_SDC)))
$(eval $(call eco_round,10_eco_capture,9_eco,$(ECO_CAPTURE_SDC)))
$(eval $(call eco_round,11_eco_shift,10_eco_capture,$(ECO_SHIFT_SDC)))

ECO_FINAL_DEF := $(ECO_BUILD)/final.def
ECO_FINAL_GDS := $(ECO_BUILD)/final.gds

$(STAMPS)/eco_final.hash: $(ECO_BUILD)/11_eco_shift.def FORCE
	$(call stamp,$< flow/final.tcl $(ECO_COMMON),$(TOOL_VERSIONS))

$(ECO_FINAL_DEF) $(ECO_BUILD)/final.v &: $(STAMPS)/eco_final.hash
	$(call eco_run,flow/final.tcl,final,)
	cat $(ECO_BUILD)/final.corners
	test -f $(ECO_BUILD)/final.drc
	@echo "router violations: $$(grep -c '^violation type' $(ECO_BUILD)/final.drc)"

$(STAMPS)/eco_gds.hash: $(ECO_FINAL_DEF) FORCE
	$(call stamp,$< flow/gds.py eco/eco.mk $(GDS_CELLS) $(FLOW_LEF),$(TOOL_VERSIONS))

$(ECO_FINAL_GDS): $(STAMPS)/eco_gds.hash
	$(GDS_PYTHON) flow/gds.py --def $(ECO_FINAL_DEF) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --lef $(FLOW_LEF) --cells $(GDS_CELLS) --top rhone_ldpc \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(ECO_BUILD)/final.tmp.gds \
	    > $(ECO_BUILD)/gds.log 2>&1 || { tail -30 $(ECO_BUILD)/gds.log; exit 1; }
	mv $(ECO_BUILD)/final.tmp.gds $@
	tail -1 $(ECO_BUILD)/gds.log

.PHONY: eco-netlist eco-route eco-final eco-gds
eco-netlist: $(ECO_BUILD)/e1_netlist.def
eco-route:   $(ECO_BUILD)/e5_route.def
eco-final:   $(ECO_FINAL_DEF)
eco-gds:     $(ECO_FINAL_GDS)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

.PHONY: eco-route-check
eco-route-check: $(ECO_FINAL_DEF)
	$(PYTHON) scripts/check_route.py --def $(ECO_FINAL_DEF) --drc $(ECO_BUILD)/final.drc \
	    --corners $(ECO_BUILD)/final.corners

# The status run on release 1.0's RTL, with the 1.1 bench, must fail: it is
# the fault that release 1.1 mends.
ECO_STATUS_BAD := $(ECO_BUILD)/status_reset_bad
comma          := ,
ECO_OLD_RTL     = $$($(PYTHON) -c 'import json, os; print(" ".join(os.path.abspath(f) for f in json.load(open("design.json"))["files"]))')
ECO_MODELS      = $(addprefix $(CURDIR)/tests/models/,sram_2p_bist_model.sv RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
                    RM_IHPSG13_2P_256x16_c2_bm_bist.sv) \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: status-reset-bad
status-reset-bad: $(ECO_DESIGN)
	mkdir -p $(ECO_STATUS_BAD)
	@$(call finding,SOURCES="$(ECO_OLD_RTL) $(ECO_MODELS)" BUILD=$(CURDIR)/$(ECO_STATUS_BAD) THREADS=4 \
	    $(ECO_SRC)/tests/run_bench.sh mixed$(comma)status_reset,$(ECO_STATUS_BAD)/check,status fault of release 1.0)
	@! grep -q "build failed" $(ECO_STATUS_BAD)/check.log || { echo "the bench did not build"; exit 1; }
	@grep -q "^FAIL  test=mixed,status_reset" $(ECO_STATUS_BAD)/check.log

# The start cells that the ECO removed or moved, with their stages' reasons,
# as the sign-off configuration lists them under [frozen]
ECO_CHANGE_LOGS = $(wildcard $(ECO_BUILD)/e[0-9]_*.changes)
FROZEN_EXCEPT  := eco/frozen_release_1_1.toml

.PHONY: frozen-except frozen-except-check
frozen-except: $(ECO_FINAL_DEF)
	$(PYTHON) eco/frozen_except.py --start $(FINAL_DEF) --final $(ECO_FINAL_DEF) \
	    --changes $(ECO_CHANGE_LOGS) --out $(FROZEN_EXCEPT)

frozen-except-check: $(ECO_FINAL_DEF)
	$(PYTHON) eco/frozen_except.py --start $(FINAL_DEF) --final $(ECO_FINAL_DEF) \
	    --changes $(ECO_CHANGE_LOGS) --out $(ECO_BUILD)/frozen.toml --check $(FROZEN_EXCEPT)

# Reset trees in capture mode and the clk port before and after the ECO, the
# scan enable pins in shift mode, and the core reset against the cleared BIST
# result at the TAP, for the run record
eco_spef   = REPORT_SPEF="slow=$(CURDIR)/$(1)/final_slow.spef fast=$(CURDIR)/$(1)/final_fast.spef"
eco_enable = REPORT_CORNER=$(1) REPORT_DEF=$(CURDIR)/$(ECO_FINAL_DEF) \
             REPORT_SPEF=$(CURDIR)/$(ECO_BUILD)/final_$(1).spef \
             REPORT_SDC="$(addprefix $(CURDIR)/,$(ECO_SHIFT_SDC))" \
             REPORT_OUT=$(CURDIR)/$(ECO_BUILD)/scan_enable_$(1).rpt
eco_race   = REPORT_CORNER=$(1) REPORT_DEF=$(CURDIR)/$(ECO_FINAL_DEF) \
             REPORT_SPEF=$(CURDIR)/$(ECO_BUILD)/final_$(1).spef \
             REPORT_OUT=$(CURDIR)/$(ECO_BUILD)/status_race_$(1).rpt

.PHONY: eco-reports
eco-reports: $(ECO_FINAL_DEF)
	$(call eco_run,eco/reset_tree_report.tcl,reset_before,ECO_INPUT=../flow/final.def \
	    ECO_STAGE=reset_before $(call eco_spef,$(FLOW_BUILD)) \
	    FLOW_SDC="$(addprefix $(CURDIR)/,constraints/capture.sdc constraints/rhone_ldpc.sdc)")
	$(call eco_run,eco/reset_tree_report.tcl,reset_after,ECO_INPUT=final.def ECO_STAGE=reset_after \
	    $(call eco_spef,$(ECO_BUILD)) FLOW_SDC="$(addprefix $(CURDIR)/,$(ECO_CAPTURE_SDC))")
	$(call eco_run,eco/clock_port_report.tcl,clock_before,ECO_INPUT=../flow/final.def \
	    ECO_STAGE=clock_before $(call eco_spef,$(FLOW_BUILD)) FLOW_SDC="$(addprefix $(CURDIR)/,$(FUNC_SDC))")
	$(call eco_run,eco/clock_port_report.tcl,clock_after,ECO_INPUT=final.def ECO_STAGE=clock_after \
	    $(call eco_spef,$(ECO_BUILD)))
	$(call eco_run,eco/scan_enable_report.tcl,scan_enable_slow,$(call eco_enable,slow))
	$(call eco_run,eco/scan_enable_report.tcl,scan_enable_fast,$(call eco_enable,fast))
	$(call eco_run,eco/status_race_report.tcl,status_race_slow,$(call eco_race,slow))
	$(call eco_run,eco/status_race_report.tcl,status_race_fast,$(call eco_race,fast))
	cat $(ECO_BUILD)/reset_before.reset $(ECO_BUILD)/reset_after.reset $(ECO_BUILD)/clock_before.clock \
	    $(ECO_BUILD)/clock_after.clock $(ECO_BUILD)/scan_enable_slow.rpt $(ECO_BUILD)/scan_enable_fast.rpt \
	    $(ECO_BUILD)/status_race_slow.rpt $(ECO_BUILD)/status_race_fast.rpt

# ---------------------------------------------------------------------------
# resync.mk   Release 1.4: the test reset's synchronizer in the BIST
#             controller, as an ECO on the release 1.3 database
# ---------------------------------------------------------------------------

# Release 1.1's patched copy of the sources is the start. Release 1.4
# patches a copy of it, resynthesizes it for the equivalence check and the
# sign-off's netlist checks, and makes the same change on release 1.3's
# database (release 1.2's final one) by the stages below, in build/resync.
RESYNC_BUILD   := $(BUILD)/resync
RESYNC_SRC     := $(RESYNC_BUILD)/src
RESYNC_DESIGN  := $(RESYNC_BUILD)/design.json
RESYNC_PATCHES := $(sort $(wildcard eco/resync/patches/*.patch))

RESYNC_FUNC_SDC    := constraints/func.sdc eco/resync/constraints/rhone_ldpc.sdc
RESYNC_SHIFT_SDC   := eco/constraints/shift.sdc eco/resync/constraints/rhone_ldpc.sdc
RESYNC_CAPTURE_SDC := constraints/capture.sdc eco/resync/constraints/rhone_ldpc.sdc
RESYNC_BIST_SDC    := constraints/bist.sdc eco/resync/constraints/rhone_ldpc.sdc

# resync_sdc MODE: the mode's 1.4 constraints
resync_sdc = $(if $(wildcard eco/constraints/$(1).sdc),eco/constraints/$(1).sdc,constraints/$(1).sdc) \
             eco/resync/constraints/rhone_ldpc.sdc

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

$(STAMPS)/resync_src.hash: $(ECO_DESIGN) FORCE
	$(call stamp,$(STAMPS)/eco_src.hash $(RESYNC_PATCHES) eco/design_json.py,$(RESYNC_FUNC_SDC))

$(RESYNC_DESIGN): $(STAMPS)/resync_src.hash
	rm -rf $(RESYNC_SRC)
	mkdir -p $(RESYNC_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED) design.json) $(RESYNC_SRC)/
	for patch in $(RESYNC_PATCHES); do \
	  echo "patch: $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(RESYNC_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_json.py $(RESYNC_SRC) $@ $(RESYNC_FUNC_SDC)

.PHONY: resync-sources
resync-sources: $(RESYNC_DESIGN)

RESYNC_RTL = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(RESYNC_DESIGN)"))["files"]))')

# ---------------------------------------------------------------------------
# Synthesis of the 1.4 RTL
# ---------------------------------------------------------------------------

RESYNC_SYNTH_DIR     := $(RESYNC_BUILD)/synth
RESYNC_SYNTH_NETLIST := $(RESYNC_SYNTH_DIR)/rhone_ldpc.v

$(STAMPS)/resync_synth.hash: $(RESYNC_DESIGN) FORCE
	$(call stamp,$(RESYNC_DESIGN) $(STAMPS)/resync_src.hash $(RESYNC_FUNC_SDC) $(SYNTH_TOOL_FILES),$(TOOL_VERSIONS))

$(RESYNC_SYNTH_NETLIST): $(STAMPS)/resync_synth.hash
	rm -rf $(RESYNC_SYNTH_DIR)
	mkdir -p $(RESYNC_SYNTH_DIR)
	cat $(RESYNC_FUNC_SDC) > $(RESYNC_SYNTH_DIR)/rhone_ldpc.sdc
	$(call synth_run,$(RESYNC_SYNTH_DIR),$(RESYNC_SYNTH_DIR)/rhone_ldpc.sdc,,$(RESYNC_RTL))

.PHONY: resync-synth
resync-synth: $(RESYNC_SYNTH_NETLIST)

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------

# SHA-256 of release 1.2's final DEF, release 1.3's database (runs signoff-7
# to signoff-10)
GRID_DEF_SHA256 := 44038198010a97a7041d8412be4d16cc91c178e9c6b6069e83089786ff055d9b

RESYNC_COMMON    := eco/resync/resync.mk $(BACKEND_COMMON) $(RESYNC_FUNC_SDC)
RESYNC_FINAL_DEF := $(RESYNC_BUILD)/final.def
RESYNC_FINAL_V   := $(RESYNC_BUILD)/final.v
RESYNC_FINAL_GDS := $(RESYNC_BUILD)/final.gds

# resync_run SCRIPT, STEM, ENVIRONMENT: one stage in the router on
# build/resync
resync_run = @echo "resync: $(2)" && \
             $(FLOW_ENV) FLOW_BUILD=$(CURDIR)/$(RESYNC_BUILD) \
             FLOW_SDC="$(addprefix $(CURDIR)/,$(RESYNC_FUNC_SDC))" $(3) ROUTER_HOOK=$(BACKEND_HOOK) \
             /usr/bin/time -f "wall %e s, peak %M kB" -o $(RESYNC_BUILD)/$(2).time \
             $(PNR) $(PNR_FLAGS) $(1) > $(RESYNC_BUILD)/$(2).log 2>&1 \
             || { tail -30 $(RESYNC_BUILD)/$(2).log; exit 1; }; \
             cat $(RESYNC_BUILD)/$(2).time

# Release 1.3's database, release 1.2's final one, must be the start exactly.
# The chain plan and report gain the ECO's three registers.
$(RESYNC_BUILD)/base.ok: $(GRID_FINAL_DEF) eco/resync/scan_plan.py
	mkdir -p $(RESYNC_BUILD)
	echo "$(GRID_DEF_SHA256)  $(GRID_FINAL_DEF)" | sha256sum --check
	cp $(GRID_BUILD)/floorplan_data.tcl $(GRID_BUILD)/power_sources.json $(RESYNC_BUILD)/
	$(PYTHON) eco/resync/scan_plan.py --tcl $(GRID_BUILD)/scan_chains.tcl --report $(GRID_BUILD)/scan_chains.rpt \
	    --out-tcl $(RESYNC_BUILD)/scan_chains.tcl --out-report $(RESYNC_BUILD)/scan_chains.rpt
	touch $@

.PHONY: resync-base
resync-base: $(RESYNC_BUILD)/base.ok

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# The three registers and their connections, placed beside their neighbours
$(STAMPS)/resync_r1.hash: $(RESYNC_BUILD)/base.ok FORCE
	$(call stamp,$(GRID_FINAL_DEF) eco/resync/netlist.tcl $(RESYNC_COMMON),$(TOOL_VERSIONS))

$(RESYNC_BUILD)/r1_netlist.def: $(STAMPS)/resync_r1.hash
	$(call resync_run,eco/resync/netlist.tcl,r1_netlist,ECO_INPUT=../grid/final.def ECO_STAGE=r1_netlist)
	cat $(RESYNC_BUILD)/r1_netlist.changes

# resync_stage STEM, SCRIPT, INPUT: a stage on the stage before
define resync_stage
$$(STAMPS)/resync_$(1).hash: $$(RESYNC_BUILD)/$(3).def FORCE
	$$(call stamp,$$< $(2) $$(RESYNC_COMMON),$$(TOOL_VERSIONS))

$$(RESYNC_BUILD)/$(1).def: $$(STAMPS)/resync_$(1).hash
	$$(call resync_run,$(2),$(1),ECO_INPUT=$(3).def ECO_STAGE=$(1))
	tail -1 $$(RESYNC_BUILD)/$(1).changes
endef

$(eval $(call resync_stage,r2_route,eco/route.tcl,r1_netlist))

# resync_round STEM, INPUT, SDC: a timing round of the flow, with the 1.4
# constraints of the mode
define resync_round
$$(STAMPS)/resync_$(1).hash: $$(RESYNC_BUILD)/$(2).def FORCE
	$$(call stamp,$$< flow/eco.tcl $(3) $$(RESYNC_COMMON),$$(TOOL_VERSIONS))

$$(RESYNC_BUILD)/$(1).def: $$(STAMPS)/resync_$(1).hash
	$$(call resync_run,flow/eco.tcl,$(1),ECO_INPUT=$(2).def ECO_STAGE=$(1) \
	    FLOW_SDC="$$(addprefix $$(CURDIR)/,$(3))")
	cat $$(RESYNC_BUILD)/$(1).changes $$(RESYNC_BUILD)/$(1).corners
	@echo "router violations: $$$$(grep -c '^violation type' $$(RESYNC_BUILD)/$(1).drc)"
endef

$(eval $(call resync_round,9_eco,r2_route,$(RESYNC_FUNC_SDC)))
$(eval $(call resync_round,10_eco_capture,9_eco,$(RESYNC_CAPTURE_SDC)))
$(eval $(call resync_round,11_eco_shift,10_eco_capture,$(RESYNC_SHIFT_SDC)))

$(STAMPS)/resync_final.hash: $(RESYNC_BUILD)/11_eco_shift.def FORCE
	$(call stamp,$< flow/final.tcl $(RESYNC_COMMON),$(TOOL_VERSIONS))

$(RESYNC_FINAL_DEF) $(RESYNC_FINAL_V) &: $(STAMPS)/resync_final.hash
	$(call resync_run,flow/final.tcl,final,)
	cat $(RESYNC_BUILD)/final.corners
	test -f $(RESYNC_BUILD)/final.drc
	@echo "router violations: $$(grep -c '^violation type' $(RESYNC_BUILD)/final.drc)"

$(STAMPS)/resync_gds.hash: $(RESYNC_FINAL_DEF) FORCE
	$(call stamp,$< flow/gds.py eco/resync/resync.mk $(GDS_CELLS) $(FLOW_LEF),$(TOOL_VERSIONS))

$(RESYNC_FINAL_GDS): $(STAMPS)/resync_gds.hash
	$(GDS_PYTHON) flow/gds.py --def $(RESYNC_FINAL_DEF) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --lef $(FLOW_LEF) --cells $(GDS_CELLS) --top rhone_ldpc \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(RESYNC_BUILD)/final.tmp.gds \
	    > $(RESYNC_BUILD)/gds.log 2>&1 || { tail -30 $(RESYNC_BUILD)/gds.log; exit 1; }
	mv $(RESYNC_BUILD)/final.tmp.gds $@
	tail -1 $(RESYNC_BUILD)/gds.log

.PHONY: resync-netlist resync-route resync-final resync-gds
resync-netlist: $(RESYNC_BUILD)/r1_netlist.def
resync-route:   $(RESYNC_BUILD)/r2_route.def
resync-final:   $(RESYNC_FINAL_DEF)
resync-gds:     $(RESYNC_FINAL_GDS)

.PHONY: resync-route-check
resync-route-check: $(RESYNC_FINAL_DEF)
	$(PYTHON) scripts/check_route.py --def $(RESYNC_FINAL_DEF) --drc $(RESYNC_BUILD)/final.drc \
	    --corners $(RESYNC_BUILD)/final.corners

# ---------------------------------------------------------------------------
# Resets as data
# ---------------------------------------------------------------------------

RESET_CHECK_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
reset_check = $(PYTHON) scripts/reset_data_check.py --liberty $(RESET_CHECK_LIBS) \
              --constant scan_mode=0 scan_en=0 --netlist $(1)

# No asynchronously asserted reset reaches a register's data but as a
# synchronizer's first stage: in the 1.4 synthesis and in the 1.4 layout's
# netlist, in functional use
.PHONY: reset-data-check
reset-data-check: $(RESYNC_SYNTH_NETLIST) $(RESYNC_FINAL_V)
	$(call reset_check,$(RESYNC_SYNTH_NETLIST))
	$(call reset_check,$(RESYNC_FINAL_V))

# Release 1.1's synthesis, the logic of releases 1.1 to 1.3, must fail on
# the test reset's copy in the BIST controller: the fault that release 1.4
# mends.
.PHONY: reset-data-bad
reset-data-bad: $(ECO_SYNTH_NETLIST)
	mkdir -p $(RESYNC_BUILD)/reset_data_bad
	@$(call finding,$(call reset_check,$(ECO_SYNTH_NETLIST)) --expect u_bist.status_done u_bist.status_pass \
	    u_bist.state u_bist.armed,$(RESYNC_BUILD)/reset_data_bad/check,test reset copy as data in the BIST controller)
	@! grep -q "expected failure not found" $(RESYNC_BUILD)/reset_data_bad/check.log
	@grep -q "^fail  reset .*(u_tap_reset.stable" $(RESYNC_BUILD)/reset_data_bad/check.log

# ---------------------------------------------------------------------------
# Test reset against the start toggle
# ---------------------------------------------------------------------------

TAP_RACE_BUILD := $(RESYNC_BUILD)/tap_reset_race

# The bad input's extra delay on the copy into its first stage, more than a
# clk period
TAP_RACE_BAD_DELAY := 7.0

# tap_race_run CORNER, OUT_DIR, EXTRA_DELAY: the report at one corner
tap_race_run = @echo "tap reset race: $(1)" && mkdir -p $(2) && rm -f $(2)/tap_reset_race_$(1).rpt && \
               $(FLOW_ENV) REPORT_CORNER=$(1) REPORT_DEF=$(abspath $(RESYNC_FINAL_DEF)) \
               REPORT_SPEF=$(abspath $(RESYNC_BUILD))/final_$(1).spef \
               REPORT_OUT=$(abspath $(2))/tap_reset_race_$(1).rpt REPORT_COPY_DELAY=$(3) \
               $(PNR) $(PNR_FLAGS) eco/resync/tap_reset_race.tcl > $(2)/tap_reset_race_$(1).log 2>&1 \
               || { tail -30 $(2)/tap_reset_race_$(1).log; exit 1; }

# tap_race_judge OUT_DIR: both corners' verdicts, counted. A report that is
# missing or holds no verdict of its corner exits with 2.
tap_race_judge = ( failed=0; \
                   for corner in slow fast; do \
                     report=$(1)/tap_reset_race_$$corner.rpt; \
                     [ -f $$report ] || { echo "tap reset race: no report $$report"; exit 2; }; \
                     cat $$report; \
                     passes=$$(grep -c "^pass  $$corner: " $$report || true); \
                     fails=$$(grep -c "^fail  $$corner: " $$report || true); \
                     [ $$((passes + fails)) -eq 1 ] || { echo "tap reset race: no verdict in $$report"; exit 2; }; \
                     failed=$$((failed + fails)); \
                   done; \
                   echo "$$((2 - failed)) passed, $$failed failed"; \
                   [ $$failed -eq 0 ] )

# The copy's first stage takes trst_n's fall no later than one clk edge
# after the toggle's first stage, at both corners
.PHONY: tap-reset-race-check tap-reset-race-bad
tap-reset-race-check: $(RESYNC_FINAL_DEF)
	$(call tap_race_run,slow,$(TAP_RACE_BUILD))
	$(call tap_race_run,fast,$(TAP_RACE_BUILD))
	@$(call tap_race_judge,$(TAP_RACE_BUILD))

# The same layout with the copy delayed by more than a period must fail at
# both corners.
tap-reset-race-bad: $(RESYNC_FINAL_DEF)
	$(call tap_race_run,slow,$(TAP_RACE_BUILD)/bad,$(TAP_RACE_BAD_DELAY))
	$(call tap_race_run,fast,$(TAP_RACE_BUILD)/bad,$(TAP_RACE_BAD_DELAY))
	@$(call finding,$(call tap_race_judge,$(TAP_RACE_BUILD)/bad),$(TAP_RACE_BUILD)/bad/check,copy of the test reset late)
	@[ $$(grep -c '^fail  .* too late against the toggle$$' $(TAP_RACE_BUILD)/bad/check.log) -eq 2 ] \
	    || { echo "the bad input did not fail at both corners on the copy's lag"; exit 1; }

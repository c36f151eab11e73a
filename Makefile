# ============================================================================
# Makefile   Build, test and sign-off of Rhone-LDPC
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD   := build
STAMPS  := $(BUILD)/stamps
PYTHON  ?= python3
CONFIG  := signoff/rhone_ldpc.toml
SIGNOFF_FLAGS ?=

# Parameter overrides for a trial synthesis (NUM_ENGINES=1); empty builds the
# RTL's defaults, which the sign-off also simulates.
PARAMETERS ?=

.DEFAULT_GOAL := synth

include tools/tools.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC  := constraints/func.sdc constraints/rhone_ldpc.sdc
ALL_SDC   := $(wildcard constraints/*.sdc)

# stamp FILES, SETTINGS: the recipe that renews a stage's content stamp
stamp = @$(PYTHON) scripts/stamp.py $@ --setting '$(2)' $(1)

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/rhone_ldpc.v
SYNTH_SDC     := $(SYNTH_DIR)/rhone_ldpc.sdc

$(STAMPS)/synth.hash: FORCE
	$(call stamp,design.json $(RTL_FILES) $(FUNC_SDC) $(SYNTH_TOOL_FILES),$(TOOL_VERSIONS) $(PARAMETERS))

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(STAMPS)/synth.hash
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	cat $(FUNC_SDC) > $(SYNTH_SDC)
	$(call synth_run,$(SYNTH_DIR),$(SYNTH_SDC),$(PARAMETERS),$(RTL_FILES))
	$(PYTHON) scripts/unit_cells.py $(SYNTH_NETLIST) > $(SYNTH_DIR)/unit_cells.txt
	cat $(SYNTH_DIR)/unit_cells.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The flow's include sets FLOW_PLACED_DEF, FLOW_NETLIST and the layout targets
# of release 1.0, which is the base of release 1.1. Release 1.2 changes the
# 1.1 layout's supply grid, release 1.4 adds the test reset's synchronizer
# to the 1.2 database (release 1.3's), and the fill goes into the 1.4 GDS.
-include flow/flow.mk
include eco/eco.mk
include grid/grid.mk
include eco/resync/resync.mk
include fill/fill.mk
include fill/fill_checks.mk

# Release 1.4 is handed off and checked: its logic and constraints are the
# resync stage's, its database is that stage's final one, and its GDS is the
# fill stage's.
HANDOFF_BUILD       := $(RESYNC_BUILD)
HANDOFF_DEF         := $(RESYNC_FINAL_DEF)
HANDOFF_GDS         := $(FILL_FINAL_GDS)
handoff_sdc          = $(call resync_sdc,$(1))
layout_sdc           = $(call resync_sdc,$(1))
SCAN_NETLIST        := $(RESYNC_FINAL_V)
SCAN_REPORT         := $(RESYNC_BUILD)/scan_chains.rpt
FOUR_STATE_NETLISTS := $(RESYNC_SYNTH_NETLIST) $(SCAN_NETLIST)
SCAN_CHAIN_DEF      := $(RESYNC_FINAL_DEF)
SCAN_CHAIN_TCL      := $(RESYNC_BUILD)/scan_chains.tcl
LAYOUT_DEF          := $(RESYNC_FINAL_DEF)
LAYOUT_GDS          := $(FILL_FINAL_GDS)
LAYOUT_WIRE         := $(RESYNC_BUILD)/final.wire
LAYOUT_STAGES       := tree=$(FLOW_BUILD)/7_cts.def func=$(FLOW_BUILD)/9_eco.def \
                       capture=$(FLOW_BUILD)/10_eco_capture.def shift=$(FLOW_BUILD)/11_eco_shift.def \
                       eco=$(ECO_BUILD)/e5_route.def eco_func=$(ECO_BUILD)/9_eco.def \
                       eco_capture=$(ECO_BUILD)/10_eco_capture.def resync=$(RESYNC_BUILD)/r2_route.def \
                       resync_func=$(RESYNC_BUILD)/9_eco.def resync_capture=$(RESYNC_BUILD)/10_eco_capture.def
LAYOUT_SPEF         := slow=$(RESYNC_BUILD)/final_slow.spef typical=$(RESYNC_BUILD)/final.spef \
                       fast=$(RESYNC_BUILD)/final_fast.spef
LAYOUT_SYNTH        := $(RESYNC_SYNTH_NETLIST)
LAYOUT_FUNC_SDC     := $(RESYNC_FUNC_SDC)
INTEGRATION_DEF     := $(RESYNC_FINAL_DEF)
INTEGRATION_SPEF    := $(LAYOUT_SPEF)
INTEGRATION_FUNC    := $(RESYNC_FUNC_SDC)
INTEGRATION_SHIFT   := $(RESYNC_SHIFT_SDC)
INTEGRATION_PORTS   := eco/resync/constraints/rhone_ldpc.sdc
INTEGRATION_SHARES  := $(BUILD)/drop/release_1_4
FLOW_POWER_SOURCES  := $(RESYNC_BUILD)/power_sources.json
SIGNOFF_INPUTS      += $(RESYNC_DESIGN) $(RESYNC_SYNTH_NETLIST) $(RESYNC_FINAL_DEF) $(FILL_FINAL_GDS)

# The sign-off's drop network of the 1.4 layout, solved again and split as
# make drop-shares does, for the integration notes' tap currents
.PHONY: drop-release
drop-release: $(RESYNC_FINAL_DEF)
	@test -f $(DROP_POWER) || { echo "drop-release: no power run at $(DROP_POWER)"; exit 1; }
	$(call drop_split,release_1_4,$(RESYNC_FINAL_DEF),$(RESYNC_BUILD)/power_sources.json,$(DROP_POWER))

# The status race at the TAP on the release layout
RACE_DEF       := $(RESYNC_FINAL_DEF)
RACE_SPEF_slow := $(RESYNC_BUILD)/final_slow.spef
RACE_SPEF_fast := $(RESYNC_BUILD)/final_fast.spef
include grid/status_race.mk

-include flow/handoff.mk
include scripts/checks.mk
include scripts/layout_checks.mk
include scripts/integration.mk

FLOW_TEST_TARGETS   ?= groute floorplan-check
FLOW_NETLIST        ?= $(SYNTH_NETLIST)

# The sign-off's supply taps must be the floorplan's
.PHONY: check-power-sources
check-power-sources: $(FLOW_POWER_SOURCES)
	$(PYTHON) scripts/check_power_sources.py $(CONFIG) $(FLOW_POWER_SOURCES)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV_DIR := $(BUILD)/equiv

# The release 1.4 layout's netlist against the 1.4 RTL
$(STAMPS)/equiv.hash: $(RESYNC_FINAL_V) $(RESYNC_SYNTH_NETLIST) FORCE
	$(call stamp,$(RESYNC_FINAL_V) $(RESYNC_DESIGN) $(STAMPS)/resync_src.hash $(EQUIV_TOOL_FILES),$(TOOL_VERSIONS))

$(EQUIV_DIR)/proved: $(STAMPS)/equiv.hash
	rm -f $@
	$(call equiv_run,$(EQUIV_DIR),$(RESYNC_FINAL_V),$(RESYNC_SYNTH_DIR)/stages,,$(RESYNC_RTL))
	echo $(RESYNC_FINAL_V) > $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/proved

# ----------------------------------------------------------------------------
# Model and sign-off
# ----------------------------------------------------------------------------
.PHONY: model-check
model-check:
	$(PYTHON) model/selftest.py

# Control units' benches: TAP, BIST entry, ring transfer and output drain, on
# the 1.4 sources
.PHONY: unit-benches
unit-benches: $(RESYNC_DESIGN)
	BUILD=$(CURDIR)/$(RESYNC_BUILD)/units $(RESYNC_SRC)/tests/unit/run_units.sh

# Front-end LLRs, variances, memory ports and latency against the model
.PHONY: frontend-check
frontend-check: $(RESYNC_DESIGN)
	$(PYTHON) $(RESYNC_SRC)/tests/frontend_latency.py --threads 3 --build $(CURDIR)/$(BUILD)/frontend_check

# Sources, bench, coverage and mutants, and the lock, as the landing's check
# runs them
SOURCE_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: signoff-sources
signoff-sources: $(RESYNC_DESIGN)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j 8 --only $(SOURCE_CHECKS) --out $(BUILD)/signoff_sources

# Constraints and taps of every mode on the resync stage's placed layout
.PHONY: signoff-early
signoff-early: $(RESYNC_BUILD)/r1_netlist.def
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --early $(RESYNC_BUILD)/r1_netlist.def --out $(BUILD)/signoff_early

# Constraints of every mode on the synthesized netlist
.PHONY: signoff-early-synth
signoff-early-synth: $(RESYNC_SYNTH_NETLIST)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --early $(RESYNC_SYNTH_NETLIST) --out $(BUILD)/signoff_early_synth

# The whole sign-off, on a layout built to the end, and the project's own
# checks of what the command does not measure
SIGNOFF_SCRIPTS += floorplan-check eco-route-check grid-route-check resync-route-check fill-frozen-check \
                   fill-bound-check scan-chain-file status-reset-bad frozen-except-check status-race-check \
                   reset-data-check tap-reset-race-check

.PHONY: signoff
signoff: $(SYNTH_NETLIST) $(SIGNOFF_INPUTS)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) -k check-power-sources $(SIGNOFF_SCRIPTS)

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------
# Every step runs, even after one fails, and the summary line counts them
TEST_STEPS = check-tools signoff-sources model-check unit-benches status-reset-bad frontend-check synth \
             $(FLOW_TEST_TARGETS) eco-base eco-gds eco-route-check frozen-except-check grid-gds grid-route-check \
             resync-gds resync-route-check reset-data-check reset-data-bad tap-reset-race-check tap-reset-race-bad \
             fill-gds fill-frozen-check fill-frozen-bad fill-bound-check fill-bound-bad \
             status-race-check status-race-bad \
             layout-checks scan-shift scan-shift-bad four-state four-state-bad check-power-sources equiv signoff-early

.PHONY: test
test:
	@passed=0; failed=0; failures=; \
	for step in $(TEST_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: clean
clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(STAMPS) $(BUILD)/signoff_sources $(BUILD)/signoff_early

# Picture of the scan chains over the floorplan
.PHONY: scan-picture
scan-picture: $(FLOW_PLACED_DEF)
	$(PYTHON) flow/scan_map.py --registers $(FLOW_BUILD)/scan_registers.txt \
	    --chains $(FLOW_BUILD)/scan_chains.tcl --plan $(FLOW_BUILD)/floorplan_plan.json \
	    --png $(FLOW_BUILD)/scan_chains.png

# Pictures of the release layout, whole and small, for runs/
.PHONY: release-pictures
release-pictures: $(RESYNC_FINAL_DEF) $(FILL_BUILD)/base.ok
	for width in 700 320; do \
	  QT_QPA_PLATFORM=offscreen $(FLOW_ENV) PICTURE_DEF=$(CURDIR)/$(RESYNC_FINAL_DEF) \
	      PICTURE_PNG=$(CURDIR)/$(FILL_BUILD)/layout_$$width.png PICTURE_WIDTH=$$width \
	      $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	      > $(FILL_BUILD)/picture_$$width.log 2>&1 || { tail -30 $(FILL_BUILD)/picture_$$width.log; exit 1; }; \
	done

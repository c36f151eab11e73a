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
-include flow/flow.mk
-include flow/handoff.mk
include scripts/checks.mk
include scripts/layout_checks.mk
include scripts/integration.mk

FLOW_TEST_TARGETS   ?= groute floorplan-check
FLOW_NETLIST        ?= $(SYNTH_NETLIST)
FLOW_POWER_SOURCES  ?= $(FLOW_BUILD)/power_sources.json

# The sign-off's supply taps must be the floorplan's
.PHONY: check-power-sources
check-power-sources: $(FLOW_POWER_SOURCES)
	$(PYTHON) scripts/check_power_sources.py $(CONFIG) $(FLOW_POWER_SOURCES)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV_DIR := $(BUILD)/equiv

$(STAMPS)/equiv.hash: FORCE
	$(call stamp,$(FLOW_NETLIST) $(RTL_FILES) $(EQUIV_TOOL_FILES),$(TOOL_VERSIONS) $(PARAMETERS))

$(EQUIV_DIR)/proved: $(STAMPS)/equiv.hash $(SYNTH_NETLIST)
	rm -f $@
	$(call equiv_run,$(EQUIV_DIR),$(FLOW_NETLIST),$(SYNTH_DIR)/stages,$(PARAMETERS),$(RTL_FILES))
	echo $(FLOW_NETLIST) > $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/proved

# ----------------------------------------------------------------------------
# Model and sign-off
# ----------------------------------------------------------------------------
.PHONY: model-check
model-check:
	$(PYTHON) model/selftest.py

# Control units' benches: TAP, BIST entry, ring transfer and output drain
.PHONY: unit-benches
unit-benches:
	tests/unit/run_units.sh

# Front-end LLRs, variances, memory ports and latency against the model
.PHONY: frontend-check
frontend-check:
	$(PYTHON) tests/frontend_latency.py --threads 3 --build $(BUILD)/frontend_check

# Sources, bench, coverage and mutants, and the lock, as the landing's check
# runs them
SOURCE_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: signoff-sources
signoff-sources:
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j 8 --only $(SOURCE_CHECKS) --out $(BUILD)/signoff_sources

# Constraints and taps of every mode on the placed design
.PHONY: signoff-early
signoff-early: $(FLOW_PLACED_DEF)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --early $(FLOW_PLACED_DEF) --out $(BUILD)/signoff_early

# Constraints of every mode on the synthesized netlist
.PHONY: signoff-early-synth
signoff-early-synth: $(SYNTH_NETLIST)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff_early_synth

# The whole sign-off, on a layout built to the end, and the project's own
# checks of what the command does not measure
SIGNOFF_SCRIPTS += floorplan-check route-check scan-chain-file

.PHONY: signoff
signoff: $(SYNTH_NETLIST) $(SIGNOFF_INPUTS)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) -k check-power-sources $(SIGNOFF_SCRIPTS)

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------
# Every step runs, even after one fails, and the summary line counts them
TEST_STEPS = check-tools signoff-sources model-check unit-benches frontend-check synth $(FLOW_TEST_TARGETS) \
             layout-checks scan-shift scan-shift-bad four-state four-state-bad \
             check-power-sources equiv signoff-early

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

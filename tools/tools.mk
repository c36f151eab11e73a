# ============================================================================
# tools.mk   Commands of the synthesis, layout, simulation and proof tools
# ============================================================================

PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck

SYNTH_THREADS ?= 4
PNR_THREADS   ?= 8
EQUIV_THREADS ?= 4

PNR_FLAGS = -no_init -no_splash -exit -threads $(PNR_THREADS)

# Tree bound and repair setting of the layout tool's own, read by the
# clock-tree, routing and ECO stages
ROUTER_HOOK := tools/router_hook.tcl

# The tools and the kit are part of the machine, not installed by the project
.PHONY: check-tools
check-tools:
	@for command in $(SYNTH) $(PNR) $(SIM) $(EQUIV) signoff openroad verilator; do \
	  command -v $$command > /dev/null || { echo "missing on this machine: $$command"; exit 1; }; \
	done
	@test -d $(PDK_ROOT)/ihp-sg13g2 || { echo "missing kit: $(PDK_ROOT)/ihp-sg13g2"; exit 1; }

# Versions enter the stage stamps, so a new tool release rebuilds its stages
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null | head -1; \
                         $(PNR) --version 2>/dev/null | head -1; \
                         $(EQUIV) --version 2>/dev/null | head -1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_TOOL_FILES := tools/synth.tcl tools/tools.mk

# synth_run OUT_DIR, SDC, PARAMETERS, SOURCES
# A constraint that synthesis could not apply is only a warning (SDC-002)
# there, so the run fails on it here. Seen to fail on a constraint that named
# a synchronizer the design does not have.
synth_run = $(SYNTH) tools/synth.tcl $(1) $(2) $(SYNTH_THREADS) '$(3)' $(4) \
              > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }; \
            ! grep -A2 'SDC-002' $(1)/synth.log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV_TOOL_FILES := tools/equiv.sh tools/strip_ports.py tools/tools.mk

# The proof under the tool's own name
.PHONY: eqcheck
eqcheck: equiv

# equiv_run WORK_DIR, NETLIST, STAGES_DIR, PARAMETERS, SOURCES
equiv_run = EQUIV_THREADS=$(EQUIV_THREADS) bash tools/equiv.sh $(1) $(2) $(3) '$(4)' $(5)

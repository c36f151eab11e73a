# ---------------------------------------------------------------------------
# checks.mk   Scan shift and four-state checks of the netlists
# ---------------------------------------------------------------------------

CHECKS_BUILD        ?= $(BUILD)/checks
CHECKS_THREADS      ?= 4
NETLIST_SIM         ?= tools/netlist_sim.sh

SCAN_NETLIST        ?= $(or $(FLOW_BUILD),$(BUILD)/flow)/final.v
SCAN_REPORT         ?= $(or $(FLOW_BUILD),$(BUILD)/flow)/scan_chains.rpt
FOUR_STATE_NETLISTS ?= $(or $(SYNTH_NETLIST),$(BUILD)/synth/rhone_ldpc.v) $(SCAN_NETLIST)

CHECKS_FLAGS = --simulator $(NETLIST_SIM) --threads $(CHECKS_THREADS)

SIGNOFF_SCRIPTS += scan-shift four-state

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Every chain shifts a random stream from scan_in to scan_out in exactly the
# report's number of registers
.PHONY: scan-shift
scan-shift:
	$(PYTHON) scripts/scan_shift_sim.py $(CHECKS_FLAGS) --netlist $(SCAN_NETLIST) \
	    --report $(SCAN_REPORT) --work $(CHECKS_BUILD)/scan_shift

# No control output is unknown once the resets have been asserted for their
# minimum lengths and released
.PHONY: four-state
four-state:
	@for netlist in $(FOUR_STATE_NETLISTS); do \
	  $(PYTHON) scripts/four_state_check.py $(CHECKS_FLAGS) --netlist $$netlist \
	    --work $(CHECKS_BUILD)/four_state/$$(basename $$netlist .v) || exit 1; \
	done

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

SCAN_CHAIN_DEF   ?= $(or $(FINAL_DEF),$(BUILD)/flow/final.def)
SCAN_CHAIN_TCL   ?= $(or $(FLOW_BUILD),$(BUILD)/flow)/scan_chains.tcl
SCAN_CHAIN_FILE  ?= $(BUILD)/handoff/rhone_ldpc_chains.txt
SCAN_CHAIN_TABLE ?=

# Chains traced through the final layout's nets, held to the stitched order.
# SCAN_CHAIN_TABLE=doc/scan_chains.inc renews the document's table too.
.PHONY: scan-chain-file
scan-chain-file:
	$(PYTHON) scripts/scan_chains_report.py --def $(SCAN_CHAIN_DEF) --lef $(FLOW_LEF) \
	    --stitched $(SCAN_CHAIN_TCL) --out $(SCAN_CHAIN_FILE) $(if $(SCAN_CHAIN_TABLE),--table $(SCAN_CHAIN_TABLE))

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# Each check must find a fault that was put in on purpose. A finding exits
# with 1 and ends on a count of failed items; any other exit means that the
# check could not judge.
finding = status=0; $(1) > $(2).log 2>&1 || status=$$?; cat $(2).log; \
          if [ $$status -ne 1 ] || ! grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(2).log; then \
            echo "$(3) not found (exit $$status)"; exit 1; fi; \
          echo "$(3) found"

.PHONY: scan-shift-bad
scan-shift-bad:
	mkdir -p $(CHECKS_BUILD)/scan_shift_bad
	$(PYTHON) tests/scan/swap_links.py $(SCAN_NETLIST) $(CHECKS_BUILD)/scan_shift_bad/swapped.v
	@$(call finding,$(PYTHON) scripts/scan_shift_sim.py $(CHECKS_FLAGS) \
	    --netlist $(CHECKS_BUILD)/scan_shift_bad/swapped.v --report $(SCAN_REPORT) \
	    --work $(CHECKS_BUILD)/scan_shift_bad,$(CHECKS_BUILD)/scan_shift_bad/check,swapped scan links)

.PHONY: four-state-bad
four-state-bad:
	mkdir -p $(CHECKS_BUILD)/four_state_bad
	@$(call finding,$(PYTHON) scripts/four_state_check.py $(CHECKS_FLAGS) \
	    --netlist $(SCAN_NETLIST) --hold-off ring_rst_n --work $(CHECKS_BUILD)/four_state_bad,$(CHECKS_BUILD)/four_state_bad/check,unasserted ring_rst_n)

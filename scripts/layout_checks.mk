# ---------------------------------------------------------------------------
# layout_checks.mk   Own checks of the routed layout
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

LAYOUT_DEF    ?= $(FINAL_DEF)
LAYOUT_GDS    ?= $(FINAL_GDS)
LAYOUT_WIRE   ?= $(FLOW_BUILD)/final.wire
LAYOUT_STAGES ?= tree=$(FLOW_BUILD)/7_cts.def func=$(FLOW_BUILD)/9_eco.def \
                 capture=$(FLOW_BUILD)/10_eco_capture.def
LAYOUT_SDC    ?= $(wildcard constraints/*.sdc)

LAYOUT_CHECK   = $(PYTHON) scripts/check_layout.py
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

LAYOUT_CHECK_TARGETS := layout-check-hold layout-check-scan-wire layout-check-topmetal2 \
                        layout-check-final layout-check-floorplan

SIGNOFF_SCRIPTS += layout-checks

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

.PHONY: layout-checks layout-check-clock-slew $(LAYOUT_CHECK_TARGETS)

# Hold buffers of every stage, the shift-mode ECO included
layout-check-hold: $(LAYOUT_DEF)
	$(LAYOUT_CHECK) hold --def $(LAYOUT_DEF) --lef $(FLOW_LEF) $(addprefix --stage ,$(LAYOUT_STAGES))

layout-check-scan-wire: $(LAYOUT_DEF)
	$(LAYOUT_CHECK) scan-wire --def $(LAYOUT_DEF) --lef $(FLOW_LEF) --wire $(LAYOUT_WIRE)

layout-check-topmetal2: $(LAYOUT_GDS)
	$(LAYOUT_PYTHON) scripts/check_layout.py topmetal2 --gds $(LAYOUT_GDS)

# Pins, macros and signal layers
layout-check-final: $(LAYOUT_DEF)
	$(LAYOUT_CHECK) final --def $(LAYOUT_DEF) --lef $(FLOW_LEF)

# Starting utilization, macros, pins and chains once more, after the tree
# and the ECOs, which add cells to the chains
layout-check-floorplan: $(LAYOUT_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DEF) --netlist $(SYNTH_NETLIST) \
	    --lef $(FLOW_LEF) --routed

layout-check-clock-slew:
	$(LAYOUT_CHECK) clock-slew --sdc $(LAYOUT_SDC)

# Every check runs, even after one fails, and the summary line counts them.
# The clock slew step is counted only when it fails, since without a limit
# in the constraints it measures nothing.
layout-checks:
	@passed=0; failed=0; failures=; \
	echo "==== layout-check-clock-slew"; \
	$(MAKE) --no-print-directory layout-check-clock-slew || \
	  { failed=1; failures=" layout-check-clock-slew"; }; \
	for check in $(LAYOUT_CHECK_TARGETS); do \
	  echo "==== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$check"; \
	  fi; \
	done; \
	[ -z "$$failures" ] || echo "failed layout checks:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

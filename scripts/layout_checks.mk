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
LAYOUT_SPEF   ?= slow=$(FLOW_BUILD)/final_slow.spef typical=$(FLOW_BUILD)/final.spef \
                 fast=$(FLOW_BUILD)/final_fast.spef
LAYOUT_MODES  ?= func shift capture bist
LAYOUT_SYNTH  ?= $(SYNTH_NETLIST)
LAYOUT_FUNC_SDC ?= $(FUNC_SDC)
layout_sdc    ?= constraints/$(1).sdc constraints/rhone_ldpc.sdc

LAYOUT_CHECK   = $(PYTHON) scripts/check_layout.py
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

LAYOUT_CHECK_TARGETS := layout-check-clock-slew layout-check-hold layout-check-scan-wire \
                        layout-check-topmetal2 layout-check-final layout-check-floorplan

# Each mode reads its own constraints and the common ones, as the sign-off does
CLOCK_SLEW_WORK  ?= $(CHECKS_BUILD)/clock_slew
CLOCK_SLEW_MODES  = $(foreach mode,$(LAYOUT_MODES),--mode $(mode) $(call layout_sdc,$(mode)))
CLOCK_SLEW        = $(FLOW_ENV) $(PYTHON) scripts/check_clock_slew.py --tool '$(PNR) $(PNR_FLAGS)'

SIGNOFF_SCRIPTS += layout-checks

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

.PHONY: layout-checks layout-check-clock-slew-bad $(LAYOUT_CHECK_TARGETS)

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
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DEF) --netlist $(LAYOUT_SYNTH) \
	    --lef $(FLOW_LEF) --routed

# Slew at every clock tree pin against the constraints' limit, in every mode
# at every corner
layout-check-clock-slew: $(LAYOUT_DEF)
	$(CLOCK_SLEW) --def $(LAYOUT_DEF) --spef $(LAYOUT_SPEF) $(CLOCK_SLEW_MODES) --work $(CLOCK_SLEW_WORK)

# The tree buffer that drives the slowest net of the functional mode at the
# slow corner is made sg13g2_buf_1 in a copy of the layout.
CLOCK_SLEW_BAD := $(CHECKS_BUILD)/clock_slew_bad

layout-check-clock-slew-bad: $(LAYOUT_DEF)
	mkdir -p $(CLOCK_SLEW_BAD)
	$(CLOCK_SLEW) --def $(LAYOUT_DEF) --spef $(filter slow=%,$(LAYOUT_SPEF)) \
	    --mode func $(LAYOUT_FUNC_SDC) --work $(CLOCK_SLEW_BAD)/layout > $(CLOCK_SLEW_BAD)/layout.log
	buffer=$$(awk 'BEGIN { worst = -1 } $$1 == "pin" && $$3 ~ /^sg13g2_buf_/ && $$4 == "X" && $$6 > worst \
	    { worst = $$6; name = $$2 } END { sub("/X$$", "", name); print name }' \
	    $(CLOCK_SLEW_BAD)/layout/func_slow.rpt); \
	echo "weakened tree buffer: $$buffer"; \
	sed -E "s/^(    - $$buffer )sg13g2_buf_[0-9]+ /\1sg13g2_buf_1 /" $(LAYOUT_DEF) > $(CLOCK_SLEW_BAD)/weak.def; \
	if cmp -s $(LAYOUT_DEF) $(CLOCK_SLEW_BAD)/weak.def; then echo "no component $$buffer to weaken"; exit 1; fi
	@$(call finding,$(CLOCK_SLEW) --def $(CLOCK_SLEW_BAD)/weak.def --spef $(filter slow=%,$(LAYOUT_SPEF)) \
	    --mode func $(LAYOUT_FUNC_SDC) --work $(CLOCK_SLEW_BAD)/weak,$(CLOCK_SLEW_BAD)/check,weakened tree buffer)

# Every check runs, even after one fails, and the summary line counts them.
layout-checks:
	@passed=0; failed=0; failures=; \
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

# ---------------------------------------------------------------------------
# fill_checks.mk   Checks and reports of the filled layout
# ---------------------------------------------------------------------------

# Kept apart from fill/fill.mk, whose text enters the fill stages' stamps,
# so that a change here rebuilds no stage.

# The release GDS is the start layout's with the fill stage's boxes added to
# its top cell, and nothing else: the sign-off's frozen check reads the
# database, which the fill stage leaves as it was, so this check holds the
# GDS. Its bad input is a copy with one wire moved.
.PHONY: fill-frozen-check fill-frozen-bad
fill-frozen-check: $(FILL_FINAL_GDS) $(FILL_START_GDS)
	$(GDS_PYTHON) fill/compare_gds.py $(FILL_START_GDS) $(FILL_FINAL_GDS) \
	    --boxes $(FILL_BUILD)/fill_boxes.txt --top rhone_ldpc

fill-frozen-bad: $(FILL_FINAL_GDS) $(FILL_START_GDS)
	mkdir -p $(FILL_BUILD)/bad
	$(GDS_PYTHON) fill/move_shape.py $(FILL_FINAL_GDS) $(FILL_BUILD)/bad/final.gds --top rhone_ldpc
	@$(call finding,$(GDS_PYTHON) fill/compare_gds.py $(FILL_START_GDS) $(FILL_BUILD)/bad/final.gds \
	    --boxes $(FILL_BUILD)/fill_boxes.txt --top rhone_ldpc,$(FILL_BUILD)/bad/compare,one wire moved)
	rm -f $(FILL_BUILD)/bad/final.gds

# Density of every layer before and after, for the records and the
# integration notes
.PHONY: fill-density
fill-density: $(FILL_FINAL_GDS) $(FILL_START_GDS)
	$(GDS_PYTHON) fill/density_table.py $(FILL_START_GDS) --top rhone_ldpc \
	    --json $(FILL_BUILD)/density_unfilled.json --workers 4
	$(GDS_PYTHON) fill/density_table.py $(FILL_FINAL_GDS) --top rhone_ldpc \
	    --json $(FILL_BUILD)/density_filled.json --workers 4

# Metal2 inside and outside the SRAMs' outlines, before and after fill, and
# its 100 um tiles outside them: why fill cannot bring Metal2 to M2.j's 35%
# (specification, section 13.2). Its bad input is a GDS of one Metal2 box
# and no SRAM, which the measurement refuses.
.PHONY: fill-m2-split fill-m2-split-bad
fill-m2-split: $(FILL_FINAL_GDS) $(FILL_START_GDS)
	$(GDS_PYTHON) fill/macro_split.py $(FILL_START_GDS) --top rhone_ldpc \
	    --json $(FILL_BUILD)/m2_split_unfilled.json
	$(GDS_PYTHON) fill/macro_split.py $(FILL_FINAL_GDS) --top rhone_ldpc \
	    --json $(FILL_BUILD)/m2_split_filled.json

fill-m2-split-bad:
	mkdir -p $(FILL_BUILD)/bad
	$(GDS_PYTHON) -c "import klayout.db as db; layout = db.Layout(); top = layout.create_cell('rhone_ldpc'); \
	    top.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 200000, 200000)); layout.write('$(FILL_BUILD)/bad/no_sram.gds')"
	@if $(GDS_PYTHON) fill/macro_split.py $(FILL_BUILD)/bad/no_sram.gds --top rhone_ldpc \
	    --json $(FILL_BUILD)/bad/m2_split.json; then \
	  echo "fill-m2-split-bad: a layout without SRAMs was measured"; exit 1; \
	else echo "fill-m2-split-bad: refused, as it should be"; fi

# A trial of Metal2 alone with the remnant pass, which cuts free rectangles
# out of all that the grid passes leave: how far Metal2 could go towards
# M2.j (specification, section 13.2). Its shapes are not used.
.PHONY: fill-trial-m2
fill-trial-m2: $(FILL_BUILD)/base.ok
	mkdir -p $(FILL_BUILD)/trial
	$(GDS_PYTHON) fill/fill_shapes.py --def $(FILL_START_DEF) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --lef $(FLOW_LEF) --cells $(GDS_CELLS) --top rhone_ldpc --settings fill/fill.toml \
	    --only Metal2 --remnant --boxes $(FILL_BUILD)/trial/m2_boxes.txt \
	    --report $(FILL_BUILD)/trial/m2_report.json --workers $(FILL_WORKERS) \
	    > $(FILL_BUILD)/trial/m2.log 2>&1 || { tail -30 $(FILL_BUILD)/trial/m2.log; exit 1; }
	grep '%' $(FILL_BUILD)/trial/m2.log | tail -3

# Does the extraction see fill? One clock wire extracted alone, beside a
# fill shape, and beside the same box as a VSS wire, by OpenROAD as the
# sign-off extracts, and by the layout tool as the flow's final stage does
PROBE_NET   := clknet_2_2_0_macro_clock1
PROBE_LAYER := Metal4
PROBE_BOX   := 1368.86 500 1369.06 900
PROBE_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

.PHONY: fill-probe
fill-probe: $(FILL_START_DEF)
	mkdir -p $(FILL_BUILD)/probe
	for tool in signoff layout; do \
	  if [ $$tool = signoff ]; then command="$(OPENROAD) -no_init -no_splash -exit -threads 2"; \
	  else command="$(PNR) $(PNR_FLAGS)"; fi; \
	  for case in none fill vss; do \
	    $(FLOW_ENV) FLOW_BUILD=$(CURDIR)/$(FILL_BUILD) PROBE_CASE=$$case PROBE_DEF=$(CURDIR)/$(FILL_START_DEF) \
	        PROBE_NET=$(PROBE_NET) PROBE_LAYER=$(PROBE_LAYER) PROBE_BOX="$(PROBE_BOX)" PROBE_RULES=$(PROBE_RULES) \
	        PROBE_OUT=$(CURDIR)/$(FILL_BUILD)/probe/$${tool}_$$case \
	        $$command fill/probe_extraction.tcl > $(FILL_BUILD)/probe/$${tool}_$$case.log 2>&1 \
	        || { tail -20 $(FILL_BUILD)/probe/$${tool}_$$case.log; exit 1; }; \
	    echo "$$tool extraction: $$(cat $(FILL_BUILD)/probe/$${tool}_$$case.cap)"; \
	  done; \
	done

# Extracted capacitance of the nets of the worst setup and hold paths and of
# the worst clock pins, in an earlier sign-off run (CAP_BEFORE, its folder)
# and this layout's run (CAP_AFTER), and in the flow's extractions of the
# start database and of the grounded-fill copy. The project's worst clock tree pin, from layout-check-clock-slew, is
# compared as well.
CAP_BEFORE ?=
CAP_AFTER  ?= $(BUILD)/signoff/rhone_ldpc
CAP_PINS   := --pin clkbuf_3_1__f_tck/A slow_1p08V_125C

.PHONY: fill-caps
fill-caps: $(FILL_BUILD)/bound.def
	@test -n "$(CAP_BEFORE)" || { echo "fill-caps: give CAP_BEFORE, an earlier sign-off run's folder"; exit 1; }
	$(PYTHON) fill/cap_compare.py --before $(CAP_BEFORE) --after $(CAP_AFTER) \
	    --before-def $(FILL_START_DEF) --after-def $(FILL_START_DEF) $(CAP_PINS) \
	    --spef flow-start $(FILL_START_BUILD)/final --spef flow-vss $(FILL_BUILD)/bound

# The reset trees in capture mode, the clk port and the scan enable pins in
# shift mode on the release database, with the reports of
# make eco-reports, written into build/fill
fill_enable = REPORT_CORNER=$(1) REPORT_DEF=$(CURDIR)/$(FILL_START_DEF) \
              REPORT_SPEF=$(CURDIR)/$(FILL_START_BUILD)/final_$(1).spef \
              REPORT_SDC="$(addprefix $(CURDIR)/,$(RESYNC_SHIFT_SDC))" \
              REPORT_OUT=$(CURDIR)/$(FILL_BUILD)/scan_enable_$(1).rpt

.PHONY: release-reports
release-reports: $(FILL_START_DEF) $(FILL_BUILD)/base.ok
	$(call fill_run,eco/reset_tree_report.tcl,reset_release,ECO_INPUT=../resync/final.def ECO_STAGE=reset_release \
	    $(call eco_spef,$(FILL_START_BUILD)) FLOW_SDC="$(addprefix $(CURDIR)/,$(RESYNC_CAPTURE_SDC))")
	$(call fill_run,eco/clock_port_report.tcl,clock_release,ECO_INPUT=../resync/final.def ECO_STAGE=clock_release \
	    $(call eco_spef,$(FILL_START_BUILD)))
	$(call fill_run,eco/scan_enable_report.tcl,scan_enable_slow,$(call fill_enable,slow))
	$(call fill_run,eco/scan_enable_report.tcl,scan_enable_fast,$(call fill_enable,fast))
	cat $(FILL_BUILD)/reset_release.reset $(FILL_BUILD)/clock_release.clock \
	    $(FILL_BUILD)/scan_enable_slow.rpt $(FILL_BUILD)/scan_enable_fast.rpt

# The sign-off's extraction leaves the database's fill out (run signoff-8:
# the same wire capacitance as without fill), so the fill lies in the GDS
# alone. This check times a copy of the final database in which every fill
# shape of the GDS is a VSS wire, a grounded upper bound that the layout
# tool's extraction sees, in every mode: setup at the
# slow corner, hold at the fast corner, clock slew at every tree pin at
# three corners (0.38 ns) and at the register clock pins at the typical
# corner (the sign-off's 150 ps). It fails on negative slack or slew over a
# limit. Its bad
# input adds 5 pF to a net of the worst setup path in the functional mode.
BOUND_BAD_SDC := fill/bound_bad.sdc

bound_mode = $(call fill_run,fill/bound_timing.tcl,bound_$(1)$(3),BOUND_MODE=$(1)$(3) \
               BOUND_SDC="$(addprefix $(CURDIR)/,$(call resync_sdc,$(1)) $(2))")

.PHONY: fill-bound-check fill-bound-bad
$(STAMPS)/fill_bound.hash: $(FILL_BUILD)/fill_boxes.txt $(FILL_START_DEF) FORCE
	$(call stamp,$(FILL_START_DEF) $(FILL_BUILD)/fill_boxes.txt fill/fill_to_vss.tcl $(FILL_COMMON),$(TOOL_VERSIONS))

$(FILL_BUILD)/bound.def: $(STAMPS)/fill_bound.hash
	$(call fill_run,fill/fill_to_vss.tcl,bound,BOUND_INPUT=$(CURDIR)/$(FILL_START_DEF) \
	    BOUND_BOXES=$(CURDIR)/$(FILL_BUILD)/fill_boxes.txt)

fill-bound-check: $(FILL_BUILD)/bound.def
	rm -f $(FILL_BUILD)/bound_*.slack
	$(call bound_mode,func)
	$(call bound_mode,shift)
	$(call bound_mode,capture)
	$(call bound_mode,bist)
	$(CLOCK_SLEW) --def $(FILL_BUILD)/bound.def \
	    --spef slow=$(FILL_BUILD)/bound_slow.spef typical=$(FILL_BUILD)/bound.spef fast=$(FILL_BUILD)/bound_fast.spef \
	    $(CLOCK_SLEW_MODES) --work $(FILL_BUILD)/bound_clock_slew > $(FILL_BUILD)/bound_clock_slew.log 2>&1; \
	  echo "clock slew exit $$?" >> $(FILL_BUILD)/bound_clock_slew.log
	$(PYTHON) fill/bound_judge.py --slack $(FILL_BUILD)/bound_func.slack $(FILL_BUILD)/bound_shift.slack \
	    $(FILL_BUILD)/bound_capture.slack $(FILL_BUILD)/bound_bist.slack --clock-slew $(FILL_BUILD)/bound_clock_slew.log \
	    --clock-pins $(foreach mode,$(LAYOUT_MODES),$(FILL_BUILD)/bound_clock_slew/$(mode)_typical.rpt)

fill-bound-bad: $(FILL_BUILD)/bound.def
	rm -f $(FILL_BUILD)/bound_func_bad.slack
	$(call bound_mode,func,$(BOUND_BAD_SDC),_bad)
	@$(call finding,$(PYTHON) fill/bound_judge.py --slack $(FILL_BUILD)/bound_func_bad.slack,$(FILL_BUILD)/bound_bad,negative setup with 5 pF added)

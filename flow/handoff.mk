# ---------------------------------------------------------------------------
# handoff.mk   Views of the final layout for the chip top
# ---------------------------------------------------------------------------

HANDOFF       := $(BUILD)/handoff

# The layout handed off, and each mode's constraints; a release built by an
# ECO names its own.
HANDOFF_BUILD ?= $(FLOW_BUILD)
HANDOFF_DEF   ?= $(FINAL_DEF)
HANDOFF_GDS   ?= $(FINAL_GDS)
handoff_sdc   ?= constraints/$(1).sdc constraints/rhone_ldpc.sdc
HANDOFF_WORK  := $(HANDOFF)/work
HANDOFF_MODES := func shift capture bist
HANDOFF_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(mode)_slow $(mode)_fast) func_typical

HANDOFF_LEF  := $(HANDOFF)/rhone_ldpc.lef
HANDOFF_LIBS := $(HANDOFF_VIEWS:%=$(HANDOFF)/rhone_ldpc_%.lib)
HANDOFF_SDCS := $(HANDOFF_MODES:%=$(HANDOFF)/rhone_ldpc_%.sdc)

# The router sessions run four at a time on one thread each.
HANDOFF_JOBS    ?= 4
HANDOFF_SUBMAKE  = $(MAKE) --no-print-directory -j $(HANDOFF_JOBS) PNR_THREADS=1

HANDOFF_COMMON := flow/handoff.mk flow/settings.tcl flow/handoff_load.tcl

# handoff_run SCRIPT, LOG, ENVIRONMENT: one router session, its log kept in
# the work folder
handoff_run = mkdir -p $(HANDOFF_WORK) && \
              $(FLOW_ENV) FLOW_BUILD=$(CURDIR)/$(HANDOFF_BUILD) $(3) $(PNR) $(PNR_FLAGS) flow/$(1) \
              > $(HANDOFF_WORK)/$(2) 2>&1 \
              || { tail -30 $(HANDOFF_WORK)/$(2); exit 1; }

# ---------------------------------------------------------------------------
# Final layout
# ---------------------------------------------------------------------------

# The final stage writes the parasitics beside the DEF.
HANDOFF_LAYOUT := $(HANDOFF_DEF) $(HANDOFF_BUILD)/final_slow.spef $(HANDOFF_BUILD)/final.spef \
                  $(HANDOFF_BUILD)/final_fast.spef

$(STAMPS)/handoff_layout.hash: $(HANDOFF_DEF) FORCE
	$(call stamp,$(HANDOFF_LAYOUT),$(TOOL_VERSIONS))

# Copies of the GDS, the netlist with scan, the parasitics and the scan
# stage's chain order
HANDOFF_COPIES := $(HANDOFF)/rhone_ldpc.gds $(HANDOFF)/rhone_ldpc.v \
                  $(HANDOFF)/rhone_ldpc_slow.spef $(HANDOFF)/rhone_ldpc_typical.spef \
                  $(HANDOFF)/rhone_ldpc_fast.spef $(HANDOFF)/scan_chains.tcl \
                  $(HANDOFF)/scan_chains.rpt

$(HANDOFF_COPIES) &: $(STAMPS)/handoff_layout.hash $(HANDOFF_GDS)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_GDS) $(HANDOFF)/rhone_ldpc.gds
	cp $(HANDOFF_BUILD)/final.v $(HANDOFF)/rhone_ldpc.v
	cp $(HANDOFF_BUILD)/final_slow.spef $(HANDOFF)/rhone_ldpc_slow.spef
	cp $(HANDOFF_BUILD)/final.spef $(HANDOFF)/rhone_ldpc_typical.spef
	cp $(HANDOFF_BUILD)/final_fast.spef $(HANDOFF)/rhone_ldpc_fast.spef
	cp $(HANDOFF_BUILD)/scan_chains.tcl $(HANDOFF_BUILD)/scan_chains.rpt $(HANDOFF)/

# ---------------------------------------------------------------------------
# Stand-alone constraints
# ---------------------------------------------------------------------------

# Each mode's files are read with the sign-off's helper on the final layout
# at all three corners, written out with the helper's results, and the
# written file is read alone and must time the layout as the mode's own.
HANDOFF_SDC_FILES  := $(HANDOFF_COMMON) flow/handoff_sdc.tcl flow/handoff_sdc.py \
                      flow/handoff_sdc_check.tcl flow/handoff_sdc_check.py /opt/signoff/sdc.tcl
HANDOFF_SDC_STAMPS := $(HANDOFF_MODES:%=$(STAMPS)/handoff_sdc_%.hash)

$(HANDOFF_SDC_STAMPS): $(STAMPS)/handoff_sdc_%.hash: $(STAMPS)/handoff_layout.hash FORCE
	$(call stamp,$< $(call handoff_sdc,$*) $(HANDOFF_SDC_FILES),$(TOOL_VERSIONS))

$(HANDOFF_SDCS): $(HANDOFF)/rhone_ldpc_%.sdc: $(STAMPS)/handoff_sdc_%.hash
	@echo "handoff: constraints of $*"
	@$(call handoff_run,handoff_sdc.tcl,sdc_$*.log,HANDOFF_CORNERS="slow typical fast" \
	    HANDOFF_SDC="$(addprefix $(CURDIR)/,$(call handoff_sdc,$*))" \
	    HANDOFF_TRACE=$(CURDIR)/$(HANDOFF_WORK)/sdc_$*.trace \
	    HANDOFF_REFERENCE=$(CURDIR)/$(HANDOFF_WORK)/sdc_$*_reference)
	$(PYTHON) flow/handoff_sdc.py --mode $* --trace $(HANDOFF_WORK)/sdc_$*.trace \
	    --out $(HANDOFF_WORK)/rhone_ldpc_$*.sdc $(call handoff_sdc,$*)
	@$(call handoff_run,handoff_sdc_check.tcl,sdc_$*_check.log,HANDOFF_CORNERS=slow \
	    HANDOFF_SDC=$(CURDIR)/$(HANDOFF_WORK)/rhone_ldpc_$*.sdc \
	    HANDOFF_CHECK=$(CURDIR)/$(HANDOFF_WORK)/sdc_$*_check)
	$(PYTHON) flow/handoff_sdc_check.py --log $(HANDOFF_WORK)/sdc_$*_check.log \
	    --check $(HANDOFF_WORK)/sdc_$*_check --reference $(HANDOFF_WORK)/sdc_$*_reference
	cp $(HANDOFF_WORK)/rhone_ldpc_$*.sdc $@

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------

# One session a view, with only that corner's libraries and parasitics
# loaded: with several corners in one session a fast view takes the slow
# corner's clock to output. The model reads the mode's stand-alone file
# without its set_driving_cell lines.
HANDOFF_LIB_FILES  := $(HANDOFF_COMMON) flow/timing_model.tcl
HANDOFF_LIB_STAMPS := $(HANDOFF_VIEWS:%=$(STAMPS)/handoff_lib_%.hash)

handoff_mode   = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_LIB_STAMPS): $(STAMPS)/handoff_lib_%.hash: $(STAMPS)/handoff_layout.hash $(HANDOFF_SDCS) FORCE
	$(call stamp,$< $(HANDOFF)/rhone_ldpc_$(call handoff_mode,$*).sdc $(HANDOFF_LIB_FILES),$(TOOL_VERSIONS))

$(HANDOFF_LIBS): $(HANDOFF)/rhone_ldpc_%.lib: $(STAMPS)/handoff_lib_%.hash
	@echo "handoff: timing view $*"
	grep -v '^set_driving_cell ' $(HANDOFF)/rhone_ldpc_$(call handoff_mode,$*).sdc \
	    > $(HANDOFF_WORK)/model_$*.sdc
	grep '^set_driving_cell ' $(HANDOFF)/rhone_ldpc_$(call handoff_mode,$*).sdc \
	    > $(HANDOFF_WORK)/drivers_$*.sdc
	@$(call handoff_run,timing_model.tcl,lib_$*.log,HANDOFF_CORNERS=$(call handoff_corner,$*) \
	    HANDOFF_SDC=$(CURDIR)/$(HANDOFF_WORK)/model_$*.sdc \
	    HANDOFF_DRIVERS=$(CURDIR)/$(HANDOFF_WORK)/drivers_$*.sdc HANDOFF_VIEW=rhone_ldpc_$* \
	    HANDOFF_LIB=$(CURDIR)/$(HANDOFF_WORK)/rhone_ldpc_$*.lib \
	    HANDOFF_PORTS=$(CURDIR)/$(HANDOFF_WORK)/ports_$*.json)
	cp $(HANDOFF_WORK)/rhone_ldpc_$*.lib $@

# The views against the block's own port timing
HANDOFF_COMPARISON := $(HANDOFF)/liberty_comparison.inc

$(HANDOFF_COMPARISON): $(HANDOFF_LIBS) scripts/compare_liberty.py
	$(PYTHON) scripts/compare_liberty.py \
	    $(foreach view,$(HANDOFF_VIEWS),--view $(view) $(HANDOFF)/rhone_ldpc_$(view).lib \
	        $(HANDOFF_WORK)/ports_$(view).json $(HANDOFF)/rhone_ldpc_$(call handoff_mode,$(view)).sdc) \
	    --out $@ --detail $(HANDOFF)/liberty_comparison.txt
	cat $@

# ---------------------------------------------------------------------------
# Block abstract
# ---------------------------------------------------------------------------

HANDOFF_LEF_FILES := $(HANDOFF_COMMON) flow/handoff_lef.tcl flow/handoff_lef.py \
                     $(HANDOFF_BUILD)/power_sources.json $(PLATFORM_DIR)/lef/sg13g2_tech.lef

$(STAMPS)/handoff_lef.hash: $(STAMPS)/handoff_layout.hash FORCE
	$(call stamp,$< $(HANDOFF_LEF_FILES),$(TOOL_VERSIONS))

$(HANDOFF_LEF): $(STAMPS)/handoff_lef.hash
	@echo "handoff: abstract"
	@$(call handoff_run,handoff_lef.tcl,lef.log,HANDOFF_ABSTRACT=$(CURDIR)/$(HANDOFF_WORK)/abstract.lef)
	$(PYTHON) flow/handoff_lef.py --abstract $(HANDOFF_WORK)/abstract.lef --def $(HANDOFF_DEF) \
	    --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --taps $(HANDOFF_BUILD)/power_sources.json \
	    --out $(HANDOFF_WORK)/rhone_ldpc.lef
	cp $(HANDOFF_WORK)/rhone_ldpc.lef $@

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: handoff handoff-files handoff-views views

# The layout is built first with the flow's own threads.
handoff: $(HANDOFF_DEF) $(HANDOFF_GDS)
	@start=$$(date +%s); \
	$(HANDOFF_SUBMAKE) handoff-files; \
	$(MAKE) --no-print-directory scan-chain-file; \
	echo "handoff: $$(( $$(date +%s) - start )) s"
	@ls -l $(HANDOFF) | grep -v '^total\|work$$'

handoff-files: $(HANDOFF_COPIES) $(HANDOFF_SDCS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_COMPARISON)

# The views that the sign-off compares with the committed ones
handoff-views: $(HANDOFF_DEF)
	$(HANDOFF_SUBMAKE) $(HANDOFF_LEF) $(HANDOFF_LIBS)

SIGNOFF_INPUTS += handoff-views

# After a new closing layout: the committed views and the comparison table
views: $(HANDOFF_DEF)
	$(HANDOFF_SUBMAKE) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_COMPARISON)
	mkdir -p views
	cp $(HANDOFF_LEF) $(HANDOFF_LIBS) views/
	cp $(HANDOFF_COMPARISON) doc/liberty_comparison.inc

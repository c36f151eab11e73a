# ---------------------------------------------------------------------------
# integration.mk   Generated tables of the integration notes
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# The tables describe a finished layout and a whole sign-off run of it. The
# scripts fail on a missing input, so nothing here starts a layout build.
INTEGRATION_BUILD   ?= $(BUILD)/integration
INTEGRATION_DEF     ?= $(FLOW_BUILD)/final.def
INTEGRATION_SPEF    ?= slow=$(FLOW_BUILD)/final_slow.spef typical=$(FLOW_BUILD)/final.spef \
                       fast=$(FLOW_BUILD)/final_fast.spef
INTEGRATION_SIGNOFF ?= $(BUILD)/signoff/rhone_ldpc
INTEGRATION_LIMITS  ?= signoff/rhone_ldpc.limits.toml
INTEGRATION_FUNC    ?= constraints/func.sdc constraints/rhone_ldpc.sdc
INTEGRATION_SHIFT   ?= constraints/shift.sdc constraints/rhone_ldpc.sdc
INTEGRATION_PORTS   ?= constraints/rhone_ldpc.sdc
INTEGRATION_JOBS    ?= 4

# The run that the tables name; a run record's name can be given instead
INTEGRATION_RUN ?= the build of commit $(subst -dirty, with local changes,$(shell git describe --always --dirty --abbrev=7 2>/dev/null))

# Each session takes one thread, and at most INTEGRATION_JOBS run at once.
INTEGRATION_ROUTER = $(PNR) -no_init -no_splash -exit -threads 1
INTEGRATION_ARGS   = --run '$(INTEGRATION_RUN)' --parallel $(INTEGRATION_JOBS)

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

.PHONY: integration-figures integration-pins integration-layout integration-clocks integration-power

# One table at a time, so that the sessions stay within INTEGRATION_JOBS threads
.NOTPARALLEL: integration-figures
integration-figures: integration-layout integration-pins integration-clocks integration-power

integration-layout:
	$(PYTHON) scripts/layout_tables.py --def $(INTEGRATION_DEF) --config $(CONFIG) \
	    --outline doc/integration_outline.inc --taps doc/integration_taps.inc --run '$(INTEGRATION_RUN)'

integration-pins:
	$(FLOW_ENV) $(PYTHON) scripts/pin_table.py $(INTEGRATION_ARGS) --tool '$(INTEGRATION_ROUTER)' --def $(INTEGRATION_DEF) \
	    --interface doc/interface.rst --mode func $(INTEGRATION_FUNC) --mode shift $(INTEGRATION_SHIFT) \
	    --work $(INTEGRATION_BUILD)/pins --out doc/pin_table.inc

integration-clocks:
	$(FLOW_ENV) $(PYTHON) scripts/clock_table.py $(INTEGRATION_ARGS) --tool '$(INTEGRATION_ROUTER)' --def $(INTEGRATION_DEF) \
	    --spef $(INTEGRATION_SPEF) --func $(INTEGRATION_FUNC) --shift $(INTEGRATION_SHIFT) \
	    --work $(INTEGRATION_BUILD)/clocks --out doc/clock_insertion.inc

# The router's report_power reads the registers' internal power a third
# lower than the sign-off does, so power is reported by OpenROAD, as there.
integration-power:
	$(FLOW_ENV) $(PYTHON) scripts/power_table.py $(INTEGRATION_ARGS) \
	    --tool '$(OPENROAD) -no_init -no_splash -exit -threads 1' --def $(INTEGRATION_DEF) \
	    --spef $(INTEGRATION_SPEF) --ports $(INTEGRATION_PORTS) \
	    --signoff $(INTEGRATION_SIGNOFF) --limits $(INTEGRATION_LIMITS) \
	    $(if $(INTEGRATION_SHARES),--shares $(INTEGRATION_SHARES)) \
	    --work $(INTEGRATION_BUILD)/power --out doc/power_corners.inc

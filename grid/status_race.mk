# ---------------------------------------------------------------------------
# status_race.mk   Core reset against cleared BIST result at the TAP
# ---------------------------------------------------------------------------

RACE_DEF       ?= $(BUILD)/eco/final.def
RACE_SPEF_slow ?= $(BUILD)/eco/final_slow.spef
RACE_SPEF_fast ?= $(BUILD)/eco/final_fast.spef
RACE_BUILD     ?= $(BUILD)/race

# Margin of the specification, section 11.2
RACE_MARGIN := 0.100

# The bad input's extra delay on the core reset into the TAP, more than the
# margin that either corner has
RACE_BAD_DELAY := 1.0

# Layout and parasitics, present before any run
race_inputs = for file in $(RACE_DEF) $(RACE_SPEF_slow) $(RACE_SPEF_fast); do \
                [ -f $$file ] || { echo "status race: missing $$file"; exit 1; }; \
              done

# race_run CORNER, OUT_DIR, EXTRA_DELAY: the report at one corner, with its
# verdict
race_run = @echo "status race: $(1)" && mkdir -p $(2) && rm -f $(2)/status_race_$(1).rpt && \
           $(FLOW_ENV) REPORT_CORNER=$(1) REPORT_DEF=$(abspath $(RACE_DEF)) \
           REPORT_SPEF=$(abspath $(RACE_SPEF_$(1))) REPORT_OUT=$(abspath $(2))/status_race_$(1).rpt \
           REPORT_MARGIN=$(RACE_MARGIN) REPORT_RESET_DELAY=$(3) \
           /usr/bin/time -f "wall %e s, peak %M kB" -o $(2)/status_race_$(1).time \
           $(PNR) $(PNR_FLAGS) eco/status_race_report.tcl > $(2)/status_race_$(1).log 2>&1 \
           || { tail -30 $(2)/status_race_$(1).log; exit 1; }; \
           cat $(2)/status_race_$(1).time

# race_judge OUT_DIR: both corners' verdicts, counted. A report that is
# missing or holds no verdict of its corner exits with 2.
race_judge = ( failed=0; \
               for corner in slow fast; do \
                 report=$(1)/status_race_$$corner.rpt; \
                 [ -f $$report ] || { echo "status race: no report $$report"; exit 2; }; \
                 cat $$report; \
                 passes=$$(grep -c "^pass  $$corner: " $$report || true); \
                 fails=$$(grep -c "^fail  $$corner: " $$report || true); \
                 [ $$((passes + fails)) -eq 1 ] || { echo "status race: no verdict in $$report"; exit 2; }; \
                 failed=$$((failed + fails)); \
               done; \
               echo "$$((2 - failed)) passed, $$failed failed"; \
               [ $$failed -eq 0 ] )

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

.PHONY: status-race-check
status-race-check: $(RACE_DEF)
	@$(race_inputs)
	$(call race_run,slow,$(RACE_BUILD))
	$(call race_run,fast,$(RACE_BUILD))
	@$(call race_judge,$(RACE_BUILD))

# The same layout with the core reset delayed at the TAP must fail at both
# corners, with the cleared result first.
.PHONY: status-race-bad
status-race-bad: $(RACE_DEF)
	@$(race_inputs)
	$(call race_run,slow,$(RACE_BUILD)/bad,$(RACE_BAD_DELAY))
	$(call race_run,fast,$(RACE_BUILD)/bad,$(RACE_BAD_DELAY))
	@$(call finding,$(call race_judge,$(RACE_BUILD)/bad),$(RACE_BUILD)/bad/check,core reset late at the TAP)
	@[ $$(grep -c '^fail  .* before the core reset$$' $(RACE_BUILD)/bad/check.log) -eq 2 ] \
	    || { echo "the bad input did not put the cleared result first at both corners"; exit 1; }

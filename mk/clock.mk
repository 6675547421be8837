# ============================================================================
# clock.mk  Clock network power and the clock report's bad cases
# ============================================================================

.PHONY: clock-power clock-power-150 clock-power-133 clock-power-bad clock-power-estimate clock-slew-bad clock-spares-bad clock-macro-bad

# These targets never start the flow or the sign-off: their inputs must be
# there already, and a missing one stops the script.
CLOCK_POWER_BUILD ?= build/clock_power$(VSUFFIX)

# ----------------------------------------------------------------------------
# Clock network power
# ----------------------------------------------------------------------------

# Sign-off's own instance power, split by component. CLOCK_SIGNOFF names a
# sign-off folder (release 1.3's was build/signoff/rev2).
CLOCK_SIGNOFF      ?= build/signoff/full$(VSUFFIX)
CLOCK_POWER_DB     ?= $(CLOCK_SIGNOFF)/layout/final.odb
CLOCK_POWER_TABLE  ?= $(CLOCK_SIGNOFF)/power/instances.tsv
CLOCK_POWER_SPEF   ?= $(CLOCK_SIGNOFF)/parasitics/typ_1p20V_25C.spef
CLOCK_POWER_REPORT ?= $(CLOCK_SIGNOFF)/report.json

clock-power:
	@mkdir -p $(CLOCK_POWER_BUILD)
	@DB=$(CLOCK_POWER_DB) SPEF=$(CLOCK_POWER_SPEF) POWER_TABLE=$(CLOCK_POWER_TABLE) \
	  SIGNOFF_REPORT=$(CLOCK_POWER_REPORT) $(OPENROAD) -no_splash -exit scripts/clock_power.tcl \
	  > $(CLOCK_POWER_BUILD)/signoff.log 2>&1; \
	  status=$$?; cat $(CLOCK_POWER_BUILD)/signoff.log; exit $$status

# Passes only when the split fails on a copy of the instance table in which
# the largest clock buffer's power is booked to a spare gate that sign-off
# keeps outside the clock group. The shortfall must be exactly the power
# moved, so that a failure for any other cause does not count.
CLOCK_POWER_BAD := $(CLOCK_POWER_BUILD)/bad

clock-power-bad:
	@mkdir -p $(CLOCK_POWER_BAD)
	TABLE=$(CLOCK_POWER_TABLE) OUT=$(CLOCK_POWER_BAD)/instances.tsv \
	  tclsh tests/cases/clock_power_bad/move_power.tcl > $(CLOCK_POWER_BAD)/move.log
	@cat $(CLOCK_POWER_BAD)/move.log
	@DB=$(CLOCK_POWER_DB) SPEF=$(CLOCK_POWER_SPEF) POWER_TABLE=$(CLOCK_POWER_BAD)/instances.tsv \
	  SIGNOFF_REPORT=$(CLOCK_POWER_REPORT) $(OPENROAD) -no_splash -exit scripts/clock_power.tcl \
	  > $(CLOCK_POWER_BAD)/signoff.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|Error)|^CLOCK_POWER (group_only|walk_only|signoff_report|difference)' $(CLOCK_POWER_BAD)/signoff.log; \
	  test $$status -ne 0
	@grep -q '^FAIL the clock network does not account for sign-off.s clock_power_mw' $(CLOCK_POWER_BAD)/signoff.log
	@grep -q '^CLOCK_POWER group_only count 0$$' $(CLOCK_POWER_BAD)/signoff.log
	@grep -q '^CLOCK_POWER walk_only count 0$$' $(CLOCK_POWER_BAD)/signoff.log
	@moved=$$(sed -n 's/^move_power: \([0-9.]*\) mW moved .*/\1/p' $(CLOCK_POWER_BAD)/move.log); \
	  difference=$$(sed -n 's/^CLOCK_POWER difference mw //p' $(CLOCK_POWER_BAD)/signoff.log); \
	  echo "moved $$moved mW, difference $$difference mW"; \
	  awk -v moved="$$moved" -v difference="$$difference" \
	    'BEGIN { exit !(moved > 0.001 && difference != "" && (difference + moved) ^ 2 < 1e-6) }'

# Each grade's sign-off reports its own clock power at its own frequency,
# so the split runs once against each grade's sign-off folder
CLOCK_SIGNOFF_150 ?= $(call grade_signoff,150)
CLOCK_SIGNOFF_133 ?= $(call grade_signoff,133)

clock-power-150 clock-power-133: clock-power-%:
	$(MAKE) --no-print-directory clock-power CLOCK_SIGNOFF=$(CLOCK_SIGNOFF_$*) CLOCK_POWER_BUILD=build/clock_power_$*

# An estimate on a flow database with OpenSTA's power and a workload's
# activity. Without CLOCK_ESTIMATE_SPEF the wires are estimated from the
# placement. The sign-off report, where there is one, is compared.
CLOCK_ESTIMATE_DB   ?= $(RESULTS)/4_cts.odb
CLOCK_ESTIMATE_SPEF ?=
CLOCK_ACTIVITY      ?= $(CLOCK_SIGNOFF)/activity/activity.tcl
CLOCK_ESTIMATE_LOG  ?= $(CLOCK_POWER_BUILD)/estimate.log

clock-power-estimate:
	@mkdir -p $(CLOCK_POWER_BUILD)
	@DB=$(CLOCK_ESTIMATE_DB) SPEF=$(CLOCK_ESTIMATE_SPEF) ACTIVITY=$(CLOCK_ACTIVITY) \
	  SIGNOFF_REPORT=$(wildcard $(CLOCK_POWER_REPORT)) $(OPENROAD) -no_splash -exit scripts/clock_power.tcl \
	  > $(CLOCK_ESTIMATE_LOG) 2>&1; \
	  status=$$?; cat $(CLOCK_ESTIMATE_LOG); exit $$status

# ----------------------------------------------------------------------------
# Clock report, slew case
# ----------------------------------------------------------------------------

# Passes only when the report rejects the bad case on its slew line. The
# copy keeps every net, so the final extraction still fits it.
clock-slew-bad:
	@mkdir -p $(CLOCK_BUILD)
	DB=$(CLOCK_RESULTS)/6_final.odb OUT=$(CLOCK_BUILD)/weak_leaf.odb \
	  $(OPENROAD) -exit tests/cases/clock_bad/weak_leaf.tcl
	@DB=$(CLOCK_BUILD)/weak_leaf.odb SPEF=$(CLOCK_RESULTS)/6_final.spef $(OPENROAD) -exit scripts/clock_report.tcl \
	  > $(CLOCK_BUILD)/weak_leaf.log 2>&1; status=$$?; cat $(CLOCK_BUILD)/weak_leaf.log; test $$status -ne 0
	@grep -q '^FAIL slew ' $(CLOCK_BUILD)/weak_leaf.log

# ----------------------------------------------------------------------------
# Clock report, spare case
# ----------------------------------------------------------------------------

# Passes only when the report rejects the bad case on its spares line. One
# net gains a pin, so the copy is read with placement estimates.
clock-spares-bad:
	@mkdir -p $(CLOCK_BUILD)
	DB=$(CLOCK_RESULTS)/6_final.odb OUT=$(CLOCK_BUILD)/spare_bypass.odb \
	  $(OPENROAD) -exit tests/cases/clock_bad/spare_bypass.tcl
	@DB=$(CLOCK_BUILD)/spare_bypass.odb $(OPENROAD) -exit scripts/clock_report.tcl \
	  > $(CLOCK_BUILD)/spare_bypass.log 2>&1; status=$$?; cat $(CLOCK_BUILD)/spare_bypass.log; test $$status -ne 0
	@grep -q '^FAIL spares ' $(CLOCK_BUILD)/spare_bypass.log

# ----------------------------------------------------------------------------
# Clock report, macro case
# ----------------------------------------------------------------------------

# Passes only when the report rejects the bad case on the line of the macro
# that the copy delays. The copy gains a net, so it is read with placement
# estimates. Any database with the tree will do.
CLOCK_MACRO_DB ?= $(CLOCK_RESULTS)/6_final.odb

clock-macro-bad:
	@mkdir -p $(CLOCK_BUILD)
	DB=$(CLOCK_MACRO_DB) OUT=$(CLOCK_BUILD)/late_macro.odb \
	  $(OPENROAD) -exit tests/cases/clock_bad/late_macro.tcl > $(CLOCK_BUILD)/late_macro_copy.log 2>&1; \
	  status=$$?; cat $(CLOCK_BUILD)/late_macro_copy.log; test $$status -eq 0
	@DB=$(CLOCK_BUILD)/late_macro.odb $(OPENROAD) -exit scripts/clock_report.tcl \
	  > $(CLOCK_BUILD)/late_macro.log 2>&1; status=$$?; cat $(CLOCK_BUILD)/late_macro.log; test $$status -ne 0
	@macro=$$(sed -n 's/^late_macro: //p' $(CLOCK_BUILD)/late_macro_copy.log); \
	  test -n "$$macro" || { echo "clock-macro-bad: the copy names no macro"; exit 1; }; \
	  grep -F "FAIL macro     $$macro " $(CLOCK_BUILD)/late_macro.log > /dev/null \
	    || { echo "clock-macro-bad: no FAIL line for $$macro"; exit 1; }

# ============================================================================
# verify.mk  Bench, sign-off and CI targets
# ============================================================================

SIGNOFF_CONFIG := signoff/swordfish_demod.toml

.PHONY: bench unit-vectors cases check-placed check-placed-bad clock-report clock-report-bad signoff-rtl signoff-early signoff \
        signoff-base signoff-rev3 signoff-release ci

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

cases:
	python3 model/make_cases.py

bench:
	scripts/run_bench.sh

# Unit benches against the unit models, every output in every cycle
unit-vectors:
	tb/unit/run_delay_line.sh
	tb/unit/run_llr_output.sh
	tb/unit/run_register_bank.sh
	python3 model/vectors_carrier_timing_recovery.py
	python3 model/vectors_detector.py
	python3 model/vectors_front_end.py

# ----------------------------------------------------------------------------
# Placement checks
# ----------------------------------------------------------------------------

PLACED_DB ?= $(RESULTS)/3_place.odb
SPARES_BAD := build/spares_bad

check-placed: place
	DB=$(PLACED_DB) $(OPENROAD) -exit scripts/check_placed.tcl

# Passes only when the check rejects the bad case on every line that the
# case breaks
check-placed-bad: place
	@mkdir -p $(SPARES_BAD)
	DB=$(RESULTS)/3_place.odb OUT=$(CURDIR)/$(SPARES_BAD)/placed.odb \
	  $(OPENROAD) -exit tests/cases/spares_bad/break_groups.tcl
	@DB=$(SPARES_BAD)/placed.odb $(OPENROAD) -exit scripts/check_placed.tcl > $(SPARES_BAD)/check.log 2>&1; \
	  status=$$?; cat $(SPARES_BAD)/check.log; test $$status -ne 0
	@for line in '^FAIL 1 spare cells with an unknown name' '^FAIL 2 spare groups off their mix' \
	             '^FAIL spares inv ' '^FAIL 1 combinational spares and ties without dont_touch' \
	             '^FAIL 1 spare flip-flops and gates whose dont_touch' '^FAIL 1 spare inputs off' \
	             '^FAIL 1 ties above' '^FAIL 1 spare clock pins off'; do \
	  grep -q "$$line" $(SPARES_BAD)/check.log || { echo "check-placed-bad: no line $$line"; exit 1; }; \
	done
	@! grep -q '^PASS reach ' $(SPARES_BAD)/check.log || { echo "check-placed-bad: a kind within reach"; exit 1; }

# ----------------------------------------------------------------------------
# Clock tree report
# ----------------------------------------------------------------------------

CLOCK_BUILD   ?= build/clock_report
CLOCK_RESULTS ?= $(RESULTS)

clock-report: final
	DB=$(CLOCK_RESULTS)/6_final.odb SPEF=$(CLOCK_RESULTS)/6_final.spef $(OPENROAD) -exit scripts/clock_report.tcl

# Passes only when the report rejects the bad case
clock-report-bad: final
	@mkdir -p $(CLOCK_BUILD)
	DB=$(CLOCK_RESULTS)/6_final.odb OUT=$(CLOCK_BUILD)/late_register.odb \
	  $(OPENROAD) -exit tests/cases/clock_bad/late_register.tcl
	@DB=$(CLOCK_BUILD)/late_register.odb $(OPENROAD) -exit scripts/clock_report.tcl \
	  > $(CLOCK_BUILD)/late_register.log; status=$$?; cat $(CLOCK_BUILD)/late_register.log; test $$status -ne 0
	@grep -q '^FAIL skew ' $(CLOCK_BUILD)/late_register.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff-rtl:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/rtl

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb -j 4 --out build/signoff/early

# The sign-off command judges every check that it has; the project's own
# scripts cover scan shift, the four-state reset check, the phase-step runs on
# the final netlist, the clock tree limits and the abstract and Liberty views.
# Every own check runs even when the sign-off command fails, and the target
# fails if any of them did.
OWN_CHECKS := scan-sim reset-xcheck netlist-phase-step clock-report check-abstract check-liberty \
              clock-power scan-sim-bad reset-xcheck-bad netlist-phase-step-bad clock-report-bad \
              clock-slew-bad clock-spares-bad check-abstract-bad check-liberty-bad check-placed check-placed-bad

# The base and revision 3 are signed off one after the other's flow, each
# with every own check on its own results
signoff: signoff-base signoff-rev3

signoff-base: views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 7 --record --out build/signoff/full || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The placed-design check and its bad case are the base's alone, since
# revision 3 changes no placement; the ECO stage's guards have their bad
# case on revision 3
OWN_CHECKS_REV3 := $(filter-out check-placed check-placed-bad,$(OWN_CHECKS)) eco-guard-bad
REV3_CHECK_VARS  = NETLIST=$(REV3_RESULTS)/6_final.v PHASE_STEP_CASES=$(REV3_SRC)/tests/cases \
                   CLOCK_RESULTS=$(REV3_RESULTS) CLOCK_BUILD=build/clock_report_rev3 \
                   CLOCK_SIGNOFF=build/signoff/rev3 CLOCK_POWER_BUILD=build/clock_power_rev3 \
                   VIEWS=$(VIEWS_REV3) VIEWS_RESULTS=$(REV3_RESULTS) VIEWS_BUILD=$(CURDIR)/build/views_check_rev3 \
                   SIGNOFF_TIMING=$(CURDIR)/build/signoff/rev3/timing/func NETCHECK_BUILD=build/netcheck_rev3

signoff-rev3: views-rev3
	status=0; \
	signoff run $(REV3_CONFIG) -j 7 --record --out build/signoff/rev3 || status=1; \
	for check in $(OWN_CHECKS_REV3); do \
	  $(MAKE) --no-print-directory $$check $(REV3_CHECK_VARS) || status=1; \
	done; \
	exit $$status

# The release bars on both configurations, after make signoff
signoff-release:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --release -j 7 --out build/signoff/release || status=1; \
	signoff run $(REV3_CONFIG) --release -j 7 --out build/signoff/release_rev3 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: unit-vectors signoff-rtl rev3-unit-vectors signoff-rev3-bench signoff-early check-placed check-placed-bad \
    check-floorplan check-floorplan-bad

# ============================================================================
# grade_cases.mk  Pairing and gain runs on the final netlist
# ============================================================================

# The runs take their cases from GRADE_CASES, with the slow-corner SDF unless
# GRADE_CASES_TIMING is none, at the period of the grade in CORE_PERIOD
GRADE_CASES        ?= tests/cases
GRADE_CASES_RUNS   ?= adjacent_runs run_start_drop gain_window reset_core_gain
GRADE_CASES_TIMING ?= slow
GRADE_CASES_PERIOD ?= $(or $(CORE_PERIOD),6.666)
GRADE_CASES_BAD     = $(NETCHECK_BUILD)/grade_cases_bad

.PHONY: netlist-grade-cases netlist-grade-cases-bad

netlist-grade-cases: netcheck-netlist
	RUNS="$(GRADE_CASES_RUNS)" JOBS=2 PERIOD_NS=$(GRADE_CASES_PERIOD) TIMING=$(GRADE_CASES_TIMING) \
	  NETSIM_BUILD=$(NETCHECK_BUILD)/grade_cases scripts/netlist_phase_step $(NETLIST) $(GRADE_CASES)

# Passes only when the netlist's outputs leave the model's once the shifted
# soft symbols arrive, and not before
netlist-grade-cases-bad: netcheck-netlist
	@mkdir -p $(GRADE_CASES_BAD)
	python3 tests/cases/grade_cases_bad/shift_pairing.py $(GRADE_CASES) $(GRADE_CASES_BAD) \
	  > $(GRADE_CASES_BAD).cycle || { cat $(GRADE_CASES_BAD).cycle; exit 1; }
	@RUNS=adjacent_runs JOBS=1 PERIOD_NS=$(GRADE_CASES_PERIOD) TIMING=$(GRADE_CASES_TIMING) \
	  NETSIM_BUILD=$(NETCHECK_BUILD)/grade_cases_bad_run \
	  scripts/netlist_phase_step $(NETLIST) $(GRADE_CASES_BAD) > $(GRADE_CASES_BAD).log; \
	  status=$$?; cat $(GRADE_CASES_BAD).log; test $$status -ne 0
	@first=$$(cat $(GRADE_CASES_BAD).cycle); \
	  cycle=$$(sed -n 's/^FAIL adjacent_runs .*netlist: BENCH FAIL outputs differ from the model in cycle \([0-9]*\).*/\1/p' \
	    $(GRADE_CASES_BAD).log); \
	  test -n "$$cycle" && test "$$cycle" -ge "$$first" || \
	    { echo "FAIL the netlist run does not fail on the shifted pairing from cycle $$first"; exit 1; }; \
	  echo "PASS the netlist run fails in cycle $$cycle, the shifted soft symbols arrive from cycle $$first"

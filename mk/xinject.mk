# ============================================================================
# xinject.mk  Reset runs with X in unreset registers and SRAMs
# ============================================================================

# The runs take their cases from XINJECT_CASES, with the slow-corner SDF
# unless XINJECT_TIMING is none, at the period of the grade in CORE_PERIOD
XINJECT_CASES    ?= tests/cases
XINJECT_RUNS     ?= restart reset_core reset_axil
XINJECT_TIMING   ?= slow
XINJECT_PERIOD   ?= $(or $(CORE_PERIOD),6.666)
XINJECT_BUILD     = $(NETCHECK_BUILD)/xinject
XINJECT_BAD       = $(NETCHECK_BUILD)/xinject_bad
XINJECT_SRAM      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XINJECT_SRAM_BAD  = $(NETCHECK_BUILD)/xinject_sram_bad

# Every SRAM macro's words and read-data registers go to X with the
# registers. The bad case sets them to X once more in the middle of
# reset_axil, 1,296 cycles after its last data-path reset and 1,591
# cycles before the next.
# Each netlist run's time limit. Beside both grades' sign-offs in make
# signoff, restart took 1,594 s in run 44's clone and ran out of the former
# 1,800 s in run 48's (its other two runs: 1,588 and 1,343 s).
XINJECT_TIMEOUT    ?= 3600

XINJECT_SRAM_RUN   ?= reset_axil
XINJECT_SRAM_CYCLE ?= 4000

.PHONY: netlist-xinject netlist-xinject-bad netlist-xinject-sram-bad

netlist-xinject: netcheck-netlist
	RUNS="$(XINJECT_RUNS)" JOBS=2 NETLIST_TIMEOUT=$(XINJECT_TIMEOUT) PERIOD_NS=$(XINJECT_PERIOD) TIMING=$(XINJECT_TIMING) \
	  INJECT="python3 scripts/unreset_xinject.py --sram $(XINJECT_SRAM)" NETSIM_BUILD=$(XINJECT_BUILD) \
	  scripts/netlist_phase_step $(NETLIST) $(XINJECT_CASES)

# The LLR output register is reset by the core reset alone and holds a
# waiting LLR across each disable of restart. Passes only when the run
# fails in the cycle of an injection or later.
netlist-xinject-bad: netcheck-netlist
	@mkdir -p $(NETCHECK_BUILD)
	@RUNS=restart JOBS=1 PERIOD_NS=$(XINJECT_PERIOD) TIMING=$(XINJECT_TIMING) \
	  INJECT="python3 scripts/unreset_xinject.py --extra-port m_axis_llr_tdata[0]" \
	  NETSIM_BUILD=$(XINJECT_BAD) scripts/netlist_phase_step $(NETLIST) $(XINJECT_CASES) \
	  > $(XINJECT_BAD).log; \
	  status=$$?; cat $(XINJECT_BAD).log; test $$status -ne 0
	@cycle=$$(sed -n 's/^FAIL restart .*netlist: BENCH FAIL .* in cycle \([0-9]*\).*/\1/p' $(XINJECT_BAD).log); \
	  injection=$$(sed -n 's/^restart  [0-9]* injections, in cycles //p' $(XINJECT_BAD).log | \
	    tr ' ' '\n' | awk -v cycle="$$cycle" 'NF && $$1 <= cycle + 0' | tail -1); \
	  test -n "$$cycle" && test -n "$$injection" || \
	    { echo "FAIL the netlist run does not fail at or after an injection"; exit 1; }; \
	  echo "PASS the netlist run fails in cycle $$cycle, after the injection in cycle $$injection"

# Passes only when the run fails in the cycle of the SRAMs' second
# injection or later
netlist-xinject-sram-bad: netcheck-netlist
	@mkdir -p $(NETCHECK_BUILD)
	@RUNS=$(XINJECT_SRAM_RUN) JOBS=1 PERIOD_NS=$(XINJECT_PERIOD) TIMING=$(XINJECT_TIMING) \
	  INJECT="python3 scripts/unreset_xinject.py --sram $(XINJECT_SRAM) --sram-cycle $(XINJECT_SRAM_CYCLE)" \
	  NETSIM_BUILD=$(XINJECT_SRAM_BAD) scripts/netlist_phase_step $(NETLIST) $(XINJECT_CASES) \
	  > $(XINJECT_SRAM_BAD).log; \
	  status=$$?; cat $(XINJECT_SRAM_BAD).log; test $$status -ne 0
	@grep -q '^XINJECT [0-9]* cycle $(XINJECT_SRAM_CYCLE): .* SRAMs .* with their contents in use' \
	    $(XINJECT_SRAM_BAD)/netlist_$(XINJECT_SRAM_RUN).log || \
	  { echo "FAIL no injection of the SRAMs in cycle $(XINJECT_SRAM_CYCLE)"; exit 1; }
	@cycle=$$(sed -n 's/^FAIL $(XINJECT_SRAM_RUN) .*netlist: BENCH FAIL .* in cycle \([0-9]*\).*/\1/p' \
	    $(XINJECT_SRAM_BAD).log); \
	  test -n "$$cycle" && test "$$cycle" -ge $(XINJECT_SRAM_CYCLE) || \
	    { echo "FAIL the netlist run does not fail at or after cycle $(XINJECT_SRAM_CYCLE)"; exit 1; }; \
	  echo "PASS the netlist run fails in cycle $$cycle, after the SRAMs were set to X in cycle $(XINJECT_SRAM_CYCLE)"

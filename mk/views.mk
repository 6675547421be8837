# ============================================================================
# views.mk  Abstract and Liberty checks of the hand-off views
# ============================================================================

# The views of this build by default. VIEWS names another folder of views,
# VIEWS_RESULTS the flow results that they were written from, and
# SIGNOFF_TIMING the sign-off's timing run whose library lists are used,
# by default the grade's own.
VIEWS_RESULTS  ?= $(RESULTS)
SIGNOFF_TIMING ?=
VIEWS_BUILD    ?= $(CURDIR)/build/views_check$(VSUFFIX)
STA            ?= sta

signoff_timing = $(or $(SIGNOFF_TIMING),$(CURDIR)/$(call grade_signoff,$(1))/timing/func)

# liberty_check: grade, work folder
liberty_check = CORE_PERIOD=$(call grade_period,$(1)) SIGNOFF_TIMING=$(call signoff_timing,$(1)) \
                DB=$(VIEWS_RESULTS)/6_final.odb SPEF=$(VIEWS_RESULTS)/6_final.spef OUT=$(VIEWS_BUILD)/$(2) \
                $(STA) -no_splash -exit scripts/check_liberty.tcl

.PHONY: views-present check-abstract check-abstract-bad check-liberty check-liberty-133 check-liberty-bad
.PHONY: check-sdc check-sdc-bad

# The checks never start the flow: the views must be there already
views-present:
	@for file in $(VIEWS)/swordfish_demod.lef $(VIEWS)/swordfish_demod_slow.lib $(VIEWS)/swordfish_demod_fast.lib \
	             $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.spef; do \
	  test -f $$file || { echo "FAIL no $$file (make views, or give VIEWS= and VIEWS_RESULTS=)"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_BUILD)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

check-abstract: views-present
	DB=$(VIEWS_RESULTS)/6_final.odb LEF=$(VIEWS)/swordfish_demod.lef $(OPENROAD) -no_splash -exit scripts/check_abstract.tcl

# Passes only when the check rejects the bad case, for both of its faults
check-abstract-bad: views-present
	tclsh tests/cases/abstract_bad/edit_lef.tcl $(VIEWS)/swordfish_demod.lef $(VIEWS_BUILD)/abstract_bad.lef
	@DB=$(VIEWS_RESULTS)/6_final.odb LEF=$(VIEWS_BUILD)/abstract_bad.lef \
	  $(OPENROAD) -no_splash -exit scripts/check_abstract.tcl > $(VIEWS_BUILD)/abstract_bad.log; \
	  status=$$?; cat $(VIEWS_BUILD)/abstract_bad.log; test $$status -ne 0
	@grep -q '^FAIL AXI4-Lite on the north edge.*wrong: s_axil_rdata\[0\] (south Metal2)$$' $(VIEWS_BUILD)/abstract_bad.log
	@grep -q '^FAIL TopMetal2 free: 1 OBS shapes' $(VIEWS_BUILD)/abstract_bad.log

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The views and the routed block are timed with constraints/func.sdc at
# each grade's core period, both corners even when the first fails. The
# grade's own sign-off run gives the library lists.
liberty_at = status=0; \
  for corner in slow fast; do \
    log=$(VIEWS_BUILD)/liberty_$(1)_$$corner.log; \
    CORNER=$$corner LIB=$(VIEWS)/swordfish_demod_$$corner.lib $(call liberty_check,$(1),liberty_$(1)) > $$log \
      || status=1; \
    cat $$log; \
    grep -q '^  periods  *clk_core $(call grade_period,$(1)) ns,' $$log \
      || { echo "FAIL Liberty check at the $$corner corner not timed at $(call grade_period,$(1)) ns"; status=1; }; \
  done; \
  exit $$status

check-liberty: views-present
	$(call liberty_at,150)

check-liberty-133: views-present
	$(call liberty_at,133)

# Passes only when the check fails at the port whose arc was moved
check-liberty-bad: views-present
	tclsh tests/cases/liberty_bad/late_output.tcl $(VIEWS)/swordfish_demod_slow.lib $(VIEWS_BUILD)/liberty_bad_slow.lib
	@CORNER=slow LIB=$(VIEWS_BUILD)/liberty_bad_slow.lib $(call liberty_check,150,liberty_bad) \
	  > $(VIEWS_BUILD)/liberty_bad.log; \
	  status=$$?; cat $(VIEWS_BUILD)/liberty_bad.log; test $$status -ne 0
	@grep -q '^m_axis_llr_tvalid .* FAIL$$' $(VIEWS_BUILD)/liberty_bad.log

# ----------------------------------------------------------------------------
# Functional SDC of each grade
# ----------------------------------------------------------------------------

SDC_CHECK = NETLIST=$(VIEWS)/swordfish_demod.v FLOW_HOME=$(FLOW_HOME) $(STA) -no_splash -exit scripts/check_func_sdc.tcl

check-sdc: views-present
	status=0; \
	$(foreach grade,$(GRADES),SDC=$(VIEWS)/swordfish_demod_func_$(grade).sdc PERIOD=$(call grade_period,$(grade)) \
	  $(SDC_CHECK) || status=1;) \
	exit $$status

# Passes only when the check fails on each figure that the copy changed
check-sdc-bad: views-present
	tclsh tests/cases/sdc_bad/other_grade.tcl $(VIEWS)/swordfish_demod_func_150.sdc $(VIEWS_BUILD)/sdc_bad.sdc
	@SDC=$(VIEWS_BUILD)/sdc_bad.sdc PERIOD=$(call grade_period,150) $(SDC_CHECK) > $(VIEWS_BUILD)/sdc_bad.log; \
	  status=$$?; cat $(VIEWS_BUILD)/sdc_bad.log; test $$status -ne 0
	@for line in '^FAIL clk_core ' '^FAIL clk_axil ' '^FAIL rst_core_n ' '^FAIL rst_axil_n ' '^FAIL test_mode ' \
	             '^PASS scan_en '; do \
	  grep -q "$$line" $(VIEWS_BUILD)/sdc_bad.log || { echo "check-sdc-bad: no line $$line"; exit 1; }; \
	done

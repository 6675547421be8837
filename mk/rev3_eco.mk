# ============================================================================
# rev3_eco.mk  Revision 3 synthesis and metal-only ECO plan
# ============================================================================

# Revision 3 is a flow variant of its own. Synthesis runs in the patched
# copy with the base settings, so that the netlist's source names read as in
# the base synthesis.
REV3_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/swordfish_demod/rev3
REV3_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/swordfish_demod/rev3
REV3_ORFS     = cd $(CURDIR)/$(REV3_SRC) && $(ORFS) FLOW_VARIANT=rev3

.PHONY: rev3-synth rev3-plan rev3-plan-bad

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(STAMPS)/rev3_synth.sum: rev3-source FORCE
	$(call stage_sum,rev3_synth,,$(REV3_SRC)/rtl/*.sv constraints/func.sdc flow/config.mk $(HOOKS)/synth_keep.tcl)
$(STAMPS)/rev3_synth.done: $(STAMPS)/rev3_synth.sum
	$(REV3_ORFS) VERILOG_FILES="$$(ls $(CURDIR)/$(REV3_SRC)/rtl/*.sv | tr '\n' ' ')" \
	  do-yosys-canonicalize do-yosys
	@touch $@
rev3-synth: $(STAMPS)/rev3_synth.done

# ----------------------------------------------------------------------------
# ECO plan
# ----------------------------------------------------------------------------

# The patch is derived against the base's final netlist, spares included.
# REV3_BASE_NETLIST and REV3_BASE_DONE name another final netlist and its
# stamp (left empty for a netlist that this checkout does not build).
REV3_BASE_NETLIST ?= $(RESULTS)/6_final.v
REV3_BASE_DONE    ?= $(STAMPS)/final.done
REV3_LIBERTY      := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x*_c2_bm_bist_slow_1p08V_125C.lib)
REV3_PLAN          = python3 eco/spare_plan.py $(addprefix --liberty ,$(REV3_LIBERTY)) \
                     $(REV3_BASE_NETLIST) $(REV3_RESULTS)/1_2_yosys.v

$(STAMPS)/rev3_plan.sum: $(STAMPS)/rev3_synth.done $(REV3_BASE_DONE) FORCE
	$(call stage_sum,rev3_plan,rev3_synth,$(REV3_BASE_NETLIST) $(REV3_RESULTS)/1_2_yosys.v eco/spare_plan.py)
$(STAMPS)/rev3_plan.done: $(STAMPS)/rev3_plan.sum
	@mkdir -p $(REV3_LOGS)
	@$(REV3_PLAN) $(REV3_RESULTS)/eco_plan.json > $(REV3_LOGS)/eco_plan.log; \
	  status=$$?; cat $(REV3_LOGS)/eco_plan.log; exit $$status
	@touch $@
rev3-plan: $(STAMPS)/rev3_plan.done

# Passes only when the simulation check rejects the patch with one gate
# swapped for another type
rev3-plan-bad: $(STAMPS)/rev3_synth.done $(REV3_BASE_DONE)
	@mkdir -p $(REV3_LOGS)
	@$(REV3_PLAN) --swap-gate $(REV3_BUILD)/eco_plan_bad.json > $(REV3_LOGS)/eco_plan_bad.log; \
	  status=$$?; cat $(REV3_LOGS)/eco_plan_bad.log; test $$status -ne 0
	@grep -q '^ECO plan: FAIL check: ' $(REV3_LOGS)/eco_plan_bad.log

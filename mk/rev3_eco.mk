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

# ============================================================================
# rev2.mk  Revision 2 source copy
# ============================================================================

# Revision 2's changes to the RTL, model, benches and cases are patches in
# eco/, applied in this order to a copy of the frozen sources. The frozen
# sources stay as release 1.2 has them.
REV2_BUILD   := build/rev2
REV2_SRC     ?= $(REV2_BUILD)/src
REV2_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch eco/cases.patch eco/design.patch)
REV2_COPY    := rtl model tb tests scripts constraints design.json

.PHONY: rev2-source

rev2-source:
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp -r $(REV2_COPY) $(REV2_SRC)/
	for patch in $(REV2_PATCHES); do \
	  patch -p1 -s -d $(REV2_SRC) < $$patch || exit 1; \
	done

# ----------------------------------------------------------------------------
# The ECO
# ----------------------------------------------------------------------------

# Revision 2 is a flow variant of its own. Synthesis runs in the patched
# copy, so that the netlist's source names read as in the base synthesis.
REV2_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/swordfish_demod/rev2
REV2_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/swordfish_demod/rev2
REV2_ORFS     = cd $(CURDIR)/$(REV2_SRC) && $(ORFS) FLOW_VARIANT=rev2
SLOW_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: rev2-synth rev2-plan rev2-eco rev2-final

$(STAMPS)/rev2_synth.sum: rev2-source FORCE
	$(call stage_sum,rev2_synth,,$(REV2_SRC)/rtl/*.sv constraints/func.sdc flow/config.mk)
$(STAMPS)/rev2_synth.done: $(STAMPS)/rev2_synth.sum
	$(REV2_ORFS) VERILOG_FILES="$$(ls $(CURDIR)/$(REV2_SRC)/rtl/*.sv | tr '\n' ' ')" \
	  do-yosys-canonicalize do-yosys
	@touch $@
rev2-synth: $(STAMPS)/rev2_synth.done

# The ECO plan: changed cones register by register against the base
# synthesis, and the counts that the ECO's goals derive from
$(STAMPS)/rev2_plan.sum: $(STAMPS)/rev2_synth.done $(STAMPS)/synth.done FORCE
	$(call stage_sum,rev2_plan,rev2_synth,$(RESULTS)/1_2_yosys.v $(REV2_RESULTS)/1_2_yosys.v eco/derive.py)
$(STAMPS)/rev2_plan.done: $(STAMPS)/rev2_plan.sum
	python3 eco/derive.py $(SLOW_LIBERTY) $(RESULTS)/1_2_yosys.v $(REV2_RESULTS)/1_2_yosys.v \
	  $(REV2_RESULTS)/eco_plan.json | tee $(REV2_LOGS)/eco_plan.log
	@touch $@
rev2-plan: $(STAMPS)/rev2_plan.done

# The ECO on release 1.2's final database, written as the fill step's
# result of the revision 2 variant; the flow's report and GDS steps finish it
$(STAMPS)/rev2_eco.sum: $(STAMPS)/rev2_plan.done $(STAMPS)/final.done FORCE
	$(call stage_sum,rev2_eco,rev2_plan,$(RESULTS)/6_final.odb eco/eco.tcl eco/route.tcl eco/merge.tcl \
	  $(HOOKS)/test_pins.tcl $(HOOKS)/global_route.tcl)
$(STAMPS)/rev2_eco.done: $(STAMPS)/rev2_eco.sum
	ECO_BASE_DB=$(RESULTS)/6_final.odb ECO_BASE_RESULTS=$(RESULTS) ECO_PLAN=$(REV2_RESULTS)/eco_plan.json \
	  ECO_LOG=$(REV2_RESULTS)/eco.log ECO_HOOKS=$(CURDIR)/eco FLOW_HOOKS=$(CURDIR)/$(HOOKS) \
	  $(ORFS) FLOW_VARIANT=rev2 run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=7_eco
	# Each routing round releases the held nets within 2 um of a violation,
	# and the sixth keeps what is left for the sign-off. The routed nets'
	# wires then go into the repaired database.
	for round in 1 2 3 4 5 6; do \
	  last=$$( [ $$round = 6 ] && echo ECO_ROUTE_LAST=1 ECO_ROUTE_ITERATIONS=25 ); \
	  env ECO_ROUTE_ITERATIONS=12 $$last ECO_BASE_RESULTS=$(RESULTS) FLOW_HOOKS=$(CURDIR)/$(HOOKS) \
	    $(ORFS) FLOW_VARIANT=rev2 run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=7_eco_route_$$round \
	    && break; \
	  grep -q 'released for the next round' $(REV2_LOGS)/7_eco_route_$$round.log || exit 1; \
	done
	ECO_BASE_RESULTS=$(RESULTS) $(ORFS) FLOW_VARIANT=rev2 run RUN_SCRIPT=$(CURDIR)/eco/merge.tcl \
	  RUN_LOG_NAME_STEM=7_eco_merge
	cp $(REV2_RESULTS)/6_1_fill.sdc $(REV2_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=rev2 do-6_report do-gds
	# Both modes timed on the ECO's own extraction
	DB=$(REV2_RESULTS)/6_final.odb OUT=$(REV2_RESULTS)/6_final_eco FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit $(HOOKS)/eco_extract.tcl > $(REV2_LOGS)/7_eco_extract.log
	for mode in shift func; do \
	  ECO_DB=6_final.odb ECO_SPEF=6_final_eco ECO_FIGURES=$(REV2_RESULTS)/6_final.figures ECO_MODE=$$mode \
	    $(ORFS) FLOW_VARIANT=rev2 run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/eco_judge.tcl RUN_LOG_NAME_STEM=7_eco_judge_$$mode \
	    || exit 1; \
	done
	@touch $@
rev2-eco: $(STAMPS)/rev2_eco.done

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

$(STAMPS)/views.sum: $(STAMPS)/rev2_eco.done FORCE
	$(call stage_sum,views,rev2_eco,$(VIEWS_INPUTS))
$(STAMPS)/views.done: $(STAMPS)/views.sum
	$(call views_of,$(REV2_RESULTS),$(VIEWS),$(MODELS)_rev2,rev2)
	@touch $@
views: $(STAMPS)/views.done

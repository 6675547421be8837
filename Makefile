# ============================================================================
# Makefile  Build targets of swordfish_demod
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 7

# One layout, the specification's outline, built for the speed grade's core
# period and signed off at both grades. VARIANT names the flow variant
# (results, logs, stamps); only base remains, since the compact derivative
# stays at release 1.6 (README).
VARIANT    ?= base
VARIANTS   := base
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT must be one of: $(VARIANTS))
endif
VSUFFIX    :=
VARIANT_SETTINGS := flow/config.mk

FLOW_WORK  := $(CURDIR)/build/flow
STAMPS     := $(FLOW_WORK)/stamps/$(VARIANT)
RESULTS    := $(FLOW_WORK)/results/ihp-sg13g2/swordfish_demod/$(VARIANT)
LOGS       := $(FLOW_WORK)/logs/ihp-sg13g2/swordfish_demod/$(VARIANT)
VIEWS      := $(CURDIR)/build/views$(VSUFFIX)

# Yosys's abc hangs with a long TMPDIR. The flow's do- targets named in one
# call have no order among themselves, so the flow runs one job at a time
# even under make -j2 signoff (a clean run at commit c658713 linked the
# netlist while synthesis still wrote it).
ORFS = TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
       FLOW_VARIANT=$(VARIANT)

.PHONY: synth floorplan place cts grt route eco final views FORCE

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

HOOKS := flow/scripts

SYNTH_INPUTS     := $(sort $(wildcard rtl/*.sv)) constraints/func.sdc $(VARIANT_SETTINGS) $(HOOKS)/synth_keep.tcl
FLOORPLAN_INPUTS := $(HOOKS)/set_rc.tcl $(HOOKS)/floorplan.tcl $(HOOKS)/tracks.tcl $(HOOKS)/fastroute.tcl \
                    $(HOOKS)/pins.tcl $(HOOKS)/scan_swap.tcl $(HOOKS)/macros.tcl $(HOOKS)/rows.tcl \
                    $(HOOKS)/pdn.tcl
PLACE_INPUTS     := $(HOOKS)/scan_stitch.tcl $(HOOKS)/spares.tcl $(HOOKS)/macro_registers.tcl $(HOOKS)/post_place.tcl
CTS_INPUTS       := $(HOOKS)/cts.tcl $(HOOKS)/clock_tree.tcl $(HOOKS)/post_cts.tcl $(HOOKS)/clock_balance.tcl \
                    $(HOOKS)/macro_registers.tcl $(HOOKS)/test_pins.tcl
GRT_INPUTS       := $(HOOKS)/global_route.tcl $(HOOKS)/post_grt.tcl $(HOOKS)/fanout.tcl $(HOOKS)/reset_budget.tcl \
                    $(HOOKS)/test_pins.tcl $(HOOKS)/eco_judge.tcl constraints/shift.sdc
ROUTE_INPUTS     := $(HOOKS)/post_route.tcl $(HOOKS)/fanout.tcl
ECO_INPUTS       := $(HOOKS)/eco_extract.tcl $(HOOKS)/extraction_gaps.tcl $(HOOKS)/eco.tcl $(HOOKS)/reset_budget.tcl eco/route.tcl eco/merge.tcl \
                    $(HOOKS)/eco_judge.tcl $(HOOKS)/clock_balance.tcl $(HOOKS)/macro_registers.tcl $(HOOKS)/global_route.tcl \
                    $(HOOKS)/test_pins.tcl $(HOOKS)/power_recovery.tcl constraints/shift.sdc
FINAL_INPUTS     :=
VIEWS_INPUTS     := constraints/func.sdc constraints/shift.sdc $(HOOKS)/eco_extract.tcl $(HOOKS)/timing_model.tcl \
                    scripts/liberty_scale.py scripts/liberty_merge.py scripts/write_func_sdc.tcl

# A stage's sum covers its own inputs and the sum of the stage before. The
# file is rewritten only when that content changes, so a stage reruns on a
# changed input and never on a touched one.
define stage_sum
	@mkdir -p $(STAMPS)
	@{ cat $(STAMPS)/$(2).sum 2>/dev/null; sha256sum $(3) /dev/null; } | sha256sum > $(STAMPS)/$(1).sum.new
	@cmp -s $(STAMPS)/$(1).sum.new $(STAMPS)/$(1).sum && rm $(STAMPS)/$(1).sum.new \
	  || mv $(STAMPS)/$(1).sum.new $(STAMPS)/$(1).sum
endef

# Clock power, then timing of both modes on a database, shift before func,
# since the functional run gives the verdict: database, its extraction,
# figures, log stem, and the figures before the round for a verdict.
# ECO_ACTIVITY names sign-off's activity.tcl of the workload for the clock
# power; left empty, OpenSTA's default activity is used.
ECO_ACTIVITY ?=
judge = ECO_DB=$(1) ECO_SPEF=$(2) ECO_FIGURES=$(RESULTS)/$(3) ECO_MODE=power ECO_ACTIVITY=$(ECO_ACTIVITY) \
          $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/eco_judge.tcl RUN_LOG_NAME_STEM=$(4)_power && \
        ECO_DB=$(1) ECO_SPEF=$(2) ECO_FIGURES=$(RESULTS)/$(3) ECO_MODE=shift \
          $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/eco_judge.tcl RUN_LOG_NAME_STEM=$(4)_shift && \
        ECO_DB=$(1) ECO_SPEF=$(2) ECO_FIGURES=$(RESULTS)/$(3) ECO_MODE=func $(if $(5),ECO_BASELINE=$(RESULTS)/$(5)) \
          $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/eco_judge.tcl RUN_LOG_NAME_STEM=$(4)

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

$(STAMPS)/synth.sum: FORCE
	$(call stage_sum,synth,,$(SYNTH_INPUTS))
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@
synth: $(STAMPS)/synth.done

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done FORCE
	$(call stage_sum,floorplan,synth,$(FLOORPLAN_INPUTS))
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan
	@touch $@
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/place.sum: $(STAMPS)/floorplan.done FORCE
	$(call stage_sum,place,floorplan,$(PLACE_INPUTS))
$(STAMPS)/place.done: $(STAMPS)/place.sum
	$(ORFS) do-place
	@touch $@
place: $(STAMPS)/place.done

$(STAMPS)/cts.sum: $(STAMPS)/place.done FORCE
	$(call stage_sum,cts,place,$(CTS_INPUTS))
$(STAMPS)/cts.done: $(STAMPS)/cts.sum
	$(ORFS) do-cts
	@touch $@
cts: $(STAMPS)/cts.done

# Global routing stops here, so that overflow and timing are read before
# detailed routing starts
$(STAMPS)/grt.sum: $(STAMPS)/cts.done FORCE
	$(call stage_sum,grt,cts,$(GRT_INPUTS))
$(STAMPS)/grt.done: $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt
	ECO_DB=5_1_grt.odb ECO_FIGURES=$(RESULTS)/5_1_grt.figures ECO_MODE=shift \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/eco_judge.tcl RUN_LOG_NAME_STEM=5_1_grt_shift
	@touch $@
grt: $(STAMPS)/grt.done

$(STAMPS)/route.sum: $(STAMPS)/grt.done FORCE
	$(call stage_sum,route,grt,$(ROUTE_INPUTS))
# Detailed routing starts only when functional setup after repair at
# global route, on the calibrated estimates, is at least ROUTE_GATE_WNS,
# and shift-mode setup at its own period is met. Global route's estimate
# overstates the capacitance of short nets, and the derotator's sums read
# -0.102 and -0.015 ns there in run 23 but +0.532 and +0.524 ns extracted
# after routing, so the gate stands at -0.2 ns (plan, section 16.5).
ROUTE_GATE_WNS ?= -0.2
$(STAMPS)/route.done: $(STAMPS)/route.sum
	@wns=$$(sed -n 's/^GRT gate: setup WNS \(.*\) ns$$/\1/p' $(LOGS)/5_1_grt.log | tail -1); \
	  test -n "$$wns" || { echo "GRT gate: no setup figure in 5_1_grt.log"; exit 1; }; \
	  awk -v wns=$$wns -v gate=$(ROUTE_GATE_WNS) 'BEGIN { exit !(wns >= gate) }' \
	    || { echo "GRT gate: setup WNS $$wns ns is below $(ROUTE_GATE_WNS) ns"; exit 1; }; \
	  shift=$$(sed -n 's/.*setup_wns \([-0-9.]*\).*/\1/p' $(RESULTS)/5_1_grt.figures.shift); \
	  test -n "$$shift" || { echo "GRT gate: no shift-mode setup figure"; exit 1; }; \
	  awk -v wns=$$shift 'BEGIN { exit !(wns >= 0) }' \
	    || { echo "GRT gate: shift-mode setup WNS $$shift ns is below 0 ns"; exit 1; }; \
	  echo "GRT gate: setup WNS $$wns ns, gate $(ROUTE_GATE_WNS) ns; shift-mode setup WNS $$shift ns"
	$(ORFS) do-5_2_route
	@touch $@
route: $(STAMPS)/route.done

# The timing ECO runs on the routed database ahead of fill, in the flow's
# fill step, so that a change to it reruns only this stage and the last.
# Only the nets that it changes are routed again, with every other wire
# held, in rounds that release the held nets a routing violation names
# (eco/route.tcl, up to six), and the routed nets are then merged into the
# repaired and filled database (eco/merge.tcl), which becomes the fill
# step's result. The round is judged on its own extraction in both modes
# and on the clock network's power (flow/scripts/eco_judge.tcl), and kept
# when it opens no failing class and clears or improves one. Otherwise, or
# when the round stops with a tool error, the routed database is filled
# without it. A second round was taken out: its design repair stopped with
# RSZ-0074 in two builds of three (doc/plan.rst, section 12).
#
# The clock power of the repaired database is judged before its routing,
# on placement estimates against the same estimate of the routed database.
# A round that this early verdict refuses is never routed, which saves the
# routing rounds (43 minutes on release 1.4's round of 364 balancing cells).
ECO_ROUTE_ENV = ECO_REPAIR_DB=5_3_eco_repair.odb ECO_ROUTE_DB=5_3_eco_route.odb \
                ECO_RESULT_DB=5_3_fillcell.odb FLOW_HOOKS=$(CURDIR)/$(HOOKS)
ECO_ESTIMATE  = ECO_MODE=power ECO_SPEF= ECO_ACTIVITY=$(ECO_ACTIVITY) \
                $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/eco_judge.tcl

$(STAMPS)/eco.sum: $(STAMPS)/route.done FORCE
	$(call stage_sum,eco,route,$(ECO_INPUTS))
$(STAMPS)/eco.done: $(STAMPS)/eco.sum
	DB=$(RESULTS)/5_2_route.odb OUT=$(RESULTS)/5_2_eco EXTRACT_CORNERS="slow fast typ" FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit $(HOOKS)/eco_extract.tcl > $(FLOW_WORK)/eco_extract.log
	@# Loaded nets that the extraction left without parasitics are routed
	@# again, every other wire held, and the database extracted again
	@# (flow/scripts/extraction_gaps.tcl)
	GAPS_DB=5_2_route.odb GAPS_SPEF=5_2_eco $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/extraction_gaps.tcl \
	  RUN_LOG_NAME_STEM=5_2_extraction_gaps
	@if [ -s $(RESULTS)/extraction_gaps.txt ]; then \
	  rm -f $(RESULTS)/eco_released_nets.txt $(RESULTS)/eco_new_cells.txt $(RESULTS)/eco_spare_diodes.txt && \
	  cp $(RESULTS)/extraction_gaps.txt $(RESULTS)/eco_changed_nets.txt && \
	  cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_gaps_base.odb && \
	  ( for round in 1 2 3; do \
	      last=$$( [ $$round = 3 ] && echo ECO_ROUTE_LAST=1 ECO_ROUTE_ITERATIONS=25 ); \
	      env ECO_ROUTE_ITERATIONS=12 $$last ECO_METAL_ONLY=1 ECO_REPAIR_DB=5_2_gaps_base.odb \
	        ECO_ROUTE_DB=5_2_gaps_route.odb FLOW_HOOKS=$(CURDIR)/$(HOOKS) \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=5_2_gaps_route_$$round && exit 0; \
	      grep -q 'released for the next round' $(LOGS)/5_2_gaps_route_$$round.log || exit 1; \
	    done; exit 1 ) && \
	  env ECO_METAL_ONLY=1 ECO_REPAIR_DB=5_2_gaps_base.odb ECO_ROUTE_DB=5_2_gaps_route.odb \
	    ECO_RESULT_DB=5_2_route.odb FLOW_HOOKS=$(CURDIR)/$(HOOKS) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/merge.tcl RUN_LOG_NAME_STEM=5_2_gaps_merge && \
	  test ! -e $(RESULTS)/eco_spare_diodes.txt && \
	  rm -f $(RESULTS)/eco_changed_nets.txt $(RESULTS)/eco_released_nets.txt && \
	  DB=$(RESULTS)/5_2_route.odb OUT=$(RESULTS)/5_2_eco EXTRACT_CORNERS="slow fast typ" FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit $(HOOKS)/eco_extract.tcl > $(FLOW_WORK)/eco_extract.log || \
	  { echo "Extraction gaps: routing them again failed (5_2_gaps_route_*.log, 5_2_gaps_merge.log)"; exit 1; }; \
	fi
	$(call judge,5_2_route.odb,5_2_eco,5_2_route.figures,5_2_eco_judge_route)
	ECO_DB=5_2_route.odb ECO_FIGURES=$(RESULTS)/5_2_route.figures $(ECO_ESTIMATE) \
	  RUN_LOG_NAME_STEM=5_2_eco_judge_route_estimate
	@rm -f $(LOGS)/5_3_eco_repair.log $(LOGS)/5_3_eco_route_*.log $(LOGS)/5_3_eco_merge.log \
	  $(LOGS)/5_3_eco_judge_repair.log $(LOGS)/5_3_eco_judge_before*.log $(LOGS)/5_3_eco.log; \
	start=$$(date +%s); \
	if $(ORFS) do-5_3_fillcell PRE_FILLCELL_TCL=$(CURDIR)/$(HOOKS)/eco.tcl && \
	  cp $(LOGS)/5_3_fillcell.log $(LOGS)/5_3_eco_repair.log && \
	  cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_3_eco_repair.odb && \
	  ECO_DB=5_3_eco_repair.odb ECO_FIGURES=$(RESULTS)/5_3_eco_repair.figures \
	    ECO_BASELINE=$(RESULTS)/5_2_route.figures $(ECO_ESTIMATE) RUN_LOG_NAME_STEM=5_3_eco_judge_repair && \
	  grep -q '^ECO judge: route,' $(LOGS)/5_3_eco_judge_repair.log && \
	  ( for round in 1 2 3 4 5 6; do \
	      last=$$( [ $$round = 6 ] && echo ECO_ROUTE_LAST=1 ECO_ROUTE_ITERATIONS=25 ); \
	      env ECO_ROUTE_ITERATIONS=12 $$last $(ECO_ROUTE_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl \
	        RUN_LOG_NAME_STEM=5_3_eco_route_$$round && exit 0; \
	      grep -q 'released for the next round' $(LOGS)/5_3_eco_route_$$round.log || exit 1; \
	    done ) && \
	  env $(ECO_ROUTE_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/merge.tcl RUN_LOG_NAME_STEM=5_3_eco_merge; then \
	  echo "ECO round: repair, routing and merge in $$(( $$(date +%s) - start )) s" > $(LOGS)/5_3_eco.log; \
	  DB=$(RESULTS)/5_3_fillcell.odb OUT=$(RESULTS)/5_3_eco EXTRACT_CORNERS="slow fast typ" FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit $(HOOKS)/eco_extract.tcl > $(FLOW_WORK)/eco_round_extract.log && \
	  cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_3_eco_before.odb && \
	  $(call judge,5_3_eco_before.odb,5_3_eco,5_3_eco_before.figures,5_3_eco_judge_before,5_2_route.figures) || exit 1; \
	elif grep -q '^ECO judge: restore' $(LOGS)/5_3_eco_judge_repair.log 2>/dev/null; then \
	  echo "ECO round: repair and early verdict in $$(( $$(date +%s) - start )) s, not routed" > $(LOGS)/5_3_eco.log; \
	  grep '^ECO judge: restore' $(LOGS)/5_3_eco_judge_repair.log > $(LOGS)/5_3_eco_judge_before.log; \
	else \
	  echo "ECO stopped with a tool error (5_3_fillcell.log, 5_3_eco_judge_repair.log, 5_3_eco_route_*.log, 5_3_eco_merge.log)" \
	    | tee $(LOGS)/5_3_eco.log > $(LOGS)/5_3_eco_judge_before.log; \
	fi
	@# The round's record: cells by class, routing, clock power and verdict
	@cd $(LOGS) && { \
	  grep -h '^ECO cells:\|^ECO changes:\|^Power recovery:' 5_3_eco_repair.log; \
	  grep -h '^ECO route: \(routed_nets\|held_nets\|drc_violations\|antenna_violations\)' 5_3_eco_route_*.log; \
	  grep -h '^ECO merge: \(nets_copied\|antenna_violations\)' 5_3_eco_merge.log; \
	  grep -h '^ECO judge: power' 5_2_eco_judge_route_power.log 5_2_eco_judge_route_estimate.log \
	    5_3_eco_judge_repair.log 5_3_eco_judge_before_power.log; \
	  grep -h '^ECO judge: route,' 5_3_eco_judge_repair.log; \
	  grep -h '^ECO judge: \(clock power\|keep\|restore\)' 5_3_eco_judge_before.log; \
	} 2>/dev/null >> 5_3_eco.log; cat 5_3_eco.log
	@if grep -q '^ECO judge: keep' $(LOGS)/5_3_eco_judge_before.log; then \
	  echo "ECO round kept" | tee -a $(LOGS)/5_3_eco.log; \
	else \
	  echo "ECO round discarded: $$(grep -h '^ECO judge: restore\|^ECO stopped' $(LOGS)/5_3_eco_judge_before.log)" \
	    | tee -a $(LOGS)/5_3_eco.log && \
	  $(ORFS) do-5_3_fillcell; \
	fi
	$(ORFS) do-5_route do-5_route.sdc
	@touch $@
eco: $(STAMPS)/eco.done

$(STAMPS)/final.sum: $(STAMPS)/eco.done FORCE
	$(call stage_sum,final,eco,$(FINAL_INPUTS))
$(STAMPS)/final.done: $(STAMPS)/final.sum
	$(ORFS) do-finish do-gds
	@touch $@
final: $(STAMPS)/final.done

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each Liberty view is written in sessions of its own corner, because with
# both corners loaded the fast view takes the slow clock-to-output. The
# nominal model gives the delay arcs and the ocv model, with the 5% derate
# in the libraries, the check arcs, since the model writer ignores derates
# (flow/scripts/timing_model.tcl). The nominal session also measures the
# insertion delay that the port budgets count from and the reset ports'
# delays, which scripts/liberty_merge.py puts into the view. Of the flow's
# abstract step only the LEF is used. The SPEF of each corner is extracted as
# the sign-off and the ECO extract it (flow/scripts/eco_extract.tcl).
# VIEWS_RUN names the run in the manifest.
VIEWS_RUN   ?= unrecorded
RESET_PORTS := rst_core_n rst_axil_n

MODELS := $(FLOW_WORK)/timing_model$(VSUFFIX)

# views_of: results, views folder, timing-model folder, flow variant
define views_of
	$(ORFS) FLOW_VARIANT=$(4) do-generate_abstract CORNERS=slow
	@mkdir -p $(2)
	cp $(1)/6_final.gds         $(2)/swordfish_demod.gds
	cp $(1)/swordfish_demod.lef $(2)/swordfish_demod.lef
	$(ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES > $(3)_libraries.txt
	for corner in slow fast; do \
	  for model in nominal ocv; do \
	    MODEL=$$model CORNER=$$corner LIBRARIES=$(3)_libraries.txt DB=$(1)/6_final.odb \
	      SPEF=$(1)/6_final.spef SDC=$(1)/6_final.sdc WORK=$(3)/$$corner/$$model \
	      OUT=$(3)/swordfish_demod_$${corner}_$$model.lib FIGURES=$(3)/swordfish_demod_$$corner.figures \
	      RESET_PORTS="$(RESET_PORTS)" \
	      $(OPENROAD) -exit $(HOOKS)/timing_model.tcl > $(3)_$${corner}_$$model.log || exit 1; \
	  done; \
	  python3 scripts/liberty_merge.py $(3)/swordfish_demod_$${corner}_nominal.lib \
	    $(3)/swordfish_demod_$${corner}_ocv.lib $(3)/swordfish_demod_$$corner.figures \
	    $(2)/swordfish_demod_$$corner.lib || exit 1; \
	done
	cp $(1)/6_final.v           $(2)/swordfish_demod.v
	DB=$(1)/6_final.odb OUT=$(2)/swordfish_demod FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit $(HOOKS)/eco_extract.tcl > $(3)_extract.log
	# The functional SDC of each grade is written from the final database
	# with the grade's core period and the test pins held low. The flow's
	# 6_final.sdc serves neither grade, since it leaves the test pins free
	# and carries only the flow's period. The view's slow SPEF, extracted as
	# the sign-off extracts, gives the port budgets the reference registers
	# that the sign-off chooses, which 6_final.spef did not on release 1.6's
	# database. The single SDC of earlier views is removed, so that the
	# manifest lists only these.
	rm -f $(2)/swordfish_demod_func.sdc
	$(foreach grade,$(GRADES),CORE_PERIOD=$(call grade_period,$(grade)) DB=$(1)/6_final.odb SPEF=$(2)/swordfish_demod_slow.spef \
	  OUT=$(2)/swordfish_demod_func_$(grade).sdc FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit scripts/write_func_sdc.tcl > $(3)_func_$(grade).log || exit 1;)
	cp constraints/shift.sdc          $(2)/swordfish_demod_shift.sdc
	{ echo "swordfish_demod views"; \
	  echo "commit  $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!runs' || echo ' (with uncommitted changes)')"; \
	  echo "variant $(4)"; \
	  echo "run     $(VIEWS_RUN)"; \
	  echo "written $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	  cd $(2) && sha256sum swordfish_demod*; } > $(2)/MANIFEST
endef

$(STAMPS)/views.sum: $(STAMPS)/final.done FORCE
	$(call stage_sum,views,final,$(VIEWS_INPUTS))
$(STAMPS)/views.done: $(STAMPS)/views.sum
	$(call views_of,$(RESULTS),$(VIEWS),$(MODELS),$(VARIANT))
	@touch $@
views: $(STAMPS)/views.done

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

OPENROAD ?= openroad

.PHONY: check-floorplan check-floorplan-bad

check-floorplan: place
	DB=$(RESULTS)/3_place.odb SETTINGS="$(VARIANT_SETTINGS)" $(OPENROAD) -exit scripts/check_floorplan.tcl

# Passes only when the check rejects the bad case on every line that the
# case breaks
FLOORPLAN_BAD := build/floorplan_bad$(VSUFFIX)

check-floorplan-bad: place
	@mkdir -p $(FLOORPLAN_BAD)
	DB=$(RESULTS)/3_place.odb OUT=$(CURDIR)/$(FLOORPLAN_BAD)/placed.odb \
	  $(OPENROAD) -exit tests/cases/floorplan_bad/move_pin.tcl
	@DB=$(FLOORPLAN_BAD)/placed.odb SETTINGS="$(VARIANT_SETTINGS) tests/cases/floorplan_bad/config.mk" \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl > $(FLOORPLAN_BAD)/check.log 2>&1; \
	  status=$$?; cat $(FLOORPLAN_BAD)/check.log; test $$status -ne 0
	@for line in '^FAIL MAX_ROUTING_LAYER TopMetal1' '^FAIL AXI4-Lite' '^FAIL core '; do \
	  grep -q "$$line" $(FLOORPLAN_BAD)/check.log || { echo "check-floorplan-bad: no line $$line"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Verification, sign-off and CI
# ----------------------------------------------------------------------------

include $(sort $(wildcard mk/*.mk))

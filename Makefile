# ============================================================================
# Makefile  Build targets of swordfish_demod
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8

FLOW_WORK  := $(CURDIR)/build/flow
STAMPS     := $(FLOW_WORK)/stamps
RESULTS    := $(FLOW_WORK)/results/ihp-sg13g2/swordfish_demod/base
LOGS       := $(FLOW_WORK)/logs/ihp-sg13g2/swordfish_demod/base
VIEWS      := $(CURDIR)/build/views

# Yosys's abc hangs with a long TMPDIR
ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts grt route eco final views FORCE

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

HOOKS := flow/scripts

SYNTH_INPUTS     := $(sort $(wildcard rtl/*.sv)) constraints/func.sdc flow/config.mk
FLOORPLAN_INPUTS := $(HOOKS)/set_rc.tcl $(HOOKS)/floorplan.tcl $(HOOKS)/tracks.tcl $(HOOKS)/fastroute.tcl \
                    $(HOOKS)/pins.tcl $(HOOKS)/scan_swap.tcl $(HOOKS)/macros.tcl $(HOOKS)/rows.tcl \
                    $(HOOKS)/pdn.tcl
PLACE_INPUTS     := $(HOOKS)/scan_stitch.tcl $(HOOKS)/macro_buffers.tcl $(HOOKS)/post_place.tcl
CTS_INPUTS       := $(HOOKS)/cts.tcl $(HOOKS)/post_cts.tcl $(HOOKS)/clock_balance.tcl
GRT_INPUTS       := $(HOOKS)/global_route.tcl $(HOOKS)/antennas.tcl
ROUTE_INPUTS     :=
ECO_INPUTS       := $(HOOKS)/eco_extract.tcl $(HOOKS)/eco.tcl $(HOOKS)/eco_round.tcl \
                    $(HOOKS)/eco_judge.tcl $(HOOKS)/clock_balance.tcl $(HOOKS)/global_route.tcl
FINAL_INPUTS     :=
VIEWS_INPUTS     := constraints/shift.sdc $(HOOKS)/eco_extract.tcl $(HOOKS)/timing_model.tcl \
                    scripts/liberty_scale.py scripts/liberty_merge.py

# A stage's sum covers its own inputs and the sum of the stage before. The
# file is rewritten only when that content changes, so a stage reruns on a
# changed input and never on a touched one.
define stage_sum
	@mkdir -p $(STAMPS)
	@{ cat $(STAMPS)/$(2).sum 2>/dev/null; sha256sum $(3) /dev/null; } | sha256sum > $(STAMPS)/$(1).sum.new
	@cmp -s $(STAMPS)/$(1).sum.new $(STAMPS)/$(1).sum && rm $(STAMPS)/$(1).sum.new \
	  || mv $(STAMPS)/$(1).sum.new $(STAMPS)/$(1).sum
endef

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
	@touch $@
grt: $(STAMPS)/grt.done

$(STAMPS)/route.sum: $(STAMPS)/grt.done FORCE
	$(call stage_sum,route,grt,$(ROUTE_INPUTS))
# Detailed routing starts only when setup after repair at global route,
# on the calibrated estimates, is at least ROUTE_GATE_WNS
ROUTE_GATE_WNS ?= 0
$(STAMPS)/route.done: $(STAMPS)/route.sum
	@wns=$$(sed -n 's/^GRT gate: setup WNS \(.*\) ns$$/\1/p' $(LOGS)/5_1_grt.log | tail -1); \
	  test -n "$$wns" || { echo "GRT gate: no setup figure in 5_1_grt.log"; exit 1; }; \
	  awk -v wns=$$wns -v gate=$(ROUTE_GATE_WNS) 'BEGIN { exit !(wns >= gate) }' \
	    || { echo "GRT gate: setup WNS $$wns ns is below $(ROUTE_GATE_WNS) ns"; exit 1; }; \
	  echo "GRT gate: setup WNS $$wns ns, gate $(ROUTE_GATE_WNS) ns"
	$(ORFS) do-5_2_route
	@touch $@
route: $(STAMPS)/route.done

# The timing ECO runs on the routed database ahead of fill, in the flow's
# fill step, so that a change to it reruns only this stage and the last. A
# second round repeats it on the filled result, extracted again. Each round
# is kept only if its own extraction shows a better setup WNS than the one
# before it and no new hold, slew, capacitance or fanout violation.
# Otherwise the database from before it is put back: the routed database,
# filled without the ECO, after the first round. A second round that stops
# with a tool error is discarded the same way, since the first round's
# database has been judged already (run 10 stopped in its second design
# repair with RSZ-0074 on a new hold buffer's net).
$(STAMPS)/eco.sum: $(STAMPS)/route.done FORCE
	$(call stage_sum,eco,route,$(ECO_INPUTS))
$(STAMPS)/eco.done: $(STAMPS)/eco.sum
	DB=$(RESULTS)/5_2_route.odb OUT=$(RESULTS)/5_2_eco FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit $(HOOKS)/eco_extract.tcl > $(FLOW_WORK)/eco_extract.log
	ECO_DB=5_2_route.odb ECO_SPEF=5_2_eco ECO_FIGURES=$(RESULTS)/5_2_route.figures \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/eco_judge.tcl RUN_LOG_NAME_STEM=5_2_eco_judge_route
	$(ORFS) do-5_3_fillcell PRE_FILLCELL_TCL=$(CURDIR)/$(HOOKS)/eco.tcl
	DB=$(RESULTS)/5_3_fillcell.odb OUT=$(RESULTS)/5_3_eco FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit $(HOOKS)/eco_extract.tcl > $(FLOW_WORK)/eco_round_extract.log
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_3_eco_before.odb
	ECO_DB=5_3_eco_before.odb ECO_SPEF=5_3_eco ECO_FIGURES=$(RESULTS)/5_3_eco_before.figures \
	  ECO_BASELINE=$(RESULTS)/5_2_route.figures \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/eco_judge.tcl RUN_LOG_NAME_STEM=5_3_eco_judge_before
	@if grep -q '^ECO judge: keep' $(LOGS)/5_3_eco_judge_before.log; then \
	  echo "ECO round 1 kept"; \
	elif grep -q '^ECO judge: restore' $(LOGS)/5_3_eco_judge_before.log; then \
	  echo "ECO round 1 discarded" && \
	  $(ORFS) do-5_3_fillcell && \
	  DB=$(RESULTS)/5_3_fillcell.odb OUT=$(RESULTS)/5_3_eco FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit $(HOOKS)/eco_extract.tcl > $(FLOW_WORK)/eco_round_extract.log && \
	  cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_3_eco_before.odb && \
	  ECO_DB=5_3_eco_before.odb ECO_SPEF=5_3_eco ECO_FIGURES=$(RESULTS)/5_3_eco_before.figures \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/eco_judge.tcl RUN_LOG_NAME_STEM=5_3_eco_judge_plain; \
	else \
	  echo "ECO judge gave no verdict on round 1"; exit 1; \
	fi
	-ECO_SPEF=5_3_eco $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/eco_round.tcl RUN_LOG_NAME_STEM=5_3_eco_round
	@if ! grep -q '^ECO round: written' $(LOGS)/5_3_eco_round.log; then \
	  cp $(RESULTS)/5_3_eco_before.odb $(RESULTS)/5_3_fillcell.odb && \
	  echo "ECO round 2 stopped before writing its result (5_3_eco_round.log), discarded"; \
	else \
	  DB=$(RESULTS)/5_3_fillcell.odb OUT=$(RESULTS)/5_3_eco_after FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit $(HOOKS)/eco_extract.tcl > $(FLOW_WORK)/eco_judge_extract.log && \
	  ECO_DB=5_3_fillcell.odb ECO_SPEF=5_3_eco_after ECO_FIGURES=$(RESULTS)/5_3_eco_after.figures \
	    ECO_BASELINE=$(RESULTS)/5_3_eco_before.figures \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/eco_judge.tcl RUN_LOG_NAME_STEM=5_3_eco_judge || exit 1; \
	  if grep -q '^ECO judge: keep' $(LOGS)/5_3_eco_judge.log; then \
	    echo "ECO round 2 kept"; \
	  elif grep -q '^ECO judge: restore' $(LOGS)/5_3_eco_judge.log; then \
	    cp $(RESULTS)/5_3_eco_before.odb $(RESULTS)/5_3_fillcell.odb && echo "ECO round 2 discarded"; \
	  else \
	    echo "ECO judge gave no verdict on round 2"; exit 1; \
	  fi; \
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
MODELS      := $(FLOW_WORK)/timing_model
$(STAMPS)/views.sum: $(STAMPS)/final.done FORCE
	$(call stage_sum,views,final,$(VIEWS_INPUTS))
$(STAMPS)/views.done: $(STAMPS)/views.sum
	$(ORFS) do-generate_abstract CORNERS=slow
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds         $(VIEWS)/swordfish_demod.gds
	cp $(RESULTS)/swordfish_demod.lef $(VIEWS)/swordfish_demod.lef
	$(ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES > $(FLOW_WORK)/view_libraries.txt
	for corner in slow fast; do \
	  for model in nominal ocv; do \
	    MODEL=$$model CORNER=$$corner LIBRARIES=$(FLOW_WORK)/view_libraries.txt DB=$(RESULTS)/6_final.odb \
	      SPEF=$(RESULTS)/6_final.spef SDC=$(RESULTS)/6_final.sdc WORK=$(MODELS)/$$corner/$$model \
	      OUT=$(MODELS)/swordfish_demod_$${corner}_$$model.lib FIGURES=$(MODELS)/swordfish_demod_$$corner.figures \
	      RESET_PORTS="$(RESET_PORTS)" \
	      $(OPENROAD) -exit $(HOOKS)/timing_model.tcl > $(FLOW_WORK)/timing_model_$${corner}_$$model.log || exit 1; \
	  done; \
	  python3 scripts/liberty_merge.py $(MODELS)/swordfish_demod_$${corner}_nominal.lib \
	    $(MODELS)/swordfish_demod_$${corner}_ocv.lib $(MODELS)/swordfish_demod_$$corner.figures \
	    $(VIEWS)/swordfish_demod_$$corner.lib || exit 1; \
	done
	cp $(RESULTS)/6_final.v           $(VIEWS)/swordfish_demod.v
	DB=$(RESULTS)/6_final.odb OUT=$(VIEWS)/swordfish_demod FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit $(HOOKS)/eco_extract.tcl > $(FLOW_WORK)/views_extract.log
	cp $(RESULTS)/6_final.sdc         $(VIEWS)/swordfish_demod_func.sdc
	cp constraints/shift.sdc          $(VIEWS)/swordfish_demod_shift.sdc
	{ echo "swordfish_demod views"; \
	  echo "commit  $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!runs' || echo ' (with uncommitted changes)')"; \
	  echo "run     $(VIEWS_RUN)"; \
	  echo "written $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	  cd $(VIEWS) && sha256sum swordfish_demod*; } > $(VIEWS)/MANIFEST
	@touch $@
views: $(STAMPS)/views.done

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

OPENROAD ?= openroad

.PHONY: check-floorplan check-floorplan-bad

check-floorplan: place
	DB=$(RESULTS)/3_place.odb SETTINGS=flow/config.mk $(OPENROAD) -exit scripts/check_floorplan.tcl

# Passes only when the check rejects the bad case
check-floorplan-bad: place
	@mkdir -p build/floorplan_bad
	DB=$(RESULTS)/3_place.odb OUT=$(CURDIR)/build/floorplan_bad/placed.odb \
	  $(OPENROAD) -exit tests/cases/floorplan_bad/move_pin.tcl
	! DB=build/floorplan_bad/placed.odb SETTINGS=tests/cases/floorplan_bad/config.mk \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Verification, sign-off and CI
# ----------------------------------------------------------------------------

include $(sort $(wildcard mk/*.mk))

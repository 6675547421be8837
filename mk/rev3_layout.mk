# ============================================================================
# rev3_layout.mk  Revision 3 as a metal-only ECO on the spares
# ============================================================================

REV3_VARIANT ?= rev3
REV3_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/swordfish_demod/$(REV3_VARIANT)
REV3_LOGS    ?= $(FLOW_WORK)/logs/ihp-sg13g2/swordfish_demod/$(REV3_VARIANT)
REV3_PLAN_FILE ?= $(REV3_RESULTS)/eco_plan.json

# OpenROAD runs on at most four threads here
REV3_CORES   ?= 4
REV3_LAYOUT   = $(ORFS) NUM_CORES=$(REV3_CORES) FLOW_VARIANT=$(REV3_VARIANT)

# The base's final database and the plan come from their own stages. Both
# can be set empty to run on a base and a plan built elsewhere and copied
# into the results.
REV3_BASE_STAGE ?= $(STAMPS)/final.done
REV3_PLAN_STAGE ?= $(STAMPS)/rev3_plan.done

REV3_ECO_INPUTS := eco/spare_eco.tcl eco/route.tcl eco/merge.tcl eco/layer_report.tcl eco/spare_map.tcl \
                   eco/patch_paths.tcl eco/gds_layers.py $(HOOKS)/global_route.tcl $(HOOKS)/test_pins.tcl \
                   $(HOOKS)/eco_extract.tcl $(HOOKS)/eco_judge.tcl constraints/shift.sdc

.PHONY: rev3-eco views-rev3 eco-guard-bad

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

# One pass puts the patch onto free spares of the base's final database and
# routes only the nets whose pins changed, with every other net held. Each
# routing round releases the held neighbours that a violation names, up to
# six rounds, and the sixth keeps what is left for the sign-off. The routed
# wires then go into the rewired database, which is the variant's filled
# database. Both modes are timed on its own extraction, as sign-off extracts
# it, the clock network's power is read at the typical corner, and the
# paths through the used spares are reported.
REV3_ROUTE_ENV = ECO_METAL_ONLY=1 ECO_BASE_RESULTS=$(RESULTS) FLOW_HOOKS=$(CURDIR)/$(HOOKS)

define rev3_pass
	rm -f $(REV3_LOGS)/7_eco_route_*.log && \
	ECO_BASE_DB=$(RESULTS)/6_final.odb ECO_PLAN=$(REV3_PLAN_FILE) FLOW_HOOKS=$(CURDIR)/$(HOOKS) $(1) \
	  $(REV3_LAYOUT) run RUN_SCRIPT=$(CURDIR)/eco/spare_eco.tcl RUN_LOG_NAME_STEM=7_eco && \
	for round in 1 2 3 4 5 6; do \
	  last=$$( [ $$round = 6 ] && echo ECO_ROUTE_LAST=1 ECO_ROUTE_ITERATIONS=25 ); \
	  env ECO_ROUTE_ITERATIONS=12 $$last $(REV3_ROUTE_ENV) \
	    $(REV3_LAYOUT) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=7_eco_route_$$round && break; \
	  grep -q 'released for the next round' $(REV3_LOGS)/7_eco_route_$$round.log || exit 1; \
	done && \
	env ECO_RESULT_DB=6_1_fill.odb $(REV3_ROUTE_ENV) \
	  $(REV3_LAYOUT) run RUN_SCRIPT=$(CURDIR)/eco/merge.tcl RUN_LOG_NAME_STEM=7_eco_merge && \
	DB=$(REV3_RESULTS)/6_1_fill.odb OUT=$(REV3_RESULTS)/6_1_fill_eco EXTRACT_CORNERS="slow fast typ" FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -threads $(REV3_CORES) -exit $(HOOKS)/eco_extract.tcl > $(REV3_LOGS)/7_eco_extract.log && \
	rm -f $(REV3_RESULTS)/eco_hold_misses.txt && \
	for mode in power shift func; do \
	  ECO_DB=6_1_fill.odb ECO_SPEF=6_1_fill_eco ECO_FIGURES=$(REV3_RESULTS)/6_1_fill.figures ECO_MODE=$$mode \
	    ECO_ACTIVITY=$(ECO_ACTIVITY) \
	    $(REV3_LAYOUT) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/eco_judge.tcl RUN_LOG_NAME_STEM=7_eco_judge_$$mode \
	    || exit 1; \
	  test $$mode = power || ECO_DB=6_1_fill.odb ECO_SPEF=6_1_fill_eco ECO_MODE=$$mode \
	    $(REV3_LAYOUT) run RUN_SCRIPT=$(CURDIR)/eco/patch_paths.tcl RUN_LOG_NAME_STEM=7_eco_paths_$$mode \
	    || exit 1; \
	done
endef

# Setup or hold below zero in either mode, or more slew, capacitance or
# fanout violations than the base has, is a miss
define rev3_met
	( for mode in shift func; do \
	  awk -v mode=$$mode 'NR == FNR { for (i = 1; i < NF; i += 2) base[$$i] = $$(i + 1); next } \
	    { for (i = 1; i < NF; i += 2) eco[$$i] = $$(i + 1) } \
	    END { bad = ""; \
	      if (eco["setup_wns"] < 0) bad = bad " setup " eco["setup_wns"]; \
	      if (eco["hold_wns"] < 0) bad = bad " hold " eco["hold_wns"]; \
	      split("slew capacitance fanout", classes, " "); \
	      for (c in classes) if (eco[classes[c]] > base[classes[c]]) \
	        bad = bad " " classes[c] " " base[classes[c]] " to " eco[classes[c]]; \
	      if (bad != "") { print "ECO timing: " mode " misses:" bad; exit 1 } \
	      print "ECO timing: " mode " met" }' \
	    $(REV3_RESULTS)/base.figures.$$mode $(REV3_RESULTS)/6_1_fill.figures.$$mode || exit 1; \
	done )
endef

# The stage's guards: false on a cell added, removed, moved or resized, or a
# TopVia1 or TopMetal1 change, in the database comparison; false on a GDS
# change to any layer but Metal1 to Metal5 and Via1 to Via4. Their bad
# case is eco-guard-bad below.
define rev3_layer_guard
{ ! grep -q 'ECO layers: cells_[a-z]* [1-9]\|ECO layers: layer Top[A-Za-z]*1 changed' $(1) \
  || { echo "ECO: a cell, TopVia1 or TopMetal1 changed ($(notdir $(1)))"; false; }; }
endef
define rev3_gds_guard
{ awk -F, 'NR > 1 && ($$2 > 0 || $$3 > 0) && $$1 !~ /^(Metal[1-5]|Via[1-4]) / { print; bad = 1 } END { exit bad }' $(1) \
  || { echo "ECO: a GDS layer other than Metal1 to Metal5 and Via1 to Via4 changed"; false; }; }
endef

$(STAMPS)/rev3_eco.sum: $(REV3_BASE_STAGE) $(REV3_PLAN_STAGE) FORCE
	$(call stage_sum,rev3_eco,,$(RESULTS)/6_final.odb $(REV3_PLAN_FILE) $(REV3_ECO_INPUTS))
$(STAMPS)/rev3_eco.done: $(STAMPS)/rev3_eco.sum
	@mkdir -p $(REV3_LOGS)
	@rm -f $(filter-out %_base_power.log %_base_shift.log %_base_func.log %_base.log,$(wildcard $(REV3_LOGS)/7_eco*.log)) \
	  $(REV3_RESULTS)/6_1_fill.odb $(REV3_RESULTS)/6_final.* \
	  $(REV3_RESULTS)/eco_hold_misses*.txt
	# The base timed on its own extraction, so that a class that the base
	# already fails is not laid to the patch. Its figures are kept while they
	# are newer than its database.
	test $(REV3_RESULTS)/base.figures.func -nt $(RESULTS)/6_final.odb || { \
	DB=$(RESULTS)/6_final.odb OUT=$(REV3_RESULTS)/base_eco EXTRACT_CORNERS="slow fast typ" FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -threads $(REV3_CORES) -exit $(HOOKS)/eco_extract.tcl > $(REV3_LOGS)/7_eco_extract_base.log && \
	for mode in power shift func; do \
	  ECO_DB=$$(realpath -m --relative-to=$(REV3_RESULTS) $(RESULTS)/6_final.odb) ECO_SPEF=base_eco \
	    ECO_FIGURES=$(REV3_RESULTS)/base.figures ECO_MODE=$$mode ECO_ACTIVITY=$(ECO_ACTIVITY) \
	    $(REV3_LAYOUT) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/eco_judge.tcl RUN_LOG_NAME_STEM=7_eco_judge_base_$$mode \
	    || exit 1; \
	done; }
	# A hold miss through the patch sends it back to assignment once, with
	# the missing pins behind spare delay cells. Any other miss stops here.
	$(call rev3_pass,)
	$(call rev3_met) || { \
	  test -s $(REV3_RESULTS)/eco_hold_misses.txt || exit 1; \
	  mv $(REV3_RESULTS)/eco_hold_misses.txt $(REV3_RESULTS)/eco_hold_misses_1.txt; \
	  $(call rev3_pass,ECO_HOLD_MISSES=$(REV3_RESULTS)/eco_hold_misses_1.txt) && $(call rev3_met); \
	}

# ----------------------------------------------------------------------------
# Final views and record
# ----------------------------------------------------------------------------

# The variant's report and GDS steps write 6_final.odb, .def, .v and .gds.
# The ECO is compared with the base net by net and layer by layer in the
# databases, and layer by layer in the GDS. The stage stops on any cell
# added, removed, moved or resized, and on a change to any layer but Metal1
# to Metal5 and Via1 to Via4, since TopVia1 and TopMetal1 carry the grid.
	cp $(REV3_RESULTS)/6_1_fill.sdc $(REV3_RESULTS)/6_final.sdc
	$(REV3_LAYOUT) do-6_report do-gds
	BASE=$(RESULTS)/6_final.odb ECO=$(REV3_RESULTS)/6_final.odb RESULTS=$(REV3_RESULTS) \
	  $(OPENROAD) -exit eco/layer_report.tcl > $(REV3_LOGS)/7_eco_layers.log
	klayout -b -r eco/gds_layers.py -rd base=$(RESULTS)/6_final.gds -rd eco=$(REV3_RESULTS)/6_final.gds \
	  -rd out=$(REV3_RESULTS)/eco_gds_layers.csv > $(REV3_LOGS)/7_eco_gds_layers.log
	DB=$(REV3_RESULTS)/6_final.odb USED=$(REV3_RESULTS)/eco_used_spares.txt OUT=$(REV3_RESULTS)/spare_map.csv \
	  $(OPENROAD) -exit eco/spare_map.tcl > $(REV3_LOGS)/7_eco_spare_map.log
	@cd $(REV3_RESULTS) && { \
	  grep -h '^ECO: \(assign\|scan\|branch\|hold\|old_driver\|spares_used\|changed_nets\|cells\)' $(REV3_LOGS)/7_eco.log; \
	  grep -h '^ECO route: \(routed_nets\|drc_violations\|antenna\|spare_diode\)' $(REV3_LOGS)/7_eco_route_*.log; \
	  echo "ECO route: released neighbours $$(sort -u eco_released_nets.txt 2>/dev/null | wc -l)"; \
	  grep -h '^ECO merge: \(nets_copied\|spare_diodes\|antenna_violations\)' $(REV3_LOGS)/7_eco_merge.log; \
	  grep -h '^ECO judge:' $(REV3_LOGS)/7_eco_judge_*.log; \
	  grep -h '^ECO paths:' $(REV3_LOGS)/7_eco_paths_*.log; \
	  grep -h '^ECO layers:' $(REV3_LOGS)/7_eco_layers.log; \
	  grep -h '^GDS layers: .* changed' $(REV3_LOGS)/7_eco_gds_layers.log; \
	  grep -h '^Spare map:' $(REV3_LOGS)/7_eco_spare_map.log; \
	} > $(REV3_LOGS)/7_eco_record.log; cat $(REV3_LOGS)/7_eco_record.log
	@$(call rev3_layer_guard,$(REV3_LOGS)/7_eco_layers.log)
	@$(call rev3_gds_guard,$(REV3_RESULTS)/eco_gds_layers.csv)
	@touch $@
rev3-eco: $(STAMPS)/rev3_eco.done

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_REV3 := $(CURDIR)/build/views_rev3

$(STAMPS)/views_rev3.sum: $(STAMPS)/rev3_eco.done FORCE
	$(call stage_sum,views_rev3,rev3_eco,$(VIEWS_INPUTS))
$(STAMPS)/views_rev3.done: $(STAMPS)/views_rev3.sum
	$(call views_of,$(REV3_RESULTS),$(VIEWS_REV3),$(MODELS)_rev3,rev3)
	@touch $@
views-rev3: $(STAMPS)/views_rev3.done

# ----------------------------------------------------------------------------
# Bad case of the stage's guards
# ----------------------------------------------------------------------------

# Passes only when both guards stop on a copy of revision 3 with a cell
# moved and resized and TopMetal1 changed (tests/cases/eco_guard_bad), each
# on the lines that the case breaks
ECO_GUARD_BAD := build/eco_guard_bad

eco-guard-bad:
	@mkdir -p $(ECO_GUARD_BAD)
	@for file in $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(REV3_RESULTS)/6_final.odb $(REV3_RESULTS)/6_final.gds; do \
	  test -s $$file || { echo "eco-guard-bad: no $$file"; exit 1; }; \
	done
	DB=$(REV3_RESULTS)/6_final.odb OUT=$(CURDIR)/$(ECO_GUARD_BAD)/eco_bad.odb \
	  $(OPENROAD) -exit tests/cases/eco_guard_bad/edit_db.tcl
	BASE=$(RESULTS)/6_final.odb ECO=$(ECO_GUARD_BAD)/eco_bad.odb RESULTS=$(ECO_GUARD_BAD) \
	  $(OPENROAD) -exit eco/layer_report.tcl > $(ECO_GUARD_BAD)/layers.log
	klayout -b -r tests/cases/eco_guard_bad/edit_gds.py -rd source=$(REV3_RESULTS)/6_final.gds \
	  -rd target=$(ECO_GUARD_BAD)/eco_bad.gds
	klayout -b -r eco/gds_layers.py -rd base=$(RESULTS)/6_final.gds -rd eco=$(ECO_GUARD_BAD)/eco_bad.gds \
	  -rd out=$(ECO_GUARD_BAD)/gds_layers.csv > $(ECO_GUARD_BAD)/gds_layers.log
	@if $(call rev3_layer_guard,$(ECO_GUARD_BAD)/layers.log); then \
	  echo "eco-guard-bad: the database guard passed the bad copy"; exit 1; fi
	@for line in 'ECO layers: cells_moved 1$$' 'ECO layers: cells_resized 1$$' 'ECO layers: layer TopMetal1 changed'; do \
	  grep -q "$$line" $(ECO_GUARD_BAD)/layers.log || { echo "eco-guard-bad: no line $$line"; exit 1; }; \
	done
	@if $(call rev3_gds_guard,$(ECO_GUARD_BAD)/gds_layers.csv); then \
	  echo "eco-guard-bad: the GDS guard passed the bad copy"; exit 1; fi
	@for row in '^TopMetal1 126/0,' '^TopVia1 125/0,'; do \
	  grep -q "$$row" $(ECO_GUARD_BAD)/gds_layers.csv || { echo "eco-guard-bad: no GDS row $$row"; exit 1; }; \
	done
	@echo "eco-guard-bad: both guards stopped on the bad copy"

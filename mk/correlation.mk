# ============================================================================
# correlation.mk  Estimated against extracted parasitics and slack
# ============================================================================

.PHONY: rc-correlation

# The routed database against the timing ECO's own extraction of it, at the
# slow corner, on the 20 worst endpoints. Never starts the flow.
RC_BUILD := build/rc_correlation$(VSUFFIX)
RC_LIBS   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x*_c2_bm_bist_slow_1p08V_125C.lib)

# RC_FIT=1 adds the unit estimates and the layer fit (about ten minutes more)
RC_FIT ?=

rc-correlation:
	@for file in $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_eco_slow.spef; do \
	  test -s $$file || { echo "FAIL no $$file"; exit 1; }; \
	done
	@mkdir -p $(RC_BUILD)
	LIBS="$(RC_LIBS)" DB=$(RESULTS)/5_2_route.odb SDC=constraints/func.sdc SPEF=$(RESULTS)/5_2_eco_slow.spef \
	  RC=$(HOOKS)/set_rc.tcl OUT=$(RC_BUILD) PATHS=20 UNIT_RC=$(if $(RC_FIT),1,0) \
	  $(OPENROAD) -threads 2 -exit scripts/rc_correlation.tcl > $(RC_BUILD)/run.log 2>&1
	@python3 scripts/rc_correlation.py $(RC_BUILD) --extracted $(RESULTS)/5_2_eco_slow.spef --rc $(HOOKS)/set_rc.tcl \
	  $(if $(RC_FIT),--fit) > $(RC_BUILD)/tables.txt 2>&1; status=$$?; cat $(RC_BUILD)/tables.txt; exit $$status

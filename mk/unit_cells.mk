# ============================================================================
# unit_cells.mk  Synthesized cells and area by unit
# ============================================================================

UNIT_WORK    := $(CURDIR)/build/unit_cells
UNIT_BASE    := ihp-sg13g2/swordfish_demod/base
UNIT_RESULTS := $(UNIT_WORK)/flow/results/$(UNIT_BASE)
UNIT_REPORTS := $(UNIT_WORK)/flow/reports/$(UNIT_BASE)
FLAT_REPORTS := $(FLOW_WORK)/reports/$(UNIT_BASE)

# The flow's own synthesis in a work folder of its own, with the units kept
# as modules. SYNTH_OPT_HIER still moves constants and unused signals across
# their boundaries.
UNIT_FLOW = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(UNIT_WORK)/flow NUM_CORES=$(NUM_CORES) \
            SYNTH_CANONICALIZE_TCL=$(CURDIR)/scripts/unit_hierarchy.tcl SYNTH_OPT_HIER=1

.PHONY: unit-cells

unit-cells: synth
	@mkdir -p $(UNIT_WORK)
	@rm -f $(UNIT_WORK)/unit_cells.rst
	$(UNIT_FLOW) do-yosys-canonicalize do-yosys
	$(UNIT_FLOW) print-LIB_FILES print-ADDITIONAL_LEFS > $(UNIT_WORK)/libraries.txt
	python3 scripts/unit_cells.py --libraries $(UNIT_WORK)/libraries.txt \
	  --hierarchical $(UNIT_RESULTS)/1_2_yosys.v $(UNIT_REPORTS)/synth_stat.txt \
	  --flat $(RESULTS)/1_2_yosys.v $(FLAT_REPORTS)/synth_stat.txt \
	  --out $(UNIT_WORK)/unit_cells.rst
	cp $(UNIT_WORK)/unit_cells.rst doc/unit_cells.rst

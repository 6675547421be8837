# ============================================================================
# config.mk  Flow settings of swordfish_demod for OpenROAD-flow-scripts
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HOOKS        := $(PROJECT_ROOT)/flow/scripts
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = swordfish_demod
export DESIGN_NICKNAME = swordfish_demod
export PLATFORM        = ihp-sg13g2
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/func.sdc

# The layout is built for the speed grade's core period, 6.666 ns (150 MHz),
# and signed off at both grades (constraints/func.sdc reads this variable)
export CORE_PERIOD    ?= 6.666

# The flow forgets SDC_FILE after synthesis. The clock tree hook reads the
# constraints again under this name.
export FUNC_SDC_FILE   = $(PROJECT_ROOT)/constraints/func.sdc

# Timing repair, the routing gate and the ECO judge hold scan_en and
# test_mode at 0, as the functional mode does, and hold of the shift mode
# is repaired once more with both at 1 (flow/scripts/test_pins.tcl). Only
# there do paths that test_mode opens (into the SRAM address pins among
# them) exist, and they came within 0.05 ns of hold at the fast corner.
# The scan flops' SCD hold checks have no condition in the Liberty, so the
# functional repair covers the chains. The pins stay free for electrical
# repair: held by case analysis, their nets are left unbuffered (scan_en
# drove 6,037 pins after placement).
export FREE_TEST_PINS  = 1
export SHIFT_SDC_FILE  = $(PROJECT_ROOT)/constraints/shift.sdc

export NUM_CORES      ?= 8
export OR_SEED         = 7

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The macros are characterized at -55 C for the fast corner, the standard
# cells at -40 C. No matching view exists, so each keeps its own.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
# Area mapping stays. On one synthesis each of the same RTL, the delay
# script gave 8% more cells and 6% more area, and its worst stage (the loop
# filters' gain products behind the mode select) came out at 11.5 ns of cell
# delay against 7.7 ns, since the unbuffered selects load it more.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 6666
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_CANONICALIZE_TCL = $(HOOKS)/synth_keep.tcl

# sg13g2_slgcp_1 stays in the platform's DONT_USE_CELLS: the clock gate
# wrapper instantiates it by name, and no new gate is inferred.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core size in um (width height), fixed at RTL freeze from the frozen
# synthesis (54% of 725,239 um2 of cells and 500,108 um2 of macros, 1.4:1).
# Left empty, the outline is computed from the synthesized area.
export CORE_SIZE            ?= 1782.24 1273.86
export CORE_TARGET_UTIL       = 0.54

# The floorplan check's bounds on utilization, placed cells and macros over
# the core, in percent: the starting figure and the most after placement
export CHECK_UTIL_RANGE       = 54 70
export EAST_OPENING_HARD      = 0

# Layer resistance and capacitance for estimates, fitted to the sign-off
# extraction of a routed database, in place of the platform's values
export LAYER_PARASITICS_FILE  = $(HOOKS)/set_rc.tcl

export PRE_FLOORPLAN_TCL      = $(HOOKS)/floorplan.tcl
export MAKE_TRACKS            = $(HOOKS)/tracks.tcl
export FASTROUTE_TCL          = $(HOOKS)/fastroute.tcl
export IO_CONSTRAINTS         = $(HOOKS)/pins.tcl
export POST_FLOORPLAN_TCL     = $(HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(HOOKS)/macros.tcl
export TAPCELL_TCL            = $(HOOKS)/rows.tcl
export PDN_TCL                = $(HOOKS)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60

# Every repair_design of the flow holds slew to 60% and capacitance to 80%
# of the Liberty limits, macro input pins included, as the ECO does. A
# route that comes out longer than its placement estimate then still meets
# the limits.
export SLEW_MARGIN            = 40
export CAP_MARGIN             = 20
export LONG_NET_LENGTH        = 250
export SPARE_PAIR_REACH       = 170
export POST_GLOBAL_PLACE_TCL  = $(HOOKS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(HOOKS)/post_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds the clock nets too. The trunk hook
# passes these to the tree builder itself.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(HOOKS)/cts.tcl
export POST_CTS_TCL           = $(HOOKS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.05

# Setup is repaired at the tree and at global route with 0.1 ns in hand,
# the median by which the fitted global-route estimate leads the
# extraction on the 20 worst endpoints (0.118 ns on trial A of release 1.7,
# 0.085 ns on run 28)
export SETUP_SLACK_MARGIN     = 0.1

# Repair without its rebuffer move, which strings dozens of buffers on side
# paths and then fails on them (one chain of 60 cost 1.1 ns after the tree).
# Sizing, cloning and load splitting reached -0.12 ns there without them.
export SETUP_MOVE_SEQUENCE    = unbuffer,sizeup,swap,clone,split

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export PRE_GLOBAL_ROUTE_TCL   = $(HOOKS)/global_route.tcl

# The flow's own repair holds no test pins and its antenna pass has no
# ratio margin, so the hook replaces both
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL  = $(HOOKS)/post_grt.tcl

# The route stage's antenna repair after detailed routing keeps the flow's
# default of 5 rounds, and its diodes count as loads, so the hook after it
# splits the nets that they take above the fanout limit
export POST_DETAIL_ROUTE_TCL  = $(HOOKS)/post_route.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Decap cells break rule M1.b, so only plain fill is used
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export SKIP_REPORT_METRICS    = 1

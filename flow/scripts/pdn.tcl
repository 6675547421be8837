# ============================================================================
# pdn.tcl  Power grid of swordfish_demod
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The rails rise to TopMetal1 in via stacks where the straps cross them.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 13.6

# Metal5 straps run along the middle of a row, 0.89 um clear of both rails.
# A strap over a rail blocks that rail's stacks to TopMetal1, and pdngen
# then stops with PDN-0179. The offset is to the strap centre.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 35.8 -pitch 75.6 -offset 1.89

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5
# straps every 20 um cross both the periphery and the array segments.
define_pdn_grid -name sram -macro -voltage_domains CORE -halo {2.0 2.0} \
  -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 10.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ============================================================================
# rows.tcl  Rows cut around the macros
# ============================================================================

# The pieces of row left in the 20 um gaps between macros hold no TopMetal1
# strap, and the Metal5 straps keep pdngen from adding one (PDN-0179). Those
# gaps carry wires only, so their rows go.
cut_rows -row_min_width 40.0

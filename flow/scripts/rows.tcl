# ============================================================================
# rows.tcl  Rows cut around the macros
# ============================================================================

# The pieces of row left in the gaps between macros, the delay-row passages
# and the east opening (55 to 60 um between halos) hold a TopMetal1 strap of
# one supply only, and pdngen can't add the other (PDN-0179). Those gaps
# carry wires only, so their rows go.
cut_rows -row_min_width 70.0

# ============================================================================
# layout_picture.tcl  Small PNG of a flow database
# ============================================================================

# Usage: DB=3_place.odb OUT=runs/img/NAME.png openroad -exit scripts/layout_picture.tcl

read_db $::env(DB)

# Supply nets are left out, so that the cells, the macros and the signal
# wires stay readable at 3 um a pixel. Finer pixels, or coarser ones at which
# the viewer stops drawing cells, both break the 300 kB budget.
set full [file rootname $::env(OUT)]_full.png
save_image -resolution 3.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $full

exec klayout -zz -rd source=$full -rd target=$::env(OUT) \
  -r [file join [file dirname [info script]] layout_picture.py]
file delete $full

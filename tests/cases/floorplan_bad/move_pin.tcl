# ============================================================================
# move_pin.tcl  Placed copy with one AXI4-Lite pin on the south edge
# ============================================================================

# Usage: DB=3_place.odb OUT=bad.odb openroad -exit tests/cases/floorplan_bad/move_pin.tcl

read_db $::env(DB)
place_pin -pin_name {s_axil_rdata[0]} -layer Metal2 -location {600.0 0.0} -pin_size {0.2 1.0}
write_db $::env(OUT)

# ============================================================================
# post_place.tcl  Supply connections after placement repair
# ============================================================================

# Buffers from repair_design and the port buffers join no supply net until
# global_connect runs again, and the placed database must have every supply
# pin on its net.
global_connect

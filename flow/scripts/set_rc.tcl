# ============================================================================
# set_rc.tcl  Layer and wire RC calibrated to sign-off extraction
# ============================================================================

# Values are fitted to the sign-off extraction of run 7's routed database
# (scripts/rc_correlation.tcl and rc_correlation.py). Units are kohm/um,
# pF/um and kohm per cut.

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Fitted per routed micron, then scaled by routed over guide length of the
# layer, so that global-route estimates see the router's wire. Metal1 holds
# no signal wire in the measurement and takes the values of Metal2.
set_layer_rc -layer Metal1 -resistance 4.86E-04 -capacitance 1.787E-04
set_layer_rc -layer Metal2 -resistance 4.86E-04 -capacitance 1.787E-04
set_layer_rc -layer Metal3 -resistance 4.33E-04 -capacitance 1.708E-04
set_layer_rc -layer Metal4 -resistance 4.27E-04 -capacitance 1.453E-04
set_layer_rc -layer Metal5 -resistance 4.37E-04 -capacitance 1.765E-04

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

# The cut resistances of the sign-off extraction. The fit of extracted
# resistance against via counts gives 20.0 to 20.1 ohm on Via1 to Via4.
set_layer_rc -via Via1    -resistance 2.0E-02
set_layer_rc -via Via2    -resistance 2.0E-02
set_layer_rc -via Via3    -resistance 2.0E-02
set_layer_rc -via Via4    -resistance 2.0E-02
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03

# ----------------------------------------------------------------------------
# Placement estimates
# ----------------------------------------------------------------------------

# Per Steiner micron of nets longer than 200 um. The resistance includes the
# via stacks at the pins, which the Steiner estimate has no other place for.
set_wire_rc -signal -resistance 1.50E-03 -capacitance 1.78E-04
set_wire_rc -clock  -resistance 1.60E-03 -capacitance 1.45E-04

# ============================================================================
# set_rc.tcl  Layer and wire RC calibrated to sign-off extraction
# ============================================================================

# Units are kohm/um, pF/um and kohm per cut.

# ----------------------------------------------------------------------------
# Global-route estimates
# ----------------------------------------------------------------------------

# Fitted on run 28's routed database against the timing ECO's slow-corner
# extraction of it (make rc-correlation RC_FIT=1), by least squares on each
# signal net's capacitance and summed resistance over the lengths and cuts
# that the estimate itself sees.
#
# Metal2 and Via1 sit well below the routed wire's 0.160 fF/um and 20 ohm,
# because the estimate runs every pin's stub to its gcell centre on Metal2
# (1,401 mm against 688 mm routed) with a Via1 at each pin (392,191 against
# 211,421). A long Metal2 run with few pins therefore reads about a third
# low, and the buffering of nets over 250 um after placement bounds it.
# Metal3 and Metal4 resistance come out about a fifth below the routed
# wire's 0.44 ohm/um, which moves a net's delay little against its
# driver's. The estimate puts no wire on Metal1, which keeps the Metal2
# values.
set_layer_rc -layer Metal1 -resistance 5.828E-04 -capacitance 1.039E-04
set_layer_rc -layer Metal2 -resistance 5.828E-04 -capacitance 1.039E-04
set_layer_rc -layer Metal3 -resistance 3.418E-04 -capacitance 1.719E-04
set_layer_rc -layer Metal4 -resistance 3.774E-04 -capacitance 1.576E-04
set_layer_rc -layer Metal5 -resistance 4.333E-04 -capacitance 1.856E-04

# Via2 to Via4 hold the extraction's 20 ohm, because the placement
# estimate gives each pin the mean of these three, and the fit moves only
# Via1
set_layer_rc -via Via1    -resistance 1.29E-02
set_layer_rc -via Via2    -resistance 2.00E-02
set_layer_rc -via Via3    -resistance 2.00E-02
set_layer_rc -via Via4    -resistance 2.01E-02

# No signal reaches the top layers, so their cuts keep the extraction's
# values
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03

# ----------------------------------------------------------------------------
# Placement estimates
# ----------------------------------------------------------------------------

# Per Steiner micron of nets longer than 200 um, fitted on run 7 and held
# by run 28 (extracted over estimated C, median 0.975). The resistance
# includes the via stacks at the pins, which the Steiner estimate has no
# other place for.
set_wire_rc -signal -resistance 1.50E-03 -capacitance 1.78E-04
set_wire_rc -clock  -resistance 1.60E-03 -capacitance 1.45E-04

# ============================================================================
# synth_keep.tcl  Integrator prefix trees kept through area mapping
# ============================================================================

# Each loop filter's integrator adds its correction to its own 33-bit
# register in one cycle. On the folded RTL, area mapping folded the carrier
# filter's prefix tree into a ripple chain of about 6.4 ns, 0.02 ns short of
# the period at global route. The combining nodes of both integrators'
# adders are kept as nets, as the RTL's KEEP_TREE parameter does for the
# NCO adders, so that the mapper keeps the tree.
foreach filter {u_carrier_filter u_timing_filter} {
  foreach node {combined_generate combined_propagate} {
    setattr -set keep 1 "prefix_adder\$swordfish_demod.u_recovery.$filter.u_frequency_adder/w:*.$node"
  }
}

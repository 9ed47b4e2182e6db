# ============================================================================
# flow.tcl : six-lane derivative's layout settings
# ============================================================================

# Values of flow/settings.tcl that differ for the derivative. The placed
# area is that of a routed trial of the same RTL after scan, tree and
# repair; the routed design must stay within one point of the 62% target.
set derivative {
  placed_area              3.85e6
  spare_utilization_limit  0.63
}

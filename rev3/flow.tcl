# ============================================================================
# flow.tcl : revision 3's layout settings
# ============================================================================

# Values of flow/settings.tcl that differ for revision 3. The deeper
# doublet FIFOs add about 1,950 flops, so the placed area returns to the
# figure from which the locked outline was derived at RTL freeze. The
# routed cells and macros fill 64.3% of that core, which the room limit
# allows with little over half a point to spare.
set derivative {
  placed_area              3.449e6
  spare_utilization_limit  0.65
}

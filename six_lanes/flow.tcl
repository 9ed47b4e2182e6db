# ============================================================================
# flow.tcl : six-lane derivative's layout settings
# ============================================================================

# Values of flow/settings.tcl that differ for the derivative. The placed
# area is that of a routed trial of revision 3's RTL after scan, tree and
# repair, which fixed the outline. Revision 5's FIFO tail read port adds
# about 86,000 um2 of cells at synthesis in the same outline, so the routed
# design may stand up to two points over the 62% target.
set derivative {
  placed_area              3.85e6
  spare_utilization_limit  0.64
}

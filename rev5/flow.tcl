# ============================================================================
# flow.tcl : revision 5's layout settings
# ============================================================================

# Values of flow/settings.tcl that differ for revision 5. The outline is
# revision 3's, which the locked die area fixes. Each lane of revision 5
# reads the tail of its doublet FIFO for the hand-over to the next lane, a
# read port of 95 bits that adds about 72,000 um2 of cells at synthesis, so
# the room for spares and hold cells reaches the utilization limit of 66%.
set derivative {
  placed_area              3.449e6
  spare_utilization_limit  0.66
}

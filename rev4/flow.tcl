# ============================================================================
# flow.tcl : revision 4's layout settings
# ============================================================================

# Values of flow/settings.tcl that differ for revision 4. The outline is
# revision 3's, which the locked die area fixes. Revision 4's doublet FIFOs
# hold 14 entries, but the read context no longer travels with each layer-3
# read, so the routed cells and macros fill about as much of the core as
# revision 3's, within the room limit with little to spare.
set derivative {
  placed_area              3.449e6
  spare_utilization_limit  0.65
}

# ============================================================================
# woodbridge_trs_six_lanes_full_drc.toml : extra DRC rules on the derivative
# ============================================================================

# Run once on the release layout with --only drc, on a copy of its layout
# that make takes (make six_full_drc), so that a later build cannot change
# the files under the run. The whole sign-off leaves the extra rules out at
# this size, as the kit's release run does.
include = "signoff/woodbridge_trs_six_lanes.limits.toml"
name    = "woodbridge_trs_six_lanes_full_drc"
design  = "six_lanes/design.json"
patience = 3

[[mode]]
name = "func"
sdc  = ["constraints/woodbridge_trs.sdc"]

[files]
synth = "build/six_lanes/full_drc/woodbridge_trs.v"
def   = "build/six_lanes/full_drc/woodbridge_trs.def"
gds   = "build/six_lanes/full_drc/woodbridge_trs.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[decks]
extra_rules = true

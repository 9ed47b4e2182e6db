# ============================================================================
# woodbridge_trs_rev2_full_drc.toml : extra DRC rules on revision 2
# ============================================================================

# Run once on the release layout with --only drc. The whole sign-off
# leaves the extra rules out at this size, as the kit's release run does.
include = "signoff/woodbridge_trs.limits.toml"
name    = "woodbridge_trs_rev2_full_drc"
design  = "eco/rev2/design.json"
patience = 3

[[mode]]
name = "func"
sdc  = ["constraints/woodbridge_trs.sdc"]

[files]
synth = "build/rev2/synth/woodbridge_trs.v"
def   = "build/rev2/eco/woodbridge_trs.def"
gds   = "build/rev2/eco/woodbridge_trs.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[decks]
extra_rules = true

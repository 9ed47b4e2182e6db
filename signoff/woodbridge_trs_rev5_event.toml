# ============================================================================
# woodbridge_trs_rev5_event.toml : power of the workload run, revision 5
# ============================================================================

# Run with --only power on a routed build. The bench's workload run prints
# no time window, so the activity covers the whole run: reset, configuration,
# the four reference events and the six events of each of the track,
# half-track and quarter-track cases.
include = "signoff/woodbridge_trs.limits.toml"
name    = "woodbridge_trs_rev5_event"
design  = "rev5/design.json"
patience = 3

[[mode]]
name = "func"
sdc  = ["constraints/woodbridge_trs.sdc"]

[files]
synth = "build/rev5/synth/woodbridge_trs.v"
def   = "build/rev5/eco/woodbridge_trs.def"
gds   = "build/rev5/eco/woodbridge_trs.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after the floorplan; scan_mode stays in the RTL"

[power]
workload = "test=workload,case=reference,tracks,half_tracks,quarter_tracks,case_root=cases"

# ============================================================================
# woodbridge_trs_rev5.toml : sign-off configuration of revision 5, the
# five-lane block laid out again
# ============================================================================

# The same limits, modes, corners and goals as release 1.2 (signoff/
# woodbridge_trs.toml), with revision 5's design description, synthesis and
# layout.
include = "signoff/woodbridge_trs.limits.toml"
name    = "woodbridge_trs"
design  = "rev5/design.json"
patience = 3

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/woodbridge_trs.sdc"]

[[mode]]
name = "off"
sdc  = ["constraints/woodbridge_trs.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/woodbridge_trs.sdc"]

# ---------------------------------------------------------------- files

[files]
synth = "build/rev5/synth/woodbridge_trs.v"
def   = "build/rev5/eco/woodbridge_trs.def"
gds   = "build/rev5/eco/woodbridge_trs.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ---------------------------------------------------------------- scan

# In func and off the scan inputs are held by case analysis and scan_out is
# gated low, so these ports carry no data there; they keep the seed port's
# budget so that every path through them stays bounded.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "off"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after the floorplan; scan_mode stays in the RTL"

# ---------------------------------------------------------------- power

# The bench's runs name their case folder, which the command names cases
[power]
workload = "test=power,case=full_occupancy,case_root=cases"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# Release 1.1 brings full-occupancy power under 100 mW by register clock
# gating and a lighter clock tree.
[[goal]]
figure = "power_mw"
max    = 100

# Release 1.2 keeps hold margin on the routed design: the worst hold slack,
# with the specification's 50 ps hold uncertainty in it, stays at 50 ps or
# more in every mode at every corner.
[[goal]]
figure = "hold_slack_ns"
min    = 0.05

# ---------------------------------------------------------------- decks

[decks]
extra_rules = false

# ---------------------------------------------------------------- crossings

# Four-phase handshakes between hclk and clk_core: every request and
# acknowledge is a level that enters a two-stage synchronizer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.cfg_req", "u_ahb_regs.clear_req", "u_ahb_regs.cmd_req", "u_ahb_regs.status_ack",
          "u_pwr_ctrl.clear_ack", "u_pwr_ctrl.cmd_ack", "u_pwr_ctrl.status_req"]
reason = "request and acknowledge levels of the four-phase channels"

# The seeder's acknowledge and loaded flag leave the seed domain through
# their clamps, which the isolation enable closes only while the seeder is
# off; the clamp is the only gate in front of the synchronizer.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_seed.u_cfg_shadow.cfg_ack", "u_seed.u_cfg_shadow.cfg_valid"]
to       = ["u_ahb_regs.u_cfg_ack_sync.stage1", "u_ahb_regs.u_cfg_valid_sync.stage1"]
gated_by = ["u_pwr_ctrl.iso_en"]
reason   = "configuration acknowledge and loaded flag, through their clamps"

# The isolation enable reaches the same synchronizers through the clamps. It
# changes only while the seeder is idle and its two flags are steady, so
# each clamp output changes once and the synchronizer sees one transition.
[[crossing]]
scheme = "other"
from   = ["u_pwr_ctrl.iso_en"]
to     = ["u_ahb_regs.u_cfg_ack_sync.stage1", "u_ahb_regs.u_cfg_valid_sync.stage1"]
reason = "isolation enable through the clamps of two synchronized flags, changing only while they are steady"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "asynchronous core reset, released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_bus_core_reset_sync.stage1", "u_bus_core_reset_sync.stage2", "u_bus_reset_sync.stage1",
          "u_bus_reset_sync.stage2"]
reason = "asynchronous bus reset, released through its synchronizers in both clocks"

# The core reset also clears the hclk ends of the status channel and of the
# seeder's two flags, and the configuration word is cleared only while both
# resets are asserted.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_bus_reset_sync.stage1", "u_core_bus_reset_sync.stage2"]
reason = "asynchronous core reset, released through its synchronizer in hclk"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "hresetn"]
to     = ["u_hold_reset_sync.stage1", "u_hold_reset_sync.stage2"]
reason = "both resets together, released through their synchronizer in hclk"

# Held words of the four-phase channels: each is stable from before its
# request rises until its acknowledge falls, and is taken only on the
# synchronized request or acknowledge.
[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.cfg_data"]
to     = ["u_seed.u_cfg_shadow.pending_set"]
reason = "staging set, loaded only as a request rises, which waits for the last acknowledge to fall, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.cmd_code"]
reason = "command word, held until acknowledged and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_pwr_ctrl.status_bist_done", "u_pwr_ctrl.status_bist_fail", "u_pwr_ctrl.status_bist_pass",
          "u_pwr_ctrl.status_bist_running", "u_pwr_ctrl.status_cut", "u_pwr_ctrl.status_state",
          "u_pwr_ctrl.status_cfg_lost", "u_pwr_ctrl.status_hit_events", "u_pwr_ctrl.status_next_event"]
to     = ["u_ahb_regs.status_q", "u_ahb_regs.events_q", "u_ahb_regs.reload_due"]
reason = "status snapshot, held until acknowledged and taken on the synchronized acknowledge"

# ---------------------------------------------------------------- structure

[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register slave has no wait states and answers OKAY to every transfer (specification, 5.1)"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst*", "ahb_hmastlock", "ahb_hprot*", "ahb_hsize*", "ahb_htrans[0]",
          "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[28]", "ahb_hwdata[29]",
          "ahb_hwdata[30]", "ahb_hwdata[31]", "win_data[24]", "win_data[25]", "win_data[26]", "win_data[27]",
          "win_data[28]", "win_data[29]", "win_data[30]"]
reason = "every transfer is a whole word, so size, burst, protection, lock and the low address bits are not read; htrans[1] alone tells an active transfer; no register field lies in write data bits 12-15 or 28-31; window bits 30:24 are reserved (specification, 3.3 and 5.1)"

# ---------------------------------------------------------------- lane clock gates

# The lane clock gates change nothing at the ports, so their rule is checked
# by a second top that wraps the testbench and reads each lane's gate enable.
[[extra_bench]]
top      = "tb_lane_clock"
files    = ["build/rev5/src/tb/tb_trs_pkg.sv", "build/rev5/src/tb/tb_ahb_master.sv", "build/rev5/src/tb/tb_stream_source.sv",
            "build/rev5/src/tb/tb_woodbridge_trs.sv", "build/rev5/src/tb/tb_lane_clock.sv"]
plusargs = ["+test=reset_all +case=small +case_root=build/rev5/src/tests/cases",
            "+test=cut +case=small +case_root=build/rev5/src/tests/cases"]

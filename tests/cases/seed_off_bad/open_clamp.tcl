# ============================================================================
# open_clamp.tcl : the clamp on bist_fail[0] held open
# ============================================================================

# Sourced on the loaded design. The enable of one clamp is tied to the
# value that lets the seeder's net through, so that bist_fail[0] reaches
# the status register of the power controller while the seeder is off.
set clamp_name {u_iso_lo.u_clamp\[72\].u_cell}

set block [ord::get_db_block]
set clamp [$block findInst $clamp_name]
if {$clamp eq "NULL"} {
  error "open_clamp: no instance $clamp_name"
}
set tie  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] open_clamp_tie]
[strip_group] addInst $tie
set high [odb::dbNet_create $block open_clamp_high]
[$tie findITerm L_HI] connect $high
# The flow marks clamps do-not-touch, which also bars this edit
$clamp setDoNotTouch 0
set enable [$clamp findITerm B]
$enable disconnect
$enable connect $high
puts "open_clamp: enable of $clamp_name tied high"

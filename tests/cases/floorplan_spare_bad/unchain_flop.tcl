# ============================================================================
# unchain_flop.tcl : first flop of chain 0 taken off its chain
# ============================================================================

# Sourced by the floorplan check on its loaded design. The second flop of
# chain 0 takes the first one's scan input, and the first one's scan data
# pin is left open, so that the chains miss one functional flop.
set block [ord::get_db_block]

proc next_scan_flop {net} {
  set todo [list $net]
  while {[llength $todo]} {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[regexp {_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  error "unchain_flop: no scan flop behind [$net getName]"
}

set bypassed  [next_scan_flop [[$block findBTerm "$scan_in_port\[0\]"] getNet]]
set following [next_scan_flop [[$bypassed findITerm Q] getNet]]
set scan_pin  [$bypassed findITerm SCD]
set scan_net  [$scan_pin getNet]

[$following findITerm SCD] disconnect
[$following findITerm SCD] connect $scan_net
$scan_pin disconnect
puts "unchain_flop: [$bypassed getName] taken off chain 0, [$following getName] now takes [$scan_net getName]"

# ============================================================================
# check_route.tcl : routed design against the pending list
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

# ---------------------------------------------------------------- read
define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_FAST)
read_db $::env(IN_DB)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_corners {slow fast}

set stage_dir [file dirname $::env(IN_DB)]
foreach corner {slow fast} {
  set spef $stage_dir/$design_name.$corner.spef
  if {![file readable $spef]} {
    error "check_route: no SPEF $spef"
  }
  read_spef -corner $corner $spef
}

# A case may edit the loaded design or its constraints to show a fault
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# ---------------------------------------------------------------- pending
# Rows are keyed by the sign-off configuration's name (CHECK_NAME), so that
# a derivative's miss never stands for another layout's.
if {![info exists ::env(CHECK_NAME)] || ![regexp {^\w+$} $::env(CHECK_NAME)]} {
  error "check_route: CHECK_NAME must name the sign-off configuration"
}
set check_name $::env(CHECK_NAME)
set pending {}
set file [open $::env(PENDING_FILE)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s} "$line " -> key] && [string first $check_name. $key] == 0} {
    lappend pending $key
  }
}
close $file

set failures {}
set report   {}

proc result {key passed text} {
  global failures report pending
  if {$passed} {
    set verdict pass
  } elseif {$key in $pending} {
    set verdict open
  } else {
    set verdict FAIL
    lappend failures $key
  }
  set line [format "%-24s %-4s %s" $key $verdict $text]
  lappend report $line
  puts "check_route: $line"
}

# ---------------------------------------------------------------- timing
# Sign-off's own mode func, with scan enable held low
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
result $check_name.slack [expr {$setup_slack >= 0 && $hold_slack >= 0}] \
  [format "setup %.3f ns, hold %.3f ns at the flow's extraction" $setup_slack $hold_slack]

# ---------------------------------------------------------------- routing
# Router violations from the stage that routed last, read from its log
set violations ""
foreach log [list $stage_dir/eco.log [file dirname $stage_dir]/drt/drt.log] {
  if {![file readable $log]} {
    continue
  }
  set file [open $log]
  set text [read $file]
  close $file
  set counts [regexp -all -inline {(\d+) router violations left} $text]
  if {[llength $counts]} {
    set violations [lindex $counts end]
    break
  }
}
if {$violations eq ""} {
  error "check_route: no router violation count in the eco or drt log"
}
set opens [check_wiring]
result $check_name.routing [expr {$violations == 0 && $opens == 0}] \
  "$violations router violations, $opens wiring faults"

# ---------------------------------------------------------------- verdict
set out [open $::env(OUT_DIR)/check_route.rpt w]
puts $out [join $report "\n"]
close $out
if {[llength $failures]} {
  error "check_route: [llength $failures] misses not listed in $::env(PENDING_FILE): [join $failures {, }]"
}
puts "check_route: passed"

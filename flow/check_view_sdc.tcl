# ============================================================================
# check_view_sdc.tcl : standalone constraints read back alone
# ============================================================================

# Run by the timer in a session of its own, with the hand-off netlist, the
# slow libraries and the slow parasitics. Fails on an unconstrained
# endpoint or another gap that check_setup finds, and on a worst setup
# slack more than 2% of the clk_core period away from the sign-off figure
# of the same mode at the slow corner.
package require json
source $::env(FLOW_DIR)/domains.tcl

set mode   $::env(VIEW_MODE)
set prefix "check_view_sdc: $mode"

proc fail {text} {
  puts "$::prefix: FAIL, $text"
  exit 1
}

foreach name {VIEW_SDC VIEW_NETLIST VIEW_SPEF VIEW_DEF LIB_SLOW SRAM_LIB_SLOW SIGNOFF_REPORT SPARE_TABLE} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "no file for $name"
  }
}

# ---------------------------------------------------------------- read
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(VIEW_SPEF)
if {[catch {read_sdc $::env(VIEW_SDC)} message]} {
  fail "the constraints do not read: $message"
}

# ---------------------------------------------------------------- gaps
# An endpoint that the mode holds constant, or on a register whose clock it
# holds constant (the seeder in off), is left untimed on purpose. So is one
# that no path reaches, which with every register clocked (check_setup
# lists unclocked ones as a gap) is fed only by registers whose clock the
# mode holds; these are listed by name. An input without a delay counts only
# where a bound from it times its paths (the asynchronous resets).
set failures {}
with_output_to_variable gaps { check_setup -verbose }

set category ""
set listed [dict create]
foreach line [split $gaps "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> category]} {
    dict set listed $category {}
  } elseif {[regexp {^\s+(\S.*)$} $line -> name] && $category ne ""} {
    dict lappend listed $category [string trim $name]
  } elseif {[string trim $line] ne ""} {
    lappend failures "unread check_setup line: $line"
  }
}

if {[catch {read_spare_table $::env(SPARE_TABLE)} spares]} {
  fail "no spare table: $spares"
}
set spare_flops 0
set held 0
set stopped {}
set open {}
set unbounded {}
dict for {category names} $listed {
  if {[string match "unconstrained endpoint*" $category]} {
    foreach name $names {
      set pin [get_pins -quiet $name]
      set constant 0
      if {[llength $pin] && [sta::pin_sim_logic_value $pin] in {0 1}} {
        set constant 1
      } elseif {[llength $pin]} {
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
          if {[sta::pin_sim_logic_value $clock_pin] in {0 1}} {
            set constant 1
          }
        }
      }
      if {$constant} {
        incr held
      } elseif {[llength $pin] && ![llength [find_timing_paths -to $pin -unconstrained -path_delay max]]} {
        lappend stopped $name
      } else {
        lappend open $name
      }
    }
  } elseif {[string match "unclocked register/latch pin*" $category]} {
    # Spare flops have their clock pin tied low, and are the only
    # registers allowed without a clock
    foreach name $names {
      set pin [get_pins -quiet $name]
      set cell [lindex [split $name /] 0]
      if {[llength $pin] && [sta::pin_sim_logic_value $pin] in {0 1} && [dict exists $spares $cell]} {
        incr spare_flops
      } else {
        lappend failures "check_setup: unclocked register pin $name"
      }
    }
  } elseif {[string match "input port*missing set_input_delay" $category]} {
    set bounded {}
    foreach name $names {
      if {[llength [find_timing_paths -from [get_ports $name] -path_delay max]]} {
        lappend bounded $name
      } else {
        lappend unbounded $name
      }
    }
    puts "$prefix: inputs bounded by an exception alone: [join $bounded {, }]"
  } else {
    lappend failures "check_setup: [llength $names] $category"
  }
}
puts "$prefix: unconstrained endpoints [llength $open], held constant by the mode $held"
puts "$prefix: spare flops with their clock tied, left unclocked: $spare_flops"
if {[llength $stopped]} {
  puts "$prefix: endpoints that no path reaches: [join $stopped {, }]"
}
if {[llength $open]} {
  puts "  [join [lrange $open 0 9] "\n  "]"
  set failures [linsert $failures 0 "unconstrained endpoints: [llength $open]"]
}
if {[llength $unbounded]} {
  lappend failures "inputs with neither a delay nor a bound: [llength $unbounded] ([lindex $unbounded 0] first)"
}

# ---------------------------------------------------------------- slack
set clock [get_clocks -quiet clk_core]
if {![llength $clock]} {
  fail "no clock clk_core"
}
set period [get_property $clock period]
set limit  [expr {0.02 * $period}]
set slack  [worst_slack -max]
report_checks -path_delay max -format end -group_path_count 3

# The sign-off figure counts only for the layout of the hand-off.
set handle [open $::env(SIGNOFF_REPORT)]
set report [json::json2dict [read $handle]]
close $handle
set layout_hash [lindex [exec sha256sum $::env(VIEW_DEF)] 0]
set report_hashes {}
if {[dict exists $report inputs]} {
  dict for {path hash} [dict get $report inputs] {
    if {[string match "*.def" $path]} {
      lappend report_hashes $hash
    }
  }
}
if {$report_hashes ne [list $layout_hash]} {
  fail "the sign-off report is not of the hand-off layout"
}
set found {}
if {[dict exists $report figures]} {
  dict for {name value} [dict get $report figures] {
    if {[string match "setup_slack_${mode}_slow*_ns" $name]} {
      lappend found $value
    }
  }
}
if {[llength $found] != 1} {
  fail "the sign-off report holds [llength $found] setup figures of $mode at slow"
}
set signoff [lindex $found 0]
set gap [expr {abs($slack - $signoff)}]
puts [format "%s: worst setup slack %.3f ns, sign-off %.3f ns, difference %.3f ns, limit %.3f ns" \
  $prefix $slack $signoff $gap $limit]
if {$gap > $limit} {
  lappend failures "setup slack differs from sign-off by more than 2% of $period ns"
}

if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "$prefix: PASS"

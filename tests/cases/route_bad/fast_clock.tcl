# ============================================================================
# fast_clock.tcl : asks the routed design for 150 MHz
# ============================================================================

# Sourced by the route check on its loaded design, which must then fail on
# setup slack, since the pending list has no row for it.
create_clock -name clk_core -period 6.67 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
puts "fast_clock: clk_core asked for 6.67 ns"

# Woodbridge-TRS six-lane derivative: sign-off limits, from the specification
#
# The limits of woodbridge_trs. The outline is derived from this
# derivative's own placed area, so its die area is a goal of its own
# configuration, not of this file.

kind = "block"
kit  = "ihp-sg13g2"

# A ceiling, not the plan. About 94,000 cells are planned at six lanes, and
# synthesis settings alone move the count by half, so the bar is about twice
# that.
cells = 190000

[limits]
# The target is 2% at 1.25 times the full-occupancy power. Static drop is
# linear in current, so the workload's own power is held to 2% / 1.25.
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "clk_core"
modes          = ["func", "off"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = "hclk"
modes          = ["func", "off"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name           = ["clk_core", "hclk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.50]

# ---------------------------------------------------------------- ports

[[timing.port]]
name      = "hit_*"
modes     = ["func", "off"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "win_*"
modes     = ["func", "off"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name      = "seed_*"
modes     = ["func", "off"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = "ahb_*"
modes     = ["func", "off"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan shift: every port at 40% of the 50 ns shift period each way.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ---------------------------------------------------------------- goals

# Reference event: 5,200 cycles at 6 lanes, scaling inversely with lanes.
[[goal]]
figure = "lane_cycles"
value  = "bench_event_cycles * bench_lanes"
max    = 31200

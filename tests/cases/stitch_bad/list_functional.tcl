# ============================================================================
# list_functional.tcl : one functional flop listed as a spare
# ============================================================================

# Sourced by placement after the spares are made. The first functional
# sg13g2_sdfrbpq_1 joins the spare names, so that the stitching must stop
# on it, since its inputs are not tied.
set listed ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![regexp $spare_pattern [$inst getName]]} {
    set listed [$inst getName]
    break
  }
}
if {$listed eq ""} {
  error "list_functional: no functional sg13g2_sdfrbpq_1"
}
dict set spare_names $listed 1
puts "list_functional: $listed listed as a spare"

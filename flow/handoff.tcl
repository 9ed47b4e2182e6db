# ============================================================================
# handoff.tcl : timing view of one mode and corner, and the abstract
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

# ---------------------------------------------------------------- read
# One corner a session: with several loaded, a fast view would take the
# slow corner's clock-to-output delays and hide hold misses at the top.
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(VIEW_LIB)
read_liberty $::env(VIEW_SRAM_LIB)
read_db $::env(IN_DB)
read_spef $::env(VIEW_SPEF)

set ::env(SIGNOFF_MODE) $mode
set ::env(SDC_VIEW)     1
set ::clock_tree_built  1
read_sdc $::env(SDC_FILE)

# ---------------------------------------------------------------- write
set name ${design_name}_${mode}_${corner}
write_timing_model -library_name $name -cell_name $design_name $::env(OUT_DIR)/$name.lib
puts "handoff: wrote $name.lib"

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "handoff: wrote [file tail $::env(VIEW_LEF)]"
}

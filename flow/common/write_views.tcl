# ============================================================================
# write_views.tcl : timing view of one corner and the abstract LEF
# ============================================================================

# Run through ORFS's run target with VIEW_CORNER set, one session a corner:
# with several corners loaded, every view gets the slow clock to output.
set corner $::env(VIEW_CORNER)
set name   $::env(DESIGN_NAME)
set out    $::env(RESULTS_DIR)/views

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db  $::env(RESULTS_DIR)/6_final.odb

# The final stage's SPEF of this corner, whose capacitance is scaled as
# sign-off scales it (corner_parasitics.tcl); a corner without a factor
# reads the extraction as it is.
if {[dict exists $::env(WIRE_CAP_SCALE) $corner]} {
  read_spef $::env(RESULTS_DIR)/6_final_$corner.spef
} else {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

# The SDC leaves out the clock port's driving cell when VIEW_CORNER is set,
# because write_timing_model would count it into every arc.
set ::clock_tree_built 1
source $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $out
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $out/$name.lef

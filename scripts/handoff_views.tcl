# ============================================================================
# handoff_views.tcl : chip timing model of one corner and abstract LEF
# ============================================================================

# Run through ORFS's run target, one session a corner: with several corners
# loaded, the fast model gets the slow delays.
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_OUT)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# The flow reads no typical view of the partition.
if {![llength [get_lib_cells -quiet */cdec_viterbi]]} {
  read_liberty $::env(HANDOFF_PARTITION_LIB)
}

read_db   $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Functional constraints with the clock tree built. The board's driving
# cell and load are left out, because the model's tables span input slew
# and output load, and write_timing_model would fold the driving cell's
# delay into every arc.
set ::clock_tree_built 1
foreach file $::env(HANDOFF_SDC) {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  eval [join [lsearch -all -inline -not -regexp $lines {^\s*set_(driving_cell|load)\s}] \n]
}

# Nets without wires are listed as unannotated: ports on their bond pads,
# dummy clock loads and the outputs of spare cells.
report_parasitic_annotation

file mkdir $out
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

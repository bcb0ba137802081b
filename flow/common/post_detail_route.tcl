# ============================================================================
# post_detail_route.tcl : timing repair on the extracted wires, then antenna
# repair in rows filled with decap
# ============================================================================

# The routed database as detailed routing left it, from which
# make LEVEL-post-route runs this hook again (resume_post_route.tcl). A
# resume that starts after the routing ECO (ROUTE_ECO_DONE=1) reads the
# database that the ECO left and keeps this one.
if {![env_var_equals ROUTE_ECO_DONE 1]} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
}

# A level that sets ROUTE_ECO repairs the timing of its routed wires first
# (route_eco.tcl), so that the antenna rounds below also see the nets that
# the repair routed again. Its result is kept as 5_2_route_eco.odb.
if {[env_var_equals ROUTE_ECO 1] && ![env_var_equals ROUTE_ECO_DONE 1]} {
  source [file join [file dirname [info script]] route_eco.tcl]
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
}

# The rows are full of decap, so the stock repair after routing cannot place
# its diodes. Each round takes the decap and fill out, places the diodes,
# fills the rows again and routes once more.
# The routing ECO ends its incremental global route with congestion
# allowed; a later incremental route that does not allow it marks its
# guides congested, and the detailed router then stops (DRT-0352, run R19,
# antenna round 1). After the ECO, each round's diodes are therefore
# routed globally in an incremental pass of its own that allows it, as the
# ECO's are; the detailed router resolves the few overfull cells (R19's
# ECO pass: 0 violations).
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "post_detail_route: antenna round $round"
  remove_fillers
  if {[env_var_equals ROUTE_ECO 1]} {
    global_route -start_incremental
  }
  repair_antennas
  detailed_placement
  filler_placement $::env(ROW_FILL_CELLS)
  global_connect
  if {[env_var_equals ROUTE_ECO 1]} {
    global_route -end_incremental -allow_congestion
  }
  detailed_route {*}$::all_args
}

# ============================================================================
# post_detail_route.tcl : timing repair on the extracted wires, then antenna
# repair in rows filled with decap
# ============================================================================

# The routed database as detailed routing left it, from which
# make LEVEL-post-route runs this hook again (resume_post_route.tcl)
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# A level that sets ROUTE_ECO repairs the timing of its routed wires first
# (route_eco.tcl), so that the antenna rounds below also see the nets that
# the repair routed again.
if {[env_var_equals ROUTE_ECO 1]} {
  source [file join [file dirname [info script]] route_eco.tcl]
}

# The rows are full of decap, so the stock repair after routing cannot place
# its diodes. Each round takes the decap and fill out, places the diodes,
# fills the rows again and routes once more.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "post_detail_route: antenna round $round"
  remove_fillers
  repair_antennas
  detailed_placement
  filler_placement $::env(ROW_FILL_CELLS)
  global_connect
  detailed_route {*}$::all_args
}

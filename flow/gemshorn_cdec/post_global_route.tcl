# ============================================================================
# post_global_route.tcl : slew and timing repair on the final global routes
# ============================================================================

# The repair after global routing routes the nets that it changed again,
# and some of those then detour around the bank columns (run R15: an
# o21ai_1 into bank 5's address register came out at 0.45 pF and 6.7 ns of
# slew, on a route that runs 800 um east of both its pins). Each repair
# here works on the routes as they now are, and its changed nets are routed
# again before the next.
proc reroute_changed {step} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_$step.rpt
  estimate_parasitics -global_routing
}

repair_design_helper
reroute_changed slew
repair_timing_helper
reroute_changed timing
repair_design_helper
reroute_changed slew_again

check_placement -verbose
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

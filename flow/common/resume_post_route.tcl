# ============================================================================
# resume_post_route.tcl : the post-route hook again on a routed database
# ============================================================================

# Runs through ORFS's run target. It reads the database that detailed
# routing left before the hook (5_2_route_drt.odb), runs the level's
# post-route hook (POST_DETAIL_ROUTE_TCL) with the router's arguments of
# detail_route.tcl, and writes 5_2_route.odb. This restarts a run at the
# step that changed, or after a hook that failed, instead of routing the
# whole level again; the stage's constraints are those the run folder
# holds (5_1_grt.sdc).
# With ROUTE_ECO_DONE=1 it reads the database that the hook's routing ECO
# left (5_2_route_eco.odb) and runs only the antenna rounds.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {[env_var_equals ROUTE_ECO_DONE 1] ? "5_2_route_eco.odb" : "5_2_route_drt.odb"}] 5_1_grt.sdc
set_propagated_clock [all_clocks]

# The router's arguments, as detail_route.tcl builds them.
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set arguments [expr {
  [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
  [concat $additional_args {-drc_report_iter_step 5}]
}]
set all_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] \
  $arguments]

source $::env(POST_DETAIL_ROUTE_TCL)

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "resume_post_route: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

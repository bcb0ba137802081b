# ============================================================================
# post_final_report.tcl : final report at each corner's wire capacitance
# ============================================================================

# The stock final report reads the final extraction unscaled at every
# corner. Each corner reads it again with its own capacitance unit, which
# leaves 6_final_slow.spef and 6_final_fast.spef beside 6_final.spef for the
# timing views, and the report is made once more.
read_corner_spef $::env(RESULTS_DIR)/6_final.spef
report_metrics 6 "finish"

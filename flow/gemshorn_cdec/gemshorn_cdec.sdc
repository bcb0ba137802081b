# ============================================================================
# gemshorn_cdec.sdc : chip constraints at the functional clock periods
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Each clock starts at its pad, so the input pad and the whole tree count as
# insertion delay.
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name if_clk   -period 20.0 [get_ports if_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks if_clk]
set_clock_uncertainty -setup 1.20 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The reserved analog pads have a typical view alone, so they get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# ----------------------------------------------------------------------------
# Board drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Input port, if_clk
# ----------------------------------------------------------------------------

# Valid from 9 ns after the FPGA's edge to 2 ns after the next one.
set if_inputs [get_ports {if_data[*] if_valid if_marker[*]}]
set_input_delay -clock if_clk -max 9.0 $if_inputs
set_input_delay -clock if_clk -min 2.0 $if_inputs

# ----------------------------------------------------------------------------
# Output port, if_clk
# ----------------------------------------------------------------------------

# Clock-to-out of 12 ns at the pins leaves the FPGA 20 - 12 = 8 ns.
set if_outputs [get_ports {out_data[*] out_valid out_tag[*]}]
set_output_delay -clock if_clk -max 8.0 $if_outputs
set_output_delay -clock if_clk -min 0.0 $if_outputs

# ----------------------------------------------------------------------------
# Register ring, ring_clk
# ----------------------------------------------------------------------------

set ring_inputs [get_ports {ring_in ring_sel}]
set_input_delay -clock ring_clk -max 18.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0  $ring_inputs

set_output_delay -clock ring_clk -max 20.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0  [get_ports ring_out]

# ----------------------------------------------------------------------------
# Asynchronous and static pins
# ----------------------------------------------------------------------------

# The chip reset is asserted at any time and released through a reset
# synchroniser in each domain (directly to every flop in scan shift), so it is
# held to one core_clk period and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The tester raises mbist_en at any time, and it is synchronised into core_clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports mbist_en]
set_false_path -hold -from [get_ports mbist_en]

# mbist_done and mbist_fail are levels that the tester reads once mbist_done
# has stayed high, so no board timing applies. A bound of one core_clk period
# keeps their paths short, and a level has no hold check.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports {mbist_done mbist_fail}]
set_false_path -hold -to [get_ports {mbist_done mbist_fail}]

# test_mode and scan_en are static in every mode. They are left free here, so
# that the flow also times and repairs the shift paths, and each sign-off mode
# fixes them by case analysis.

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Every crossing goes through a synchroniser or a Gray-pointer FIFO. Each
# pair of clocks is bounded to one core_clk period, so that a Gray pointer or
# a qualified word arrives within a cycle of the fastest clock, and has no
# hold check. Each bound takes all the clocks that its launching clock
# reaches, since the scan gates (flow/common/scan_chains.tcl) hold the one
# path of some pairs constant in some modes, such as chain 7's input pad into
# its first flop on ring_clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {if_clk ring_clk}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks if_clk] -to [get_clocks {core_clk ring_clk}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {core_clk if_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {if_clk ring_clk}]
set_false_path -hold -from [get_clocks if_clk] -to [get_clocks {core_clk ring_clk}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {core_clk if_clk}]

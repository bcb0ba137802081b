# ============================================================================
# shift.sdc : scan shift at 25 MHz on every pad clock
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives each domain's clock pad at 25 MHz.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name if_clk   -period 40.0 [get_ports if_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 1.20 [all_clocks]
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
# Case analysis
# ----------------------------------------------------------------------------

# The tester holds test mode and shift enable high for the whole unload and
# load, so every reset synchroniser is bypassed and every flop shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chain k enters on if_data[k] and leaves on out_data[k], and each chain stays
# in one clock domain: chains 0 to 2 are the decoders, 3 to 5 the rest of the
# core_clk logic, 6 the interface domain and 7 the ring.
set chain_clock {core_clk core_clk core_clk core_clk core_clk core_clk if_clk ring_clk}

# The tester changes its inputs in the middle of the 40 ns cycle and strobes
# the outputs 5 ns before the next edge.
for {set k 0} {$k < 8} {incr k} {
  set clock [lindex $chain_clock $k]
  set_input_delay  -clock $clock 20.0 [get_ports "if_data\[$k\]"]
  set_output_delay -clock $clock -max 5.0 [get_ports "out_data\[$k\]"]
  set_output_delay -clock $clock -min 0.0 [get_ports "out_data\[$k\]"]
}

# ----------------------------------------------------------------------------
# Functional pins held by the tester
# ----------------------------------------------------------------------------

set_input_delay -clock if_clk 20.0 [get_ports {if_valid if_marker[*]}]
set_output_delay -clock if_clk -max 5.0 [get_ports {out_valid out_tag[*]}]
set_output_delay -clock if_clk -min 0.0 [get_ports {out_valid out_tag[*]}]

set_input_delay -clock ring_clk 20.0 [get_ports {ring_in ring_sel}]
set_output_delay -clock ring_clk -max 5.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# ----------------------------------------------------------------------------
# Asynchronous pins
# ----------------------------------------------------------------------------

# In test mode rst_n reaches every flop directly, and the tester changes it
# only while the clocks are stopped, so it is held to one core_clk period of
# the functional mode and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# mbist_en is asynchronous here too and synchronised into core_clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports mbist_en]
set_false_path -hold -from [get_ports mbist_en]

# The BIST status levels are read only in the memory BIST mode.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports {mbist_done mbist_fail}]
set_false_path -hold -to [get_ports {mbist_done mbist_fail}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Chains never cross domains, so only the functional crossings remain, through
# synchronisers and FIFOs as in the functional mode, each bounded to the
# functional core_clk period and with no hold check. Each bound takes all the
# clocks that its launching clock reaches, since the scan gates
# (flow/common/scan_chains.tcl) hold the one path of some pairs constant
# here, such as chain 7's input pad into the interface register.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {if_clk ring_clk}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks if_clk] -to [get_clocks {core_clk ring_clk}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {core_clk if_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {if_clk ring_clk}]
set_false_path -hold -from [get_clocks if_clk] -to [get_clocks {core_clk ring_clk}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {core_clk if_clk}]

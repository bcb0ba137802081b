# ============================================================================
# flow.sdc : chip constraints as the implementation flow reads them
# ============================================================================

# Synthesis reads a copy of this file in the build folder, so the shared
# constraints are found through the flow's setting.
source $::env(CHIP_SDC_DIR)/gemshorn_cdec.sdc

# Scan-out paths
# With scan_en free, each chain's last flop reaches its out_data pad through
# the scan multiplexer and is held to the functional if_clk output budget,
# a pairing that exists in no mode: functional modes tie scan_en low, and
# shift times these paths at 25 MHz. They are cut for setup here only, so
# that repair leaves them alone and still fixes their hold.
set_false_path -setup -from [get_clocks {core_clk ring_clk}] -to [get_ports {out_data[*]}]

# Scan-in paths
# The chains' inputs on the if_data pads reach core_clk and ring_clk flops
# only at the chains' first scan inputs, through scan gates that case
# analysis closes in the functional modes; shift times them at 25 MHz. With
# scan_en free they would be held to the 10 ns crossing bound after the 9 ns
# input delay. They are cut for setup here only, so that repair leaves them
# alone and still fixes their hold.
set_false_path -setup -from [get_ports {if_data[*]}] -to [get_clocks {core_clk ring_clk}]

# ============================================================================
# post_global_place.tcl : chip scan chains and spare cells
# ============================================================================

source [file dirname [file normalize [info script]]]/../common/scan_chains.tcl

set block  [ord::get_db_block]
set enable [scan_pad_net scan_en]

# ----------------------------------------------------------------------------
# Chains by clock domain
# ----------------------------------------------------------------------------

# The decoders' flops sit in their partitions, so scan_flops sees only the
# chip's own. The core_clk logic is cut into three slices of equal count.
set domains [scan_domains [scan_flops]]
foreach clock [dict keys $domains] {
  if {$clock ni {core_clk if_clk ring_clk}} {
    error "scan: [llength [dict get $domains $clock]] flops on clock $clock"
  }
}

set chains [scan_slices [dict get $domains core_clk] 3 20.0]
lappend chains [scan_order [dict get $domains if_clk] 20.0]
lappend chains [scan_order [dict get $domains ring_clk] 20.0]
set chain_clock {core_clk core_clk core_clk if_clk ring_clk}

# ----------------------------------------------------------------------------
# Taps from the RTL
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {chain\[(\d)\]\.u_scan_tap\.u_inverter$} $name -> k]} {
    set tap($k) $inst
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

for {set k 3} {$k < 8} {incr k} {
  if {![info exists tap($k)]} {
    error "scan: no tap for chain $k"
  }
  set flops [scan_end_off_sync [lindex $chains [expr {$k - 3}]]]
  scan_stitch_tap "if_data\[$k\]" $tap($k) $enable $flops
  puts [format "scan: chain %d  %-8s  %5d flops  ends on %s" $k \
    [lindex $chain_clock [expr {$k - 3}]] [llength $flops] [[lindex $flops end] getName]]
}

set gates [scan_gate_enables $enable]
puts "scan: $gates clock gate test enables tied to scan_en"

# The chains' inputs share the if_data pads with the interface registers.
set gated [scan_gate_pad_inputs $::env(SCAN_GATE_PORTS)]
puts "scan: $gated pad inputs of scan flops gated"

# Spare clusters, after stitching so that their flops stay off the chains.
# The clock trees, repair and the routing ECO add about a quarter to the
# instances placed here: 2.4% of them gave 1.92% of the routed chip's
# instances in run R13 (target 2%), so 2.7% are placed.
source [file dirname [file normalize [info script]]]/../common/spares.tcl
spare_clusters 0.027

global_connect

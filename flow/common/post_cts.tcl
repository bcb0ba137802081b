# ============================================================================
# post_cts.tcl : clock fanout, port budgets from the tree, then repair
# ============================================================================

# Clock fanout
# The tree builder can leave the root buffer of a small gated net driving 16
# leaf buffers, twice Liberty's fanout limit. Such a driver gets one more
# level of buffers, eight loads apiece in order of place, and the timing
# repair below then takes up the extra delay on that branch.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [list {*}[[$term getInst] getLocation] $term]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set name  [$inst getName]_split_[expr {$first / 8}]
    set split [odb::dbInst_create $block $master $name]
    set leaf  [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    $split setLocation [lindex $group 0 0] [lindex $group 0 1]
    $split setPlacementStatus PLACED
    foreach entry $group {
      [lindex $entry 2] connect $leaf
    }
    [$split findITerm A] connect $net
    [$split findITerm X] connect $leaf
  }
  puts "post_cts: [$inst getName] drove [llength $loads], now through [expr {([llength $loads] + 7) / 8}] buffers"
}

# Far register clock pins
# The tree builder joins a few registers straight to a branch net up to
# 1 mm from its buffer, where their clock edge is far too slow (run R13:
# 619 ps at the typical corner). Where CLOCK_SINK_REACH is set, each
# register clock pin farther than that many um from its driver gets a
# buffer of its own beside it.
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set reach  [expr {[env_var_exists_and_non_empty CLOCK_SINK_REACH] ? $::env(CLOCK_SINK_REACH) * $dbu : -1}]
set far    0
foreach net [$block getNets] {
  if {$reach < 0 || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [$term getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      continue
    }
    set name  clkbuf_far_$far
    set split [odb::dbInst_create $block $master $name]
    set leaf  [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    $split setLocation {*}[[$term getInst] getLocation]
    $split setPlacementStatus PLACED
    $term connect $leaf
    [$split findITerm A] connect $net
    [$split findITerm X] connect $leaf
    incr far
  }
}
puts "post_cts: $far register clock pins far from their driver, each behind a buffer of its own"

global_connect
estimate_parasitics -placement

# Port budgets
# The SDC counts port budgets from the registers' mean clock arrival, which
# exists only now, so it is read again before any timing repair.
set ::clock_tree_built 1
uplevel #0 [list source $::env(SDC_SOURCE)]

repair_timing_helper
detailed_placement
check_placement -verbose

# Supplies of the repair and hold buffers
global_connect

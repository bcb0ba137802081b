# ============================================================================
# signoff_eco.tcl : repair of a final database against sign-off's parasitics
# ============================================================================

# Sign-off scales wire capacitance by 1.12 at its slow corner and by 0.88
# at its fast one. R15's flow timed nominal capacitance at both, so it took
# R15's weak drivers as faster than sign-off did (recovery -0.06 ns against
# -0.73 ns on the same wires); the flow's corners now carry the same factors
# (flow/common/corner_parasitics.tcl). The chip's final database is
# repaired here against sign-off's own parasitics (flow/eco/eco.mk). The
# antenna rounds run in a second session (ECO_RESUME=1), since in the
# repair's session the detailed router's second run stopped with DRT-0352.

# A script that sets ::signoff_eco_procs_only first, with a database
# loaded, gets the procedures alone (flow/eco/macro_buffer_test.tcl).
if {![info exists ::signoff_eco_procs_only]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  if {[env_var_equals ECO_RESUME 1]} {
    load_design 6_eco_routed.odb 6_eco_in.sdc
  } else {
    load_design 6_eco_in.odb 6_eco_in.sdc
  }
  set_propagated_clock [all_clocks]

  set_dont_use $::env(DONT_USE_CELLS)
  set ::route_eco_procs_only 1
  source $::env(FLOW_COMMON)/route_eco.tcl
}

namespace eval signoff_eco {
  variable report
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable done [dict create]
}

proc signoff_eco::say {line} {
  variable report
  puts "signoff_eco: $line"
  puts $report $line
  flush $report
}

# Sign-off's parasitics, one file a corner of the flow: ECO_SPEF_slow and
# ECO_SPEF_fast name them. A missing file stops the stage.
proc signoff_eco::read_parasitics {} {
  foreach corner $::env(CORNERS) {
    set file $::env(ECO_SPEF_$corner)
    if {![file readable $file]} {
      error "signoff_eco: no parasitics for the corner $corner: $file"
    }
    read_spef -corner $corner $file
    say "read $file for the corner $corner"
  }
}

proc signoff_eco::slacks {when} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set pins  [llength [route_eco::limit_violators]]
  say [format "%-8s setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns; %d pins over the slew or capacitance limit" \
    $when $setup $tns $hold $pins]
  return [list $setup $hold $pins]
}

# The instance of a pin name as the timer prints it.
proc signoff_eco::pin_inst {name} {
  variable block
  set slash [string last "/" $name]
  if {$slash < 0} {
    return [list NULL ""]
  }
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "signoff_eco: no instance for the pin $name"
  }
  return [list $inst [string range $name [expr {$slash + 1}] end]]
}

# The next stronger cell of the same function in the kit: the same name
# with a larger drive number, at least four times the drive where the kit
# has it, else the strongest. Empty where there is none.
proc signoff_eco::stronger {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> stem size]} {
    return ""
  }
  set best ""
  set largest 0
  foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
      set name [$cell getName]
      if {[regexp "^${stem}_(\[0-9\]+)\$" $name -> other] && $other > $size && ![dont_use $name]} {
        if {$other >= 4 * $size && ($best eq "" || $other < $best)} {
          set best $other
        }
        if {$other > $largest} {
          set largest $other
        }
      }
    }
  }
  if {$best ne ""} {
    return ${stem}_$best
  }
  if {$largest > 0} {
    return ${stem}_$largest
  }
  return ""
}

proc signoff_eco::dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Each failing net's driver made stronger, or buffered at the driver.
proc signoff_eco::repair_limits {round} {
  variable block
  variable dbu
  variable done
  set drivers [dict create]
  foreach name [route_eco::limit_violators] {
    lassign [pin_inst $name] inst pin
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      say "round $round: $name left: net on a port, a supply or a clock"
      continue
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      error "signoff_eco: the net [$net getName] of $name has no driver"
    }
    dict set drivers [$net getName] $driver
  }
  set count 0
  dict for {net_name driver} $drivers {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # A buffered net keeps the parasitics of its whole old wire in the
    # timer until it is routed and extracted again, so each cell is sized
    # and each driver pin buffered once; a second round would stack buffers
    # on a wire that is gone. A macro drives many nets, so buffers count by
    # driver pin, which keeps driving the new net on the buffer's input.
    set bigger [stronger $master]
    set key [expr {$bigger ne "" ? [$inst getName] : "[$inst getName]/[[$driver getMTerm] getName]"}]
    if {[dict exists $done $key]} {
      continue
    }
    dict set done $key 1
    if {$bigger ne "" && ![string match "sg13g2_IOPad*" $master]} {
      replace_cell [$inst getName] $bigger
      say "round $round: [$inst getName] $master -> $bigger, driving $net_name"
    } else {
      # A macro, pad or cell of the strongest drive: a buffer at its pin.
      lassign [buffer_start $driver] x y
      insert_buffer -buffer_cell $route_eco::buffer_cell -net $net_name \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name signoff_eco_buffer_${round}_$count -net_name signoff_eco_net_${round}_$count
      say "round $round: buffer signoff_eco_buffer_${round}_$count at the driver [$inst getName] ($master) of $net_name"
    }
    incr count
  }
  return $count
}

# Where a buffer at a driver's pin starts: the pin, or for a macro the
# first row clear of it (clear_of_block).
proc signoff_eco::buffer_start {driver} {
  set box [$driver getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    return [clear_of_block $inst $x $y]
  }
  return [list $x $y]
}

# A macro's pin lies on its edge, inside the macro's halo blockage. The
# macro is a changed cell, so the fill along its whole outline comes out,
# while the rows just beyond the halo keep theirs: a buffer started on the
# pin lands at the nearest free site, which can be beside the macro's far
# edge. The start moves out from the pin's nearest edge past the macro and
# every hard placement blockage in the way, into the middle of the first
# row wholly beyond them (beyond an east or west edge, two row heights
# out), where the fill comes out around it.
proc signoff_eco::clear_of_block {inst x y} {
  variable block
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set box [$inst getBBox]
  set side [lindex [lsort -integer -index 0 [list \
    [list [expr {$x - [$box xMin]}] west] [list [expr {[$box xMax] - $x}] east] \
    [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north]]] 0 1]
  set rects [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set b [$blockage getBBox]
    lappend rects [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  # Step past each rectangle that holds the point until none does.
  for {set moved 1} {$moved} {} {
    set moved 0
    foreach r $rects {
      lassign $r x0 y0 x1 y1
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        continue
      }
      switch $side {
        west  { set x [expr {$x0 - 1}] }
        east  { set x [expr {$x1 + 1}] }
        south { set y [expr {$y0 - 1}] }
        north { set y [expr {$y1 + 1}] }
      }
      set moved 1
    }
  }
  # The middle of the first row wholly beyond the last edge passed (a row
  # that the blockage overlaps in part has no free site under it).
  set origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
  switch $side {
    west  { set x [expr {$x - 2 * $row_height}] }
    east  { set x [expr {$x + 2 * $row_height}] }
    south {
      set k [expr {int(floor(double($y + 1 - $origin) / $row_height))}]
      set y [expr {$origin + ($k - 1) * $row_height + $row_height / 2}]
    }
    north {
      set k [expr {int(ceil(double($y - 1 - $origin) / $row_height))}]
      set y [expr {$origin + $k * $row_height + $row_height / 2}]
    }
  }
  return [list $x $y]
}

# Fill cells in the rows around the given cells, by row.
proc signoff_eco::remove_fill_near {insts margin_um rows} {
  variable block
  variable dbu
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set margin [expr {int($margin_um * $dbu)}]
  set windows {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $rows * $row_height}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $rows * $row_height}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    foreach w $windows {
      lassign $w wx0 wy0 wx1 wy1
      if {$x1 > $wx0 && $x0 < $wx1 && $y1 > $wy0 && $y0 < $wy1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# Fill comes out around the given cells, and only they move: every other
# placed cell is locked while the placer legalises, and gets its status
# back afterwards. Where a cell finds no room, more fill comes out around
# it and the placer runs again, twice at most.
proc signoff_eco::legalise {insts margin_um rows} {
  say "[remove_fill_near $insts $margin_um $rows] fill cells taken out around [llength $insts] cells"
  for {set try 1} {[catch {place_only $insts} message]} {incr try} {
    if {$try > 2 || ![string match "*DPL-0036*" $message]} {
      error $message
    }
    set margin_um [expr {2 * $margin_um}]
    set rows [expr {$rows + 2}]
    say "legalisation failed ($message); [remove_fill_near $insts $margin_um $rows] more fill cells taken out"
  }
  filler_placement $::env(ROW_FILL_CELLS)
  global_connect
  check_placement -verbose
}

proc signoff_eco::place_only {insts} {
  variable block
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[dict exists $moving [$inst getName]] || $status ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  set failed [catch {detailed_placement} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error $message
  }
}

# Cells that are new or whose master, place or nets changed.
proc signoff_eco::changed_cells {before} {
  variable block
  set after [route_eco::cell_state]
  set cells {}
  dict for {name now} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    lappend cells $name
  }
  dict for {name was} $before {
    if {![dict exists $after $name]} {
      error "signoff_eco: cell $name went away in the repair"
    }
  }
  return $cells
}

# The incremental global route loads every net's guides as usage, and
# guides are wider than the wires, so it sees congestion that the route
# stage did not and detours long nets (run R16a: flight_tag[16]
# of level 1 got 5,483 um of wire against 1,345 um). The route stage's guides of each net routed again
# are kept and given back beside the new ones, so that the detailed router
# can take the old corridor; the new guides still reach moved and new pins.
proc signoff_eco::save_guides {nets} {
  set saved {}
  dict for {name net} $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend saved [list $net [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $saved
}

proc signoff_eco::restore_guides {saved} {
  foreach entry $saved {
    lassign $entry net layer via x0 y0 x1 y1
    odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  return [llength $saved]
}

# Nets whose new guides run over twice their pins' half perimeter plus
# 200 um, for the report.
proc signoff_eco::report_detours {nets} {
  set count 0
  dict for {name net} $nets {
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy])}]
    }
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      set box [$term getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$length > 2 * $span + 200000} {
      say [format "detour: %s guides %.0f um, pins' half perimeter %.0f um" $name \
        [expr {$length / 1000.0}] [expr {$span / 1000.0}]]
      incr count
    }
  }
  say "$count of [dict size $nets] nets routed again with a detour"
}

proc signoff_eco::route_args {} {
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
  return [concat [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log] $additional_args [list -drc_report_iter_step 5]]
}

proc signoff_eco::run {} {
  variable report
  variable block
  set report [open $::env(REPORTS_DIR)/6_eco.rpt w]

  read_parasitics
  lassign [slacks before] setup hold pins
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  set text [sta::redirect_string_end]
  say $text
  if {[env_var_equals ECO_REPORT_ONLY 1]} {
    close $report
    return
  }
  if {$setup >= 0 && $hold >= 0 && $pins == 0} {
    say "nothing to repair"
    orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
    close $report
    return
  }

  set before [route_eco::cell_state]
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  for {set round 1} {$round <= 3} {incr round} {
    if {[repair_limits $round] == 0} {
      break
    }
    slacks "limits $round"
  }
  repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -sequence sizeup -verbose
  slacks sized
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  slacks hold

  set cells {}
  foreach name [changed_cells $before] {
    lappend cells [$block findInst $name]
  }
  legalise $cells 25 2

  # Every net of a new, moved or resized cell is routed again.
  set touched [dict create]
  set state [route_eco::cell_state]
  foreach name [changed_cells $before] {
    set inst [$block findInst $name]
    set now [dict get $state $name]
    # A cell that kept its master and place (a macro whose output got a
    # buffer) loses the wires of its new nets only.
    set kept {}
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] place orient master nets
      if {$master eq [lindex $now 2] && $place eq [lindex $now 0] && $orient eq [lindex $now 1]} {
        set kept $nets
      }
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $kept [$net getName]] < 0} {
        dict set touched [$net getName] $net
      }
    }
    if {[dict exists $before $name]} {
      say "changed $name: [lindex $now 2] (was $master), at [lindex $now 0] (was $place)"
    } else {
      say "new $name: [[$inst getMaster] getName] at [$inst getLocation]"
    }
  }
  # Nets that sign-off's parasitics check found in pieces (ECO_REROUTE_NETS)
  # are routed again as well.
  if {[info exists ::env(ECO_REROUTE_NETS)]} {
    foreach name $::env(ECO_REROUTE_NETS) {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "signoff_eco: no net $name to route again"
      }
      dict set touched $name $net
      say "net $name routed again"
    }
  }
  set saved [save_guides $touched]
  set ripped 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  say "$ripped of [dict size $touched] nets unrouted for the repair"
  global_route -end_incremental -allow_congestion
  report_detours $touched
  say "[restore_guides $saved] guides of the route stage given back to the nets routed again"
  set args [route_args]
  detailed_route {*}$args
  # The routed repair. The antenna rounds run on it in a session of their
  # own (ECO_RESUME=1): in this session, after the incremental global route
  # with -allow_congestion, the detailed router's second run stopped with
  # DRT-0352 (congested guides), while the same database read in a new
  # session routed (run R16).
  orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
  close $report
}

# Antenna rounds: fill out beside the failing nets' gates, diodes in, cells
# legalised with the rest locked, and routed again. The antenna repair
# legalises its diodes itself among the remaining fill; where it finds no
# room, the diodes stay where it put them and are legalised below with more
# fill taken out.
proc signoff_eco::antenna_rounds {router_args} {
  variable block

  for {set round 1} {$round <= 3} {incr round} {
    set nets [route_eco::antenna_nets]
    if {[llength $nets] == 0} {
      break
    }
    say "antenna round $round: [llength $nets] nets: $nets"
    set gates {}
    foreach name $nets {
      foreach term [[$block findNet $name] getITerms] {
        if {[$term isInputSignal]} {
          lappend gates [$term getInst]
        }
      }
    }
    set before_round [route_eco::cell_state]
    say "antenna round $round: [remove_fill_near $gates 20 1] fill cells taken out beside [llength $gates] gates"
    if {[catch {repair_antennas} message]} {
      if {![string match "*DPL-0036*" $message]} {
        error $message
      }
      say "antenna round $round: the repair's own legalisation failed ($message)"
    }
    set diodes {}
    foreach name [changed_cells $before_round] {
      lappend diodes [$block findInst $name]
    }
    say "antenna round $round: [llength $diodes] cells new or moved"
    legalise $diodes 25 2
    detailed_route {*}$router_args
  }
  if {[llength [route_eco::antenna_nets]] > 0} {
    say "antenna nets left after three rounds: [route_eco::antenna_nets]"
  }
  if {![design_is_routed]} {
    error "signoff_eco: nets left unrouted after the repair"
  }
}

# Pad straps drawn again from the floorplan generator's present output
# (ECO_PAD_STRAPS, written by eco.mk only where it differs from the script
# that the run's floorplan read). They lie on TopMetal1 and TopMetal2,
# which no signal uses, so nothing is routed again.
proc signoff_eco::replay_pad_straps {script} {
  variable block
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      set straps 0
      foreach box [$wire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" && [regexp {^pad_strap_(eco_)?via_} [[$box getBlockVia] getName]]} {
          incr straps
        }
      }
      if {$straps == 0} {
        continue
      }
      if {[llength [$wire getWires]] > 100} {
        error "signoff_eco: the $name pad straps share a special wire of [llength [$wire getWires]] shapes with the grid"
      }
      say "pad straps: $name special wire of [llength [$wire getWires]] shapes removed"
      odb::dbSWire_destroy $wire
    }
  }
  source $script
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      if {[llength [$wire getWires]] <= 100} {
        say "pad straps: $name special wire of [llength [$wire getWires]] shapes drawn"
      }
    }
  }
}

if {[info exists ::signoff_eco_procs_only]} {
  # procedures only
} elseif {[env_var_equals ECO_RESUME 1]} {
  # The antenna rounds on the routed repair (6_eco_routed.odb).
  set signoff_eco::report [open $::env(REPORTS_DIR)/6_eco_resume.rpt w]
  signoff_eco::antenna_rounds [signoff_eco::route_args]
  if {[file exists $::env(ECO_PAD_STRAPS)]} {
    signoff_eco::replay_pad_straps $::env(ECO_PAD_STRAPS)
  }
  close $signoff_eco::report
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
  signoff_eco::run
}

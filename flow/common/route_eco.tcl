# ============================================================================
# route_eco.tcl : timing repair of a routed level on its extracted wires
# ============================================================================

# Sourced by post_detail_route.tcl after detailed routing when ROUTE_ECO is
# 1, with the router's arguments in ::all_args. The repair before routing
# judges wires by their global routes; a few nets come out of detailed
# routing far longer than that, and their weak drivers then miss the slew
# limit and the setup of everything behind them (run R13). Here the timer
# reads the parasitics extracted from the real wires, and:
#   0. where SCAN_GATE_PORTS is set and a pad input of a scan flop has no
#      scan gate yet (scan_chains.tcl), the gate goes in;
#   1. the setup and recovery paths that fail are repaired by sizing cells
#      up (and swapping pins), which keeps every other net's extracted wires
#      valid for the timer;
#   2. every standard-cell net whose driver or load still misses the slew or
#      capacitance limit gets a buffer at its driver;
#   3. row fill comes out, antenna diodes go in, the cells are legalised and
#      the rows filled again;
#   4. the nets of every new, moved or resized cell, and the nets that break
#      the antenna rule, lose their wires and are routed again, globally and
#      in detail.
# The worst slacks before and after, and every change, go to the log and to
# reports/5_2_route_eco.rpt. Nothing changes when the level has no miss.

namespace eval route_eco {
  variable report
  variable buffer_cell sg13g2_buf_8
  variable here [file dirname [file normalize [info script]]]
}

# Parasitics from the wires, as the final stage extracts them, with each
# corner's capacitance scaled as sign-off scales it (corner_parasitics.tcl).
# The extraction runs on a copy of the database in a session of its own
# (extract_spef.tcl), since the router cannot read back the wires that
# OpenRCX has reordered.
proc route_eco::extract {tag} {
  variable here
  set odb  $::env(RESULTS_DIR)/5_2_route_eco_$tag.odb
  set spef $::env(RESULTS_DIR)/5_2_route_eco_$tag.spef
  write_db $odb
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef $openroad -no_splash -exit \
    [file join $here extract_spef.tcl] >@ stdout 2>@ stderr
  set copies [read_corner_spef $spef]
  file delete $odb $spef {*}$copies
}

proc route_eco::say {line} {
  variable report
  puts "route_eco: $line"
  puts $report $line
  flush $report
}

proc route_eco::slacks {when} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  say [format "%-6s setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns" $when $setup $tns $hold]
  return [list $setup $hold]
}

# Instance pins over the slew or capacitance limit, from the timer's own
# report. A line that names a pin but cannot be read stops the stage.
proc route_eco::limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      error "route_eco: cannot read the limit report line '$line'"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# The signal nets of standard cells among those pins, by their driver.
proc route_eco::nets_to_buffer {pins} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name $pins {
    set slash [string last "/" $name]
    if {$slash < 0} {
      continue
    }
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      # The database keeps the netlist's escapes of bus brackets.
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "route_eco: no instance for the pin $name"
    }
    set master [[$inst getMaster] getName]
    if {![string match "sg13g2_*" $master] || [string match "sg13g2_IOPad*" $master]} {
      continue
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match "sg13g2_*" $master] || [string match "sg13g2_IOPad*" $master]} {
      continue
    }
    dict set nets [$net getName] $driver
  }
  return $nets
}

proc route_eco::cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set nets {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
  }
  return $state
}

proc route_eco::antenna_nets {} {
  set file $::env(REPORTS_DIR)/5_2_route_eco_antenna.log
  check_antennas -report_file $file
  set nets {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $in
  return $nets
}

proc route_eco::run {} {
  variable report
  variable buffer_cell
  set report [open $::env(REPORTS_DIR)/5_2_route_eco.rpt w]
  set block [ord::get_db_block]

  extract before
  lassign [slacks before] setup hold
  set pins [limit_violators]
  set antennas [antenna_nets]
  set gates 0
  if {[env_var_exists_and_non_empty SCAN_GATE_PORTS]} {
    if {[info commands scan_gate_pad_inputs] eq ""} {
      source [file join $route_eco::here scan_chains.tcl]
    }
    set gates [scan_gate_pad_inputs $::env(SCAN_GATE_PORTS) 0]
  }
  say "[llength $pins] pins over the slew or capacitance limit"
  say "[llength $antennas] nets over the antenna ratio: $antennas"
  say "$gates pad inputs of scan flops without their scan gate"
  if {$setup >= 0 && [llength $pins] == 0 && [llength $antennas] == 0 && $gates == 0} {
    say "nothing to repair"
    close $report
    return
  }

  set before [cell_state]
  remove_fillers
  global_route -start_incremental

  # 0. The scan gates of the pad inputs (scan_chains.tcl), where the
  # database was stitched before the stitching placed them.
  if {$gates > 0} {
    say "[scan_gate_pad_inputs $::env(SCAN_GATE_PORTS)] scan gates added"
  }

  # 1. Sizing on the setup and recovery paths. The resizer keeps the
  # extracted parasitics of the nets that it does not touch.
  repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -sequence sizeup -verbose
  slacks sized

  # 2. A buffer at the driver of each net still over its limits.
  set pins [limit_violators]
  set nets [nets_to_buffer $pins]
  say "[llength $pins] pins over the slew or capacitance limit, [dict size $nets] standard-cell nets to buffer"
  set count 0
  dict for {name driver} $nets {
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $buffer_cell -net $name \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name route_eco_buffer_$count -net_name route_eco_net_$count
    say "buffer route_eco_buffer_$count at the driver [$inst getName] of $name"
    incr count
  }


  # 3. Antenna diodes, legal places and full rows again. The diodes go in
  # here, so that one routing pass serves the repair and the antennas.
  if {[llength $antennas] > 0} {
    repair_antennas
  }
  detailed_placement
  filler_placement $::env(ROW_FILL_CELLS)
  global_connect
  check_placement -verbose

  # 4. Every net of a new, moved or resized cell, and every antenna net,
  # is routed again.
  set after [cell_state]
  set touched [dict create]
  foreach name $antennas {
    dict set touched $name 1
  }
  set changed 0
  dict for {name now} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] place orient master
      say "changed $name: [lindex $now 2] (was $master), at [lindex $now 0] (was $place)"
    }
    foreach net_name [lindex $now 3] {
      dict set touched $net_name 1
    }
  }
  dict for {name was} $before {
    if {![dict exists $after $name]} {
      error "route_eco: cell $name went away in the repair"
    }
  }
  set ripped 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  say "$changed cells new, moved or resized; $ripped of [dict size $touched] nets unrouted for the repair"
  global_route -end_incremental -allow_congestion
  detailed_route {*}$::all_args
  if {![design_is_routed]} {
    error "route_eco: nets left unrouted after the repair"
  }
  extract after
  slacks after
  close $report
}

# A script that sets ::route_eco_procs_only first gets the procedures alone.
if {![info exists ::route_eco_procs_only]} {
  route_eco::run
}

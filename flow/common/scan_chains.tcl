# ============================================================================
# scan_chains.tcl : scan chain stitching by location
# ============================================================================

# ORFS sources hooks inside a procedure, so everything here is a procedure
# that its hook calls.

set ::scan_buffer_master sg13g2_buf_2

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Every scan flop of the block; the clock gates have SCE but no SCD.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops in bands of the given height from north to south, alternating
# direction from one band to the next, so that each link is short.
proc scan_order {flops band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round($band * $dbu)}]
  set rows [dict create]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {-($y / $step)}] [list $x [$inst getName] $inst]
  }
  set ordered {}
  set westward 0
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -index 1 [dict get $rows $row]]
    set line [lsort -integer -index 0 {*}[expr {$westward ? "-decreasing" : ""}] $line]
    foreach entry $line {
      lappend ordered [lindex $entry 2]
    }
    set westward [expr {!$westward}]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

proc scan_new_buffer {name location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_buffer_master]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  return $buffer
}

proc scan_port_location {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# The net behind an input port's buffer, with a buffer inserted if the port
# drives anything else.
proc scan_input_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] eq $::scan_buffer_master || [string match *buf* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  set buffer [scan_new_buffer ${name}_scan_buffer [scan_port_location $port]]
  set inner [odb::dbNet_create $block ${name}_scan_buffered]
  foreach load $loads {
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  return $inner
}

# Removes the driver of a net that has no load left, and so on backwards.
proc scan_remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        return
      }
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set next "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set next [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, traced back through buffers, inverters,
# clock gates and input pads, with a ! in front for an odd number of
# inverters. Any other cell on the way is an error, because a chain must not
# mix domains or edges.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  set path {}
  set inverted 0
  while {1} {
    if {$net eq "NULL"} {
      error "scan: no clock port behind [[$iterm getInst] getName]"
    }
    if {[info exists ::scan_clock_of_net($net)]} {
      lassign $::scan_clock_of_net($net) port tail
      set inverted [expr {$inverted ^ $tail}]
      break
    }
    lappend path $net $inverted
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set port [[lindex $ports 0] getName]
      break
    }

    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {_(buf|inv|slgcp|lgcp)_|IOPadIn} $master]} {
      error "scan: clock of [[$iterm getInst] getName] passes [$driver getName] ($master)"
    }
    if {[string match *_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net "NULL"
    foreach pin {CLK A pad} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }

  foreach {traced before} $path {
    set ::scan_clock_of_net($traced) [list $port [expr {$inverted ^ $before}]]
  }
  return [expr {$inverted ? "!$port" : $port}]
}

# Flops by clock port, as a dict.
proc scan_domains {flops} {
  array unset ::scan_clock_of_net
  set domains [dict create]
  foreach inst $flops {
    dict lappend domains [scan_clock_port [$inst findITerm CLK]] $inst
  }
  return $domains
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Flops split into count groups of about equal size, in vertical slices from
# west to east, each in bands as scan_order gives them.
proc scan_slices {flops count band} {
  set sorted {}
  foreach inst $flops {
    lappend sorted [list [lindex [$inst getLocation] 0] [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -index 1 $sorted]]
  set total [llength $sorted]
  set groups {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set group {}
    foreach entry [lrange $sorted $first $last] {
      lappend group [lindex $entry 2]
    }
    lappend groups [scan_order $group $band]
  }
  return $groups
}

# First stages of the synchronisers: flops in an instance of cdec_sync or
# cdec_reset_sync (u_sync_* or u_reset_sync_*) whose D input does not come
# from another flop of the same instance. Synthesis renames the stages, so
# the names alone don't tell.
proc scan_is_first_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(.*\.u_(reset_)?sync_[^.]*)\.} $name -> owner]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    set master [$driver getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
      return [expr {[string first "$owner." [string map {\\ {}} [$driver getName]]] != 0}]
    }
    if {![string match *_buf_* [$master getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# A chain that would end on a synchroniser's first stage gets the last other
# flop moved to its end instead. In functional use that output can be
# metastable, and the scan-out mux would carry it to a pad unsynchronised.
proc scan_end_off_sync {flops} {
  if {[llength $flops] == 0 || ![scan_is_first_stage [lindex $flops end]]} {
    return $flops
  }
  for {set k [expr {[llength $flops] - 2}]} {$k >= 0} {incr k -1} {
    set inst [lindex $flops $k]
    if {![scan_is_first_stage $inst]} {
      return [linsert [lreplace $flops $k $k] end $inst]
    }
  }
  error "scan: chain holds only synchroniser first stages"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Links the flops in order from the net previous and returns the net of the
# last flop's output.
proc scan_link {enable previous flops} {
  set block [ord::get_db_block]
  foreach inst $flops {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block [$inst getName]_scan_q]
    }
    set previous [$q getNet]
  }
  return $previous
}

# One chain from the scan_in port through the flops in order to the scan_out
# port, whose constant driver from the RTL is replaced by a buffer.
proc scan_stitch {scan_in scan_out scan_enable flops} {
  set block [ord::get_db_block]
  set enable [scan_input_net $scan_enable]
  set previous [scan_link $enable [scan_input_net $scan_in] $flops]

  set port [$block findBTerm $scan_out]
  set old [$port getNet]
  set net [odb::dbNet_create $block ${scan_out}_stitched]
  $port connect $net
  scan_remove_dangling $old
  set buffer [scan_new_buffer ${scan_out}_scan_buffer [scan_port_location $port]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $net

  puts "scan: chain $scan_in -> $scan_out, [llength $flops] flops"
}

# ----------------------------------------------------------------------------
# Chip level
# ----------------------------------------------------------------------------

# The core side of an input pad.
proc scan_pad_net {port} {
  set block [ord::get_db_block]
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    set p2c [[$term getInst] findITerm p2c]
    if {$p2c ne "NULL"} {
      return [$p2c getNet]
    }
  }
  error "scan: no input pad on $port"
}

# A chain from the core side of a pad to a scan tap (an inverter from the
# RTL), which gives way to a buffer from the last flop.
proc scan_stitch_tap {scan_in tap enable flops} {
  set block [ord::get_db_block]
  set last [scan_link $enable [scan_pad_net $scan_in] $flops]

  set output [$tap findITerm Y]
  set net [$output getNet]
  set constant [[$tap findITerm A] getNet]
  set location [$tap getLocation]
  set name [$tap getName]
  odb::dbInst_destroy $tap
  scan_remove_dangling $constant

  set buffer [scan_new_buffer ${name}_scan_buffer $location]
  [$buffer findITerm A] connect $last
  [$buffer findITerm X] connect $net
  return $net
}

# Test enables of the clock gates that do not have scan_en yet.
proc scan_gate_enables {enable} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
      set term [$inst findITerm SCE]
      if {[$term getNet] ne $enable} {
        $term connect $enable
        incr count
      }
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Gates on the pad inputs that a mode never captures
# ----------------------------------------------------------------------------

# A pad that carries a chain's input also feeds functional registers. The
# kit's scan flop gives neither of its data inputs a condition on the scan
# enable, so without gates each mode would time a pad path that it never
# captures, and across clocks: the functional modes the chain head's scan
# input (SCD), shift the functional register's D input. Each such flop pin
# gets a gate at the flop, which case analysis on scan_en holds constant in
# the mode that does not capture it:
#   SCD <- and2 (pad data, scan_en)         constant 0 with scan_en low
#   D   <- nor2b (scan_en, pad data)         constant 0 with scan_en high
# Both pass the pad's data unchanged in the mode that captures it. The path
# from the pad to the flop may already hold buffers and hold delay cells;
# the gate goes at the flop, after them. A pin already gated is left alone,
# so that the procedure may run again. Returns the number of gates added,
# or with APPLY 0 the number that it would add.
set ::scan_gate_masters {SCD sg13g2_and2_1 D sg13g2_nor2b_1}

proc scan_gate_pad_inputs {ports {apply 1}} {
  set block [ord::get_db_block]
  set pad_nets [dict create]
  foreach port $ports {
    dict set pad_nets [scan_pad_net $port] $port
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[string match scan_gate_* [$inst getName]]} {
      incr count
    }
  }
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
      continue
    }
    foreach pin {SCD D} {
      set term [$inst findITerm $pin]
      set net [$term getNet]
      if {$net eq "NULL"} {
        continue
      }
      set source [scan_buffered_source $net]
      if {![dict exists $pad_nets $source]} {
        continue
      }
      if {!$apply} {
        incr added
        continue
      }
      set enable [[$inst findITerm SCE] getNet]
      set gate_master [[ord::get_db] findMaster [dict get $::scan_gate_masters $pin]]
      set gate [odb::dbInst_create $block $gate_master scan_gate_$count]
      $gate setLocation {*}[$inst getLocation]
      $gate setPlacementStatus PLACED
      [$gate findITerm VDD] connect [$block findNet VDD]
      [$gate findITerm VSS] connect [$block findNet VSS]
      set gated [odb::dbNet_create $block scan_gate_net_$count]
      $term disconnect
      $term connect $gated
      if {$pin eq "SCD"} {
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect $enable
        [$gate findITerm X] connect $gated
      } else {
        [$gate findITerm A] connect $enable
        [$gate findITerm B_N] connect $net
        [$gate findITerm Y] connect $gated
      }
      puts "scan: [dict get $pad_nets $source] gated at [$inst getName]/$pin by scan_gate_$count"
      incr count
      incr added
    }
  }
  return $added
}

# The net that drives NET through buffers and delay cells only.
proc scan_buffered_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

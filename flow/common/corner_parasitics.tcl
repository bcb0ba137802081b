# ============================================================================
# corner_parasitics.tcl : wire RC and parasitics of each corner
# ============================================================================

# Sign-off extracts the wires with the kit's nominal rules and scales their
# capacitance by a factor of each corner (WIRE_CAP_SCALE). The flow's
# estimates and the SPEF of its own extraction are scaled the same way, so
# that its repairs see the loads that sign-off times. ORFS sources this file
# as each stage loads its database (LAYER_PARASITICS_FILE). Its detailed
# placement step reads the platform's setRC.tcl again, so the report of
# 3_5_place_dp alone times nominal wires; that step repairs nothing.

# Nominal values of the platform, at every corner
source $::env(PLATFORM_DIR)/setRC.tcl

# Each corner gets the platform's own commands again, with its corner and
# with every capacitance scaled, so that no value is copied here.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [split [read $channel] "\n"]
close $channel

foreach corner $::env(CORNERS) {
  if {![dict exists $::env(WIRE_CAP_SCALE) $corner]} {
    error "corner_parasitics: WIRE_CAP_SCALE gives no factor for the corner $corner"
  }
  set scale [dict get $::env(WIRE_CAP_SCALE) $corner]
  set scaled 0
  foreach line $platform_rc {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
      continue
    }
    set at [lsearch -exact $words -capacitance]
    if {$at >= 0} {
      lset words [expr {$at + 1}] [expr {$scale * [lindex $words [expr {$at + 1}]]}]
      incr scaled
    }
    {*}[linsert $words 1 -corner $corner]
  }
  if {$scaled == 0} {
    error "corner_parasitics: no capacitance found in $::env(PLATFORM_DIR)/setRC.tcl"
  }
}

# One copy of an extracted SPEF for each corner, named after it, with the
# corner's capacitance unit; each is read into its corner. OpenSTA scales
# every capacitance of the file by its *C_UNIT, as sign-off's reader does.
# Returns the copies.
proc read_corner_spef {spef} {
  set copies {}
  foreach corner $::env(CORNERS) {
    set scale [dict get $::env(WIRE_CAP_SCALE) $corner]
    set copy [file rootname $spef]_$corner.spef
    set in  [open $spef]
    set out [open $copy w]
    set found 0
    while {!$found && [gets $in line] >= 0} {
      if {[string match "\\*C_UNIT *" $line]} {
        if {$line ne "*C_UNIT 1 PF"} {
          error "read_corner_spef: $spef has '$line', not a unit of 1 PF"
        }
        set line "*C_UNIT $scale PF"
        set found 1
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$found} {
      error "read_corner_spef: $spef has no *C_UNIT line"
    }
    read_spef -corner $corner $copy
    lappend copies $copy
  }
  return $copies
}

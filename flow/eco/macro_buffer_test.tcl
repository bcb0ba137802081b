# ============================================================================
# macro_buffer_test.tcl : where the repair's buffers at macro pins land
# ============================================================================
#
# openroad -exit flow/eco/macro_buffer_test.tcl, with MACRO_BUFFER_ODB a
# chip database (a final stage's, before the repair) and MACRO_BUFFER_PINS
# "INSTANCE_PATTERN PIN ..." pairs. For each pair a buffer starts where the
# repair starts it (signoff_eco::buffer_start), then the
# buffers are legalised with their macros as the repair does
# (signoff_eco::legalise), and each must land within MACRO_BUFFER_REACH_UM
# of its pin. MACRO_BUFFER_START=pin starts each buffer on the pin itself
# (the planted fault): on R25's final stage the buffers then land 47 um
# and more from their pins, and the test must fail.

proc fail_now {message} {
  puts "FAIL macro_buffer: $message"
  exit 1
}
foreach name {MACRO_BUFFER_ODB MACRO_BUFFER_PINS} {
  if {![info exists ::env($name)]} { fail_now "$name is not set" }
}
if {![file exists $::env(MACRO_BUFFER_ODB)]} { fail_now "missing $::env(MACRO_BUFFER_ODB)" }
set reach_um [expr {[info exists ::env(MACRO_BUFFER_REACH_UM)] ? $::env(MACRO_BUFFER_REACH_UM) : 30}]
set from_pin [expr {[info exists ::env(MACRO_BUFFER_START)] && $::env(MACRO_BUFFER_START) eq "pin"}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(MACRO_BUFFER_ODB)

set ::signoff_eco_procs_only 1
source [file dirname [info script]]/signoff_eco.tcl
set signoff_eco::report [open /dev/null w]
# The repair places fill again and checks the rows afterwards; neither
# bears on where the buffers land.
proc filler_placement {args} {}
proc check_placement {args} {}
set ::env(ROW_FILL_CELLS) ""

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffers {}
set macros {}
set count 0
foreach {pattern pin} $::env(MACRO_BUFFER_PINS) {
  set inst ""
  foreach candidate [$block getInsts] {
    if {[string match $pattern [$candidate getName]]} { set inst $candidate }
  }
  if {$inst eq ""} { fail_now "no instance matches $pattern" }
  set driver ""
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] eq $pin} { set driver $term }
  }
  if {$driver eq "" || [$driver getNet] eq "NULL"} { fail_now "[$inst getName] has no connected pin $pin" }
  set box [$driver getBBox]
  set px [$box xCenter]
  set py [$box yCenter]
  lassign [expr {$from_pin ? [list $px $py] : [signoff_eco::buffer_start $driver]}] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [[$driver getNet] getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_buffer_test_$count -net_name macro_buffer_test_net_$count
  set buffer ""
  foreach candidate [$block getInsts] {
    if {[string match macro_buffer_test_${count}* [$candidate getName]]} { set buffer $candidate }
  }
  if {$buffer eq ""} { fail_now "no buffer was inserted at [$inst getName]/$pin" }
  lappend buffers [list $buffer "[$inst getName]/$pin" $px $py]
  if {[lsearch $macros $inst] < 0} { lappend macros $inst }
  incr count
}
set moving $macros
foreach entry $buffers { lappend moving [lindex $entry 0] }
signoff_eco::legalise $moving 25 2

set failed 0
foreach entry $buffers {
  lassign $entry buffer name px py
  lassign [$buffer getLocation] bx by
  set distance [expr {(abs($bx - $px) + abs($by - $py)) / double($dbu)}]
  if {$distance > $reach_um} {
    puts [format "FAIL macro_buffer %s: buffer at (%.2f, %.2f) um, %.1f um from the pin (at most %s)" \
      $name [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] $distance $reach_um]
    set failed 1
  } else {
    puts [format "PASS macro_buffer %s: buffer at (%.2f, %.2f) um, %.1f um from the pin" \
      $name [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] $distance]
  }
}
exit $failed

# ============================================================================
# flat_timing.tcl : flat setup and hold across the hierarchy
# ============================================================================
#
# sta -no_splash -exit scripts/flat_timing.tcl, one session for each mode and
# corner (scripts/flat_timing.sh runs them all), with the environment:
#   FLAT_TOP         top module
#   FLAT_NETLISTS    the top's netlist, then each partition's
#   FLAT_SPEFS       INSTANCE=SPEF pairs, "top" for the top's own; a pair
#                    "top=none" times the top's nets without parasitics
#   FLAT_MODE        mode name, FLAT_SDCS its constraint files in order
#   FLAT_CORNER      slow or fast
#   FLAT_CAP_SCALE   wire capacitance factor of the corner
#   FLAT_PROPAGATED  1 once the clock tree is built
#   FLAT_OUT         folder for the reports

set top     $::env(FLAT_TOP)
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out     $::env(FLAT_OUT)
set tag     "$top $mode $corner"
file mkdir $out

proc fail_now {message} {
    puts "FAIL flat_timing $::tag: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

set platform /opt/orfs/flow/platforms/ihp-sg13g2/lib
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
    slow {
        set libs [list \
            $platform/sg13g2_stdcell_slow_1p08V_125C.lib \
            $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $platform/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
            $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
    }
    fast {
        set libs [list \
            $platform/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
            $platform/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
            $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
    }
    default { fail_now "no corner $corner" }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

foreach path [concat $libs $::env(FLAT_NETLISTS) [split $::env(FLAT_SDCS) ,]] {
    if {![file exists $path]} { fail_now "missing $path" }
}
foreach lib $libs { read_liberty $lib }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $top

# Sign-off scales the extracted capacitance by a factor of each corner
# (FLAT_CAP_SCALE), so each SPEF is read from a copy with that factor as
# its capacitance unit. The flow's final netlists leave out the antenna
# diodes, which have no function, so there a diode's pin in the SPEF
# becomes an internal node of its net; otherwise the timer drops the whole
# net. A netlist written by timing_netlist.tcl keeps the diodes, and their
# pins stay as the SPEF gives them, or the timer finds a load of the net
# without parasitics. PATH is the instance that the SPEF is read into, or
# empty for the top.
proc scaled_spef {spef path} {
    set scale $::env(FLAT_CAP_SCALE)
    set copy [file join $::out [file rootname [file tail $spef]]_$::corner.spef]
    set in  [open $spef]
    set out [open $copy w]
    set found 0
    set net ""
    set diodes {}
    set prefix [expr {$path eq "" ? "" : "$path/"}]
    while {[gets $in line] >= 0} {
        if {$net eq "" && [regexp {^\*(\d+) (\S+)$} $line -> id name]} {
            set ::spef_name($id) $name
        }
        if {[string match "\\*C_UNIT *" $line]} {
            if {$line ne "*C_UNIT 1 PF"} { fail_now "$spef has '$line', not a unit of 1 PF" }
            set line "*C_UNIT $scale PF"
            set found 1
        } elseif {[regexp {^\*D_NET (\S+)} $line -> net]} {
            set diodes {}
        } elseif {[regexp {^\*I (\S+) I \*D sg13g2_antenna} $line -> pin]
                  && [regexp {^\*(\d+):} $pin -> instance]
                  && ![diode_in_netlist $prefix $instance]} {
            # node numbers far above the extractor's own
            lappend diodes $pin "$net:[expr {900000000 + $instance}]"
            continue
        } elseif {[llength $diodes] > 0} {
            set line [string map $diodes $line]
        }
        puts $out $line
    }
    close $in
    close $out
    array unset ::spef_name
    if {!$found} { fail_now "$spef has no *C_UNIT line" }
    return $copy
}
# A diode instance of the SPEF's name map is in the netlist; an instance
# that the name map lacks fails the run.
proc diode_in_netlist {prefix id} {
    if {![info exists ::spef_name($id)]} {
        fail_now "SPEF diode *$id has no name in the name map"
    }
    return [expr {[get_cells -quiet "$prefix$::spef_name($id)"] ne ""}]
}

# A partition's SPEF is read into its instance, so its nets keep the
# partition's own names below that path.
set spef_count 0
set top_spef ""
set partitions {}
foreach pair $::env(FLAT_SPEFS) {
    lassign [split $pair =] instance spef
    if {$instance eq "top" && $spef eq "none"} {
        puts "NOTE flat_timing $tag: the top's own nets have no parasitics"
        set top_spef none
        continue
    }
    if {![file exists $spef]} { fail_now "missing $spef" }
    set spef [scaled_spef $spef [expr {$instance eq "top" ? "" : $instance}]]
    if {$instance eq "top"} {
        read_spef $spef
        set top_spef $spef
    } else {
        if {[get_cells -quiet $instance] eq ""} { fail_now "no instance $instance for $spef" }
        read_spef -path $instance $spef
        lappend partitions $instance
    }
    incr spef_count
}
if {$top_spef eq ""} { fail_now "no SPEF given for the top's own nets" }

# Every loaded net must be annotated. A driver with no load (the clock
# tree's dummy loads, unused SRAM outputs) has no wire, and neither has a
# chip port's net, which joins the port, the bond pad and the pad by
# abutment; the port's board side is the SDC's driver and load.
proc pad_net {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        # The net's top-level port comes back as a pin of no cell.
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
        if {[regexp {^(sg13g2_IOPad|bondpad)} [get_property $cell ref_name]]} { return 1 }
    }
    return 0
}
# The reserved pads' nets join only a pad and its bond pad, by abutment.
proc pad_only_net {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} { return 0 }
        if {![regexp {^(sg13g2_IOPad|bondpad)} [get_property $cell ref_name]]} { return 0 }
    }
    return 1
}
proc crosses_partition {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        foreach partition $::partitions {
            if {[string first "$partition/" [get_full_name $pin]] == 0} { return 1 }
        }
    }
    return 0
}
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set stream [open $out/annotation.txt]
set misses {}
set partial 0
while {[gets $stream line] >= 0} {
    if {[string match "Found * partially *" $line]} { set partial 1 }
    if {![regexp {^ (\S+)$} $line -> name]} continue

    # Without the top's SPEF, nets that cross into a partition lack their
    # top part, and the top's own drivers are left out.
    if {$top_spef eq "none" && ($partial || ![string match "*/*/*" $name])} continue
    set port [get_ports -quiet $name]
    if {$port ne "" && [pad_net [get_nets -quiet $name]]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} continue
        if {[get_ports -quiet -of_objects $net] ne "" && [pad_net $net]} continue
        if {[pad_only_net $net]} continue

        # A top net into a partition has its top part in the top's SPEF and
        # the rest in the partition's, so its driver counts as partial.
        if {$partial && [crosses_partition $net]} continue
    }
    lappend misses $name
}
close $stream
set stream [open $out/unannotated_loaded.txt w]
puts $stream [join $misses "\n"]
close $stream
# A miss fails the run, and the slacks are still reported.
set unannotated [expr {[llength $misses] > 0}]
if {$unannotated} {
    puts "FAIL flat_timing $tag: [llength $misses] loaded drivers unannotated, first [lindex $misses 0], see $out/annotation.txt"
} else {
    puts "PASS flat_timing $tag: every loaded net annotated from $spef_count SPEF files"
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set ::clock_tree_built $::env(FLAT_PROPAGATED)
foreach sdc [split $::env(FLAT_SDCS) ,] { source $sdc }
check_setup -verbose > $out/check_setup.txt

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold.txt

set failed $unannotated
foreach {check path} {setup max hold min} {
    set wns [sta::worst_slack -$path]
    set tns [sta::total_negative_slack -$path]
    set verdict [expr {$wns >= 0.0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts [format "%s flat_timing %s %s: WNS %.3f ns, TNS %.3f ns" $verdict $tag $check $wns $tns]
}
exit $failed

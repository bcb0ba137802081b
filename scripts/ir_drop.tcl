# ============================================================================
# ir_drop.tcl : static IR drop at 1.25 times workload power
# ============================================================================
#
# openroad -exit scripts/ir_drop.tcl, with the environment below (the make
# target ir-drop sets it):
#   IR_LEVEL        cdec_viterbi or gemshorn_cdec
#   IR_ODB          the level's database, IR_SPEF its parasitics (may be empty)
#   IR_SDC          its constraints
#   IR_RUNS         name=PREFIX pairs, one per bench run: PREFIX.saif is the
#                   run's SAIF and PREFIX.INSTANCE.txt the net list that
#                   saif_activity.py wrote for each scope
#   IR_SCOPES       SAIF scopes of the level: the chip, or each placed copy
#                   of the partition
#   IR_SHARE_PCT    the level's share of the 2% limit at 1.25 times
#   IR_SOURCES      pad feed points "NET LAYER X Y" (chip only)
#   IR_COPY_POWER   file of copy powers written by the partition's run (chip only)
#   IR_MIN_ANNOTATED_PCT  least share of driven nets that each net list must
#                   annotate (optional; a gate-level list covers nearly all)
#   IR_OUT          folder for the reports

set level      $::env(IR_LEVEL)
set out        $::env(IR_OUT)
set share_pct  $::env(IR_SHARE_PCT)
set scale      1.25
set supply_v   1.2
set platform   /opt/orfs/flow/platforms/ihp-sg13g2
set sram_libs  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
file mkdir $out
file delete -force $out/copy_power.txt
set failed 0

proc fail_now {message} {
    puts "FAIL ir_drop $::level: $message"
    exit 1
}

# Last name of a scope; a netlist keeps the flat copy name u_core.u_viterbi_0
proc instance_of {scope} {
    return [lindex [split [lindex [split $scope /] end] .] end]
}

# Ports from the SAIF, then every register and named net by its driver
proc annotate {prefix scope} {
    set instance [instance_of $scope]
    foreach path [list $prefix.saif $prefix.$instance.txt] {
        if {![file exists $path]} { fail_now "missing $path" }
    }
    read_saif -scope $scope $prefix.saif

    # Net names of the netlist, looked up once
    if {![array exists ::net_names]} {
        foreach net [get_nets *] { set ::net_names([get_full_name $net]) 1 }
    }

    set stream [open $prefix.$instance.txt]
    set count 0
    while {[gets $stream line] >= 0} {
        lassign $line name density duty
        if {![info exists ::net_names($name)]} continue
        set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
        if {$net eq ""} continue
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$drivers eq ""} continue
        set_power_activity -pins $drivers -density $density -duty $duty
        incr count
    }
    close $stream
    return $count
}

# Nets with a driving pin, the base of the annotation share
proc driven_nets {} {
    if {![info exists ::driven_nets]} {
        set ::driven_nets 0
        foreach net [get_nets *] {
            if {[get_pins -quiet -of_objects $net -filter "direction==output"] ne ""} { incr ::driven_nets }
        }
    }
    return $::driven_nets
}

# ----------------------------------------------------------------------------
# Design, typical corner
# ----------------------------------------------------------------------------

foreach path [list $::env(IR_ODB) $::env(IR_SDC)] {
    if {![file exists $path]} { fail_now "missing $path" }
}

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram_libs/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(IR_ODB)

# Grid resistances
# The flow's set_layer_rc values are stored in the database's technology
# (Metal1 1.367 ohm/sq against the LEF's 0.135, a via cut 2 ohm against 20),
# so the grid's resistances are read back from the technology LEF.
set tech [ord::get_db_tech]
set layer ""
set restored {}
set lef [open $platform/lef/sg13g2_tech.lef]
while {[gets $lef line] >= 0} {
    set line [string trim [lindex [split $line #] 0]]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
        set layer [$tech findLayer $name]
    } elseif {[regexp {^END\s} $line]} {
        set layer ""
    } elseif {$layer ne "" && $layer ne "NULL" \
              && [regexp {^RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
        $layer setResistance $ohms
        lappend restored [$layer getName] $ohms
    }
}
close $lef
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    if {![dict exists $restored $name]} { fail_now "no resistance for $name in the technology LEF" }
}
puts "ir_drop $level: grid resistances from the technology LEF: $restored"

read_sdc $::env(IR_SDC)

# Parasitics
# Without a SPEF (a placed chip) wires are estimated from placement with one
# layer's values. set_layer_rc is avoided because it would also change the
# grid's resistance.
if {$::env(IR_SPEF) ne ""} {
    if {![file exists $::env(IR_SPEF)]} { fail_now "missing $::env(IR_SPEF)" }
    read_spef $::env(IR_SPEF)

    # A SPEF of another netlist reads with warnings only, so the drivers it
    # leaves without parasitics are counted.
    report_parasitic_annotation > $out/parasitic_annotation.txt
    set stream [open $out/parasitic_annotation.txt]
    set text [read $stream]
    close $stream
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail_now "no parasitic annotation report"
    }
    set missing_pct [expr {100.0 * ($unannotated + $partial) / [driven_nets]}]
    puts [format "PARASITICS ir_drop %s: %d unannotated and %d partially annotated drivers of %d driven nets (%.1f%%)" \
              $level $unannotated $partial [driven_nets] $missing_pct]
    if {$missing_pct > 10.0} { fail_now [format "the SPEF leaves %.1f%% of the drivers without parasitics" $missing_pct] }
} else {
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal5
    estimate_parasitics -placement
    puts "NOTE ir_drop $level: no SPEF, wire loads estimated from placement"
}

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# ----------------------------------------------------------------------------
# Power of each bench run
# ----------------------------------------------------------------------------

# Copies of the partition are black boxes here; their power comes from the
# partition's own run, one figure a copy and bench run.
array set copy_power {}
if {[info exists ::env(IR_COPY_POWER)] && $::env(IR_COPY_POWER) ne ""} {
    if {![file exists $::env(IR_COPY_POWER)]} { fail_now "missing $::env(IR_COPY_POWER)" }
    set stream [open $::env(IR_COPY_POWER)]
    foreach {run instance watts} [read $stream] { set copy_power($run,$instance) $watts }
    close $stream
}

set scopes [split $::env(IR_SCOPES)]
set report [open $out/power.txt w]
set best_run ""
set best_watts 0.0
foreach pair [split $::env(IR_RUNS)] {
    lassign [split $pair =] run prefix

    # Every scope of the run; for the partition each placed copy in turn.
    foreach scope $scopes {
        set count [annotate $prefix $scope]
        set annotated_pct [expr {100.0 * $count / [driven_nets]}]
        puts [format "ANNOTATED %s %s: %d internal nets, %.1f%% of %d driven nets" \
                  $run $scope $count $annotated_pct [driven_nets]]
        if {[info exists ::env(IR_MIN_ANNOTATED_PCT)] && $annotated_pct < $::env(IR_MIN_ANNOTATED_PCT)} {
            fail_now [format "activity of %s covers %.1f%% of the driven nets, below %s%%" \
                          $scope $annotated_pct $::env(IR_MIN_ANNOTATED_PCT)]
        }
        set total [lindex [sta::design_power $scene] 3]
        set instance [instance_of $scope]
        report_power > $out/report_power.$run.$instance.txt
        set copies 0.0
        foreach name [array names copy_power $run,*] { set copies [expr {$copies + $copy_power($name)}] }
        set total [expr {$total + $copies}]
        puts $report [format "%-10s %-14s %9.3f mW" $run $instance [expr {$total * 1e3}]]
        if {$total > $best_watts} {
            set best_watts $total
            set best_run $run
            set best_scope $scope
        }
        puts [format "POWER %s %s %.3f mW" $run $instance [expr {$total * 1e3}]]
        if {$level eq "cdec_viterbi"} {
            set copy_file [open $out/copy_power.txt a]
            # under the chip's flat instance name (u_core.u_viterbi_0)
            regsub {^.*/dut/} $scope {} chip_instance
            puts $copy_file "$run [string map {/ .} $chip_instance] $total"
            close $copy_file
        }
    }
}
close $report

# The copies of a partition share one layout, so the grid carries the
# busiest copy in the run with the most power.
foreach pair [split $::env(IR_RUNS)] {
    lassign [split $pair =] run prefix
    if {$run eq $best_run} { annotate $prefix $best_scope }
}
report_activity_annotation > $out/annotation.txt
puts [format "POWER chosen %s %s: %.3f mW, scaled by %.2f to %.3f mW" \
          $best_run [instance_of $best_scope] [expr {$best_watts * 1e3}] $scale [expr {$best_watts * $scale * 1e3}]]

# ----------------------------------------------------------------------------
# Instance currents at 1.25 times
# ----------------------------------------------------------------------------

# Every instance's total power (internal, switching and leakage) is scaled,
# so the drop is the one at 1.25 times the chosen run's power.
set scaled_watts 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[info exists copy_power($best_run,$name)]} {
        set watts $copy_power($best_run,$name)
    } elseif {[string match sg13g2_IOPad* $master]} {
        set watts 0.0
    } else {
        set sta_inst [sta::find_instance $name]
        if {$sta_inst eq "NULL"} continue
        set watts [lindex [sta::instance_power $sta_inst $scene] 3]
    }
    psm::set_inst_power $inst $scene [expr {$watts * $scale}]
    set scaled_watts [expr {$scaled_watts + $watts * $scale}]
}
puts [format "POWER applied to the grid: %.3f mW" [expr {$scaled_watts * 1e3}]]

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The partition is fed over its TopMetal1 straps (the source type FULL puts
# sources on the net's top layer). The chip is fed only at its pads, given
# as a source file a net.
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0
set source_args(VDD) {}
set source_args(VSS) {}
if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
    foreach net {VDD VSS} {
        set stream [open $out/$net.vsrc w]
        set count 0
        foreach {source_net layer x y} $::env(IR_SOURCES) {
            if {$source_net ne $net} continue
            puts $stream "$x, $y, 10, [expr {$net eq "VDD" ? $supply_v : 0}]"
            incr count
        }
        close $stream
        if {$count != 6} { fail_now "$net has $count pad feed points, not 6" }
        set source_args($net) [list -vsrc $out/$net.vsrc]
    }
}

# ----------------------------------------------------------------------------
# Static drop per rail
# ----------------------------------------------------------------------------

set summary [open $out/summary.txt w]
foreach net {VDD VSS} {
    if {[catch {
        analyze_power_grid -net $net {*}$source_args($net) -voltage_file $out/$net.voltage.csv
    } message]} {
        puts $summary "$net error"
        close $summary
        fail_now "analyze_power_grid on $net: $message"
    }

    # Worst node from the voltage file
    set stream [open $out/$net.voltage.csv]
    gets $stream
    set worst_v 0.0
    set nodes 0
    while {[gets $stream line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply_v - $volts : $volts}]
        if {$drop > $worst_v} { set worst_v $drop }
        incr nodes
    }
    close $stream
    if {$nodes == 0} { fail_now "$net has no solved nodes" }

    set pct [expr {100.0 * $worst_v / $supply_v}]
    set verdict [expr {$pct <= $share_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    set line [format "%s ir_drop %s %s: %.4f%% (%.3f mV) at %.2fx %s power, share %.2f%%" \
                  $verdict $level $net $pct [expr {$worst_v * 1e3}] $scale $best_run $share_pct]
    puts $line
    puts $summary $line
}
close $summary

exit $failed

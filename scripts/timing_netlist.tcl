# ============================================================================
# timing_netlist.tcl : final netlist with antenna diodes, for SPEF reads
# ============================================================================

# The flow's final netlist leaves out every physical-only cell, the antenna
# diodes too, while its SPEF connects their pins, so OpenSTA drops those
# resistors and leaves the nets partly annotated. This netlist keeps every
# cell that has a signal pin.
#
# TIMING_ODB=final.odb TIMING_NETLIST=out.v openroad -exit timing_netlist.tcl

read_db $::env(TIMING_ODB)

set removed {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend removed [$master getName] }
    }
}
write_verilog -remove_cells $removed $::env(TIMING_NETLIST)
puts "timing_netlist: wrote $::env(TIMING_NETLIST), [llength $removed] masters without signal pins left out"

# ============================================================================
# pre_global_route.tcl : layer capacities and antenna diodes at the
# partitions' edges
# ============================================================================

# The chip's layer capacities, so that a database placed before they changed
# is routed with them too.
source $::env(FASTROUTE_TCL)

# The partition's abstract has no antenna values, so the chip's antenna
# check cannot see the gates behind its inputs or judge the wires into the
# chip gates that it drives. Each such net gets a diode beside the
# partition's pin or beside the driven gate before global routing.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set count  0

proc add_diode {block master net x y} {
  upvar count count
  set inst [odb::dbInst_create $block $master partition_diode_$count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "cdec_viterbi"} {
    continue
  }
  foreach term [$partition getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    if {[$term isInputSignal]} {
      set box [$term getBBox]
      add_diode $block $diode $net [$box xMin] [$box yMax]
    } else {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $partition || ![$load isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        add_diode $block $diode $net $x $y
      }
    }
  }
}
puts "pre_global_route: $count diodes at the partitions' edges"

global_connect
detailed_placement
check_placement -verbose

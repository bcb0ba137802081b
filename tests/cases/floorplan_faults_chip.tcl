# ============================================================================
# floorplan_faults_chip.tcl : placed chip with planted floorplan faults
# ============================================================================

# Usage: openroad -exit floorplan_faults_chip.tcl with GOOD_ODB and
# FAULTED_ODB in the environment. check_floorplan.py must fail on the result
# with the items listed in floorplan_faults_chip.expected.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# One flop moved into the keep-out's far corner, out of reach of any cluster
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    $inst setLocation [expr {[$core xMax] - 30000}] [expr {[$core yMax] - 10000}]
    break
  }
}

# A strap across the keep-out
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer Metal4] \
  [expr {[$core xMax] - 100000}] [expr {[$core yMax] - 300000}] [expr {[$core xMax] - 98000}] [expr {[$core yMax] - 10000}] STRIPE

# Nineteen spare clusters removed, enough to take the share under 2% at
# the placed share of 2.30% (110 clusters of 21 cells in 100,635
# instances, R18 placement: 1.91% left), and one flop of another. Their tie nets are
# dont_touch and must be released first.
foreach inst [$block getInsts] {
  if {[regexp {^spare_(0|[2-9]|1[0-9])_} [$inst getName]] || [$inst getName] eq "spare_1_flop_0"} {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        [$term getNet] setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

# A seventh and an eighth bank, which take the core over its utilisation
# (each 0.264 mm2; R18 placed the 3,050 um core at 50.8% of 54%, so one
# bank alone would leave it at 53.8%)
foreach {name y} {planted_bank 900000 planted_bank_2 1300000} {
  set bank [odb::dbInst_create $block [[ord::get_db] findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist] $name]
  $bank setLocation [expr {[$core xMin] + 100000}] [expr {[$core yMin] + $y}]
  $bank setPlacementStatus PLACED
}

# Pads moved: an input from the west to the south, a west VSS pad to the
# east, and a reserved pad away from the keep-out
foreach {name orient x y} {
  u_pad_w_if_valid    R0  2200000  140000
  u_pad_w_vss_0       R90 2820000 2300000
  u_pad_n_monitor_pad MX  1000000 2820000
} {
  set pad [$block findInst $name]
  $pad setPlacementStatus PLACED
  $pad setOrient $orient
  $pad setLocation $x $y
  $pad setPlacementStatus FIRM
}

write_db $::env(FAULTED_ODB)

source [file join [file dirname [info script]] route_layers.tcl]

# PARTITION EDGE DIODES
# The partition's abstract has no antenna areas, so neither check_antennas nor the repair sees
# the gates behind a partition input or the driver behind a partition output. Each such net gets
# a diode beside the partition pin, and beside every top gate that a partition output drives.
# The stage sources this file inside a procedure, so the shared names are global.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0

proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master edge_diode[incr ::diode_count]]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "mlc_bank_lane"} continue
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      # Just outside the edge that holds the pin, where legalization finds a row.
      set x [expr {abs($x - [$outline xMin]) < abs($x - [$outline xMax]) ? [$outline xMin] - 2 * $dbu : [$outline xMax] + 2 * $dbu}]
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
global_connect
detailed_placement
check_placement
puts "partition edge diodes: $::diode_count"

# PARTITION BUDGETS
# The stage reads the constraints that the tree stage wrote out, which hold none of the budget
# values that the tree stage gave the partitions (flow/mlc_top/budgets.tcl), so the repair after
# global routing gets them again here.
source [file join [file dirname [info script]] budgets.tcl]

# PARTITION OUTPUT DIODES AFTER THE ECO
# flow/mlc_top/edge_diodes.tcl puts a diode beside every top gate that a partition output drives,
# before global routing. The closing ECO's repairs put new gates on those nets, and its antenna
# repair does not give them a diode: the partition's abstract declares its outputs' diffusion
# area, so check_antennas passes them, while the kit's deck read strictly (scripts/
# antenna_strict.sh) finds the driver's diffusion reached only through the partition's upper
# layers. In run 21 two hold buffers of the ECO on rd_data[151] and rd_data[212] gave 20 items
# there, their gates on Metal3 to TopMetal2.
# The same holds for a partition input whose net the ECO's hold repair split: the new buffer
# drives the pin on a net without the diode that the edge stage put there (run 26: hold4224 on
# u_bank_lane1's lane_in_data[9], 20 items at the partition's hold buffers behind two pins).
# This stage, run on the ECO's database, gives each top gate on a partition output's net a
# diode beside it unless one stands within 5 um, and each partition input pin whose net has no
# diode one beside the pin, legalizes only the new diodes, routes their nets again, and fails on
# an antenna or routing violation.
# Environment: ODB, ODB_OUT, LAYERS, REPORTS.
read_db $::env(ODB)
source $::env(LAYERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set reach [expr {5 * $dbu}]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# GATES WITHOUT A DIODE
set wanted {}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "mlc_bank_lane"} continue
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set diodes {}
    foreach load [$net getITerms] {
      if {[[$load getInst] getMaster] eq $diode_master} {
        lappend diodes [location [$load getInst]]
      }
    }

    # A partition input whose net has no diode gets one just outside the edge that holds the
    # pin, as in the edge stage. The edge stage's own diodes are left where legalization put them.
    if {[$iterm isInputSignal]} {
      if {[llength $diodes] == 0} {
        lassign [$iterm getAvgXY] found x y
        set x [expr {abs($x - [$outline xMin]) < abs($x - [$outline xMax]) ? [$outline xMin] - 2 * $dbu : [$outline xMax] + 2 * $dbu}]
        lappend wanted [list $net $partition $x [expr {round($y)}]]
      }
      continue
    }
    if {![$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [$inst getMaster] eq $diode_master} continue
      lassign [location $inst] x y
      set near 0
      foreach diode $diodes {
        lassign $diode dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend wanted [list $net $inst $x $y]
      }
    }
  }
}
puts "top gates on partition outputs without a diode within 5 um, and partition inputs without a diode: [llength $wanted]"
foreach entry $wanted {
  lassign $entry net inst
  puts "  [[$inst getMaster] getName] [$inst getName] on [$net getName]"
}

if {[llength $wanted]} {
  remove_fillers
  global_route -start_incremental
  set added {}
  set count 0
  foreach entry $wanted {
    lassign $entry net inst x y
    while {[$block findInst eco_diode[incr count]] ne "NULL"} {}
    set diode [odb::dbInst_create $block $diode_master eco_diode$count]
    [$diode findITerm A] connect $net
    $diode setLocation $x [expr {[[$inst getMaster] isBlock] ? $y : [[$inst getBBox] yMin]}]
    $diode setPlacementStatus PLACED
    lappend added $diode
  }
  # Only the new diodes move in legalization.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach diode $added {
    set net [[$diode findITerm A] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/diodes_drc.rpt -droute_end_iter 30 -verbose 0
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  puts "diodes added: [llength $added]"
}

# CHECK
# The router's report exists only when diodes were routed, so the whole database is checked
# again here, and a missing report fails the stage.
set antennas [check_antennas]
set check_report $::env(REPORTS)/diodes_check_drc.rpt
file delete $check_report
drt::check_drc -output_file $check_report
if {![file exists $check_report]} {
  puts "ERROR: the routing check wrote no $check_report"
  exit 1
}
set drc 0
foreach report [glob -nocomplain $::env(REPORTS)/diodes_drc.rpt $check_report] {
  set f [open $report]
  incr drc [regexp -all -line {^\s*violation type:} [read $f]]
  close $f
}
check_placement
puts "after the diodes: antenna nets $antennas, routing violations $drc"
if {$antennas > 0 || $drc > 0} {
  puts "ERROR: the diode stage leaves antenna or routing violations"
  exit 1
}
write_db $::env(ODB_OUT)

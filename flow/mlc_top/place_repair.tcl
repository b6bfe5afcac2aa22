# CELLS OVER PARTITIONS
# Global placement leaves a few cells over the partitions, mostly the west input buffers, and
# timing repair can add more. One of them lay 1,000 um from the nearest row, beyond the reach
# of legalization, so each is moved just outside the nearer inner edge of its partition (the
# spine or the channel) before and after the repair.
proc move_off_partitions {} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend outlines [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    foreach outline $outlines {
      if {$x < [$outline xMin] || $x >= [$outline xMax] || $y < [$outline yMin] || $y >= [$outline yMax]} continue
      set spine_x [expr {[$outline xMin] == [$die xMin] ? [$outline xMax] + $margin : [$outline xMin] - $margin - [$master getWidth]}]
      set channel_y [expr {[$outline yMin] == [$die yMin] ? [$outline yMax] + $margin : [$outline yMin] - $margin - [$master getHeight]}]
      if {abs($x - $spine_x) < abs($y - $channel_y)} {
        $inst setLocation $spine_x $y
      } else {
        $inst setLocation $x $channel_y
      }
      incr moved
      break
    }
  }
  puts "cells moved off the partitions: $moved"
}

move_off_partitions

# REPEATERS ON LONG NETS
# The spine and channel nets run up to 2 mm. The kit's limits are 300 fF and 2.507 ns at the
# slow corner; with 20% margin a driver may see 240 fF. The flow's wire estimate is 0.173 fF/um,
# and a routed net came out about a third longer than its estimate once extracted at the slow
# corner (run 07: a repeater left with 446.8 fF), so about 0.23 fF/um: 240 fF is some 1,000 um.
# Every net is split at 800 um here, from placement on, rather than left to the closing ECO.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_design -max_wire_length 800 -slew_margin 20 -cap_margin 20

# PLACEMENT TIMING REPAIR
# As in the partition, setup is repaired once ahead of legalization. The partitions count as
# placed area and take 88% of the die, so the utilization bound stands at 95%, not 80%.
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_utilization 95 -skip_last_gasp
report_worst_slack -max -digits 3
report_tns -digits 3
move_off_partitions

# SPARE MODULES
source [file join [file dirname [info script]] spares.tcl]

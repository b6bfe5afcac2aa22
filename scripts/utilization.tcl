read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne $level} {
  error "$::env(ODB) holds $level, not $::env(LEVEL)"
}

proc area {box} {
  global dbu
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# Area of the union of boxes {xMin yMin xMax yMax}, clipped to the core
proc union_area {boxes core} {
  global dbu
  set clipped {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y2 [expr {min($y2, [$core yMax])}]
    if {$x1 < $x2 && $y1 < $y2} {
      lappend clipped [list $x1 $y1 $x2 $y2]
    }
  }
  set edges [lsort -integer -unique [concat {*}[lmap box $clipped {list [lindex $box 0] [lindex $box 2]}]]]
  set total 0.0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans [lsort -integer -index 0 [lmap box $clipped {
      expr {[lindex $box 0] <= $left && [lindex $box 2] >= $right ? [list [lindex $box 1] [lindex $box 3]] : [continue]}
    }]]
    set covered 0
    set top ""
    foreach span $spans {
      lassign $span low high
      if {$top eq "" || $low > $top} {
        set covered [expr {$covered + $high - $low}]
        set top $high
      } elseif {$high > $top} {
        set covered [expr {$covered + $high - $top}]
        set top $high
      }
    }
    set total [expr {$total + double($right - $left) * $covered}]
  }
  return [expr {$total / $dbu / $dbu}]
}

# CORE
set core [$block getCoreArea]
set core_area [area $core]
if {$core_area <= 0 || ![llength [$block getRows]]} {
  error "$level has no core rows"
}

# INSTANCES
# Logic, tap and antenna diode cells count as standard cells. Fill and decap cells only take
# up what placement left free, so they count in neither measure and are reported apart.
set classes {logic tap diode decap fill macro}
foreach class $classes {
  set count($class) 0
  set sum($class) 0.0
}
set unplaced {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
  }
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set class macro
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[string match sg13g2_fill_* $name]} {
    set class fill
  } elseif {[string match sg13g2_decap_* $name]} {
    set class decap
  } elseif {$type eq "CORE_SPACER"} {
    set class fill
  } elseif {$type eq "CORE_WELLTAP"} {
    set class tap
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set class diode
  } else {
    set class logic
  }
  incr count($class)
  set sum($class) [expr {$sum($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $unplaced]} {
  error "[llength $unplaced] instances of $level are not placed, first [lindex $unplaced 0]"
}
if {$count(logic) == 0} {
  error "$level has no standard cells"
}
if {$count(macro) == 0} {
  error "$level has no macro"
}
set cell_area [expr {$sum(logic) + $sum(tap) + $sum(diode)}]

# KEEP-OUTS
# The halos are the hard placement blockages of the floorplan. Each macro must stand inside
# one, or its keep-out is not in the database.
set keep_outs {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $keep_outs]} {
  error "$level has no hard placement blockage to read the macro halos from"
}
foreach macro $macro_boxes {
  lassign $macro x1 y1 x2 y2
  set inside 0
  foreach keep_out $keep_outs {
    lassign $keep_out kx1 ky1 kx2 ky2
    if {$kx1 <= $x1 && $ky1 <= $y1 && $kx2 >= $x2 && $ky2 >= $y2} {
      set inside 1
    }
  }
  if {!$inside} {
    error "macro at ([expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]) um stands in no hard placement blockage"
  }
}
set blocked_area [union_area [concat $keep_outs $macro_boxes] $core]
set free_area [expr {$core_area - $blocked_area}]
if {$free_area <= 0} {
  error "the keep-outs of $level cover its whole core"
}

# REPORT
foreach class $classes {
  puts [format "CELLS %s %s %d %.1f um2" $level $class $count($class) $sum($class)]
}
puts [format "UTILIZATION cells_and_macros %.2f %% cells %.1f macros %.1f core %.1f um2 %s" \
  [expr {100 * ($cell_area + $sum(macro)) / $core_area}] $cell_area $sum(macro) $core_area $level]
puts [format "UTILIZATION cells_free_area %.2f %% cells %.1f free %.1f keep_outs %.1f um2 %s" \
  [expr {100 * $cell_area / $free_area}] $cell_area $free_area $blocked_area $level]

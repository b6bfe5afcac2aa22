source [file join [file dirname [info script]] .. lib spares.tcl]

# TOP LOGIC AREA
# The area is the bounding box of the top's placed cells that stand over neither a partition
# nor a channel, which leaves the channels to their repeaters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}
if {[llength $keepouts] != 6} {
  error "spares: found [llength $keepouts] partitions and channels, expected 6"
}

proc in_keepout {box keepouts} {
  foreach keepout $keepouts {
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
        [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      return 1
    }
  }
  return 0
}

set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[in_keepout $box $keepouts]} continue
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $logic] == 0} {
  error "spares: no top cells outside the partitions and channels"
}
set xs [lmap centre $logic {lindex $centre 0}]
set ys [lmap centre $logic {lindex $centre 1}]
set area_lx [tcl::mathfunc::min {*}$xs]
set area_ux [tcl::mathfunc::max {*}$xs]
set area_ly [tcl::mathfunc::min {*}$ys]
set area_uy [tcl::mathfunc::max {*}$ys]
puts [format "spares: %d top cells in x %.2f to %.2f um, y %.2f to %.2f um" [llength $logic] \
  [expr {$area_lx / double($dbu)}] [expr {$area_ux / double($dbu)}] \
  [expr {$area_ly / double($dbu)}] [expr {$area_uy / double($dbu)}]]

# GRID
# Columns come from square grid cells whose half diagonal is the reach, and the rows are then
# as tall as the reach allows. Only grid cells that hold top cells get a module.
set reach [expr {150.0 * $dbu}]   ;# logic cell to module centre
set width [expr {$area_ux - $area_lx}]
set height [expr {$area_uy - $area_ly}]
set columns [expr {max(1, int(ceil($width / (sqrt(2) * $reach))))}]
set pitch_x [expr {$width / double($columns)}]
set rows [expr {max(1, int(ceil($height / (2 * sqrt($reach ** 2 - ($pitch_x / 2) ** 2)))))}]
set pitch_y [expr {$height / double($rows)}]

set occupied {}
foreach centre $logic {
  lassign $centre x y
  set column [expr {min($columns - 1, int(($x - $area_lx) / $pitch_x))}]
  set row [expr {min($rows - 1, int(($y - $area_ly) / $pitch_y))}]
  dict incr occupied "$row $column"
}

set clock [[$block findBTerm clk] getNet]
if {$clock eq "NULL"} {
  error "spares: port clk is on no net"
}
set centres {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $occupied "$row $column"]} {
      puts "spares: grid cell r${row}c$column holds no top cells and gets no module"
      continue
    }
    set x [expr {round($area_lx + ($column + 0.5) * $pitch_x)}]
    set y [expr {round($area_ly + ($row + 0.5) * $pitch_y)}]
    foreach inst [spare_module r${row}c$column $x $y $clock] {
      if {[in_keepout [$inst getBBox] $keepouts]} {
        error "spares: [$inst getName] falls over a partition or in a channel"
      }
    }
    lappend centres [list $x $y]
  }
}

# The half diagonal bounds every point of an occupied grid cell. The log also gives the top
# cell farthest from its nearest module.
set farthest 0.0
foreach centre $logic {
  lassign $centre x y
  set nearest Inf
  foreach module $centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $module 0], $y - [lindex $module 1]))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
puts [format "spares: farthest top cell %.1f um from a module centre" [expr {$farthest / $dbu}]]
finish_spares [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [expr {hypot($pitch_x, $pitch_y) / 2 / $dbu}]

# PORT QUERIES

# Signal ports whose names match one of the patterns, in pattern order, bus bits in index order.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && $name ni $ordered} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

# EDGE PLACEMENT

# Places the ports in one row along a die edge (north, south, east or west), in the order given,
# centred on a coordinate along that edge, on tracks of the layer and a whole number of tracks apart.
proc place_ports_on_edge {ports edge layer centre spacing} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set routing [[ord::get_db_tech] findLayer $layer]
  set width [expr {[$routing getWidth] / double($dbu)}]
  set depth [expr {4 * $width}]

  set grid [$block findTrackGrid $routing]
  if {$edge in {east west}} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set track [expr {$step / double($dbu)}]
  set origin [expr {$origin / double($dbu)}]
  set pitch [expr {max(1, round($spacing / $track)) * $track}]

  set first [expr {$centre - $pitch * ([llength $ports] - 1) / 2.0}]
  set first [expr {$origin + round(($first - $origin) / $track) * $track}]

  set lx [expr {[$die xMin] / double($dbu)}]
  set ly [expr {[$die yMin] / double($dbu)}]
  set ux [expr {[$die xMax] / double($dbu)}]
  set uy [expr {[$die yMax] / double($dbu)}]
  set along $first
  foreach port $ports {
    switch $edge {
      east  { set location [list [expr {$ux - $depth / 2}] $along]; set size [list $depth $width] }
      west  { set location [list [expr {$lx + $depth / 2}] $along]; set size [list $depth $width] }
      north { set location [list $along [expr {$uy - $depth / 2}]]; set size [list $width $depth] }
      south { set location [list $along [expr {$ly + $depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $pitch}]
  }
}

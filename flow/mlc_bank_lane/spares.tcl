source [file join [file dirname [info script]] .. lib spares.tcl]

# LOGIC BAND
# The band runs across the core between the SRAM rows' keep-outs. An SRAM whose data pins face
# south stands in the north row. Each row's edge comes from the macros' boxes and their halo,
# and the band ends where the hard blockages begin if they reach further.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round(17.28 * $dbu)}]   ;# SRAM keep-out, 36 sites
set core [$block getCoreArea]

set band_ly [$core yMin]
set band_uy [$core yMax]
set north 0
set south 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin [[$inst findITerm {A_DOUT[0]}] getBBox]
  if {[$pin yMax] < ([$box yMin] + [$box yMax]) / 2} {
    set band_uy [expr {min($band_uy, [$box yMin] - $halo)}]
    incr north
  } else {
    set band_ly [expr {max($band_ly, [$box yMax] + $halo)}]
    incr south
  }
}
if {$north != 2 || $south != 2} {
  error "spares: found $north SRAMs in the north row and $south in the south row, expected 2 and 2"
}
set blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$box yMin] >= $band_uy - $halo} {
    set band_uy [expr {min($band_uy, [$box yMin])}]
  } elseif {[$box yMax] <= $band_ly + $halo} {
    set band_ly [expr {max($band_ly, [$box yMax])}]
  } else {
    error "spares: hard blockage at y [expr {[$box yMin] / double($dbu)}] um stands inside the logic band"
  }
  incr blockages
}
if {$blockages == 0} {
  error "spares: no SRAM keep-out blockages found"
}
set band_lx [$core xMin]
set band_ux [$core xMax]

# The three capture-register rows in front of each SRAM row stay clear of spares.
set capture_rows 3
set clear_ly [expr {$band_ly + $capture_rows * $row_height}]
set clear_uy [expr {$band_uy - $capture_rows * $row_height}]
puts [format "spares: logic band x %.2f to %.2f um, y %.2f to %.2f um, spares within y %.2f to %.2f um" \
  [expr {$band_lx / double($dbu)}] [expr {$band_ux / double($dbu)}] [expr {$band_ly / double($dbu)}] \
  [expr {$band_uy / double($dbu)}] [expr {$clear_ly / double($dbu)}] [expr {$clear_uy / double($dbu)}]]

# GRID
# Module centres stand at the centres of equal grid cells, so no point of the band is farther
# from a module than half a grid cell's diagonal.
set columns 7
set rows 6
set pitch_x [expr {($band_ux - $band_lx) / double($columns)}]
set pitch_y [expr {($band_uy - $band_ly) / double($rows)}]
set clock [[$block findBTerm clk] getNet]
if {$clock eq "NULL"} {
  error "spares: port clk is on no net"
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($band_lx + ($column + 0.5) * $pitch_x)}]
    set y [expr {round($band_ly + ($row + 0.5) * $pitch_y)}]
    foreach inst [spare_module r${row}c$column $x $y $clock] {
      set box [$inst getBBox]
      if {[$box yMin] < $clear_ly || [$box yMax] > $clear_uy || [$box xMin] < $band_lx || [$box xMax] > $band_ux} {
        error "spares: [$inst getName] falls outside the band or in a capture row"
      }
    }
  }
}
finish_spares [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [expr {hypot($pitch_x, $pitch_y) / 2 / $dbu}]

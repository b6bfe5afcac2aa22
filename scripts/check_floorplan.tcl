# Holds a placed database and the flow settings to the floorplan and scan targets of one level.
# Usage: LEVEL=mlc_bank_lane|mlc_top ODB=placed.odb SETUP=flow/LEVEL/setup.mk openroad -exit -no_init scripts/check_floorplan.tcl

set level $::env(LEVEL)
set failures 0
set checks 0

proc verdict {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# FLOW SETTINGS
set settings [read [open $::env(SETUP)]]
foreach {key want} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  set found [regexp -line "^export $key = (\\S+)" $settings -> value]
  verdict "setting $key" [expr {$found && $value eq $want}] "[expr {$found ? $value : {missing}}], wanted $want"
}

# SUPPLY LAYERS
# The grid's highest layer is the level's supply layer, and no signal wire lies above Metal5.
set supply_top [expr {$level eq "mlc_top" ? "TopMetal2" : "TopMetal1"}]
set layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict set layers [$layer getName] 1
      }
    }
  }
}
verdict "supply layers" [dict exists $layers $supply_top] "grid layers [lsort [dict keys $layers]]"
set above {}
foreach layer [dict keys $layers] {
  if {$layer eq "TopMetal2" && $level ne "mlc_top"} {
    lappend above $layer
  }
}
verdict "supply ceiling" [expr {[llength $above] == 0}] "layers above $supply_top: [llength $above]"

# PIN SIDES
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box yMin] <= [$die yMin]} { return south }
    }
  }
  return none
}

set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$level eq "mlc_bank_lane"} {
    set want east
  } elseif {[string match w_* $name]} {
    set want west
  } elseif {[string match e_* $name]} {
    set want east
  } else {
    set want north
  }
  incr counted
  if {[pin_side $bterm] ne $want} {
    lappend wrong "$name [pin_side $bterm]"
  }
}
verdict "pin sides" [expr {$counted > 0 && [llength $wrong] == 0}] "$counted pins, wrong: [lrange $wrong 0 5]"

# MACROS AND PARTITIONS
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set macros [$inst getName] $inst
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

if {$level eq "mlc_bank_lane"} {
  # Buffer 0 on the north edge at R0, buffer 1 on the south edge at MX, pins facing the band.
  set placed 0
  foreach name {u_sram0/u_macro u_sram1/u_macro u_sram2/u_macro u_sram3/u_macro} {
    if {![dict exists $macros $name]} {
      verdict "macro $name" 0 "missing"
      continue
    }
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    regexp {u_sram(\d)} $name -> index
    set north [expr {$index < 2}]
    set want [expr {$north ? "R0" : "MX"}]
    set at_edge [expr {$north ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    verdict "macro $name" [expr {[$inst getOrient] eq $want && $at_edge}] \
      "[$inst getOrient] at y [um [$box yMin]] um, wanted $want on the [expr {$north ? {north} : {south}}] core edge"
  }

  # Keep-outs: no standard cell in the SRAM rows or their halos.
  set band_ly [$core yMin]
  set band_uy [$core yMax]
  foreach inst [dict values $macros] {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
      set band_ly [expr {max($band_ly, [$box yMax])}]
    } else {
      set band_uy [expr {min($band_uy, [$box yMin])}]
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $band_ly || [$box yMax] > $band_uy} {
      incr intruders
    }
  }
  verdict "keep-outs" [expr {$intruders == 0}] "$intruders cells in the SRAM rows"

  # Utilization counts cells and macros over the core, as the specification does.
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  verdict "utilization" [expr {abs($utilization - 52.0) <= 2.0}] [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), wanted 52 +/- 2" \
    $utilization $cell_area $macro_area $core_area]
} else {
  # Partitions 0 and 2 west at R0, 1 and 3 east at MY, north pair above a plain channel.
  set boxes {}
  foreach index {0 1 2 3} {
    set name u_bank_lane$index
    if {![dict exists $macros $name]} {
      verdict "partition $name" 0 "missing"
      continue
    }
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    dict set boxes $index $box
    set east [expr {$index % 2}]
    set want [expr {$east ? "MY" : "R0"}]
    verdict "partition $name" [expr {[$inst getOrient] eq $want}] "[$inst getOrient], wanted $want"
  }
  if {[dict size $boxes] == 4} {
    set west_x [[dict get $boxes 0] xMax]
    set east_x [[dict get $boxes 1] xMin]
    set spine [um [expr {$east_x - $west_x}]]
    # The specification sets the spine at 400.32 um (Top), after the first top placement.
    verdict "spine" [expr {$spine > 0 && abs($spine - 400.32) < 0.01}] [format "%.2f um between the port edges" $spine]
    set channel_west [um [expr {[[dict get $boxes 0] yMin] - [[dict get $boxes 2] yMax]}]]
    set channel_east [um [expr {[[dict get $boxes 1] yMin] - [[dict get $boxes 3] yMax]}]]
    verdict "channels" [expr {$channel_west > 0 && $channel_west <= 40 && $channel_east > 0 && $channel_east <= 40}] \
      [format "west %.2f um, east %.2f um, at most 40" $channel_west $channel_east]

    # Plain channels: only buffers and inverters (repeaters) may stand in them.
    set others 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller]} continue
      set box [$inst getBBox]
      set in_channel [expr {[$box yMin] >= [[dict get $boxes 2] yMax] && [$box yMax] <= [[dict get $boxes 0] yMin] \
        && ([$box xMax] <= $west_x || [$box xMin] >= $east_x)}]
      if {$in_channel && ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        incr others
      }
    }
    verdict "channel cells" [expr {$others == 0}] "$others cells other than repeaters in the channels"
  }
}

# SPARES
# Spare cells are named spare_<module>_<kind>, with their tie cells spare_<module>_tie<n>.
set spare_masters {
  inv1 sg13g2_inv_1 inv4 sg13g2_inv_4 buf1 sg13g2_buf_1 buf4 sg13g2_buf_4
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1
  xor2 sg13g2_xor2_1 xnor2 sg13g2_xnor2_1 mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1 dff sg13g2_sdfrbpq_1
}
set spare_kinds [dict keys $spare_masters]
set spare_pattern "^spare_(.+)_([join $spare_kinds |]|tie\[0-9\]+)\$"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set spares {}
set modules {}
set module_kinds {}
set kind_counts {}
set ties 0
set odd_names {}
set wrong_masters {}
set unplaced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp $spare_pattern $name -> module kind]} {
    lappend odd_names $name
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match tie* $kind]} {
    set want sg13g2_tielo
    incr ties
  } else {
    set want [dict get $spare_masters $kind]
    dict incr kind_counts $kind
    dict set module_kinds $module $kind 1
  }
  if {$master ne $want} {
    lappend wrong_masters "$name $master"
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
  }
  lappend spares $inst
  dict lappend modules $module $inst
}

# Module centres
set full_centres {}
set short {}
puts "spare module  kinds  cells  centre x, y (um)"
foreach module [lsort -dictionary [dict keys $modules]] {
  set cells [dict get $modules $module]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $cells]}]
  set y [expr {$sum_y / [llength $cells]}]
  set kinds [expr {[dict exists $module_kinds $module] ? [dict keys [dict get $module_kinds $module]] : {}}]
  if {[llength $kinds] == [llength $spare_kinds]} {
    lappend full_centres [list $module $x $y]
  } else {
    set missing {}
    foreach kind $spare_kinds {
      if {$kind ni $kinds} {
        lappend missing $kind
      }
    }
    lappend short "$module without $missing"
  }
  puts [format "%-12s  %5d  %5d  %.1f, %.1f" $module [llength $kinds] [llength $cells] [um $x] [um $y]]
}
set counts {}
foreach kind $spare_kinds {
  lappend counts "$kind [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]"
}
puts "spare kinds: [join $counts {, }], ties $ties"

verdict "spares" [expr {[llength $spares] > 0 && [llength $odd_names] == 0}] \
  "[llength $spares] cells in [dict size $modules] modules, other names: [lrange $odd_names 0 5]"
verdict "spare modules" [expr {[dict size $modules] > 0 && [llength $short] == 0}] \
  "[llength $full_centres] of [dict size $modules] modules hold all [llength $spare_kinds] kinds, short: [lrange $short 0 5]"
verdict "spare masters" [expr {[llength $wrong_masters] == 0}] "[llength $wrong_masters] on another master: [lrange $wrong_masters 0 5]"
verdict "spares placed" [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced: [lrange $unplaced 0 5]"

# Spare keep-outs
set keepouts {}
set keepouts_found 0
if {$level eq "mlc_bank_lane"} {
  # The capture rows are the three rows in front of the SRAM's data pins, past the keep-out.
  set halo [expr {round(17.28 * [$block getDbUnitsPerMicron])}]  ;# SRAM keep-out, 36 sites
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach name [lsort [dict keys $macros]] {
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    set pin [$inst findITerm {A_DOUT[0]}]
    if {$pin eq "NULL"} {
      continue
    }
    incr keepouts_found
    lappend keepouts [list "keep-out of $name" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    if {$pin_y < ([$box yMin] + [$box yMax]) / 2} {
      set edge_y [expr {[$box yMin] - $halo}]
      set capture_ly [expr {$edge_y - 3 * $row_height}]
      set capture_uy $edge_y
    } else {
      set capture_ly [expr {[$box yMax] + $halo}]
      set capture_uy [expr {$capture_ly + 3 * $row_height}]
    }
    lappend keepouts [list "capture rows of $name" [$box xMin] $capture_ly [$box xMax] $capture_uy]
  }
} else {
  if {[dict size $boxes] == 4} {
    set north_y [[dict get $boxes 0] yMin]
    set south_y [[dict get $boxes 2] yMax]
    lappend keepouts [list "west channel" [[dict get $boxes 0] xMin] $south_y $west_x $north_y]
    lappend keepouts [list "east channel" $east_x $south_y [[dict get $boxes 1] xMax] $north_y]
    dict for {index box} $boxes {
      lappend keepouts [list "partition u_bank_lane$index" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set keepouts_found 4
  }
}
set misplaced {}
foreach inst $spares {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout label lx ly ux uy
    if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
      lappend misplaced "[$inst getName] in the $label"
    }
  }
}
verdict "spare keep-outs" [expr {$keepouts_found == 4 && [llength $misplaced] == 0}] \
  "[llength $keepouts] keep-outs from $keepouts_found of 4 [expr {$level eq {mlc_top} ? {partitions} : {SRAMs}}], [llength $misplaced] spares inside: [lrange $misplaced 0 5]"

# Spare distance
if {[regexp -line {^export SPARE_DISTANCE = (\S+)} $settings -> distance]} {
  set distance_from SETUP
} elseif {[info exists ::env(SPARE_DISTANCE)]} {
  set distance $::env(SPARE_DISTANCE)
  set distance_from environment
} else {
  set distance ""
}
if {![string is double -strict $distance] || $distance <= 0} {
  verdict "spare distance" 0 "SPARE_DISTANCE is not a distance in SETUP or the environment: '$distance'"
} elseif {[llength $full_centres] == 0} {
  verdict "spare distance" 0 "no full module to measure from"
} else {
  # Module centres go into bins of the distance, so a cell within reach of a module finds it in
  # its own bin or the eight around it. A cell that does not is measured against every module.
  set reach [expr {$distance * [$block getDbUnitsPerMicron]}]
  set bins {}
  foreach entry $full_centres {
    lassign $entry module x y
    dict lappend bins "[expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]" $entry
  }
  set near {}
  set logic 0
  set beyond 0
  set farthest -1.0
  set farthest_cell ""
  set farthest_module ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}} continue
    if {[regexp {^sg13g2_(fill|decap|tiehi|tielo|antennanp)} [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    lassign [centre $inst] x y
    if {$level eq "mlc_top" && [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      set repeater 0
      foreach keepout [lrange $keepouts 0 1] {
        lassign $keepout label lx ly ux uy
        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
          set repeater 1
        }
      }
      if {$repeater} continue
    }
    incr logic
    set bin_x [expr {int(floor($x / $reach))}]
    set bin_y [expr {int(floor($y / $reach))}]
    set key "$bin_x $bin_y"
    if {![dict exists $near $key]} {
      set candidates {}
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set around "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"
          if {[dict exists $bins $around]} {
            lappend candidates {*}[dict get $bins $around]
          }
        }
      }
      dict set near $key $candidates
    }
    set best Inf
    set best_module ""
    foreach entry [dict get $near $key] {
      lassign $entry module module_x module_y
      set length [expr {hypot($x - $module_x, $y - $module_y)}]
      if {$length < $best} {
        set best $length
        set best_module $module
      }
    }
    if {$best > $reach} {
      incr beyond
      foreach entry $full_centres {
        lassign $entry module module_x module_y
        set length [expr {hypot($x - $module_x, $y - $module_y)}]
        if {$length < $best} {
          set best $length
          set best_module $module
        }
      }
    }
    if {$best > $farthest} {
      set farthest $best
      set farthest_cell [$inst getName]
      set farthest_module $best_module
    }
  }
  verdict "spare distance" [expr {$logic > 0 && $beyond == 0}] [format \
    "%d logic cells, %d farther than %g um (%s) from a full module, largest %.1f um from %s to module %s" \
    $logic $beyond $distance $distance_from [um $farthest] $farthest_cell $farthest_module]
}

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through scan flops, buffers and partitions.
# Repair buffers and hold-repair delay cells can sit between two links, so the search goes
# through buffer trees and delay cells, up to 64 deep: in run 26 the link from the top's
# w_ready register to the next flop ran through 13 wire repeaters.
proc next_on_chain {net index} {
  set nets [list $net]
  for {set level 0} {$level < 64 && [llength $nets] > 0} {incr level} {
    set deeper {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          return [list end $net]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          return [list flop [[$inst findITerm Q] getNet]]
        }
        if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
          return [list partition [[$inst findITerm "scan_out\[$inner\]"] getNet]]
        }
        if {[regexp {^sg13g2_(buf_|dlygate)} [$master getName]]} {
          lappend deeper [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $deeper
  }
  return {}
}

# The clock port behind a flop, through buffers, inverters and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 200 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input ""
    foreach pin {A CLK} {
      if {[$driver findITerm $pin] ne "NULL"} {
        set input [$driver findITerm $pin]
        break
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return none
}

# Spare flops stand off the chains, so they are left out of the count.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
set want_chains [expr {$level eq "mlc_top" ? 18 : 4}]
set on_chains 0
set chains 0
set domains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set flops 0
  set ends ""
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set next [next_on_chain $net $index]
    if {$next eq {}} break
    lassign $next kind net
    if {$kind eq "end"} {
      set ends "scan_out\[$index\]"
      break
    }
    if {$kind eq "flop" && ![string match spare_* [[[$net getFirstOutput] getInst] getName]]} {
      incr flops
      dict set domains $index [clock_root [[$net getFirstOutput] getInst]] 1
    }
  }
  incr on_chains $flops
  if {$ends ne ""} {
    incr chains
  }
  set roots [expr {[dict exists $domains $index] ? [dict keys [dict get $domains $index]] : {}}]
  puts "chain $index: $flops flops of this level on clock $roots, [expr {$ends ne {} ? {reaches} : {does not reach}}] scan_out\[$index\]"
}
set mixed {}
dict for {index roots} $domains {
  if {[dict size $roots] != 1} {
    lappend mixed "$index: [dict keys $roots]"
  }
}
dict for {index roots} $domains {
  if {[dict exists $roots none]} {
    lappend mixed "$index: a flop without a traced clock"
  }
}
verdict "chain clocks" [expr {[llength $mixed] == 0}] "chains with other than one clock: $mixed"
verdict "chains" [expr {$chains == $want_chains}] "$chains chains complete, wanted $want_chains"
verdict "chained flops" [expr {$scan_flops > 0 && $on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on a chain"

puts "$checks checks, [expr {$checks - $failures}] passed, $failures failed"
puts "[expr {$checks - $failures}] passed, $failures failed"
if {$failures > 0} {
  exit 1
}

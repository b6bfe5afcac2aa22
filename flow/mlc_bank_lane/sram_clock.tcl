# BRANCH SETTINGS
# The SRAM clock pins, left off the tree by clock.tcl, get a short branch of their own from the
# clock port. Eight stages of buf_16 on runs of 300 um put A_CLK about 0.84 ns ahead of the
# capture registers at the slow corner. With buf_8 the lead was 0.7 ns.
set ::sram_clock_cell sg13g2_buf_16
set ::sram_clock_spacing 300.0  ;# um between buffers on a run
set pin_inset 25.0              ;# last buffer in front of the SRAM pin, clear of its keep-out

proc place_clock_buffer {input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $::sram_clock_cell]
  set index [incr ::sram_clock_buffers]
  set inst [odb::dbInst_create $block $buffer_master sram_clock_buffer$index]
  set output [odb::dbNet_create $block sram_clock_net$index]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set x [expr {round($x * $dbu - [$buffer_master getWidth] / 2.0)}]
  set y [expr {round($y * $dbu - [$buffer_master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# Buffers evenly along a straight run, the last one at its end; returns the last output net.
proc buffer_run {input x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::sram_clock_spacing)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
    set net [place_clock_buffer $net $x $y]
  }
  return $net
}

set ::sram_clock_buffers 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [$block findNet $::sram_clock_root]
set port [lindex [$root getBTerms] 0]
set port_box [$port getBBox]
set die [$block getDieArea]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set start_x [expr {min($port_x, [$die xMax] / double($dbu) - 20.0)}]

# PIN COLUMNS
set columns {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set y [expr {$y > $port_y ? $y - $pin_inset : $y + $pin_inset}]
  dict lappend columns [format %.0f $x] [list $iterm $y]
}
set middle_x [expr {[tcl::mathop::+ {*}[dict keys $columns]] / double([dict size $columns])}]

# BRANCH
# Root buffer at the port, trunk to the middle of the SRAM columns, then one run to each
# column and one up or down to each clock pin.
set trunk [place_clock_buffer $root [expr {$start_x - 10.0}] $port_y]
set trunk [buffer_run $trunk [expr {$start_x - 10.0}] $port_y $middle_x $port_y]
dict for {column_x pins} $columns {
  set feed [buffer_run $trunk $middle_x $port_y $column_x $port_y]
  foreach entry $pins {
    lassign $entry iterm pin_y
    $iterm connect [buffer_run $feed $column_x $port_y $column_x $pin_y]
  }
}
global_connect
puts "SRAM clock branch: $::sram_clock_buffers buffers of $::sram_clock_cell from $::sram_clock_root"

# CLOCK-PIN SLEW
# The kit's clock-pin slew limit is 150 ps at the typical corner, which was 0.180 ns at the slow
# corner on the routed wires of run 07. The tree is finished here, ahead of timing and hold
# repair, so that repair sees the final clock arrivals: every clock net whose sinks read over
# 0.150 ns at the slow corner on placement parasitics gets its driving buffer upsized (to
# sg13g2_buf_16 at most), and a sink whose driver is already the strongest, or is a clock gate,
# gets a buffer of its own beside it. The margin of 30 ps covers the routed wires' longer load.
estimate_parasitics -placement
set clock_pin_limit 0.150
set upsized 0
set sink_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $clock_pin_limit} {
      lappend over $pin
    }
  }
  puts "clock-pin slew round $round: [llength $over] sinks over $clock_pin_limit ns at the slow corner"
  if {![llength $over]} break
  set drivers {}
  foreach pin $over {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend drivers [[$iterm getInst] getName] $pin
      }
    }
  }
  dict for {name pins} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_(\d+)$} $master -> strength] && $strength < 16} {
      set next [expr {$strength < 8 ? 8 : 16}]
      replace_cell [get_cells $name] sg13g2_buf_$next
      incr upsized
      continue
    }
    foreach pin $pins {
      set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set location [$sink getLocation]
      incr sink_buffers
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name clock_sink_buffer_$sink_buffers -net_name clock_sink_net_$sink_buffers
    }
  }
  estimate_parasitics -placement
}
puts "clock-pin slew: $upsized tree buffers upsized, $sink_buffers sink buffers added"

# PARTITION CLOCK ARRIVAL
# The tree builder reads each partition's insertion delay from its timing view and clocks the
# partition's pin that much earlier. This hook then shortens the branch's long wires, sets the
# branch against the top registers and reports each pin's arrival plus the partition registers'
# mean insertion, written beside each view, against the top registers' mean.
proc mean_insertion {library} {
  set file [file rootname $library].insertion
  if {![file readable $file]} {
    error "no mean insertion beside $library"
  }
  set stream [open $file]
  set insertion [string trim [read $stream]]
  close $stream
  return $insertion
}

set insertion [dict create \
  slow [mean_insertion [lindex $::env(ADDITIONAL_SLOW_LIBS) 0]] \
  fast [mean_insertion [lindex $::env(ADDITIONAL_FAST_LIBS) 0]]]

# ROUTED ALLOWANCE
# The placement estimate times every clock wire as Metal2, and flat timing reads the partition's
# registers later after its pin than the view's mean insertion does. Routed offsets came out
# this much from the estimate at each corner (run 20: +0.010 and -0.063 ns), so the branch is
# set on the estimate plus these.
set allowance [dict create slow 0.010 fast -0.063]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "mlc_bank_lane" ? [$inst getName] : [continue]}}]]
if {![llength $partitions]} {
  error "no mlc_bank_lane instance"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no connected input"
}

proc is_diode {iterm} {
  return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}

# Every clock input that leads to partition pins alone. Walking up from the pins, a buffer's
# input joins the branch once every load of its output does.
proc branch_pins {partitions} {
  set block [ord::get_db_block]
  set branch {}
  foreach partition $partitions {
    dict set branch [[$block findITerm $partition/clk] getName /] 1
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach name [dict keys $branch] {
      set driver [net_driver [[$block findITerm $name] getNet]]
      if {$driver eq ""} continue
      set input [clock_input [$driver getInst]]
      if {[dict exists $branch [$input getName /]]} continue
      set alone 1
      foreach load [[$driver getNet] getITerms] {
        if {[$load isInputSignal] && ![is_diode $load] && ![dict exists $branch [$load getName /]]} {
          set alone 0
        }
      }
      if {$alone} {
        dict set branch [$input getName /] 1
        set grown 1
      }
    }
  }
  return [dict keys $branch]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc clock_buffer {cell name load_pins x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net -load_pins $load_pins]]
  [[$inst findITerm X] getNet] setSigType CLOCK
  return $inst
}

# BRANCH REPEATERS
# The trunk from the root's wire buffer to the branch's first tree buffer ran 920 um. Detailed
# routing left 712 um of it on Metal2 in run 20 (2.1 kOhm) and moved 575 um to Metal4 in run 21
# (0.95 kOhm), from the same Metal2 guides, which put the partition pins 0.13 ns earlier at the
# slow corner with an unchanged estimate. Each branch hop between buffers longer than 320 um gets
# repeaters, so that the layer which detailed routing picks moves the pins much less.
set max_hop 320.0
set repeater_count 0
set branch [branch_pins $partitions]
foreach name $branch {
  set load [$block findITerm $name]
  if {[[[$load getInst] getMaster] isBlock]} continue
  set driver [net_driver [$load getNet]]
  if {$driver eq ""} continue
  lassign [location $driver] x0 y0
  lassign [location $load] x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set segments [expr {int(ceil($length / $max_hop))}]
  if {$segments < 2} continue
  puts [format "branch hop %s to %s: %.0f um, %d repeaters" [[$driver getInst] getName] $name $length [expr {$segments - 1}]]
  set pins [list [sta::find_pin $name]]
  for {set step [expr {$segments - 1}]} {$step >= 1} {incr step -1} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $segments}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $segments}]
    set repeater [clock_buffer sg13g2_buf_16 partition_clock_repeater[incr repeater_count] $pins $x $y]
    set pins [list [sta::find_pin [$repeater getName]/A]]
  }
}
puts "partition clock branch: $repeater_count repeaters"

# {corner {partition offset}}: routed offsets as the estimate and the allowance foresee them.
proc predicted_offsets {partitions insertion allowance} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] clock_name registers top_means
  set found {}
  foreach partition $partitions {
    set vertex [lindex [[get_pins $partition/clk] vertices] 0]
    dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise 1] clk] {
      set registers_at [expr {[sta::time_sta_ui $time] + [dict get $insertion $corner]}]
      set offset [expr {$registers_at - [sta::time_sta_ui [dict get $top_means $corner]] + [dict get $allowance $corner]}]
      dict set found $corner $partition $offset
    }
  }
  return $found
}

# Slow and fast offsets equal and opposite give each corner the same room to the tolerance.
proc imbalance {offsets} {
  set sum 0.0
  set count 0
  dict for {corner by_partition} $offsets {
    dict for {partition offset} $by_partition {
      set sum [expr {$sum + $offset}]
      incr count
    }
  }
  return [expr {2.0 * $sum / $count}]
}

# BRANCH DELAY
# When the slow and fast offsets sum above zero, the partitions are late and a buffer goes ahead
# of the top registers' tree. Below zero, it goes ahead of the branch. The tree builder
# ignores clock latency set on pins, so the delay has to be a cell. Each size of the buffer is
# timed in place, and the best one stays while it improves the balance.
set branch [branch_pins $partitions]
set branch_root ""
foreach name $branch {
  set driver [net_driver [[$block findITerm $name] getNet]]
  if {$driver ne "" && [lsearch -exact $branch [[clock_input [$driver getInst]] getName /]] < 0} {
    set branch_root [$block findITerm $name]
  }
}
if {$branch_root eq ""} {
  error "no root found for the partition clock branch"
}
set top_root ""
foreach load [[$branch_root getNet] getITerms] {
  if {[$load isInputSignal] && ![is_diode $load] && [$load getName /] ne [$branch_root getName /]} {
    set top_root $load
  }
}
puts "partition clock branch root [$branch_root getName /], top tree root [expr {$top_root eq "" ? "none" : [$top_root getName /]}]"

set candidates {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set delay_count 0
set balance [imbalance [predicted_offsets $partitions $insertion $allowance]]
for {set added 0} {$added < 3 && abs($balance) > 0.02} {incr added} {
  set target [expr {$balance > 0 ? $top_root : $branch_root}]
  if {$target eq ""} break
  lassign [location $target] x y
  set target_name [$target getName /]
  set delay [clock_buffer [lindex $candidates 0] partition_clock_delay[expr {$delay_count + 1}] \
    [list [sta::find_pin $target_name]] $x $y]
  set best ""
  set best_balance $balance
  foreach cell $candidates {
    replace_cell [get_cells [$delay getName]] $cell
    set trial_balance [imbalance [predicted_offsets $partitions $insertion $allowance]]
    if {abs($trial_balance) < abs($best_balance) - 0.005} {
      set best $cell
      set best_balance $trial_balance
    }
  }
  # No size helps, so the buffer comes out again and its load returns to the net ahead of it.
  if {$best eq ""} {
    set input_net [[$delay findITerm A] getNet]
    set output_net [[$delay findITerm X] getNet]
    $target disconnect
    $target connect $input_net
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output_net
    break
  }
  replace_cell [get_cells [$delay getName]] $best
  incr delay_count
  puts [format "partition clock delay %s: %s ahead of %s, imbalance %+.3f to %+.3f ns" [$delay getName] $best \
    $target_name $balance $best_balance]
  set balance $best_balance
}
puts [format "partition clock branch: %d delay buffers, imbalance %+.3f ns" $delay_count $balance]

# REPORT
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] clock_name registers top_means
foreach partition $partitions {
  set vertex [lindex [[get_pins $partition/clk] vertices] 0]
  dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise 1] clk] {
    set pin_arrival [sta::time_sta_ui $time]
    set registers_at [expr {$pin_arrival + [dict get $insertion $corner]}]
    set top_mean [sta::time_sta_ui [dict get $top_means $corner]]
    set offset [expr {$registers_at - $top_mean}]
    puts [format "%s clk corner %s: pin %.3f ns, mean insertion %.3f ns, registers %.3f ns, top registers %.3f ns, offset %+.3f ns, routed %+.3f ns" \
      $partition $corner $pin_arrival [dict get $insertion $corner] $registers_at $top_mean $offset \
      [expr {$offset + [dict get $allowance $corner]}]]
  }
}

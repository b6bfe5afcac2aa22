# PARTITION CLOCK ARRIVAL
# The tree builder reads each partition's insertion delay from its timing view and clocks the
# partition's pin that much earlier. This hook then shortens the branch's long wires and reports
# each pin's arrival plus the partition registers' mean insertion, written beside each view,
# against the top registers' mean.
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
# The placement estimate differs from flat timing of the routed design by the layers that the
# router picks and by the partition's own arrivals, which flat timing reads later than its view.
# On a routed trial of this step the flat offsets came out this much from the estimate, as a
# mean of the four positions (slow -0.026 to -0.117 ns, fast -0.091 to -0.144 ns). The report
# adds them to give the routed offset to expect.
set allowance [dict create slow -0.073 fast -0.119]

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

# REPORT
# The step fails where the routed offset to expect leaves less than 0.05 ns to the 0.174 ns
# tolerance.
set offset_limit 0.124
set misses {}
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] clock_name registers top_means
foreach partition $partitions {
  set vertex [lindex [[get_pins $partition/clk] vertices] 0]
  dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise 1] clk] {
    set pin_arrival [sta::time_sta_ui $time]
    set registers_at [expr {$pin_arrival + [dict get $insertion $corner]}]
    set top_mean [sta::time_sta_ui [dict get $top_means $corner]]
    set offset [expr {$registers_at - $top_mean}]
    set routed [expr {$offset + [dict get $allowance $corner]}]
    puts [format "%s clk corner %s: pin %.3f ns, mean insertion %.3f ns, registers %.3f ns, top registers %.3f ns, offset %+.3f ns, routed %+.3f ns" \
      $partition $corner $pin_arrival [dict get $insertion $corner] $registers_at $top_mean $offset $routed]
    if {abs($routed) > $offset_limit} {
      lappend misses "$partition $corner"
    }
  }
}
if {[llength $misses]} {
  error "partition clock offset expected over $offset_limit ns after routing at [join $misses {, }]"
}

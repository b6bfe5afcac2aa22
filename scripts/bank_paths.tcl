set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path what} {
  if {![file readable $path]} {
    error "missing $what: $path"
  }
  return $path
}

proc output_of {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Reads one SPEF and fails on any name that the netlist does not hold. A SPEF with divider |
# is read from a copy with divider /, as in flat_timing.tcl.
proc read_parasitics {file args} {
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "\*D_NET*" $line]} break
  }
  close $stream
  if {$divider ne "/"} {
    set copy [file join $::scratch [string map {/ _} [file normalize $file]].slash]
    exec sed "0,/^\\*DIVIDER \[|\]/s//*DIVIDER \\//" $file > $copy
    set file $copy
  }
  set log [output_of {read_spef {*}$args $file}]
  set missing [regexp -all -line {^Warning.*not found} $log]
  if {$missing} {
    puts [join [lrange [split [string trim $log] \n] 0 4] \n]
    error "$missing names in $file are not in the netlist"
  }
}

# Registers whose whole name matches pattern; a first group in the pattern, if any, is the bit
# and must lie in first..last.
proc registers {pattern {first 0} {last 1000000}} {
  set found {}
  dict for {name cell} $::register_cells {
    if {[regexp "^$pattern\$" $name -> bit] && ($bit eq "" || ($bit >= $first && $bit <= $last))} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}

proc data_pins {cells pattern} {
  set found {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[regexp "^$pattern\$" [get_property $pin lib_pin_name]]} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    error "no $pattern pin on [get_full_name [lindex $cells 0]]"
  }
  return $found
}

proc clean_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# The worst path of one stage, kept as values, because the timer frees its paths at the next search.
proc measure {side launch capture} {
  set key [list $side $launch $capture]
  if {[info exists ::measured($key)]} {
    return $::measured($key)
  }
  set ends [find_timing_paths -from [dict get $::groups $launch cells] -to [dict get $::groups $capture pins] \
    -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $side path from $launch to $capture"
  }
  set path_end [lindex $ends 0]
  set slack [get_property $path_end slack]
  if {[$path_end is_unconstrained] || ![string is double -strict $slack] || abs($slack) > 1e6} {
    error "the $side path from $launch to $capture is not timed"
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set launch_cell [get_cells -of_objects $start]
  set capture_cell [get_cells -of_objects $end]
  set delay [expr {([$path_end data_arrival_time] - [$path_end source_clk_latency]) * 1e9}]

  # CYCLES
  # The capture edge is found from the required time less the clock latency and the check's
  # margin; the uncertainty left in it is far below half a period.
  set cycles 0
  if {$side eq "max"} {
    set period [get_property [get_property $path_end endpoint_clock] period]
    set edge [expr {([$path_end data_required_time] - [$path_end target_clk_delay] + [$path_end margin]) * 1e9}]
    set cycles [expr {round($edge / $period)}]
  }

  # CELLS AND NETS
  set cells {}
  set nets {}
  set previous ""
  set started 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -of_objects $pin]
    if {$cell eq $launch_cell} {
      set started 1
    }
    if {!$started} continue
    if {$cell ne $launch_cell && $cell ne $capture_cell && [get_property $pin direction] eq "output"} {
      lappend cells [list [get_property $cell ref_name] [expr {$arrival - $previous}] [clean_name $cell]]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set name [clean_name $net]
      if {$name ni $nets} {
        if {[$net wire_capacitance [sta::cmd_scene] max] <= 0} {
          error "net $name from $launch to $capture has no parasitics"
        }
        lappend nets $name
      }
    }
    set previous $arrival
  }
  if {!$started || ![llength $nets]} {
    error "the $side path from $launch to $capture has no points after its launch register"
  }
  set main {}
  foreach cell [lrange [lsort -real -decreasing -index 1 $cells] 0 2] {
    lappend main [format "%s %.2f" [string map {sg13g2_ ""} [lindex $cell 0]] [lindex $cell 1]]
  }

  set ::measured($key) [dict create launch [clean_name $launch_cell] capture [clean_name $capture_cell] \
    slack $slack delay $delay cycles $cycles cells [llength $cells] main [join $main ", "] nets $nets]
  return $::measured($key)
}

proc group {label pattern ports {first 0} {last 1000000}} {
  if {[dict exists $::groups $label]} {
    return $label
  }
  set cells [registers $pattern $first $last]
  dict set ::groups $label [dict create cells $cells pins [data_pins $cells $ports]]
  return $label
}

proc timing {} {
  global root

  # INPUTS
  set corner [setting CORNER slow]
  switch -- $corner {
    slow {
      set corner_name slow_1p08V_125C
      set sram_corner slow_1p08V_125C
      set side max
    }
    fast {
      set corner_name fast_1p32V_m40C
      set sram_corner fast_1p32V_m55C
      set side min
    }
    default {
      error "CORNER must be slow or fast, not $corner"
    }
  }
  set development [setting DEVELOPMENT 0]
  set top_netlist [need_file [setting TOP_NETLIST ""] "top netlist"]
  set partition_netlist [need_file [setting PARTITION_NETLIST ""] "partition netlist"]
  set top_spef [need_file [setting TOP_SPEF ""] "top SPEF"]
  set partition_spef [need_file [setting PARTITION_SPEF ""] "partition SPEF"]
  set ::scratch [setting OUT $root/build/own_checks/bank_paths]
  file mkdir $::scratch
  set sram RM_IHPSG13_1P_512x64_c2_bm_bist
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib]

  # NETLIST
  foreach library $libraries {
    read_liberty [need_file $library "Liberty"]
  }
  read_verilog $top_netlist
  read_verilog $partition_netlist
  if {![link_design -no_black_boxes mlc_top]} {
    error "mlc_top does not link"
  }
  set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == mlc_bank_lane" *] {get_full_name $cell}]]
  if {$partitions ne {u_bank_lane0 u_bank_lane1 u_bank_lane2 u_bank_lane3}} {
    error "partition instances are {$partitions}, not u_bank_lane0 to u_bank_lane3"
  }

  # PARASITICS
  read_parasitics $top_spef
  foreach partition $partitions {
    read_parasitics $partition_spef -path $partition
  }

  # CONSTRAINTS
  set ::SIGNOFF_MODE func
  if {!$development} {
    set ::clock_tree_built 1
  }
  set here [pwd]
  cd $root
  source flow/mlc_top/mlc_top.sdc
  if {[file exists flow/mlc_top/mlc_top_func.sdc]} {
    source flow/mlc_top/mlc_top_func.sdc
  }
  cd $here
  if {!$development} {
    foreach clock [all_clocks] {
      if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }
  set_operating_conditions -analysis_type on_chip_variation

  # REGISTERS
  set ::register_cells {}
  foreach cell [all_registers -cells] {
    dict set ::register_cells [clean_name $cell] $cell
  }
  set ::groups {}
  set flop {\$_DFF\w*}
  set bit {\[(\d+)\]}
  set lane_input lane_in_data_q
  if {[setting FAULT ""] eq "missing-register"} {
    set lane_input lane_in_q
  }

  # STAGES
  # The crossbar turns every bank to every lane in turn; the chain follows the bank's data to
  # the lane of the same position.
  set stages {}
  foreach position {0 1 2 3} {
    set partition u_bank_lane$position
    set lane $position
    foreach bank {0 1 2 3} {
      set read [list \
        [group sequencer "u_sequencer/rd_addr$bit$flop" D] \
        [group "$partition read port" "$partition/rd_addr_q$bit$flop" D] \
        [group "$partition/u_sram$bank read" "$partition/u_sram$bank/u_macro" {A_ADDR\[\d+\]}] \
        [group "$partition capture $bank" "$partition/gen_capture\\\[$bank\\\]\\.captured$bit$flop" D] \
        [group "$partition bank output" "$partition/rd_data$bit$flop" D] \
        [group "crossbar input $position" "u_crossbar/input_data$bit$flop" D [expr {64 * $position}] [expr {64 * $position + 63}]] \
        [group "crossbar output $lane" "u_crossbar/lane_in_data$bit$flop" D [expr {64 * $lane}] [expr {64 * $lane + 63}]] \
        [group "u_bank_lane$lane lane input" "u_bank_lane$lane/$lane_input$bit$flop" D]]
      set steps {"address to port" "address to SRAM" "SRAM read" "capture to bank output" "bank to crossbar" \
        "crossbar turn" "crossbar to lane"}
      set row 0
      foreach launch [lrange $read 0 end-1] capture [lrange $read 1 end] step $steps {
        dict set stages [list read $position $bank [incr row]] [dict replace [measure $side $launch $capture] step $step]
      }

      set write [list \
        [group "write data" "u_write_dist/wr_data$bit$flop" D] [group "$partition write data" "$partition/wr_data_q$bit$flop" D] \
        [group "write address" "u_write_dist/wr_addr$bit$flop" D] [group "$partition write address" "$partition/wr_addr_q$bit$flop" D] \
        [group "$partition write data" "$partition/wr_data_q$bit$flop" D] [group "$partition/u_sram$bank write data" "$partition/u_sram$bank/u_macro" {A_DIN\[\d+\]}] \
        [group "$partition write address" "$partition/wr_addr_q$bit$flop" D] [group "$partition/u_sram$bank write address" "$partition/u_sram$bank/u_macro" {A_ADDR\[\d+\]}]]
      set steps {"data to port" "address to port" "data to SRAM" "address to SRAM"}
      set row 0
      foreach {launch capture} $write step $steps {
        dict set stages [list write $position $bank [incr row]] [dict replace [measure $side $launch $capture] step $step]
      }
    }
  }

  set stream [open $::scratch/stages_$corner.tcl w]
  puts $stream [list dict set ::corners $corner $stages]
  puts $stream [list dict set ::development $corner $development]
  close $stream
  puts "[dict size $stages] stages at $corner_name, $side paths, written to $::scratch/stages_$corner.tcl"
  return 0
}

# Reads one level's layout in a database of its own, so that both levels stay open at once.
proc open_layout {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database [need_file $file "layout"]
  set block [[$database getChip] getBlock]
  if {$block eq "NULL"} {
    error "$file holds no block"
  }
  return $block
}

proc wire_length {name development} {
  if {[regexp {^(u_bank_lane[0-3])/(.*)$} $name -> partition local]} {
    set block $::partition_block
  } else {
    set block $::top_block
    set local $name
  }
  # Port nets keep their brackets in the layout, other bus nets have them escaped.
  set net [$block findNet $local]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $local]]
  }
  if {$net eq "NULL"} {
    error "net $name is not in [$block getName]'s layout"
  }
  set microns [$block getDbUnitsPerMicron]
  if {$development} {
    set box [$net getTermBBox]
    return [expr {double([$box dx] + [$box dy]) / $microns}]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net $name has no routed wire in [$block getName]'s layout"
  }

  # dbWire getLength returns a bare uint64_t pointer in Tcl, so the wire's paths are summed
  # here, point to point, as getLength does.
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set step [odb::new_dbWirePathShape]
  $paths begin $wire
  set length 0
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $step]} {
      set point [$step cget -point]
      incr length [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
      set x [$point getX]
      set y [$point getY]
    }
  }
  odb::delete_dbWirePathShape $step
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return [expr {double($length) / $microns}]
}

proc report {} {
  # INPUTS
  set scratch [setting OUT $::root/build/own_checks/bank_paths]
  set ::corners {}
  set ::development {}
  foreach corner {slow fast} {
    source [need_file $scratch/stages_$corner.tcl "$corner stage data"]
  }
  set development [dict get $::development slow]
  if {[dict get $::development fast] != $development} {
    error "the slow and fast stage data come from different modes"
  }
  set ::top_block [open_layout [setting TOP_ODB ""]]
  set ::partition_block [open_layout [setting PARTITION_ODB ""]]
  set slow [dict get $::corners slow]
  set fast [dict get $::corners fast]
  set basis [expr {$development ? "wire um as half-perimeter of the pins at placement, ideal clocks, NOT SIGN-OFF" \
    : "routed wire um, propagated clocks"}]

  # TABLES
  set counts {}
  set result 0
  foreach position {0 1 2 3} {
    foreach bank {0 1 2 3} {
      set worst {}
      foreach chain {read write} {
        puts ""
        puts [format "%s u_bank_lane%d/u_sram%d: setup at slow, hold at fast, %s" [string toupper $chain] \
          $position $bank $basis]
        puts [format "%-5s %-22s %-52s %-52s %5s %-40s %8s %8s %8s %8s" \
          stage step launch capture cells "main cells (ns)" wire_um delay setup hold]
        set row 1
        set cycles 0
        while {[dict exists $slow [list $chain $position $bank $row]]} {
          set key [list $chain $position $bank $row]
          set stage [dict get $slow $key]
          if {![dict exists $fast $key]} {
            error "no hold data for $key"
          }
          set hold [dict get $fast $key slack]
          set length 0.0
          foreach net [dict get $stage nets] {
            set length [expr {$length + [wire_length $net $development]}]
          }
          set main [dict get $stage main]
          puts [format "%-5d %-22s %-52s %-52s %5d %-40s %8.1f %8.3f %8.3f %8.3f" $row \
            [dict get $stage step] [dict get $stage launch] [dict get $stage capture] [dict get $stage cells] \
            [expr {$main eq "" ? "-" : $main}] $length [dict get $stage delay] [dict get $stage slack] $hold]
          foreach check {setup hold} slack [list [dict get $stage slack] $hold] {
            if {![dict exists $worst $chain $check] || $slack < [lindex [dict get $worst $chain $check] 0]} {
              dict set worst $chain $check [list $slack $row]
            }
            if {$slack < 0} {
              set result 1
            }
          }
          incr cycles [dict get $stage cycles]
          incr row
        }
        dict set worst $chain stages [expr {$row - 1}]
        dict set worst $chain cycles $cycles
      }

      # SUMMARY
      set stages [dict get $worst read stages]
      set cycles [dict get $worst read cycles]
      dict lappend counts [list $stages $cycles] "u_bank_lane$position/u_sram$bank"
      puts [format "SUMMARY u_bank_lane%d u_sram%d: read %d registers, %d stages, %d cycles, worst setup %.3f ns (stage %d), worst hold %.3f ns (stage %d); write worst setup %.3f ns, worst hold %.3f ns" \
        $position $bank [expr {$stages + 1}] $stages $cycles {*}[dict get $worst read setup] {*}[dict get $worst read hold] \
        [lindex [dict get $worst write setup] 0] [lindex [dict get $worst write hold] 0]]
    }
  }

  # EQUAL LATENCY
  puts ""
  if {[dict size $counts] != 1} {
    dict for {count banks} $counts {
      puts "read stages and cycles $count: $banks"
    }
    error "the read paths of the banks differ in length"
  }
  lassign [lindex [dict keys $counts] 0] stages cycles
  puts "READ LATENCY: $stages register stages, $cycles cycles from address register to lane input register, for all 16 banks"
  return $result
}

set step [setting STEP timing]
if {$step ni {timing report}} {
  puts "ERROR bank_paths: STEP must be timing or report, not $step"
  exit 2
}
if {[catch {$step} result]} {
  puts "ERROR bank_paths $step: $result"
  exit 2
}
exit $result

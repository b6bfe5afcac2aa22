set ::clock_offset_procs_only 1
source [file join [file dirname [file normalize [info script]]] clock_offset.tcl]

# PARTITION BUDGETS
# The partition's own SDC, read on the partition alone in functional mode before the tree, so
# that every delay counts from '-clock clk', and written back out resolved.
proc write_budgets {file} {
  global root sram
  set signoff [setting SIGNOFF $root/build/signoff]
  set netlist [need_file [setting PARTITION_NETLIST $signoff/mlc_bank_lane/layout/final.v] "partition netlist"]
  set sdc [need_file [setting PARTITION_SDC $root/flow/mlc_bank_lane/mlc_bank_lane.sdc] "partition SDC"]
  read_liberty [need_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib "Liberty"]
  read_liberty [need_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib "Liberty"]
  read_verilog $netlist
  if {![link_design mlc_bank_lane]} {
    error "mlc_bank_lane does not link"
  }
  set ::SIGNOFF_MODE func
  set here [pwd]
  cd $root
  source $sdc
  cd $here
  write_sdc -no_timestamp $file
}

# {input|output {max|min {port delay}}}, the period and the uncertainties of clk, from the
# written SDC. Only the commands named here are read; the rest of the file is skipped.
proc read_budgets {file} {
  set reader [interp create -safe]
  $reader eval {
    set delays {}
    set clock {}
    proc unknown {args} {}
    proc get_clocks {args} { return [lindex $args end] }
    proc get_ports {args} { return [lindex $args end] }
    proc create_clock {args} {
      global clock
      dict set clock period [lindex $args [expr {[lsearch $args -period] + 1}]]
    }
    proc set_clock_uncertainty {args} {
      global clock
      foreach side {setup hold} {
        set at [lsearch $args -$side]
        if {$at >= 0} {
          dict set clock $side [lindex $args [expr {$at + 1}]]
        }
      }
    }
    proc delay {direction arguments} {
      global delays
      set sides {}
      set value ""
      set clock ""
      for {set at 0} {$at < [llength $arguments] - 1} {incr at} {
        set word [lindex $arguments $at]
        switch -- $word {
          -max { lappend sides max }
          -min { lappend sides min }
          -clock { set clock [lindex $arguments [incr at]] }
          -reference_pin { error "a reference pin in the partition's budgets before the tree" }
          -clock_fall { error "a budget against the falling edge" }
          -rise - -fall - -add_delay {}
          default { set value $word }
        }
      }
      if {$clock ne "clk" || ![string is double -strict $value]} {
        error "unread budget: set_${direction}_delay $arguments"
      }
      if {![llength $sides]} {
        set sides {max min}
      }
      foreach port [lindex $arguments end] {
        foreach side $sides {
          if {[dict exists $delays $direction $side $port]} {
            set old [dict get $delays $direction $side $port]
            set value [expr {$side eq "max" ? min($old, $value) : max($old, $value)}]
          }
          dict set delays $direction $side $port $value
        }
      }
    }
    proc set_input_delay {args} { delay input $args }
    proc set_output_delay {args} { delay output $args }
  }
  set stream [open [need_file $file "written partition SDC"]]
  set text [read $stream]
  close $stream
  $reader eval $text
  set delays [$reader eval {set delays}]
  set clock [$reader eval {set clock}]
  interp delete $reader
  foreach key {period setup hold} {
    if {![dict exists $clock $key]} {
      error "the partition's SDC gives clk no $key"
    }
  }
  foreach direction {input output} {
    foreach side {max min} {
      if {![dict exists $delays $direction $side]} {
        error "the partition's SDC sets no $direction delay -$side"
      }
    }
  }
  return [list $delays $clock]
}

proc group_of {port} {
  regsub {\[\d+\]$} $port {[*]} group
  return $group
}

# Leaf pins on the partition's side of a port: the loads of an input, the driver of an output.
proc inside_pins {partition port direction} {
  set net [get_nets -quiet $partition/$port]
  if {$net eq ""} {
    error "no net $partition/$port"
  }
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    if {![get_property $pin is_hierarchical]} {
      lappend found $pin
    }
  }
  return $found
}

# A huge or missing value means that no constrained path passes.
proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# CHECKS
# All four are against the partition registers' mean clock arrival M at the position, with the
# partition's own budget and uncertainty. The required time of an output is the pin's arrival
# plus its slack, so it holds the top's capture uncertainty and the path's pessimism credit.
proc check_corner {corner budgets clock tighter} {
  set period [dict get $clock period]
  set setup_uncertainty [dict get $clock setup]
  set hold_uncertainty [dict get $clock hold]
  load_flat_design $corner
  set flat_period [get_property [get_clocks clk] period]
  if {abs($flat_period - $period) > 1e-4} {
    error "clk has period $flat_period ns in the top, $period ns in the partition's SDC"
  }
  set arrivals [register_arrivals]
  set checks [expr {$corner eq "slow" ? {input_max output_max} : {input_min output_min}}]
  # Scan ports are timed in shift mode. lane_pair is tied in the top, low in positions 0 and 1
  # and high in 2 and 3, so no path reaches it.
  set excluded {clk scan_en scan_in scan_out}
  set tied {lane_pair}

  set status 0
  foreach partition $::partitions {
    set mean [lindex [spread [dict get $arrivals [list clk $partition]]] 1]
    puts [format "BUDGET %s %s: partition registers' mean clock arrival %.3f ns" $corner $partition $mean]
    foreach check $checks {
      lassign [split $check _] direction side
      set pin_direction [expr {$direction eq "input" ? "input" : "output"}]
      set worst {}
      set untimed {}
      set groups {}
      set ports 0
      dict for {port budget} [dict get $budgets $direction $side] {
        regsub {\[\d+\]$} $port {} base
        if {$base in $excluded} continue
        set pins [inside_pins $partition $port $pin_direction]
        if {![llength $pins]} {
          error "$partition/$port has no leaf $pin_direction pin inside the partition"
        }
        incr ports
        set values {}
        foreach pin $pins {
          foreach edge {rise fall} {
            set arrival [get_property $pin arrival_${side}_$edge]
            if {$direction eq "input"} {
              if {[timed $arrival]} {
                lappend values $arrival
              }
            } else {
              set slack [get_property $pin slack_${side}_$edge]
              if {[timed $arrival] && [timed $slack]} {
                lappend values [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
              }
            }
          }
        }
        if {![llength $values]} {
          if {$base ni $tied} {
            lappend untimed $port
          }
          continue
        }
        switch -- $check {
          input_max {
            set actual [tcl::mathfunc::max {*}$values]
            set margin [expr {$mean + $budget - $tighter - $actual}]
          }
          input_min {
            set actual [tcl::mathfunc::min {*}$values]
            set margin [expr {$actual - ($mean + $budget + $tighter)}]
          }
          output_max {
            set actual [tcl::mathfunc::min {*}$values]
            set margin [expr {$actual - ($mean + $period - $setup_uncertainty - ($budget - $tighter))}]
          }
          output_min {
            set actual [tcl::mathfunc::max {*}$values]
            set margin [expr {($mean + $hold_uncertainty - ($budget + $tighter)) - $actual}]
          }
        }
        set relative [expr {$actual - $mean}]
        set group [group_of $port]
        if {![dict exists $groups $group] || $margin < [dict get $groups $group]} {
          dict set groups $group $margin
        }
        if {![llength $worst] || $margin < [lindex $worst 0]} {
          set worst [list $margin $port $budget $relative [get_full_name [lindex $pins 0]]]
        }
      }
      if {![llength $worst]} {
        error "$partition: no $check port is timed"
      }
      lassign $worst margin port budget relative pin
      set verdict [expr {$margin < 0 ? "FAIL" : "PASS"}]
      if {$margin < 0} {
        set status 1
      }
      puts [format "  %s %s %-10s worst %-18s margin %7.3f ns  budget %6.3f%s ns  top side %+7.3f ns from M  (%s at %s)  %d ports" \
        $verdict $partition $check [group_of $port] $margin $budget \
        [expr {$tighter ? [format " (%.2f tighter)" $tighter] : ""}] $relative $port $pin $ports]
      set short {}
      dict for {group margin} $groups {
        if {$margin < 0} {
          lappend short [format "%s %.3f" $group $margin]
        }
      }
      if {[llength $short]} {
        puts "    short: [join [lsort -real -index 1 $short] {, }]"
      }
      if {[llength $untimed]} {
        puts "    FAIL without a $side path: [lsort -unique [lmap port $untimed {group_of $port}]]"
        set status 1
      }
    }
  }
  return $status
}

# EARLIEST LAUNCH
# The top register and its delay to the partition pin behind the earliest input arrival at the
# fast corner, which is the launch term of the input minimum.
proc earliest_launch {ports} {
  foreach partition $::partitions {
    set earliest {}
    foreach pin [concat {*}[lmap port $ports {inside_pins $partition $port input}]] {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_min_$edge]
        if {[timed $arrival] && (![llength $earliest] || $arrival < [lindex $earliest 0])} {
          set earliest [list $arrival $pin]
        }
      }
    }
    if {![llength $earliest]} {
      error "$partition: no input arrival"
    }
    lassign $earliest arrival pin
    set path_end [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1] 0]
    if {$path_end eq ""} {
      error "$partition: no min path through [get_full_name $pin]"
    }
    set start [get_property $path_end startpoint]
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
    if {[llength $clock_pin] != 1} {
      error "$partition: the path through [get_full_name $pin] starts at [get_full_name $start], not at a register"
    }
    set launch [get_property $clock_pin arrival_min_rise]
    set middle [sta::time_sta_ui [lindex [dict values [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1] clk]] 0]]
    puts [format "LAUNCH fast %s: earliest input %s at %.3f ns, from %s, clock early %.3f ns (mean of early and late %.3f ns), clock to pin %.3f ns" \
      $partition [get_full_name $pin] $arrival [get_full_name $start] $launch $middle [expr {$arrival - $launch}]]
  }
}

proc run {} {
  set step [setting STEP flat]
  set scratch [setting OUT [file join $::root build/own_checks/budget_check]]
  file mkdir $scratch
  set written [file join $scratch partition_func.sdc]
  if {$step eq "budgets"} {
    write_budgets $written
    return 0
  }
  lassign [read_budgets $written] budgets clock
  set tighter [setting TIGHTER 0]
  set corner [setting CORNER slow]
  set status [check_corner $corner $budgets $clock $tighter]
  if {$corner eq "fast"} {
    set ports {}
    dict for {port budget} [dict get $budgets input min] {
      if {![regexp {^(clk|scan_en|scan_in)} $port]} {
        lappend ports $port
      }
    }
    earliest_launch $ports
  }
  return $status
}

if {[catch {run} result]} {
  puts "ERROR budget_check: $result"
  exit 2
}
exit $result

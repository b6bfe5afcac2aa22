proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing file: $path"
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

proc rise_fall {mark} {
  return [expr {$mark eq "^" ? "rise" : "fall"}]
}

# INPUT CHECKS
# As in the view, each input arrives at 0 at the edge of the clock that captures it, and the
# outputs are left out, so that the worst path from an input in each group ends at a check.
proc measure_inputs {table} {
  set inputs [all_inputs -no_clocks]
  set_false_path -to [all_outputs]
  foreach clock [all_clocks] {
    foreach other [all_clocks] {
      unset_input_delay -clock $other $inputs
    }
    set_input_delay 0 -clock $clock $inputs
    set clock_name [get_name $clock]
    foreach port $inputs {
      set name [get_full_name $port]
      foreach rf {rise fall} {
        foreach side {max min} {
          set worst ""
          foreach path_end [find_timing_paths -${rf}_from $port -to $clock -path_delay $side -group_path_count 1] {
            if {[$path_end is_unconstrained] || [$path_end target_clk] eq "NULL"} continue
            set arrival [$path_end data_arrival_time]
            set tree [$path_end target_clk_delay]
            set check [$path_end margin]
            set margin [sta::time_sta_ui [expr {$side eq "max" ? $arrival - $tree + $check : $tree - $arrival + $check}]]
            if {$worst eq "" || $margin > $worst} {
              set worst $margin
            }
          }
          if {$worst ne ""} {
            puts $table [list [expr {$side eq "max" ? "setup" : "hold"}] $name $rf $clock_name $worst]
          }
        }
      }
    }
  }
}

# CLOCK TREE
# The earliest and latest clock arrival at the registers, through the clock pins of macros to
# the registers behind them.
proc clock_tree {table} {
  set latency [output_of {report_clock_latency -include_internal_latency -digits 5}]
  set clock ""
  set rf ""
  foreach line [split $latency \n] {
    regexp {^Clock (\S+)} $line -> clock
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
      set rf [expr {$from eq $to ? $from : ""}]
    }
    if {$rf ne "" && [regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> min max]} {
      puts $table [list tree_min $clock $rf $min]
      puts $table [list tree_max $clock $rf $max]
    }
  }
}

# write_timing_model stops its clock tree paths at the clock pins of macros, without the
# insertion behind them. Rewrites them with the underated arrival at the registers.
proc restate_clock_tree {view} {
  unset_timing_derate
  set table [open $view.tree w]
  clock_tree $table
  close $table
  set tree {}
  set stream [open $view.tree]
  while {[gets $stream line] >= 0} {
    dict set tree [lrange $line 0 2] [lindex $line 3]
  }
  close $stream
  file delete $view.tree

  set stream [open $view]
  set lines [split [read $stream] \n]
  close $stream
  set pin ""
  set type ""
  set kind ""
  set rewritten 0
  set result {}
  foreach line $lines {
    set text [string trim $line]
    regexp {^pin\("(.+)"\)} $text -> pin
    if {[regexp {^timing\(\)} $text]} {
      set type ""
    }
    regexp {^timing_type : (\S+);} $text -> type
    regexp {^cell_(rise|fall)\(} $text -> kind
    if {$kind ne "" && $type in {min_clock_tree_path max_clock_tree_path} && [regexp {^values\("[^"]*"\);} $text]} {
      set key [list [expr {$type eq "min_clock_tree_path" ? "tree_min" : "tree_max"}] $pin $kind]
      if {![dict exists $tree $key]} {
        error "no clock arrival for $key"
      }
      set line [regsub {values\("[^"]*"\)} $line [format {values("%.5f")} [dict get $tree $key]]]
      incr rewritten
      set kind ""
    }
    lappend result $line
  }
  if {$rewritten != [dict size $tree]} {
    error "$rewritten clock tree arcs in $view for [dict size $tree] arrivals"
  }
  set stream [open $view w]
  puts -nonewline $stream [join $result \n]
  close $stream
  puts "clock tree: $rewritten arcs of $view"
}

# DERATED CHECKS
# write_timing_model times the view without the SDC's derates, and a parent derates only the
# view's delays, not its checks. Rewrites each setup and hold arc of the view with the margin
# timed with the derates in this session. The port delays must count from the clock edge.
proc derate_view_checks {view} {
  set table [open $view.margins w]
  measure_inputs $table
  close $table
  set margins {}
  set stream [open $view.margins]
  while {[gets $stream line] >= 0} {
    dict set margins [lrange $line 0 3] [lindex $line 4]
  }
  close $stream
  file delete $view.margins

  set stream [open $view]
  set lines [split [read $stream] \n]
  close $stream
  set pin ""
  set type ""
  set related ""
  set kind ""
  set rewritten 0
  set result {}
  foreach line $lines {
    set text [string trim $line]
    regexp {^pin\("(.+)"\)} $text -> pin
    if {[regexp {^timing\(\)} $text]} {
      set type ""
      set related ""
    }
    regexp {^related_pin : "(\S+)";} $text -> related
    regexp {^timing_type : (\S+);} $text -> type
    regexp {^(rise|fall)_constraint\(} $text -> kind
    if {$kind ne "" && $type in {setup_rising hold_rising} && [regexp {^values\("[^"]*"\);} $text]} {
      set key [list [expr {$type eq "setup_rising" ? "setup" : "hold"}] $pin $kind $related]
      if {![dict exists $margins $key]} {
        error "no derated margin for $key"
      }
      set line [regsub {values\("[^"]*"\)} $line [format {values("%.5f")} [dict get $margins $key]]]
      incr rewritten
      set kind ""
    }
    lappend result $line
  }
  if {$rewritten != [dict size $margins]} {
    error "$rewritten check arcs in $view for [dict size $margins] derated margins"
  }
  set stream [open $view w]
  puts -nonewline $stream [join $result \n]
  close $stream
  puts "derated checks: $rewritten arcs of $view"
}

# NETLIST
# Times the level's netlist and parasitics with its SDC in mode view, and writes the figures that
# write_timing_model puts into the view: for each input, the largest setup and hold margin
# against each clock (data arrival from the port, clock latency and check), the latest
# clock-to-output at each output, and the earliest and latest clock arrival at the registers.
proc time_netlist {} {
  set level [setting LEVEL]
  foreach library [setting LIBS] {
    read_liberty [need_file $library]
  }
  read_verilog [need_file [setting NETLIST]]
  if {![link_design $level]} {
    error "$level does not link"
  }
  set log [output_of {read_spef [need_file [setting SPEF]]}]
  if {[regexp -all -line {^Warning.*not found} $log]} {
    puts $log
    error "names in the SPEF are not in the netlist"
  }

  # Read before the clock is propagated, so that the port budgets count from the clock edge
  # and not from a reference pin, which OpenSTA can't unset afterwards.
  set ::env(TIMING_VIEW) 1
  read_sdc [need_file [setting SDC]]
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  if {![setting DERATE 1]} {
    unset_timing_derate
  }

  set table [open [setting OUT] w]

  clock_tree $table

  # CLOCK TO OUTPUT
  set outputs [all_outputs]
  foreach port $outputs {
    set name [get_full_name $port]
    puts $table [list load $name [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
    foreach rf {rise fall} {
      foreach path_end [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 1] {
        if {[$path_end is_unconstrained]} continue
        set clock [get_name [get_property $path_end startpoint_clock]]
        puts $table [list output $name $rf $clock [sta::time_sta_ui [$path_end data_arrival_time]]]
      }
      # A level with an early view also gets the earliest clock-to-output from each clock.
      if {[setting EARLY_OUTPUTS 0]} {
        foreach clock [all_clocks] {
          foreach path_end [find_timing_paths -from $clock -${rf}_to $port -path_delay min -group_path_count 1] {
            if {[$path_end is_unconstrained]} continue
            puts $table [list output_min $name $rf [get_name $clock] [sta::time_sta_ui [$path_end data_arrival_time]]]
          }
        }
      }
    }
  }

  measure_inputs $table
  close $table
}

# VIEW
# Reads the Liberty view back and writes the same figures from its arcs, the clock-to-output
# tables evaluated at the output pin's capacitance plus the SDC's load.
proc interpolate {axis values load} {
  set count [llength $axis]
  if {$count != [llength $values] || $count < 2} {
    error "table of $count loads and [llength $values] values"
  }
  set index 0
  while {$index < $count - 2 && $load > [lindex $axis $index+1]} {
    incr index
  }
  lassign [lrange $axis $index $index+1] x0 x1
  lassign [lrange $values $index $index+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc numbers {text} {
  return [string map {, " " \" ""} $text]
}

proc read_view {} {
  set level [setting LEVEL]
  set view [need_file [setting VIEW]]
  # An early view gives only its clock-to-output figures, as the earliest ones.
  set early [expr {[setting VIEW_KIND late] eq "early"}]
  read_liberty $view
  if {[get_lib_cells -quiet */$level] eq ""} {
    error "$view has no cell $level"
  }

  set loads {}
  set stream [open [need_file [setting NETLIST_TABLE]]]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "load"} {
      dict set loads [lindex $line 1] [lindex $line 2]
    }
  }
  close $stream

  set table [open [setting OUT] w]
  set stream [open $view]
  set pin ""
  set capacitance 0
  set type ""
  set related ""
  set table_kind ""
  set axis {}
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^pin\("(.+)"\)} $line -> pin]} {
      set type ""
      continue
    }
    if {$pin eq ""} continue
    regexp {^capacitance : ([-0-9.eE]+);} $line -> capacitance
    if {[regexp {^timing\(\)} $line]} {
      set type ""
      set related ""
    }
    regexp {^related_pin : "(\S+)";} $line -> related
    regexp {^timing_type : (\S+);} $line -> type
    if {[regexp {^(rise|fall)_constraint\(} $line -> table_kind]} continue
    if {[regexp {^cell_(rise|fall)\(} $line -> table_kind]} {
      set axis {}
      continue
    }
    if {[regexp {^(rise|fall)_transition\(} $line]} {
      set table_kind ""
      continue
    }
    if {[regexp {^index_1\((.*)\);} $line -> text]} {
      set axis [numbers $text]
      continue
    }
    if {[regexp {^values\((.*)\);} $line -> text] && $table_kind ne ""} {
      set values [numbers $text]
      if {$early && $type ne "rising_edge"} {
        set table_kind ""
        continue
      }
      switch -- $type {
        setup_rising { puts $table [list setup $pin $table_kind $related [lindex $values 0]] }
        hold_rising { puts $table [list hold $pin $table_kind $related [lindex $values 0]] }
        min_clock_tree_path { puts $table [list tree_min $pin $table_kind [lindex $values 0]] }
        max_clock_tree_path { puts $table [list tree_max $pin $table_kind [lindex $values 0]] }
        rising_edge {
          if {![dict exists $loads $pin]} {
            error "no load for output $pin"
          }
          set load [expr {$capacitance + [dict get $loads $pin]}]
          puts $table [list [expr {$early ? "output_min" : "output"}] $pin $table_kind $related \
            [interpolate $axis $values $load]]
        }
        default { error "timing type $type at $pin is not compared" }
      }
      set table_kind ""
    }
  }
  close $stream
  close $table
}

# VIEW CONSTRAINTS
# Reads the hand-off SDC for the Liberty view onto a design that holds one instance of the view
# and the level's ports only, and fails on any object it does not find.
proc check_view_sdc {} {
  set level [setting LEVEL]
  foreach library [setting LIBS] {
    read_liberty [need_file $library]
  }
  # A level's early view is its minimum library.
  if {[info exists ::env(EARLY_VIEW)]} {
    read_liberty -min [need_file $::env(EARLY_VIEW)]
  }
  set cell [lindex [get_lib_cells -quiet */$level] 0]
  if {$cell eq ""} {
    error "no Liberty cell $level"
  }
  set buses {}
  set directions {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        regexp {\[(\d+)\]$} [get_name $member] -> bit
        dict lappend buses [get_name $port] $bit
      }
      $members finish
    } else {
      dict set buses [get_name $port] {}
    }
    dict set directions [get_name $port] [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  }
  $iterator finish
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set range ""
    if {[llength $bits]} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper [file join [file dirname [setting OUT]] ${level}_parent.v]
  set stream [open $wrapper w]
  puts $stream "module ${level}_parent ([join [dict keys $buses] {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  $level view ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  if {![link_design ${level}_parent]} {
    error "${level}_parent does not link"
  }

  set log [output_of {read_sdc [need_file [setting VIEW_SDC]]}]
  set stream [open [setting OUT] w]
  puts $stream $log
  close $stream
  set missing [regexp -all -line -nocase {^(Warning|Error).*(not found|no .* match|unknown)} $log]
  set others [expr {[regexp -all -line {^(Warning|Error)} $log] - $missing}]
  puts "[setting VIEW_SDC]: $missing missing objects, $others other messages"
  if {$others} {
    puts [string trim $log]
  }
  if {$missing} {
    puts [join [lrange [split [string trim $log] \n] 0 4] \n]
    exit 1
  }
}

# COMPARISON
# A parent derates the view's delays but not its checks, so the setup and hold arcs are held
# against the derated netlist, and the clock-to-output and clock tree figures against the
# underated one. Every figure of one side must be on the other. Prints the largest difference of
# each kind with its pin, and fails above the tolerance.
proc read_table {file} {
  set found {}
  set stream [open [need_file $file]]
  while {[gets $stream line] >= 0} {
    set kind [lindex $line 0]
    if {$kind eq "load"} continue
    dict set found [lrange $line 0 end-1] [lindex $line end]
  }
  close $stream
  return $found
}

proc compare {} {
  set tolerance [setting TOLERANCE 0.020]
  set label [setting LABEL]
  set derated [read_table [setting NETLIST_TABLE]]
  set underated [read_table [setting UNDERATED_TABLE]]
  set netlist {}
  dict for {key value} $derated {
    if {[lindex $key 0] in {setup hold}} {
      dict set netlist $key $value
    }
  }
  dict for {key value} $underated {
    if {[lindex $key 0] ni {setup hold}} {
      dict set netlist $key $value
    }
  }
  set view {}
  foreach file [setting VIEW_TABLE] {
    set view [dict merge $view [read_table $file]]
  }
  set failed 0
  set missing 0
  foreach key [lsort -unique [concat [dict keys $netlist] [dict keys $view]]] {
    if {![dict exists $netlist $key] || ![dict exists $view $key]} {
      incr missing
      if {$missing <= 5} {
        puts "MISSING $label: $key only in [expr {[dict exists $view $key] ? "view" : "netlist"}]"
      }
      continue
    }
    set kind [lindex $key 0]
    set difference [expr {[dict get $view $key] - [dict get $netlist $key]}]
    if {![info exists worst($kind)] || abs($difference) > abs([lindex $worst($kind) 0])} {
      set worst($kind) [list $difference [lrange $key 1 end] [dict get $view $key] [dict get $netlist $key]]
    }
    incr count($kind)
  }
  set kinds {setup hold output tree_max tree_min}
  foreach key [concat [dict keys $netlist] [dict keys $view]] {
    if {[lindex $key 0] eq "output_min"} {
      lappend kinds output_min
      break
    }
  }
  foreach kind $kinds {
    if {![info exists worst($kind)]} {
      puts [format "%-22s %-9s no figures" $label $kind]
      set failed 1
      continue
    }
    lassign $worst($kind) difference where view_value netlist_value
    set verdict [expr {abs($difference) > $tolerance ? "FAIL" : "ok"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%-22s %-9s %5d  largest %+8.4f ns  view %8.4f  netlist %8.4f  %-4s  %s" \
      $label $kind $count($kind) $difference $view_value $netlist_value $verdict $where]
  }
  if {$missing} {
    puts "MISSING $label: $missing figures in one table only"
    set failed 1
  }
  exit $failed
}

if {[info exists ::env(STEP)] && [catch {
  switch -- [setting STEP] {
    netlist { time_netlist }
    view { read_view }
    compare { compare }
    sdc { check_view_sdc }
    default { error "STEP must be netlist, view, compare or sdc" }
  }
} message]} {
  puts "ERROR: $message"
  exit 2
}

# The helpers and check_view_sdc come from the view check, whose own steps run only with STEP
# set.
source [file join [file dirname [file normalize [info script]]] view_check.tcl]

# PORT SLACKS
# The worst setup and hold slack from each input and to each output, as a parent reads them.
proc port_slacks {file} {
  set table [open $file w]
  foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
    foreach port $ports {
      foreach {kind side} {setup max hold min} {
        set worst ""
        foreach path_end [find_timing_paths -$direction $port -path_delay $side -group_path_count 1] {
          if {[$path_end is_unconstrained]} continue
          set slack [sta::time_sta_ui [$path_end slack]]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst ne ""} {
          puts $table [list $kind [get_full_name $port] $worst]
        }
      }
    }
  }
  close $table
}

# NETLIST PORT SLACKS
# The level's netlist and parasitics with the hand-off constraints for the netlist, whose port
# delays count from a reference register. The spread of the registers' derated clock arrival
# bounds how far that register can be from the mean that the view's constraints use.
proc time_netlist_ports {} {
  set level [setting LEVEL]
  foreach library [setting LIBS] {
    read_liberty [need_file $library]
  }
  read_verilog [need_file [setting NETLIST]]
  if {![link_design $level]} {
    error "$level does not link"
  }
  read_spef [need_file [setting SPEF]]
  read_sdc [need_file [setting NETLIST_SDC]]
  set_propagated_clock [all_clocks]
  port_slacks [setting OUT]
  set tree [open [setting OUT].tree w]
  clock_tree $tree
  close $tree
  set low ""
  set high ""
  set stream [open [setting OUT].tree]
  while {[gets $stream line] >= 0} {
    set value [lindex $line 3]
    if {[lindex $line 0] eq "tree_min" && ($low eq "" || $value < $low)} {
      set low $value
    }
    if {[lindex $line 0] eq "tree_max" && ($high eq "" || $value > $high)} {
      set high $value
    }
  }
  close $stream
  file delete [setting OUT].tree
  if {$low eq ""} {
    error "no clock arrival at the registers"
  }
  set stream [open [setting OUT] a]
  puts $stream [list spread [expr {$high - $low}]]
  close $stream
}

# VIEW PORT SLACKS
# The view's constraints, read as the view check reads them, then timed on the view.
proc time_view_ports {} {
  check_view_sdc
  port_slacks [setting PORTS_OUT]
}

# PORT SLACK COMPARISON
# The view and its constraints against the netlist and its constraints, port by port. They can
# differ by the reference register's distance from the mean arrival, which the spread of the
# registers' arrivals bounds.
proc compare_ports {} {
  set tolerance [setting TOLERANCE 0.020]
  set label [setting LABEL]
  set netlist [read_table [setting NETLIST_PORTS]]
  set view [read_table [setting VIEW_PORTS]]
  if {![dict exists $netlist spread]} {
    error "no clock spread in [setting NETLIST_PORTS]"
  }
  set bound [expr {$tolerance + [dict get $netlist spread]}]
  dict unset netlist spread
  set missing 0
  set failed 0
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
      set worst($kind) [list $difference [lindex $key 1] [dict get $view $key] [dict get $netlist $key]]
    }
    incr count($kind)
  }
  foreach kind {setup hold} {
    if {![info exists worst($kind)]} {
      puts [format "%-28s %-5s no port slacks" $label $kind]
      set failed 1
      continue
    }
    lassign $worst($kind) difference where view_value netlist_value
    set verdict [expr {abs($difference) > $bound ? "FAIL" : "ok"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%-28s %-5s %4d ports  largest %+8.4f ns  view %8.4f  netlist %8.4f  bound %.4f  %-4s  %s" \
      $label $kind $count($kind) $difference $view_value $netlist_value $bound $verdict $where]
  }
  if {$missing} {
    puts "MISSING $label: $missing port slacks on one side only"
    set failed 1
  }
  exit $failed
}

if {[catch {
  switch -- [setting PORT_STEP] {
    netlist { time_netlist_ports }
    view { time_view_ports }
    compare { compare_ports }
    default { error "PORT_STEP must be netlist, view or compare" }
  }
} message]} {
  puts "ERROR: $message"
  exit 2
}

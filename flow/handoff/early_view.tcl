# EARLY VIEW
# write_timing_model gives each output one clock-to-output arc, timed on the output's latest
# path. A parent that times hold with that arc reads the output changing as late as it can,
# which is optimistic wherever the output's earliest path is much shorter: at the top's AHB
# outputs, the view read hold up to 2.07 ns better at fast than the netlist did (run 18's
# build). The early view is the same view in which each output's clock-to-output tables are
# moved down by the difference between the latest and the earliest path to that output, for
# each edge and each launching clock, both timed underated with no port load, as the view's own
# arcs are. A parent reads it as the minimum library of its corner, with the view as the
# maximum one. Called in the view step after write_timing_model, with the derates unset.
proc write_early_view {view early library_name} {
  # derate_view_checks (scripts/view_check.tcl) has made every output a false path.
  unset_path_exceptions -to [all_outputs]
  set shifts {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      foreach rf {rise fall} {
        set arrival {}
        foreach side {max min} {
          foreach path_end [find_timing_paths -from $clock -${rf}_to $port -path_delay $side -group_path_count 1] {
            if {[$path_end is_unconstrained]} continue
            dict set arrival $side [sta::time_sta_ui [$path_end data_arrival_time]]
          }
        }
        if {[dict size $arrival] == 1} {
          error "$name $rf from $clock_name has only a [dict keys $arrival] path"
        }
        if {[dict size $arrival] == 2} {
          set shift [expr {[dict get $arrival max] - [dict get $arrival min]}]
          if {$shift < 0} {
            error "$name $rf from $clock_name: earliest path later than the latest"
          }
          dict set shifts [list $name $rf $clock_name] $shift
        }
      }
    }
  }

  set stream [open $view]
  set lines [split [read $stream] \n]
  close $stream
  set pin ""
  set type ""
  set related ""
  set kind ""
  set rewritten 0
  set largest {0 ""}
  set result {}
  foreach line $lines {
    set text [string trim $line]
    if {[regexp {^library \((\S+)\)} $text -> old_name]} {
      set line [string map [list "($old_name)" "($library_name)"] $line]
    }
    regexp {^pin\("(.+)"\)} $text -> pin
    if {[regexp {^timing\(\)} $text]} {
      set type ""
      set related ""
    }
    regexp {^related_pin : "(\S+)";} $text -> related
    regexp {^timing_type : (\S+);} $text -> type
    # The clock tree paths stay as they are: the view holds both the earliest and the latest.
    if {[regexp {^cell_(rise|fall)\(} $text -> kind]} {
      if {$type in {min_clock_tree_path max_clock_tree_path}} {
        set kind ""
      } elseif {$type ne "rising_edge"} {
        error "a $type delay arc at $pin, which the early view does not restate"
      }
    } elseif {[regexp {^(rise|fall)_(transition|constraint)\(} $text]} {
      set kind ""
    }
    if {$kind ne "" && [regexp {^values\("([^"]*)"\);} $text -> values]} {
      set key [list $pin $kind $related]
      if {![dict exists $shifts $key]} {
        error "no earliest path for $key"
      }
      set shift [dict get $shifts $key]
      if {$shift > [lindex $largest 0]} {
        set largest [list $shift $key]
      }
      set moved [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $shift}]}]
      set line [regsub {values\("[^"]*"\)} $line "values(\"[join $moved ,]\")"]
      incr rewritten
      set kind ""
    }
    lappend result $line
  }
  if {$rewritten != [dict size $shifts]} {
    error "$rewritten clock-to-output tables in $view for [dict size $shifts] earliest paths"
  }
  set stream [open $early w]
  puts -nonewline $stream [join $result \n]
  close $stream
  puts [format "early view: %d clock-to-output tables of %s moved, largest %.3f ns at %s" \
    $rewritten $early {*}$largest]
}

# PARTITION BUDGETS IN THE TOP'S FLOW
# The partition is signed off against the port budgets of its own SDC, and the top must keep to
# the same budgets from its side: take no more than the output maximum after a partition output,
# change no partition input before the input minimum, and so on. Timed by the partition's view,
# the top sees only what this build of the partition does, and a path after lane_out could take
# 0.6 ns more than its budget while flat timing still passed (run 18). So once the clock tree is
# built, the flow gives every clock-to-output arc and every setup and hold check of each
# partition instance the value that its budget allows, at each corner:
#   clock to output, late      insertion + period - setup uncertainty - output maximum
#   clock to output, early     insertion + hold uncertainty - output minimum
#   setup check at an input    period - setup uncertainty - insertion - input maximum
#   hold check at an input     insertion + input minimum - hold uncertainty
# The insertion is the partition registers' mean clock arrival after its clock pin, written
# beside each view (the tree step clocks the pin that much earlier). With these values, a top
# path's slack is its margin against the partition's budget, as scripts/budget_check.sh reads
# it in flat timing. The values are budgets, not delays of cells, so the partition instances
# take no derate. Scan ports are left to their views: they are timed in shift mode. Sign-off
# and the timing views never read this file; they time the partition by its view.
# The minima wait for the routed design, whose parasitics the ECO extracts. At the tree stage
# the placement estimates read 309 hold misses, nearly all at partition inputs, and the repair
# put 390 delay cells in front of the partition inputs, in clusters along the partition edges
# that raised the top's static VDD drop to 1.368% (run 19). On run 18's routed top, which has
# no such cell, the input minima as given here left no negative slack at any of the 744
# partition inputs, and 29 under the ECO's hold margin of 0.07 ns.
namespace eval ::partition_budgets {
  variable here [file dirname [file normalize [info script]]]
  variable excluded {clk scan_en scan_in scan_out}

  # {input|output {max|min {pattern delay}}}, with the period and uncertainties of clk, from the
  # partition's SDC sourced in functional mode in a safe interpreter. Only the commands named
  # here are read; every other command of the file does nothing there.
  proc read_sdc_budgets {file} {
    set reader [interp create -safe]
    $reader eval {
      set ::SIGNOFF_MODE func
      set delays {}
      set clock {}
      proc unknown {args} {}
      proc get_ports {args} { return [lindex $args end] }
      proc get_clocks {args} { return [lindex $args end] }
      proc all_clocks {} { return clk }
      proc at_mean_arrival {clock} { return [list -clock $clock] }
      proc create_clock {args} {
        global clock
        dict set clock name [lindex $args [expr {[lsearch $args -name] + 1}]]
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
            -add_delay {}
            default {
              if {[string index $word 0] eq "-"} {
                error "unread option $word in set_${direction}_delay $arguments"
              }
              set value $word
            }
          }
        }
        if {$clock ne "clk" || ![string is double -strict $value]} {
          error "unread budget: set_${direction}_delay $arguments"
        }
        if {![llength $sides]} {
          set sides {max min}
        }
        foreach pattern [lindex $arguments end] {
          foreach side $sides {
            dict set delays $direction $side $pattern $value
          }
        }
      }
      proc set_input_delay {args} { delay input $args }
      proc set_output_delay {args} { delay output $args }
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    $reader eval $text
    set delays [$reader eval {set delays}]
    set clock [$reader eval {set clock}]
    interp delete $reader
    foreach key {name period setup hold} {
      if {![dict exists $clock $key]} {
        error "the partition's SDC gives its clock no $key"
      }
    }
    if {[dict get $clock name] ne "clk"} {
      error "the partition's clock is [dict get $clock name], not clk"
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

  # The partition registers' mean insertion at a corner, written beside the corner's view, which
  # the flow names among its Liberty files.
  proc insertion {corner} {
    set name mlc_bank_lane_$corner.lib
    foreach variable [list ADDITIONAL_[string toupper $corner]_LIBS [string toupper $corner]_LIBS] {
      if {![info exists ::env($variable)]} continue
      foreach library $::env($variable) {
        if {[file tail $library] eq $name} {
          set file [file rootname $library].insertion
          if {![file readable $file]} {
            error "no mean insertion beside $library"
          }
          set stream [open $file]
          set value [string trim [read $stream]]
          close $stream
          if {![string is double -strict $value]} {
            error "unread mean insertion in $file: $value"
          }
          return $value
        }
      }
    }
    error "no view $name among the flow's Liberty files"
  }

  # A signal net with a detailed route.
  proc routed {} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        return 1
      }
    }
    return 0
  }

  proc apply {} {
    variable here
    variable excluded
    set sides {output max input max}
    if {[routed]} {
      lappend sides output min input min
    }
    lassign [read_sdc_budgets [file join $here .. mlc_bank_lane mlc_bank_lane.sdc]] delays clock
    set period [dict get $clock period]
    set setup_uncertainty [dict get $clock setup]
    set hold_uncertainty [dict get $clock hold]
    set top_period [get_property [get_clocks clk] period]
    if {abs($top_period - $period) > 1e-4} {
      error "clk has period $top_period ns in the top, $period ns in the partition's SDC"
    }
    set instances [get_cells -quiet -filter "ref_name == mlc_bank_lane" *]
    if {![llength $instances]} {
      error "no mlc_bank_lane instance"
    }
    set_timing_derate -late 1.0 -cell_delay $instances
    if {"min" in $sides} {
      set_timing_derate -early 1.0 -cell_delay $instances
    }
    set count 0
    foreach corner {slow fast} {
      set inserted [insertion $corner]
      foreach instance $instances {
        set name [get_full_name $instance]
        set clock_pin [get_pins $name/clk]
        foreach {direction side} $sides {
          dict for {pattern budget} [dict get $delays $direction $side] {
            regsub {\[.*$} $pattern {} base
            if {$base in $excluded} continue
            set pins [get_pins -quiet $name/$pattern]
            if {![llength $pins]} {
              error "no pin $name/$pattern"
            }
            switch -- $direction.$side {
              output.max {
                set value [expr {$inserted + $period - $setup_uncertainty - $budget}]
                set_assigned_delay -cell -scene $corner -max -from $clock_pin -to $pins $value
              }
              output.min {
                set value [expr {$inserted + $hold_uncertainty - $budget}]
                set_assigned_delay -cell -scene $corner -min -from $clock_pin -to $pins $value
              }
              input.max {
                set value [expr {$period - $setup_uncertainty - $inserted - $budget}]
                set_assigned_check -setup -scene $corner -from $clock_pin -to $pins $value
              }
              input.min {
                set value [expr {$inserted + $budget - $hold_uncertainty}]
                set_assigned_check -hold -scene $corner -from $clock_pin -to $pins $value
              }
            }
            incr count [llength $pins]
          }
        }
      }
    }
    puts [format "partition budgets: %d arcs and checks of %d instances at corners slow and fast, %s" \
      $count [llength $instances] [expr {[llength $sides] == 8 ? "maxima and minima" : "maxima only, before routing"}]]
  }
}

::partition_budgets::apply

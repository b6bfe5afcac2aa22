# INSERTION DELAY AND SKEW
# Arrivals are the midpoint of early and late, as the port budgets count them, and the SRAMs
# stay out of the register set. report_clock_skew would count the SRAM lead as skew.
set clock_name [sta::get_name [lindex [sta::all_clocks] 0]]
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_name]
set arrivals {}
dict for {pin corners} $registers {
  dict for {corner time} $corners {
    dict lappend arrivals $corner $time
  }
}
dict for {corner times} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts [format "clock %s corner %s: %d registers, insertion mean %.3f max %.3f ns, skew %.3f ns" \
    $clock_name $corner [llength $times] [sta::time_sta_ui $mean] [sta::time_sta_ui $latest] \
    [sta::time_sta_ui [expr {$latest - $earliest}]]]
}

# SRAM CLOCK LEAD
proc pin_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock]
}

# Registers fed from the pins, through repair buffers if there are any.
proc capture_clock_pins {outputs} {
  set found {}
  for {set depth 0} {$depth < 6 && [llength $outputs]} {incr depth} {
    set next {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $outputs] -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set clocks [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
      if {[llength $clocks]} {
        lappend found {*}$clocks
      } else {
        lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction==output"]
      }
    }
    set outputs $next
  }
  return [lsort -unique $found]
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_name [$inst getName]
  set capture_clocks [capture_clock_pins [get_pins $macro_name/A_DOUT*]]
  if {![llength $capture_clocks]} {
    puts "$macro_name: no capture register found"
    continue
  }
  set capture_times {}
  foreach pin $capture_clocks {
    dict for {corner time} [pin_arrival $pin $clock_name] {
      dict lappend capture_times $corner $time
    }
  }
  dict for {corner time} [pin_arrival [get_pins $macro_name/A_CLK] $clock_name] {
    set times [dict get $capture_times $corner]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%s A_CLK corner %s: arrival %.3f ns, %d capture registers at %.3f ns, lead %.3f ns" \
      $macro_name $corner [sta::time_sta_ui $time] [llength $times] [sta::time_sta_ui $mean] \
      [sta::time_sta_ui [expr {$mean - $time}]]]
  }
}

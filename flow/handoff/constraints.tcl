# MODE CONSTRAINTS
# The project's SDC measures the built tree for its port budgets and sources a helper of the
# sign-off tool. The hand-off copy is written out resolved, one file for each mode, so that it
# stands alone.
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# VIEW MEAN
# A session of its own times the level as its view was written: in mode view, whose clock ports
# have no driver, and without source latency. It prints each clock's mean register arrival.
if {[info exists ::env(VIEW_MEAN)]} {
  set ::env(TIMING_VIEW) 1
  foreach file $::env(SDC) {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  foreach clock [all_clocks] {
    puts [format "view mean %s %.6f" [get_name $clock] [mean_clock_arrival $clock]]
  }
  exit 0
}

set ::SIGNOFF_MODE $::env(MODE)
foreach file $::env(SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set netlist_out [expr {[info exists ::env(OUT)] && $::env(OUT) ne ""}]
set netlist_sdc [expr {$netlist_out ? $::env(OUT) : "$::env(VIEW_OUT).netlist"}]
write_sdc -no_timestamp $netlist_sdc

# VIEW CONSTRAINTS
# The Liberty view holds the level's ports only. Its copy counts each port delay from the clock
# edge in place of the reference pin, and leaves out the exceptions between internal registers,
# which the view does not hold. The registers' mean clock arrival, as the view's own arcs see
# it, takes the reference pin's place: added to each input delay and taken from each output
# delay, since the reference pin's arrival makes an input arrive later and lets an output be
# captured later. The netlist's timing takes the reference pin's late arrival for a maximum
# delay and its early one for a minimum, inputs and outputs alike, so the mean is derated in
# the same way.
if {[info exists ::env(VIEW_OUT)]} {
  set stream [open $netlist_sdc]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set means {}
  set stated {}
  set session [exec env VIEW_MEAN=1 openroad -no_init -no_splash -exit [info script] 2>@1]
  foreach {line clock mean} [regexp -all -inline -line {^view mean (\S+) (\S+)$} $session] {
    dict set means $clock $mean
    lappend stated [format "%s %.4f ns" $clock $mean]
  }
  if {[dict size $means] != [llength [all_clocks]]} {
    puts $session
    puts "ERROR: no view mean for every clock"
    exit 1
  }
  set derate {early 1.0 late 1.0}
  foreach {line side factor} [regexp -all -inline -line {^set_timing_derate -(early|late) (\S+)$} $text] {
    dict set derate $side $factor
  }
  set lines [list "# Liberty view, corner $::env(CORNER), mean clock arrival [join $stated {, }],\
    derated by [dict get $derate early] and [dict get $derate late]"]
  set dropped 0
  set reference {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$}
  foreach line [split $text \n] {
    if {[regexp $reference $line -> command delay clock options objects]} {
      set mean [dict get $means $clock]
      set late [string match "*-max*" $options]
      set mean [expr {$mean * [dict get $derate [expr {$late ? "late" : "early"}]]}]
      set delay [expr {$command eq "set_input_delay" ? $delay + $mean : $delay - $mean}]
      lappend lines [format "%s %.4f -clock \[get_clocks {%s}\] %s%s" $command $delay $clock $options $objects]
    } elseif {[regexp {get_(pins|cells|nets) } $line]} {
      incr dropped
    } else {
      lappend lines $line
    }
  }
  set stream [open $::env(VIEW_OUT) w]
  puts $stream [join $lines \n]
  close $stream
  puts "view constraints: $dropped commands on internal objects left out"
  if {!$netlist_out} {
    file delete $netlist_sdc
  }
}

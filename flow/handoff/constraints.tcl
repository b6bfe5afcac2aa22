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
# edge with the registers' mean clock arrival at this corner added, in place of the reference
# pin, and leaves out the exceptions between internal registers, which the view does not hold.
if {[info exists ::env(VIEW_OUT)]} {
  set stream [open $netlist_sdc]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set means {}
  set stated {}
  foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_clock_arrival $clock]
    lappend stated [format "%s %.4f ns" [get_name $clock] [dict get $means [get_name $clock]]]
  }
  set lines [list "# Liberty view, corner $::env(CORNER), mean clock arrival [join $stated {, }]"]
  set dropped 0
  set reference {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$}
  foreach line [split $text \n] {
    if {[regexp $reference $line -> command delay clock options objects]} {
      set delay [expr {$delay + [dict get $means $clock]}]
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

# SRAM OUTPUT LOADS
# The load on each of the partition's 256 A_DOUT pins at one corner (pins and wire, from the
# final database and that corner's SPEF) against the SRAM Liberty's limit of 64 fF, with the
# margin of each SRAM's worst pin. Fails if a load can't be read or a pin is over the limit.
# Inputs: CORNER (slow, typ or fast), ODB, SPEF, LIBS (the corner's Liberty files).
set limit_ff [expr {[info exists ::env(LIMIT_FF)] ? $::env(LIMIT_FF) : 64.0}]   ;# LIMIT_FF only to see the check fail
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set pins [get_pins -hierarchical */A_DOUT*]
if {[llength $pins] != 256} {
  puts "found [llength $pins] A_DOUT pins, expected 256"
  exit 1
}
set_cmd_units -capacitance fF
set loads {}
foreach pin $pins {
  sta::redirect_string_begin
  report_net -digits 2 [regsub -all {([][])} [get_full_name [get_nets -of_objects $pin]] {\\\1}]
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s+([0-9.]+)} $report -> load]} {
    puts "no load read for [get_full_name $pin]"
    exit 1
  }
  dict set loads [get_full_name $pin] $load
}
set over 0
set srams {}
dict for {pin load} $loads {
  regexp {^(.*)/A_DOUT} $pin -> sram
  dict lappend srams $sram $load
  if {$load > $limit_ff} {
    incr over
    puts [format "over the limit: %s %.1f fF" $pin $load]
  }
}
puts [format "%-18s %5s %9s %9s %9s %11s" SRAM pins "min fF" "mean fF" "max fF" "margin fF"]
dict for {sram values} $srams {
  set max [tcl::mathfunc::max {*}$values]
  puts [format "%-18s %5d %9.1f %9.1f %9.1f %11.1f" $sram [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    $max [expr {$limit_ff - $max}]]
}
puts "corner $::env(CORNER): $over of 256 A_DOUT pins over $limit_ff fF"
if {$over > 0} {
  exit 1
}

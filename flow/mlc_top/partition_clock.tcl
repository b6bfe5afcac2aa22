# PARTITION CLOCK ARRIVAL
# The tree builder reads each partition's insertion delay from its timing view and clocks the
# partition's pin that much earlier. This report adds the partition registers' mean insertion,
# written beside each view, to the pin's arrival and compares it with the top registers' mean.
proc mean_insertion {library} {
  set file [file rootname $library].insertion
  if {![file readable $file]} {
    error "no mean insertion beside $library"
  }
  set stream [open $file]
  set insertion [string trim [read $stream]]
  close $stream
  return $insertion
}

set insertion [dict create \
  slow [mean_insertion [lindex $::env(ADDITIONAL_SLOW_LIBS) 0]] \
  fast [mean_insertion [lindex $::env(ADDITIONAL_FAST_LIBS) 0]]]
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] clock_name registers top_means
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq "mlc_bank_lane" ? [$inst getName] : [continue]}}]] {
  set vertex [lindex [[get_pins $inst/clk] vertices] 0]
  dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise 1] clk] {
    set pin_arrival [sta::time_sta_ui $time]
    set registers_at [expr {$pin_arrival + [dict get $insertion $corner]}]
    set top_mean [sta::time_sta_ui [dict get $top_means $corner]]
    puts [format "%s clk corner %s: pin %.3f ns, mean insertion %.3f ns, registers %.3f ns, top registers %.3f ns, offset %+.3f ns" \
      $inst $corner $pin_arrival [dict get $insertion $corner] $registers_at $top_mean \
      [expr {$registers_at - $top_mean}]]
  }
}

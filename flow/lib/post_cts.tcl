# TIMING AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now, so the
# SDC is read again before timing repair. The stage has already unset SDC_FILE, hence a path
# of our own.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)

# CLOCK FANOUT
# The tree builder can leave a root driving more than the Liberty fanout limit of 8 (one gated
# net came out with 16 leaf buffers on its root). Such loads are split by height into groups of
# 8, each behind a buffer of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [$iterm getName /] $x $y]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 2 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / double($dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_16 -location [list $x $y] \
      -buffer_name clock_split[incr split_count] -net_name clock_split_net$split_count \
      -load_pins [lmap load $group {sta::find_pin [lindex $load 0]}]
  }
}
puts "clock nets over the fanout limit: $split_count buffers added"

if {[env_var_exists_and_non_empty CLOCK_BRANCH_TCL]} {
  source $::env(CLOCK_BRANCH_TCL)
  detailed_placement
}
estimate_parasitics -placement
source [file join [file dirname [info script]] report_clock.tcl]

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  puts [format "corner %s: setup WNS %.3f TNS %.3f ns, hold WNS %.3f TNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
source [file join [file dirname [info script]] report_clock.tcl]

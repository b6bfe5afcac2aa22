# Timing half of scripts/fill_timing.sh: one database with its parasitics at both corners,
# written to TABLE as the worst slack and the worst of each path group.
# TIMING
# Setup at the slow corner, hold at the fast one, as the ECO times them.
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# A fault run adds a fake delay to every setup path, to show that the comparison fails.
if {[info exists ::env(FAKE_DELAY)] && $::env(FAKE_DELAY) ne ""} {
  set_clock_uncertainty -setup $::env(FAKE_DELAY) [all_clocks]
}

# Each search frees the paths of the one before, so a slack is read before the next search.
proc group_slack {group delay corner} {
  set ends [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [sta::format_time [[lindex $ends 0] slack] 4]
}

set out [open $::env(TABLE) w]
puts $out [format "worst %.4f %.4f" [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
foreach group [lsort [sta::path_group_names]] {
  set setup [group_slack $group max slow]
  set hold [group_slack $group min fast]
  if {$setup ne "" && $hold ne ""} {
    puts $out "group [string map {" " _} $group] $setup $hold"
  }
}
close $out

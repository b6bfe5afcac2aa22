# FILL SHAPES
# The fill goes in as special wires of VSS. Tied to ground it loads each wire with its full
# capacitance to the fill, which bounds the effect of the floating fill of the GDS from above.
if {$::env(STEP) eq "insert"} {
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set ground [$block findNet VSS]
  if {$ground eq "NULL"} {
    puts "ERROR: no net VSS"
    exit 1
  }
  set fill [odb::dbSWire_create $ground ROUTED]
  set count 0
  set boxes [open $::env(BOXES)]
  while {[gets $boxes line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![info exists layers($name)]} {
      set layers($name) [$tech findLayer $name]
      if {$layers($name) eq "NULL"} {
        puts "ERROR: no layer $name"
        exit 1
      }
    }
    odb::dbSBox_create $fill $layers($name) [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] FILLWIRE
    incr count
  }
  close $boxes
  if {$count == 0} {
    puts "ERROR: no fill shapes in $::env(BOXES)"
    exit 1
  }
  puts "fill shapes added to VSS: $count"
  write_db $::env(ODB_OUT)
  exit 0
}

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

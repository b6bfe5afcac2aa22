# FILL SHAPES INTO THE DATABASE
# Adds the metal fill that flow/fill/fill_boxes.py read from a filled GDS to a copy of the
# database, as special wires of VSS. Tied to ground, the fill loads each wire with its full
# capacitance to the fill, which bounds the effect of the GDS's floating fill from above.
# Used by scripts/fill_timing.sh and flow/eco/fill_parasitics.sh. Environment: ODB, BOXES,
# ODB_OUT.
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

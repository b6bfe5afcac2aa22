# FINAL ANTENNA CHECK
# The antenna rule read on the database that the final stage wrote, as sign-off reads it. The
# stage fails on any violating net.
read_db $::env(ODB)
set antennas [check_antennas -verbose]
puts "final database [file tail $::env(ODB)]: antenna nets $antennas"
if {$antennas > 0} {
  exit 1
}

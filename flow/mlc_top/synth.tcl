# HARDENED PARTITIONS
# The partition is built once with its default parameters, so its instances carry none. The
# netlist reader of the later stages would not accept them on a cell either.
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:mlc_bank_lane]] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:mlc_bank_lane
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# TopMetal2 runs over the whole die. One pair of its straps follows each channel, so the
# repeaters there are fed from above and not along a 1.6 mm rail. The northern partitions stand
# a whole number of pitches above the southern ones, so the straps cross every partition at the
# same places, and each partition's TopMetal2 fill keeps clear of the band that the flow gives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_centre [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
set strap_width 10.0
set strap_spacing 6.0
set strap_pitch $::env(TOP_STRAP_PITCH)
set strap_offset [expr {fmod($channel_centre - $strap_width - $strap_spacing / 2, $strap_pitch)}]

set north_origin [expr {[lindex [[$block findInst u_bank_lane0] getLocation] 1] / double($dbu)}]
set pitches [expr {$north_origin / $strap_pitch}]
if {abs($pitches - round($pitches)) > 1e-6} {
  error "northern partitions at $north_origin um are not a whole number of $strap_pitch um pitches"
}
lassign $::env(TOP_STRAP_BAND) band_start band_height
set pair_start [expr {$strap_offset - $strap_width / 2}]
if {abs($pair_start - $band_start) > 1e-6 || abs(2 * $strap_width + $strap_spacing - $band_height) > 1e-6} {
  error "straps from $pair_start um, $strap_width um wide, leave the partition's fill band at $band_start um"
}

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 37.8 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# A partition's supply pins are its TopMetal1 straps, joined by vias where TopMetal2 crosses them.
define_pdn_grid -name partitions -macro -cells mlc_bank_lane -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

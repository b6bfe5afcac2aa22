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

# TopMetal1 feeds the spine's rails. Its VDD and VSS straps alternate every 18.9 um, centred in
# the spine with a VDD strap 9 um inside each edge. At the partition's phase the spine's edges
# were 36 um (VDD, east) and 39 um (VSS, west) from the nearest strap of their net, and run 26's
# top missed its 1% drop share on the rails there (VDD 1.015% at the east edge, beside a cluster
# of crossbar registers). On run 26's database this phase gives 0.830% VDD and 0.828% VSS; with
# VSS at the edges, 0.933% VDD.
set tm1_width 4.0
set tm1_pitch 37.8
set spine_west [expr {[[[$block findInst u_bank_lane0] getBBox] xMax] / double($dbu)}]
set spine_east [expr {[[[$block findInst u_bank_lane1] getBBox] xMin] / double($dbu)}]
set half_pitch [expr {$tm1_pitch / 2}]
set straps [expr {int(($spine_east - $spine_west - $tm1_width) / $half_pitch)}]
set edge_margin [expr {($spine_east - $spine_west - $tm1_width - $straps * $half_pitch) / 2}]
set tm1_offset [expr {fmod($spine_west + $edge_margin + $tm1_width / 2, $tm1_pitch)}]
puts [format "TopMetal1: %d straps across the spine, %.2f um from each edge, offset %.3f um" \
  [expr {$straps + 1}] $edge_margin $tm1_offset]

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
  -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# A partition's supply pins are its TopMetal1 straps, joined by vias where TopMetal2 crosses them.
define_pdn_grid -name partitions -macro -cells mlc_bank_lane -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

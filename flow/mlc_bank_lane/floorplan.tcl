source [file join [file dirname [info script]] .. lib pins.tcl]

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set sram [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

set halo 17.28                  ;# keep-out beside and in front of each SRAM, 36 sites
set margin_x 7.68               ;# die edge to core, 16 sites
set margin_y 7.56               ;# die edge to core, 2 rows
set utilization 0.52            ;# cells and macros over the core, as placed
set placement_growth 1.05       ;# port and repair buffers that placement adds, from the first placed run

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_area [expr {$cell_area * $placement_growth + $macro_area}]

# Two SRAMs and three keep-outs fix the width, so the height follows from the utilization.
set core_width [expr {ceil((2 * $sram_width + 3 * $halo) / $site_width) * $site_width}]
set core_height [expr {ceil($placed_area / $utilization / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(MAKE_TRACKS)
puts [format "Partition die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area]

# SRAMS
# Buffer 0 (SRAMs 0 and 1) lines the north edge at R0 and buffer 1 (SRAMs 2 and 3) the south
# edge at MX, so that every SRAM's pin edge faces the logic band between them.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_sram(\d)} [$inst getName] -> index]} {
    error "SRAM [$inst getName] is not one of u_sram0 to u_sram3"
  }
  set x [expr {$core_lx + $halo + ($index % 2) * ($sram_width + $halo)}]
  if {$index < 2} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_uy - $sram_height}]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation MX
  }
}

# KEEP-OUTS
# The SRAM rows and their keep-outs take no cells, which leaves one logic band across the core.
set band_ly [expr {$core_ly + $sram_height + $halo}]
set band_uy [expr {$core_uy - $sram_height - $halo}]
foreach {ly uy} [list $core_ly $band_ly $band_uy $core_uy] {
  odb::dbBlockage_create $block [expr {round($core_lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($core_ux * $dbu)}] [expr {round($uy * $dbu)}]
}

# PINS
# Every signal pin and the clock stand on the east edge, centred on the logic band, bus by bus,
# with the clock in the middle of the row.
set ports [ports_matching {
  rd_data* rd_valid
  lane_in_data* lane_in_pulse* lane_in_valid lane_hold lane_pair
  lane_out_q* lane_out_i* lane_out_valid lane_need
  rst_n scan_en scan_in* scan_out*
  cfg_en cfg_addr* cfg_data*
  rd_en rd_buf rd_half rd_addr*
  wr_en wr_buf wr_half wr_addr* wr_data*
}]
set ports [lsearch -all -inline -not -exact $ports clk]
set ports [linsert $ports [expr {[llength $ports] / 2}] clk]
place_ports_on_edge $ports east Metal3 [expr {($band_ly + $band_uy) / 2}] 1.26

# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner $::env(CORNER)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
set libraries [dict create \
  slow [list $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  typ [list $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib] \
  fast [list $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]

foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(ODB)

# PARASITICS
# A routed partition is timed on its extracted parasitics, others on estimates. Once the tree
# is built (CLOCK_TREE=1, or routed), the SDC measures it before it sets the port budgets.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
} else {
  source $kit/setRC.tcl
  estimate_parasitics -placement
  set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
}

# TIMING_VIEW selects the constraints' view mode, which leaves the clock port without a driver.
# The view takes no port delays, so the budgets are read counting from the clock edge, without
# a reference pin, which the derated checks below must replace.
set tree_built $::clock_tree_built
set ::clock_tree_built 0
read_sdc [file join [file dirname [info script]] mlc_bank_lane.sdc]
set ::clock_tree_built $tree_built
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_latency -source 0 [all_clocks]

# The view adds the parent's load to the load its clock-to-output arcs were timed with, so the
# arcs are timed without the SDC's port loads.
set_load 0 [all_outputs]

# MEAN INSERTION
# The view's max_clock_tree_path is the latest register. The top's tree report compares
# register means, so the mean goes beside the view.
if {$::clock_tree_built} {
  set stream [open $::env(VIEWS)/mlc_bank_lane_$corner.insertion w]
  puts $stream [format %.4f [mean_clock_arrival clk]]
  close $stream
}

write_timing_model -library_name mlc_bank_lane_$corner -cell_name mlc_bank_lane \
  $::env(VIEWS)/mlc_bank_lane_$corner.lib

# write_timing_model leaves the SDC's derates out, and a parent derates the view's delays but
# not its checks, so the setup and hold arcs take their derated margins.
source [file join [file dirname [info script]] .. .. scripts view_check.tcl]
derate_view_checks $::env(VIEWS)/mlc_bank_lane_$corner.lib

if {$corner eq "slow"} {
  foreach name {TOP_STRAP_PITCH TOP_STRAP_BAND} {
    if {![info exists ::env($name)]} {
      error "$name is not set: the TopMetal2 obstruction needs the parent's strap bands"
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/mlc_bank_lane_bare.lef

  # TOPMETAL2 OBSTRUCTION
  # The GDS holds TopMetal2 fill everywhere but the bands where the parent's straps cross, and
  # the fill keeps 4.9 um clear of each band (flow/fill/fill.py). The abstract obstructs the same
  # area, so that a parent whose straps leave the bands finds them on an obstruction.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set strap_pitch [expr {round($::env(TOP_STRAP_PITCH) * $dbu)}]
  lassign $::env(TOP_STRAP_BAND) band_start band_height
  set band_start [expr {round($band_start * $dbu)}]
  set band_height [expr {round($band_height * $dbu)}]
  set fill_clearance [expr {round(4.9 * $dbu)}]
  if {$strap_pitch <= $band_height + 2 * $fill_clearance || $band_start < 0} {
    error "strap bands from $::env(TOP_STRAP_BAND) um at a $::env(TOP_STRAP_PITCH) um pitch leave no fill between them"
  }

  # In the macro's own coordinates, from the die's lower left corner
  set width [$die dx]
  set height [$die dy]
  set obstructions {}
  set bottom 0
  for {set band $band_start} {$band - $fill_clearance < $height} {incr band $strap_pitch} {
    if {$band - $fill_clearance > $bottom} {
      lappend obstructions [list 0 $bottom $width [expr {$band - $fill_clearance}]]
    }
    set bottom [expr {$band + $band_height + $fill_clearance}]
  }
  if {$bottom < $height} {
    lappend obstructions [list 0 $bottom $width $height]
  }

  set stream [open $::env(VIEWS)/mlc_bank_lane_bare.lef]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  set start [lsearch -exact $lines "  OBS"]
  set end [lsearch -exact -start $start $lines "  END"]
  if {$start < 0 || $end < 0} {
    error "no OBS section in $::env(VIEWS)/mlc_bank_lane_bare.lef"
  }
  if {[lsearch -regexp [lrange $lines $start $end] {^\s*LAYER TopMetal2 ;}] >= 0} {
    error "the partition has TopMetal2 shapes of its own, over the parent's strap bands"
  }
  set added [list "    LAYER TopMetal2 ;"]
  foreach box $obstructions {
    lappend added [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {$value / double($dbu)}}]]
  }
  set lines [linsert $lines $end {*}$added]
  set stream [open $::env(VIEWS)/mlc_bank_lane_bare.lef w]
  puts $stream [join $lines \n]
  close $stream
  puts "TopMetal2 obstructed in [llength $obstructions] rectangles outside the strap bands"
}

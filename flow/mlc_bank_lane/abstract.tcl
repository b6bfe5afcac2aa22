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
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/mlc_bank_lane_bare.lef
}

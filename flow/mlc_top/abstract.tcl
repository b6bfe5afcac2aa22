# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner $::env(CORNER)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set partition $::env(PARTITION_VIEWS)/mlc_bank_lane
set libraries [dict create \
  slow [list $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${partition}_slow.lib] \
  typ [list $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib ${partition}_typ.lib] \
  fast [list $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${partition}_fast.lib]]

foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# TIMING_VIEW selects the constraints' view mode, which leaves the clock ports without a driver.
# The view takes no port delays, so the budgets are read counting from the clock edge, without
# a reference pin, which the derated checks below must replace.
set tree_built $::clock_tree_built
set ::clock_tree_built 0
read_sdc [file join [file dirname [info script]] mlc_top.sdc]
set ::clock_tree_built $tree_built
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The view adds the parent's load to the load its clock-to-output arcs were timed with, so the
# arcs are timed without the SDC's port loads.
set_load 0 [all_outputs]
write_timing_model -library_name mlc_top_$corner -cell_name mlc_top $::env(VIEWS)/mlc_top_$corner.lib

# write_timing_model leaves the SDC's derates out, and a parent derates the view's delays but
# not its checks, so the setup and hold arcs take their derated margins.
source [file join [file dirname [info script]] .. .. scripts view_check.tcl]
derate_view_checks $::env(VIEWS)/mlc_top_$corner.lib

# The partitions' insertion is left out of the view's clock tree paths, which end at their pins.
restate_clock_tree $::env(VIEWS)/mlc_top_$corner.lib

# The early view, the minimum library for a parent's hold analysis (flow/handoff/early_view.tcl).
# restate_clock_tree has unset the derates, as the view's arcs are timed.
source [file join [file dirname [info script]] .. handoff early_view.tcl]
write_early_view $::env(VIEWS)/mlc_top_$corner.lib $::env(VIEWS)/mlc_top_${corner}_early.lib mlc_top_${corner}_early

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/mlc_top_bare.lef
}

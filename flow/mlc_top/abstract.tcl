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
read_sdc [file join [file dirname [info script]] mlc_top.sdc]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mlc_top_$corner -cell_name mlc_top $::env(VIEWS)/mlc_top_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/mlc_top_bare.lef
}

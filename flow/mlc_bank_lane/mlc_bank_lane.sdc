source /opt/signoff/sdc.tcl

# Sign-off names the mode (func or shift). Without one, the flow runs in mode flow, with
# functional clocks and the scan enable free so that shift paths get hold repair too, and the
# timing views are written in mode view, the same without a driver on the clock port.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(TIMING_VIEW)]} {
  set mode view
} else {
  set mode flow
}

# CLOCK
set core_period [expr {$mode eq "shift" ? 40.0 : 8.695}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds the scan enable low, so clock gates and scan flops take their functional arcs.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORTS
set write_inputs [get_ports {wr_en wr_buf wr_half wr_addr[*] wr_data[*]}]
set read_inputs [get_ports {rd_en rd_buf rd_half rd_addr[*]}]
set read_outputs [get_ports {rd_valid rd_data[*]}]
set lane_inputs [get_ports {lane_in_valid lane_in_pulse[*] lane_in_data[*] lane_hold lane_pair}]
set lane_outputs [get_ports {lane_need lane_out_valid lane_out_i[*] lane_out_q[*]}]
set config_inputs [get_ports {cfg_en cfg_addr[*] cfg_data[*]}]
set reset_input [get_ports rst_n]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set inputs [concat $write_inputs $read_inputs $lane_inputs $config_inputs $reset_input]
set outputs [concat $read_outputs $lane_outputs]

# DRIVERS AND LOADS
# A timing view has no driver on the clock, because the parent's tree drives that pin and the
# driver's delay would enter every arc of the view.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $inputs $scan_inputs]
if {$mode ne "view"} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.020 [concat $outputs $scan_outputs]

# PORT BUDGETS
# Every port meets a register at the partition edge and another in the top's spine, so one
# budget holds in all four positions. Delays count from the partition registers' mean clock
# arrival, which the top's tree matches at its own registers.
set top_launch 0.55             ;# clock-to-output of a top scan register at the slow corner, derated
set top_wire 0.80               ;# about 1.6 mm of repeated wire from the spine to the farthest port edge
set top_logic 1.00              ;# the sequencer's AND of the four lane_need and its address load
set top_setup 0.40              ;# setup of a top scan register at the slow corner, derated
set input_max [expr {$top_launch + $top_wire}]
set output_max [expr {$top_wire + $top_logic + $top_setup}]
set scan_max [expr {0.4 * $core_period}]
if {$mode eq "shift"} {
  set input_max $scan_max
  set output_max $scan_max
}
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max $input_max $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $output_max $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# SCAN PORTS
set_input_delay {*}$outside -max $scan_max $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_max $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# At speed the free scan enable only needs its hold check: it settles within a shift cycle,
# which shift mode times.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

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
# Delays count from the partition registers' mean clock arrival. Each group's maximum is the
# top's worst over the four positions in flat timing, plus 0.2 ns for the clock offset between
# the levels and for later builds of the top. Every minimum is 0, at or below the top's earliest arrival.
set input_max [dict create write 1.85 read 2.15 lane 2.15 config 2.00 reset 2.35]
set output_max [dict create rd_data 2.20 rd_valid 4.65 lane_need 3.35 lane_out 5.25 lane_out_valid 7.10]
set scan_max [expr {0.4 * $core_period}]
if {$mode eq "shift"} {
  dict for {group delay} $input_max { dict set input_max $group $scan_max }
  dict for {group delay} $output_max { dict set output_max $group $scan_max }
}
set outside [at_mean_arrival clk]

set input_groups [dict create write $write_inputs read $read_inputs lane $lane_inputs config $config_inputs reset $reset_input]
dict for {group ports} $input_groups {
  set_input_delay {*}$outside -max [dict get $input_max $group] $ports
}
set_input_delay {*}$outside -min 0.0 $inputs

set output_groups [dict create rd_data [get_ports {rd_data[*]}] rd_valid [get_ports rd_valid] \
  lane_need [get_ports lane_need] lane_out [get_ports {lane_out_i[*] lane_out_q[*]}] \
  lane_out_valid [get_ports lane_out_valid]]
dict for {group ports} $output_groups {
  set_output_delay {*}$outside -max [dict get $output_max $group] $ports
}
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

source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow runs without one, with functional clocks and test_mode and
# scan_en free, so that shift paths get hold repair too. The timing view is written in mode
# view, the same without a driver on the clock ports.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(TIMING_VIEW)]} {
  set mode view
} else {
  set mode flow
}

# CLOCKS
set core_period [expr {$mode eq "shift" ? 40.0 : 8.695}]
set bus_period [expr {$mode eq "shift" ? 40.0 : 16.0}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODES
# Functional mode holds both test inputs low. Shift mode holds test_mode high, which bypasses
# the reset synchronizer, and leaves scan_en free.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# PORTS
set west_inputs [get_ports {w_valid w_i[*] w_q[*] w_first w_last}]
set west_outputs [get_ports w_ready]
set east_inputs [get_ports e_ready]
set east_outputs [get_ports {e_valid e_i[*] e_q[*] e_first e_last}]
set bus_inputs [get_ports {hresetn hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set test_inputs [get_ports {test_mode scan_en}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain <= 16} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set bus_scan_input [get_ports {scan_in[17]}]
set bus_scan_output [get_ports {scan_out[17]}]

set inputs [concat $west_inputs $east_inputs $bus_inputs $test_inputs $core_scan_inputs $bus_scan_input [get_ports rst_n]]
set outputs [concat $west_outputs $east_outputs $bus_outputs $core_scan_outputs $bus_scan_output]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
if {$mode ne "view"} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk hclk}]
}
set_load 0.020 $outputs

set core_outside [at_mean_arrival clk]
set bus_outside [at_mean_arrival hclk]
set test_delay [expr {0.4 * $core_period}]

# WEST PORT
set west_delay [expr {$mode eq "shift" ? $test_delay : 3.9}]
set_input_delay {*}$core_outside -max $west_delay $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs
set_output_delay {*}$core_outside -max $west_delay $west_outputs
set_output_delay {*}$core_outside -min 0.0 $west_outputs

# EAST PORT
set east_delay [expr {$mode eq "shift" ? $test_delay : 3.5}]
set_input_delay {*}$core_outside -max $east_delay $east_inputs
set_input_delay {*}$core_outside -min 0.0 $east_inputs
set_output_delay {*}$core_outside -max $east_delay $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# AHB-LITE
# hresetn is timed like the bus signals, as recovery and removal at the hclk registers.
set bus_delay [expr {$mode eq "shift" ? 0.4 * $bus_period : 7.2}]
set_input_delay {*}$bus_outside -max $bus_delay $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set_output_delay {*}$bus_outside -max $bus_delay $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# TEST PORTS
# Chains 0 to 16 shift on clk and chain 17 on hclk. test_mode acts in the core domain only,
# and scan_en reaches both.
set core_test_inputs [concat $core_scan_inputs $test_inputs]
set_input_delay {*}$core_outside -max $test_delay $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max $test_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

set bus_test_delay [expr {0.4 * $bus_period}]
set_input_delay {*}$bus_outside -max $bus_test_delay $bus_scan_input
set_input_delay {*}$bus_outside -min 0.0 $bus_scan_input
set_output_delay {*}$bus_outside -max $bus_test_delay $bus_scan_output
set_output_delay {*}$bus_outside -min 0.0 $bus_scan_output

# The flow times the free test inputs at speed, where they need only their hold checks: they
# settle within a shift cycle, which shift mode times.
if {$mode eq "flow"} {
  set_false_path -setup -from $test_inputs
}

# scan_en is timed in the core clock, in which 17 of the 18 chains shift. It reaches the AHB
# clock's registers (chain 17) across asynchronous clocks: that crossing is bounded by one AHB
# period without clock latency, and has no hold check, because the tester changes scan_en only
# while both clocks are stopped.
if {$mode ne "func"} {
  set_max_delay -ignore_clock_latency $bus_period -from [get_ports scan_en] -to [get_clocks hclk] ;# scan_en into the AHB clock, asynchronous
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk] ;# scan_en into the AHB clock, changed with the clocks stopped
}

# CORE RESET
# rst_n is asserted asynchronously and released through the reset synchronizer, and in shift
# mode it reaches the partitions directly. It is bounded by one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# The two clocks are asynchronous. Every crossing ends in a two-flop synchronizer or carries the
# committed set, which the load handshake holds still while the core copies it. Each is bounded
# by one core period, so that a value arrives within a cycle of the synchronizer, and has no
# hold check.
proc clock_registers {clock pattern} {
  set found {}
  foreach cell [all_registers -cells -clock $clock] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no $clock register matches $pattern"
  }
  return $found
}

set load_request [clock_registers clk *load_req*]
set_max_delay -ignore_clock_latency $core_period -from $load_request -to [get_clocks hclk] ;# load request into the AHB synchronizer
set_false_path -hold -from $load_request -to [get_clocks hclk] ;# load request, asynchronous clocks

set tag_error [clock_registers clk *tag_error*]
set_max_delay -ignore_clock_latency $core_period -from $tag_error -to [get_clocks hclk] ;# sticky tag error into the AHB synchronizer
set_false_path -hold -from $tag_error -to [get_clocks hclk] ;# tag error, asynchronous clocks

set load_acknowledge [clock_registers hclk *load_ack*]
set_max_delay -ignore_clock_latency $core_period -from $load_acknowledge -to [get_clocks clk] ;# load acknowledge into the core synchronizer
set_false_path -hold -from $load_acknowledge -to [get_clocks clk] ;# load acknowledge, asynchronous clocks

set commit_pending [clock_registers hclk *commit_pending*]
set_max_delay -ignore_clock_latency $core_period -from $commit_pending -to [get_clocks clk] ;# pending commit into the core synchronizer
set_false_path -hold -from $commit_pending -to [get_clocks clk] ;# pending commit, asynchronous clocks

set committed_set [clock_registers hclk *committed_*]
set_max_delay -ignore_clock_latency $core_period -from $committed_set -to [get_clocks clk] ;# committed set, held still by the load handshake
set_false_path -hold -from $committed_set -to [get_clocks clk] ;# committed set, asynchronous clocks

# PARTITION BUDGETS
# Once the tree is built, the flow times each partition by the port budgets of the partition's
# SDC rather than by its timing view, so that the top's repair keeps to them
# (flow/mlc_top/budgets.tcl). Sign-off, the views and the hand-off name a mode and skip this.
if {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
  source [file join [file dirname [info script]] budgets.tcl]
}

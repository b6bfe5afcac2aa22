set root [file dirname [file dirname [file normalize [info script]]]]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path what} {
  if {![file readable $path]} {
    error "missing $what: $path"
  }
  return $path
}

proc output_of {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Sign-off writes SPEF with divider | where names hold a slash, which the Verilog reader keeps
# inside escaped names, so a copy with divider / is read instead. Any name that the netlist
# does not hold fails the run.
proc read_parasitics {file args} {
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "\*D_NET*" $line]} break
  }
  close $stream
  if {$divider ne "/"} {
    set copy [file join $::scratch [string map {/ _} [file normalize $file]].slash]
    exec sed "0,/^\\*DIVIDER \[|\]/s//*DIVIDER \\//" $file > $copy
    set file $copy
  }
  set log [output_of {read_spef {*}$args $file}]
  set missing [regexp -all -line {^Warning.*not found} $log]
  if {$missing} {
    puts [join [lrange [split [string trim $log] \n] 0 4] \n]
    error "$missing names in $file are not in the netlist"
  }
}

# FLAT DESIGN
# As flat timing reads it: both levels' routed netlists, each level's extracted SPEF, the top's
# SDC in functional mode, clocks propagated.
proc load_flat_design {corner} {
  global root sram
  switch -- $corner {
    slow {
      set ::corner_name slow_1p08V_125C
      set sram_corner slow_1p08V_125C
    }
    fast {
      set ::corner_name fast_1p32V_m40C
      set sram_corner fast_1p32V_m55C
    }
    default {
      error "CORNER must be slow or fast, not $corner"
    }
  }
  set signoff [setting SIGNOFF $root/build/signoff]
  set top_netlist [need_file [setting TOP_NETLIST $signoff/mlc_top/layout/final.v] "top netlist"]
  set partition_netlist [need_file [setting PARTITION_NETLIST $signoff/mlc_bank_lane/layout/final.v] "partition netlist"]
  set top_spef [need_file [setting TOP_SPEF $signoff/mlc_top/parasitics/$::corner_name.spef] "top SPEF"]
  set partition_spef [need_file [setting PARTITION_SPEF $signoff/mlc_bank_lane/parasitics/$::corner_name.spef] "partition SPEF"]
  set ::scratch [setting OUT $root/build/own_checks/clock_offset]
  file mkdir $::scratch

  read_liberty [need_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$::corner_name.lib "Liberty"]
  read_liberty [need_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib "Liberty"]
  read_verilog $top_netlist
  read_verilog $partition_netlist
  if {![link_design -no_black_boxes mlc_top]} {
    error "mlc_top does not link"
  }
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
      error "[get_full_name $inst] has no Liberty cell"
    }
  }
  set ::partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == mlc_bank_lane" *] {get_full_name $cell}]]
  if {$::partitions ne {u_bank_lane0 u_bank_lane1 u_bank_lane2 u_bank_lane3}} {
    error "partition instances are {$::partitions}, not u_bank_lane0 to u_bank_lane3"
  }

  read_parasitics $top_spef
  foreach partition $::partitions {
    read_parasitics $partition_spef -path $partition
  }
  set annotation [output_of {report_parasitic_annotation -report_unannotated}]
  set unannotated 0
  set listing 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found} $line]} {
      set listing [regexp {^Found \d+ unannotated} $line]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || !$listing} continue
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {$net eq ""} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads} {
      incr unannotated
    }
  }
  if {[regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
    incr unannotated $partial
  }
  if {$unannotated} {
    error "$unannotated loaded drivers lack parasitics"
  }

  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  source flow/mlc_top/mlc_top.sdc
  cd $here
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
}

# REGISTER ARRIVALS
# {{clock group} {arrival ...}} in ns, midway between early and late, with the SRAMs left out
# as the tree report leaves them out. The group is the partition instance or top.
proc register_arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [list $::sram]] {
    dict for {pin corners} $pins {
      if {[dict size $corners] != 1} {
        error "[sta::get_full_name $pin] has arrivals at [dict size $corners] corners, not one"
      }
      set group top
      regexp {^(u_bank_lane[0-3])/} [sta::get_full_name $pin] -> group
      dict lappend found [list $clock $group] [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
  }
  return $found
}

proc spread {times} {
  if {![llength $times]} {
    error "no register arrivals to average"
  }
  return [list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The leaf pins inside the partition on its clk net, where the partition's own tree starts.
proc partition_entry {partition} {
  set inside {}
  foreach pin [get_pins -quiet -of_objects [get_nets $partition/clk] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend inside [get_full_name $pin]
    }
  }
  if {![llength $inside]} {
    error "no leaf pin on $partition/clk inside the partition"
  }
  set times {}
  foreach name $inside {
    set vertex [lindex [[get_pins $name] vertices] 0]
    lappend times [sta::time_sta_ui [lindex [dict values [dict get [::clock_arrival::at_vertex $vertex rise 1] clk]] 0]]
  }
  return [list [llength $times] [tcl::mathfunc::max {*}$times]]
}

proc measure_offsets {corner} {
  load_flat_design $corner
  set arrivals [register_arrivals]
  foreach clock {clk hclk} {
    if {![dict exists $arrivals [list $clock top]]} {
      error "no top register on $clock"
    }
  }

  lassign [spread [dict get $arrivals {clk top}]] count top_mean low high
  puts [format "OFFSET %s clk top: %d registers, mean %.3f min %.3f max %.3f ns" $corner $count $top_mean $low $high]
  set all {}
  set hclk_groups {}
  dict for {key times} $arrivals {
    lassign $key clock group
    if {$clock eq "clk"} {
      lappend all {*}$times
    } elseif {$clock eq "hclk"} {
      lappend hclk_groups $group
    } else {
      error "registers on an unexpected clock $clock"
    }
  }
  foreach partition $::partitions {
    if {![dict exists $arrivals [list clk $partition]]} {
      error "no $partition register on clk"
    }
    lassign [spread [dict get $arrivals [list clk $partition]]] count mean low high
    lassign [partition_entry $partition] entries entry
    puts [format "OFFSET %s clk %s: %d registers, mean %.3f min %.3f max %.3f ns, offset %+.3f ns, entry %.3f ns, inside %.3f ns" \
      $corner $partition $count $mean $low $high [expr {$mean - $top_mean}] $entry [expr {$mean - $entry}]]
  }
  lassign [spread $all] count mean low high
  puts [format "OFFSET %s clk all: %d registers, mean %.3f min %.3f max %.3f ns" $corner $count $mean $low $high]
  if {$hclk_groups ne "top"} {
    error "hclk reaches registers in {$hclk_groups}"
  }
  lassign [spread [dict get $arrivals {hclk top}]] count mean low high
  puts [format "OFFSET %s hclk top: %d registers, mean %.3f min %.3f max %.3f ns" $corner $count $mean $low $high]
}

if {![info exists ::clock_offset_procs_only]} {
  if {[catch {measure_offsets [setting CORNER slow]} message]} {
    puts "ERROR clock_offset: $message"
    exit 2
  }
  exit 0
}

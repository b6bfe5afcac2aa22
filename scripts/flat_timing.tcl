set root [file dirname [file dirname [file normalize [info script]]]]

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

# The output of a command, which would otherwise go to the log.
proc output_of {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Reads one SPEF and fails on any name that the netlist does not hold.
proc read_parasitics {file args} {
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "\*D_NET*" $line]} break
  }
  close $stream
  if {$divider ne "/"} {
    # Sign-off writes a flat layout's SPEF with divider | when names hold a slash. The
    # Verilog reader keeps those slashes inside escaped names, so a copy with divider / reads.
    # Both levels' SPEF files have the same name, so the copy is named by the whole path, and
    # it is written afresh each time.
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

# {slack startpoint endpoint} of the worst path, or nothing. The timer frees its paths at the
# next search, so only their values are kept.
proc worst_path {side args} {
  set found [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $found]} {
    return {}
  }
  set path_end [lindex $found 0]
  return [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

proc path_line {label path} {
  if {![llength $path]} {
    return [format "    %-22s no path" $label]
  }
  return [format "    %-22s %8.3f  %s -> %s" $label {*}$path]
}

proc run {} {
  global root

  # INPUTS
  set corner [setting CORNER slow]
  switch -- $corner {
    slow {
      set corner_name slow_1p08V_125C
      set sram_corner slow_1p08V_125C
      set sides {max min}
    }
    typ {
      set corner_name typ_1p20V_25C
      set sram_corner typ_1p20V_25C
      set sides {max min}
    }
    fast {
      set corner_name fast_1p32V_m40C
      set sram_corner fast_1p32V_m55C
      set sides {min}
    }
    default {
      error "CORNER must be slow, typ or fast, not $corner"
    }
  }
  set mode [setting MODE func]
  if {$mode ni {func shift}} {
    error "MODE must be func or shift, not $mode"
  }
  set development [setting DEVELOPMENT 0]
  set top_netlist [need_file [setting TOP_NETLIST $root/build/signoff/mlc_top/layout/final.v] "top netlist"]
  set partition_netlist [need_file [setting PARTITION_NETLIST $root/build/signoff/mlc_bank_lane/layout/final.v] "partition netlist"]
  set top_spef [need_file [setting TOP_SPEF $root/build/signoff/mlc_top/parasitics/$corner_name.spef] "top SPEF"]
  set partition_spef [need_file [setting PARTITION_SPEF $root/build/signoff/mlc_bank_lane/parasitics/$corner_name.spef] "partition SPEF"]
  set ::scratch [setting OUT $root/build/own_checks/flat_timing]
  file mkdir $::scratch
  set sram RM_IHPSG13_1P_512x64_c2_bm_bist
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib]

  if {$development} {
    puts "############################################################"
    puts "# NOT SIGN-OFF: development run, clocks ideal, parasitics  #"
    puts "# as given (estimated from placement), no clock tree       #"
    puts "############################################################"
  }

  # NETLIST
  # The partition's timing views are not read, so each instance links to its own netlist.
  foreach library $libraries {
    read_liberty [need_file $library "Liberty"]
  }
  read_verilog $top_netlist
  read_verilog $partition_netlist
  if {![link_design -no_black_boxes mlc_top]} {
    error "mlc_top does not link"
  }
  set unlinked 0
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
      incr unlinked
    }
  }
  if {$unlinked} {
    error "$unlinked leaf instances have no Liberty cell"
  }
  set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == mlc_bank_lane" *] {get_full_name $cell}]]
  if {$partitions ne {u_bank_lane0 u_bank_lane1 u_bank_lane2 u_bank_lane3}} {
    error "partition instances are {$partitions}, not u_bank_lane0 to u_bank_lane3"
  }

  # PARASITICS
  # The partition's SPEF is read once for each instance, and all of it only once: a second
  # read_spef -path adds to the first and doubles the partition's wire capacitance. It is read
  # before the SDC, which measures clock arrivals and sets its loads before it does so.
  read_parasitics $top_spef
  foreach partition $partitions {
    read_parasitics $partition_spef -path $partition
  }
  set annotation [output_of {report_parasitic_annotation -report_unannotated}]
  set unannotated 0
  set unloaded 0
  set listing 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found} $line]} {
      set listing [regexp {^Found \d+ unannotated} $line]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || !$listing} continue
    # An input port or pin that drives nothing has no net to annotate.
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    set loads 0
    if {$net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {!$loads} {
      incr unloaded
      continue
    }
    incr unannotated
    if {$unannotated <= 5} {
      puts "unannotated: $name"
    }
  }
  if {[regexp {Found (\d+) partially unannotated} $annotation -> partial] && $partial} {
    incr unannotated $partial
  }
  if {$unannotated} {
    if {!$development} {
      error "$unannotated loaded drivers lack parasitics"
    }
    puts "NOT SIGN-OFF: $unannotated loaded drivers lack parasitics"
  }

  # CONSTRAINTS
  set ::SIGNOFF_MODE $mode
  if {!$development} {
    set ::clock_tree_built 1
  }
  set here [pwd]
  cd $root
  source flow/mlc_top/mlc_top.sdc
  if {[file exists flow/mlc_top/mlc_top_$mode.sdc]} {
    source flow/mlc_top/mlc_top_$mode.sdc
  }
  cd $here
  if {!$development} {
    foreach clock [all_clocks] {
      if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  puts [format "FLAT %s %s: %d leaf instances, %d loaded drivers without parasitics, %d drivers without load left out%s" \
    $mode $corner_name [llength [sta::network_leaf_instances]] $unannotated $unloaded \
    [expr {$development ? ", NOT SIGN-OFF" : ""}]]

  # BOUNDARIES
  set partition_inputs {}
  set partition_outputs {}
  set partition_registers {}
  foreach partition $partitions {
    set partition_inputs [concat $partition_inputs [get_pins $partition/* -filter "direction == input"]]
    set partition_outputs [concat $partition_outputs [get_pins $partition/* -filter "direction == output"]]
  }
  set top_registers {}
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[regexp {^(u_bank_lane[0-3])/} $name -> partition]} {
      dict lappend partition_registers $partition $register
    } else {
      lappend top_registers $register
    }
  }
  set top_starts [concat [all_inputs] $top_registers]
  set top_ends [concat [all_outputs] $top_registers]

  # SLACK
  set result 0
  foreach side $sides {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
    if {$worst < 0} {
      set result 1
    }
    puts [format "  %s %-5s WNS %8.3f ns  TNS %9.3f ns  %d failing endpoints" $verdict $check $worst $total $failing]
    set flat_slack($check) $worst

    puts [path_line "top to partition" [worst_path $side -from $top_starts -through $partition_inputs]]
    puts [path_line "partition to top" [worst_path $side -through $partition_outputs -to $top_ends]]
    puts [path_line "partition to partition" [worst_path $side -through $partition_outputs -through $partition_inputs]]
    foreach partition $partitions {
      set inputs [get_pins $partition/* -filter "direction == input"]
      set outputs [get_pins $partition/* -filter "direction == output"]
      puts [path_line "top to $partition" [worst_path $side -from $top_starts -through $inputs]]
      puts [path_line "$partition to top" [worst_path $side -through $outputs -to $top_ends]]
    }
    set inside {}
    foreach partition $partitions {
      set registers [dict get $partition_registers $partition]
      set candidate [worst_path $side -from $registers -to $registers]
      if {[llength $candidate] && (![llength $inside] || [lindex $candidate 0] < [lindex $inside 0])} {
        set inside $candidate
      }
    }
    puts [path_line "inside a partition" $inside]
  }

  # COMPARISON
  # The top's sign-off times each partition by its timing view, so its slack leaves out the
  # paths inside the partitions and models the ones that cross them.
  set report [setting TOP_REPORT ""]
  if {$report ne ""} {
    set stream [open [need_file $report "top sign-off report"]]
    set text [read $stream]
    close $stream
    foreach side $sides {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set key ${check}_slack_${mode}_${corner_name}_ns
      set pattern [format {"%s"\s*:\s*(?:\{\s*"value"\s*:\s*)?(-?[0-9.eE+-]+)} $key]
      if {[regexp $pattern $text -> model]} {
        puts [format "  %-5s against timing views: views %8.3f ns, flat %8.3f ns, flat minus views %+.3f ns" \
          $check $model $flat_slack($check) [expr {$flat_slack($check) - $model}]]
      } else {
        puts "  $check against timing views: $report has no $key"
      }
    }
  }
  return $result
}

if {[catch {run} result]} {
  puts "ERROR flat_timing: $result"
  exit 2
}
exit $result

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

proc file_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Boxes {xmin ymin xmax ymax} in um of one net's wires and pins on one layer.
proc net_boxes {block net_name layer_name} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return [lsort -unique $boxes]
}

proc covered {boxes x y} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

proc run {} {
  global root

  # INPUTS
  set odb [need_file [setting ODB ""] "database (ODB=...)"]
  set corner [setting CORNER typ]
  switch -- $corner {
    typ {
      set corner_name typ_1p20V_25C
      set supply 1.20
    }
    slow {
      set corner_name slow_1p08V_125C
      set supply 1.08
    }
    default {
      error "CORNER must be typ or slow, not $corner"
    }
  }
  set activity [setting ACTIVITY 0.2]
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram RM_IHPSG13_1P_512x64_c2_bm_bist

  read_db $odb
  set block [ord::get_db_block]
  set level [$block getName]
  switch -- $level {
    mlc_bank_lane {
      set share [setting SHARE_PCT 2.0]
      set supply_layer TopMetal1
      set libraries [list $platform/lib/sg13g2_stdcell_$corner_name.lib \
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$corner_name.lib]
    }
    mlc_top {
      set share [setting SHARE_PCT 1.0]
      set supply_layer TopMetal2
      set libraries [list $platform/lib/sg13g2_stdcell_$corner_name.lib \
        $root/build/mlc_bank_lane/abstract/mlc_bank_lane_$corner.lib]
    }
    default {
      error "$odb holds $level, neither mlc_bank_lane nor mlc_top"
    }
  }
  set out [file normalize [setting OUT $root/build/own_checks/ir/$level]]
  file mkdir $out
  foreach library $libraries {
    read_liberty [need_file $library "Liberty"]
  }
  puts "IR $level: $odb, corner $corner_name, supply $supply V, share $share %"

  # POWER
  # The SDC is read in functional mode. Inputs toggle at the stated activity and every clock
  # at its own frequency. Without SPEF, wires are estimated from placement.
  set ::SIGNOFF_MODE func
  set here [pwd]
  cd $root
  source flow/$level/$level.sdc
  cd $here
  set spef [setting SPEF ""]
  if {$spef ne ""} {
    read_spef [need_file $spef "SPEF"]
    set wires "SPEF $spef"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set wires "wires estimated from placement"
  }
  set_power_activity -input -activity $activity
  set cells_power [lindex [sta::design_power [sta::cmd_scene]] 3]
  puts [format "power: %.2f mW in cells and macros (func mode, input activity %s, clocks at their frequency, %s)" \
    [expr {$cells_power * 1e3}] $activity $wires]

  # PARTITIONS
  # The solver would tie all pins of one instance to a single node through 1 mOhm links, which
  # at the top would short the partitions' straps together across 1.6 mm. So each partition's
  # supply pins are cut from it and kept as plain TopMetal1 wires, and its power is drawn evenly
  # by one sink per crossing of a TopMetal2 strap with those pins. The sinks exist only in this
  # session and have no Liberty, so the timer never sees them.
  if {$level eq "mlc_top"} {
    set report [need_file [setting PARTITION_POWER $root/build/own_checks/ir/mlc_bank_lane/power.txt] "partition power"]
    set text [file_text $report]
    if {[regexp {"power_mw"\s*:\s*([0-9.eE+-]+)} $text -> milliwatts]} {
      set partition_power [expr {$milliwatts * 1e-3}]
    } elseif {[regexp {power_w\s+([0-9.eE+-]+)} $text -> watts]} {
      set partition_power $watts
    } else {
      error "$report gives no power"
    }

    # A master made in odb after the database is read would crash the timer, so the sinks come
    # from a LEF of their own.
    set sink_lef [open $out/sinks.lef w]
    puts $sink_lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
    foreach net {VDD VSS} kind {POWER GROUND} {
      puts $sink_lef "MACRO sink_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 2 BY 2 ;"
      puts $sink_lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $kind ;\n    PORT\n      LAYER TopMetal1 ;\n        RECT 0 0 2 2 ;\n    END\n  END $net"
      puts $sink_lef "END sink_$net"
    }
    puts $sink_lef "END LIBRARY"
    close $sink_lef
    read_lef -library $out/sinks.lef
    set tech [ord::get_db_tech]
    set sink_size [dbu 2.0]
    foreach net {VDD VSS} {
      set sink_master($net) [[ord::get_db] findMaster sink_$net]
      set straps($net) [net_boxes $block $net TopMetal2]
    }

    set partitions 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getName] ne "mlc_bank_lane"} continue
      incr partitions
      set name [$inst getName]
      set view_power [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]
      set orientation [$inst getOrient]
      if {$orientation ni {R0 MY}} {
        error "$name is placed at $orientation; only R0 and MY are handled"
      }
      set left [um [[$inst getBBox] xMin]]
      set bottom [um [[$inst getBBox] yMin]]
      set width [um [$master getWidth]]
      set counts {}
      foreach net {VDD VSS} {
        set pins {}
        foreach pin [[$master findMTerm $net] getMPins] {
          foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
            set x0 [um [$box xMin]]
            set x1 [um [$box xMax]]
            if {$orientation eq "MY"} {
              lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            }
            lappend pins [list [expr {$left + $x0}] [expr {$bottom + [um [$box yMin]]}] \
              [expr {$left + $x1}] [expr {$bottom + [um [$box yMax]]}]]
          }
        }
        [$inst findITerm $net] disconnect
        set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
        set crossings {}
        foreach pin $pins {
          lassign $pin x0 y0 x1 y1
          odb::dbSBox_create $wire [$tech findLayer TopMetal1] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
          foreach strap $straps($net) {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
              lappend crossings [list [expr {(max($x0, $sx0) + min($x1, $sx1)) / 2}] [expr {(max($y0, $sy0) + min($y1, $sy1)) / 2}]]
            }
          }
        }
        set crossings [lsort -unique $crossings]
        if {![llength $crossings]} {
          error "no TopMetal2 strap of $net crosses a pin of $name"
        }
        set index 0
        foreach crossing $crossings {
          lassign $crossing x y
          set sink [odb::dbInst_create $block $sink_master($net) sink_${name}_${net}_$index]
          $sink setLocation [expr {[dbu $x] - $sink_size / 2}] [expr {[dbu $y] - $sink_size / 2}]
          $sink setPlacementStatus FIRM
          [$sink findITerm $net] connect [$block findNet $net]
          set_pdnsim_inst_power -inst [$sink getName] -power [expr {$partition_power / [llength $crossings]}]
          incr index
        }
        lappend counts "[llength $crossings] $net"
      }
      puts [format "partition %s (%s): %.2f mW from %s over %s crossings, plus %.3f mW its view switches into the top" \
        $name $orientation [expr {$partition_power * 1e3}] $report [join $counts " and "] [expr {$view_power * 1e3}]]
    }
    if {$partitions != 4} {
      error "$partitions partition instances found, 4 expected"
    }
    puts [format "power: %.2f mW in all" [expr {($cells_power + 4 * $partition_power) * 1e3}]]
  } else {
    set power_file [open $out/power.txt w]
    puts $power_file "power_w $cells_power corner $corner_name activity $activity odb $odb"
    close $power_file
  }

  # RESISTANCES
  # The flow's set_layer_rc tunes the database's layers for signal wires, and Metal1 then
  # reads ten times the kit's value, so every layer and cut takes the technology LEF's figure.
  set tech [ord::get_db_tech]
  set layer_name ""
  foreach line [split [file_text [need_file $platform/lef/sg13g2_tech.lef "technology LEF"]] \n] {
    if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
      set layer_name $name
    } elseif {$layer_name ne "" && [regexp "^\\s*END\\s+$layer_name\\s*$" $line]} {
      set layer_name ""
    } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
      set layer [$tech findLayer $layer_name]
      if {$layer ne "NULL"} {
        $layer setResistance $ohms
      }
      set layer_name ""
    }
  }

  # SOURCES
  set sources [dict create VDD {} VSS {}]
  if {$level eq "mlc_bank_lane"} {
    # The partition is fed only where the top's TopMetal2 straps cross its TopMetal1 pins. The
    # straps follow flow/mlc_top/pdn.tcl, whose offset is evaluated as written there. pdngen lays
    # the ground strap of a pair centred on the offset and the power strap one width and one
    # spacing above it. Straps are horizontal and span the die, so only the partition's height
    # in the top matters: R0 and MY give the same crossings.
    set instance [setting INSTANCE u_bank_lane0]
    if {![regexp {^u_bank_lane([0-3])$} $instance -> index]} {
      error "INSTANCE must be one of u_bank_lane0 to u_bank_lane3"
    }
    set top_pdn [file_text [need_file $root/flow/mlc_top/pdn.tcl "top grid script"]]
    set top_floorplan [file_text [need_file $root/flow/mlc_top/floorplan.tcl "top floorplan script"]]
    namespace eval ::top_grid {}
    foreach name {strap_width strap_spacing} {
      if {![regexp -line "^set $name (\[0-9.\]+)" $top_pdn -> value]} {
        error "flow/mlc_top/pdn.tcl sets no $name"
      }
      set ::top_grid::$name $value
    }
    set straps [file_text [need_file $root/flow/mlc_top/straps.mk "top strap settings"]]
    if {![regexp -line {^set strap_pitch \$::env\(TOP_STRAP_PITCH\)$} $top_pdn]
        || ![regexp -line {^export TOP_STRAP_PITCH = ([0-9.]+)$} $straps -> value]} {
      error "flow/mlc_top/pdn.tcl takes no strap_pitch from TOP_STRAP_PITCH in flow/mlc_top/straps.mk"
    }
    set ::top_grid::strap_pitch $value
    if {![regexp -line {^set channel_height ([0-9.]+)} $top_floorplan -> channel_height]} {
      error "flow/mlc_top/floorplan.tcl sets no channel_height"
    }
    if {![regexp -line {^set strap_offset (.*)$} $top_pdn -> offset_command]} {
      error "flow/mlc_top/pdn.tcl sets no strap_offset"
    }
    set partition_height [um [[$block getDieArea] dy]]
    set top_height [expr {2 * $partition_height + $channel_height}]
    set ::top_grid::channel_centre [expr {$top_height / 2.0}]
    set offset [namespace eval ::top_grid "set strap_offset $offset_command"]
    set width $::top_grid::strap_width
    set spacing $::top_grid::strap_spacing
    set pitch $::top_grid::strap_pitch
    set origin_y [expr {$index < 2 ? $partition_height + $channel_height : 0.0}]
    set orientation [expr {$index % 2 ? "MY" : "R0"}]
    puts [format "sources: crossings for %s (%s, origin y %.2f um in the top) with TopMetal2 straps %.1f um wide, pitch %.1f um, ground at %.2f um, power at %.2f um" \
      $instance $orientation $origin_y $width $pitch $offset [expr {$offset + $width + $spacing}]]
    foreach net {VSS VDD} shift [list 0.0 [expr {$width + $spacing}]] {
      set pins [net_boxes $block $net TopMetal1]
      for {set centre [expr {$offset + $shift}]} {$centre < $top_height} {set centre [expr {$centre + $pitch}]} {
        set y [expr {$centre - $origin_y}]
        if {$y < 0 || $y > $partition_height} continue
        foreach pin $pins {
          lassign $pin left bottom right top
          if {$y - $width / 2 >= $bottom && $y + $width / 2 <= $top} {
            dict lappend sources $net [list [expr {($left + $right) / 2}] $y $width]
          }
        }
      }
    }

    # A top layout, where one is given, must hold a strap of the same net over every crossing.
    set top_odb [setting TOP_ODB ""]
    if {$top_odb ne ""} {
      set top_db [odb::dbDatabase_create]
      odb::read_db $top_db [need_file $top_odb "top database"]
      set top_block [[$top_db getChip] getBlock]
      foreach net {VDD VSS} {
        set straps [net_boxes $top_block $net TopMetal2]
        set missed 0
        foreach source [dict get $sources $net] {
          lassign $source x y
          if {![covered $straps $x [expr {$y + $origin_y}]]} {
            incr missed
          }
        }
        if {$missed} {
          error "$missed of the [llength [dict get $sources $net]] $net crossings lie on no TopMetal2 strap of $top_odb"
        }
      }
      puts "sources: every crossing lies on a TopMetal2 strap of its net in $top_odb"
    } else {
      puts "sources: computed only, not compared with a top layout (TOP_ODB unset)"
    }
  } else {
    # The top has no pads or bumps of its own. Each TopMetal2 strap is taken as fed from outside
    # the block at both of its ends, on the west and east die edges, through an ideal source
    # as wide as the strap.
    set die [$block getDieArea]
    set west [um [$die xMin]]
    set east [um [$die xMax]]
    foreach net {VDD VSS} {
      set seen {}
      foreach strap [net_boxes $block $net TopMetal2] {
        lassign $strap left bottom right top
        set size [expr {$top - $bottom}]
        if {$left > $west || $right < $east || [dict exists $seen $bottom]} continue
        dict set seen $bottom 1
        set y [expr {($bottom + $top) / 2}]
        dict lappend sources $net [list [expr {$west + $size / 2}] $y $size] [list [expr {$east - $size / 2}] $y $size]
      }
    }
    puts "sources: both ends of every TopMetal2 strap on the west and east die edges"
  }

  # A source moved off its strap, between it and the other net's, shows that such a source is refused.
  if {[setting FAULT ""] eq "source"} {
    set first [lindex [dict get $sources VDD] 0]
    if {$level eq "mlc_bank_lane"} {
      lset first 0 [expr {[lindex $first 0] + 9.45}]
    } else {
      lset first 1 [expr {[lindex $first 1] + 37.8}]
    }
    dict set sources VDD [lreplace [dict get $sources VDD] 0 0 $first]
    puts [format "FAULT: first VDD source moved to (%.2f, %.2f) um" [lindex $first 0] [lindex $first 1]]
  }

  # ANALYSIS
  set failed 0
  foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set points [dict get $sources $net]
    if {![llength $points]} {
      error "no source found for $net"
    }
    set wires [net_boxes $block $net $supply_layer]
    set source_file $out/$net.sources.csv
    set stream [open $source_file w]
    foreach point $points {
      lassign $point x y size
      if {![covered $wires $x $y]} {
        close $stream
        error [format "source (%.2f, %.2f) um lies on no %s shape of %s" $x $y $supply_layer $net]
      }
      puts $stream [format "%.3f,%.3f,%.3f,%s" $x $y $size $volts]
    }
    close $stream
    puts "$net: [llength $points] sources in $source_file"

    set_pdnsim_net_voltage -net VDD -voltage $supply
    set_pdnsim_net_voltage -net VSS -voltage 0.0
    analyze_power_grid -net $net -vsrc $source_file -voltage_file $out/$net.voltage.csv \
      -error_file $out/$net.errors.rpt

    # Worst of every instance terminal; a ground net rises where a power net falls.
    set stream [open $out/$net.voltage.csv]
    gets $stream
    set worst -1.0
    set worst_sink -1.0
    set terminals 0
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] instance terminal layer x y voltage
      set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
      incr terminals
      if {[regexp {^sink_(u_bank_lane\d)_} $instance -> partition] && $drop > $worst_sink} {
        set worst_sink $drop
        set where_sink "$partition ($x, $y)"
      }
      if {$drop > $worst} {
        set worst $drop
        set where "$instance/$terminal ($x, $y)"
      }
    }
    close $stream
    if {!$terminals} {
      error "analyze_power_grid gave no terminal voltage for $net"
    }
    set percent [expr {100.0 * $worst / $supply}]
    set verdict [expr {$percent <= $share ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%s %s: worst drop %.2f mV = %.3f %% of %.2f V (share %s %%) at %s, %d terminals" \
      $verdict $net [expr {$worst * 1e3}] $percent $supply $share $where $terminals]
    if {$worst_sink >= 0} {
      puts [format "  %s at a partition pin: worst %.2f mV = %.3f %% at %s" \
        $net [expr {$worst_sink * 1e3}] [expr {100.0 * $worst_sink / $supply}] $where_sink]
    }
  }
  return $failed
}

if {[catch {run} failed]} {
  puts "ERROR ir_drop: $failed"
  exit 2
}
exit $failed

read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

proc number {value} {
  return [string trimright [string trimright [format %.6f $value] 0] .]
}

# Antenna statements of each MACRO and PIN in a LEF, as a dict of "macro pin" to kind and
# layer ("" for none) to value
proc read_antenna {path} {
  set areas [dict create]
  set macro ""
  set pin ""
  set file [open $path]
  foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      PIN { set pin [lindex $words 1] }
      END { if {[lindex $words 1] eq $pin} { set pin "" } }
      ANTENNAGATEAREA - ANTENNADIFFAREA - ANTENNAPARTIALMETALAREA - ANTENNAPARTIALCUTAREA {
        if {$pin ne ""} {
          set layer [expr {[lindex $words 2] eq "LAYER" ? [lindex $words 3] : ""}]
          dict set areas "$macro $pin" [lindex $words 0] $layer [lindex $words 1]
        }
      }
    }
  }
  close $file
  return $areas
}

# The Tcl binding of getGateArea and getDiffArea asks for a vector that Tcl cannot make, so
# the masters' areas are read from a LEF that OpenDB writes of each library.
proc library_antenna {library} {
  close [file tempfile path /tmp/lef_antenna.lef]
  odb::write_lef $library $path
  set areas [read_antenna $path]
  file delete $path
  return $areas
}

proc add {sum key value} {
  upvar $sum areas
  dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $value}]
}

proc largest {areas key kind} {
  if {![dict exists $areas $key $kind]} {
    return 0.0
  }
  return [tcl::mathfunc::max {*}[dict values [dict get $areas $key $kind]]]
}

# MASTERS
set masters [dict create]
foreach library [$db getLibs] {
  set masters [dict merge $masters [library_antenna $library]]
}

# The top's database holds the partition as its LEF stood at placement, so a newer LEF of the
# partition given as PARTITION_LEF replaces those pins' areas.
if {[info exists ::env(PARTITION_LEF)]} {
  set partition [read_antenna $::env(PARTITION_LEF)]
  if {![dict size $partition]} {
    error "no antenna area in $::env(PARTITION_LEF)"
  }
  set masters [dict merge $masters $partition]
}

# PIN AREAS
set layers [lmap layer [[$db getTech] getLayers] {$layer getName}]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
set computed [dict create]
set no_gate {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$bterm getName]
  set net [$bterm getNet]
  set gate 0.0
  set diff 0.0
  set metal [dict create]
  set cut [dict create]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set key "[$master getName] [[$iterm getMTerm] getName]"
    set gate_area [largest $masters $key ANTENNAGATEAREA]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && $gate_area > 0} {
      set gate [expr {$gate + $gate_area}]
    }
    set diff [expr {$diff + [largest $masters $key ANTENNADIFFAREA]}]
    if {[$master getType] eq "BLOCK"} {
      foreach kind {ANTENNAPARTIALMETALAREA ANTENNAPARTIALCUTAREA} sum {metal cut} {
        if {[dict exists $masters $key $kind]} {
          dict for {layer area} [dict get $masters $key $kind] {
            add $sum $layer $area
          }
        }
      }
    }
  }

  # Segments count width by length, their ends included, and vias their cuts.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_iterator [odb::dbWirePathItr]
    $wire_iterator begin $wire
    while {[$wire_iterator getNextPath $wire_path]} {
      while {[$wire_iterator getNextShape $wire_shape]} {
        set shape [$wire_shape cget -shape]
        if {![$shape isVia]} {
          set boxes [list [list [$shape getTechLayer] [$shape getDX] [$shape getDY]]]
        } else {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set boxes {}
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "CUT"} {
              lappend boxes [list [$box getTechLayer] [$box getDX] [$box getDY]]
            }
          }
        }
        foreach box $boxes {
          lassign $box layer dx dy
          set sum [expr {[$layer getType] eq "CUT" ? "cut" : "metal"}]
          add $sum [$layer getName] [expr {double($dx) * $dy / $dbu / $dbu}]
        }
      }
    }
    rename $wire_iterator ""
  }

  # In the order of the LEF syntax
  set areas [dict create]
  foreach kind {ANTENNAPARTIALMETALAREA ANTENNAPARTIALCUTAREA} sum [list $metal $cut] {
    foreach layer $layers {
      if {[dict exists $sum $layer]} {
        dict set areas $kind $layer [number [dict get $sum $layer]]
      }
    }
  }
  if {$diff > 0} {
    dict set areas ANTENNADIFFAREA "" [number $diff]
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {$gate > 0} {
      dict set areas ANTENNAGATEAREA "" [number $gate]
    } else {
      lappend no_gate $pin
    }
  }
  dict set computed $pin $areas
}

# WRITE
# Written without LAYER, a gate or diffusion area holds on every layer of the net. With
# CHECK_LEF set, that LEF is checked and nothing is written.
if {[info exists ::env(CHECK_LEF)]} {
  set out $::env(CHECK_LEF)
} else {
  set out $::env(LEF_OUT).new
  set file [open $::env(LEF_IN)]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set file [open $out w]
  set pin ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "PIN"} {
      set pin [lindex $words 1]
    } elseif {[string match ANTENNA* [lindex $words 0]] && $pin ne ""} {
      continue
    } elseif {[lindex $words 0] eq "PORT" && [dict exists $computed $pin]} {
      if {$pin in $no_gate} {
        puts $file "    # no gate inside $level"
      }
      dict for {kind values} [dict get $computed $pin] {
        dict for {layer area} $values {
          puts $file [string cat "    $kind $area" [expr {$layer eq "" ? "" : " LAYER $layer"}] " ;"]
        }
      }
      set pin ""
    }
    puts $file $line
  }
  close $file
}

# CHECK
# The LEF is read back through OpenDB, so that what is compared is what the tools read.
set libraries [$db getLibs]
read_lef $out
set library [lindex [lmap library [$db getLibs] {expr {$library in $libraries ? [continue] : $library}}] 0]
set written [library_antenna $library]
set misses 0
dict for {pin areas} $computed {
  set key "$level $pin"
  dict for {kind values} $areas {
    dict for {layer area} $values {
      if {![dict exists $written $key $kind $layer]} {
        puts "MISS $pin: no $kind [expr {$layer eq "" ? "" : "on $layer "}]in $out, computed $area"
        incr misses
      } elseif {abs([dict get $written $key $kind $layer] - $area) > 1e-5 * max(1.0, $area)} {
        puts "MISS $pin: $kind [expr {$layer eq "" ? "" : "on $layer "}][dict get $written $key $kind $layer] in $out, computed $area"
        incr misses
      }
    }
  }
  if {![dict exists $areas ANTENNADIFFAREA] && [[$block findBTerm $pin] getIoType] eq "OUTPUT"} {
    puts "MISS $pin: output without diffusion inside $level"
    incr misses
  }
}
dict for {key areas} $written {
  lassign $key macro pin
  dict for {kind values} $areas {
    dict for {layer area} $values {
      if {![dict exists $computed $pin $kind $layer]} {
        puts "MISS $pin: $kind [expr {$layer eq "" ? "" : "on $layer "}]$area in $out, none computed"
        incr misses
      }
    }
  }
}

# SUMMARY
set counts [dict create]
dict for {pin areas} $computed {
  foreach kind [dict keys $areas] {
    dict incr counts $kind
  }
}
puts "$level: [dict size $computed] signal pins, [join [lmap {kind count} $counts {string cat "$count $kind"}] {, }]"
puts "$level: [llength $no_gate] inputs reach no gate: [join $no_gate { }]"
if {$misses} {
  puts "ERROR lef_antenna: $misses misses in $out"
  exit 1
}
if {![info exists ::env(CHECK_LEF)]} {
  file rename -force $out $::env(LEF_OUT)
  set out $::env(LEF_OUT)
}
puts "lef_antenna: $out checked"

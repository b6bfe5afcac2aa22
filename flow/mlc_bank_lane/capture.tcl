# READ CAPTURE REGISTERS
# Each SRAM's 64 read-data capture registers take A_DOUT with no gate in front of D (the
# specification's read stage). Global placement draws them towards the lane, which left the
# west SRAMs' outputs driving about 1 mm of wire. Here, after global placement and ahead of
# stitching and legalization, each capture register moves to the logic band just in front of
# the A_DOUT pin that feeds it, in three staggered rows, and each SRAM's capture clock gate to
# the middle of its registers. The SRAMs' input registers stay where placement put them: one
# register drives the same address or data bit of all four SRAMs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round(17.28 * $dbu)}]
set rows 3

set moved 0
set gates 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set sram_box [$sram getBBox]
  set sram_centre [expr {([$sram_box yMin] + [$sram_box yMax]) / 2}]
  set flops {}
  foreach iterm [$sram getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$sram getName] A_DOUT\[$bit\] is not connected"
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getInst] eq $sram} continue
      lappend loads $load
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      error "[$sram getName] A_DOUT\[$bit\] should drive one register's D, and drives [llength $loads] pins"
    }
    set flop [[lindex $loads 0] getInst]
    # The pin edge faces the band: below an SRAM in the north row, above one in the south row.
    set row [expr {$bit % $rows}]
    if {$pin_y < $sram_centre} {
      set y [expr {[$sram_box yMin] - $halo - ($row + 1) * $row_height}]
    } else {
      set y [expr {[$sram_box yMax] + $halo + $row * $row_height}]
    }
    set x [expr {$pin_x - [[$flop getMaster] getWidth] / 2}]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    lappend flops $flop
    incr moved
  }
  if {[llength $flops] != 64} {
    error "[$sram getName]: found [llength $flops] capture registers, expected 64"
  }

  # The clock gate that drives all 64 registers' clock pins goes to their middle.
  set clock_nets {}
  foreach flop $flops {
    dict set clock_nets [[[$flop findITerm CLK] getNet] getName] 1
  }
  if {[dict size $clock_nets] != 1} {
    error "[$sram getName]: capture registers on [dict size $clock_nets] clock nets, expected 1"
  }
  set clock_net [$block findNet [lindex [dict keys $clock_nets] 0]]
  set gate ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "[$sram getName]: no driver on capture clock net [$clock_net getName]"
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lappend xs [lindex [$flop getLocation] 0]
    lappend ys [lindex [$flop getLocation] 1]
  }
  set gate_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  $gate setLocation $gate_x [lindex $ys 0]
  $gate setPlacementStatus PLACED
  incr gates
  puts [format "%s: 64 capture registers along x %.1f to %.1f um, clock gate %s" [$sram getName] \
    [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
    [$gate getName]]
}
if {$moved != 256 || $gates != 4} {
  error "capture registers moved: $moved of 256, clock gates $gates of 4"
}
puts "capture registers moved to their SRAM pins: $moved, clock gates: $gates"

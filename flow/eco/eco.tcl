# ECO: THE CLOSING STAGE
# Works on the routed database in rounds. Each round repairs on the incremental global routes,
# legalizes the changed cells, reroutes their nets incrementally, extracts both corners as
# sign-off extracts them (flow/handoff/extract.tcl), and checks setup, hold, slew,
# capacitance, fanout, clock-pin slew, antennas and routing violations. The stage writes the
# database after the last round and fails when a check still misses, so that its last report is
# what sign-off reads.
# A round whose design repair splits a net leaves that net to the next round's setup repair on
# its extracted parasitics, and a round's hold and design repair can undo the margin that its
# sizing pass left with the fill (run 25's top: -0.001 ns with the fill after its fourth and
# last round), so six rounds are allowed.
set max_rounds 6

# TIMING SETUP
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] .. lib layer_rc.tcl]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SRAM OUTPUTS
# Sign-off holds each SRAM's A_DOUT to 64 fF, which the kit's SRAM Liberty does not state.
set sram_outputs [get_pins -quiet -hierarchical */A_DOUT*]
if {[llength $sram_outputs]} {
  set_max_capacitance 0.064 $sram_outputs
}

# SETUP TARGET
# The top asks for setup slack beyond zero, because flat timing reads its paths from a
# partition up to 0.084 ns later than the partitions' timing views do (runs 10 and 13).
set setup_target [expr {[info exists ::env(SETUP_TARGET)] ? $::env(SETUP_TARGET) : 0.0}]
set setup_margin [expr {$setup_target + 0.03}]

# FILL
# The metal fill goes into the GDS after this stage, and sign-off extracts without it. Each check
# also extracts the design with the fill that the final stage will give it, as grounded shapes
# (flow/eco/fill_parasitics.sh), which bounds the floating fill's effect from above, and each
# round's first repair sizes cells on that extraction. Sizing adds no net, so no net needs an
# estimate there and every net keeps its extracted parasitics with the fill: runs 18 to 20
# estimated the resized nets from placement, which dropped the fill's load from them, and the
# sizing read the fill's 0.41 ns met after 4 cells. A miss with the fill asks for another round
# but does not fail the stage, since sign-off times without it: scripts/fill_timing.sh judges
# the fill bound on the final GDS.
puts [format "setup target %.3f ns, repair margin %.3f ns, on the extraction with the fill in the sizing pass" \
  $setup_target $setup_margin]
set antenna_margin [expr {[info exists ::env(ANTENNA_MARGIN)] ? $::env(ANTENNA_MARGIN) : 0}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_pin_limit 0.180       ;# slow corner; the kit's 150 ps at typical read 0.158 there
# Design repair on a routed database sizes rerouted nets on global-route estimates, which read
# long nets low (run 07: a repeater left at 446.8 fF against 300). Nets longer than 800 um are
# split whatever the estimate; the top's placement gives the reason for the length.
set max_wire_length 800

# THE CHECK
# Extracts both corners, reads them into timing, and counts every miss. Returns the count.
# Extraction runs in sessions of its own on a copy of the database, because it reorders the
# wires of the nets that it reads, and detailed routing then stops on them (DRT-1010).
proc check_round {label} {
  global clock_pin_limit setup_target fill_misses
  write_db $::env(REPORTS)/check.odb
  # With the fill: the database streamed, filled and extracted, then timed.
  write_def $::env(FILL_DEF)
  exec env DEF=$::env(FILL_DEF) ODB=$::env(REPORTS)/check.odb TOP=$::env(DESIGN) LYT=$::env(LYT) \
    GDS_IN=$::env(GDS_IN) FILL_OPTIONS=$::env(FILL_OPTIONS) OUT=$::env(REPORTS)/fill THREADS=$::env(THREADS) \
    flow/eco/fill_parasitics.sh > $::env(REPORTS)/fill_parasitics.log 2>@1
  file delete $::env(FILL_DEF)
  set fill_misses 0
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORTS)/fill/fill_$corner.spef
  }
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts [format "%s, corner %s, with the fill: setup WNS %.3f TNS %.3f ns, hold WNS %.3f TNS %.3f ns" $label \
      $corner $setup [sta::total_negative_slack -corner $corner -max] \
      $hold [sta::total_negative_slack -corner $corner -min]]
    if {$setup < 0} { incr fill_misses }
    if {$hold < 0} { incr fill_misses }
  }
  # Without the fill, as sign-off extracts.
  foreach corner {slow fast} {
    exec env CORNER=$corner ODB=$::env(REPORTS)/check.odb SPEF=$::env(REPORTS)/$corner.spef \
      openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/handoff/extract.tcl \
      > $::env(REPORTS)/extract_$corner.log 2>@1
    read_spef -corner $corner $::env(REPORTS)/$corner.spef
  }
  set misses {}
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts [format "%s, corner %s: setup WNS %.3f TNS %.3f ns, hold WNS %.3f TNS %.3f ns" $label $corner \
      $setup [sta::total_negative_slack -corner $corner -max] \
      $hold [sta::total_negative_slack -corner $corner -min]]
    if {$setup < $setup_target} { lappend misses "setup $corner" }
    if {$hold < 0} { lappend misses "hold $corner" }
  }
  # The fanout count crashes in a session whose check has not been reported once (CheckFanouts).
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [sta::redirect_string_end]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set fanout_with_diodes [sta::max_fanout_violation_count]

  # Sign-off counts an antenna diode as capacitance and not as fanout, so a pin over the limit
  # only through diodes is not a miss. The global router's antenna repair put five on one clock
  # net of the partition, which no repair here may change. The report leaves a slack of -1 blank.
  set fanout 0
  set parsed 0
  foreach {line name limit} [regexp -all -inline -line {^(\S+)\s+(\d+)\s+\d+\s+(?:-?\d+\s+)?\(VIOLATED\)$} $electrical] {
    incr parsed
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "fanout check: no pin $name in the design"
    }
    set driver [sta::sta_to_db_pin $pin]
    set loads [llength [[$driver getNet] getBTerms]]
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads > $limit} {
      incr fanout
    } else {
      puts "  fanout of $name is $loads without its diodes, within $limit"
    }
  }
  if {$parsed != $fanout_with_diodes} {
    error "fanout check: read $parsed fanout violators of $fanout_with_diodes in the report"
  }
  set clock_pins 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $clock_pin_limit} {
      incr clock_pins
      puts "  clock pin over $clock_pin_limit ns: [get_full_name $pin] [format %.3f [get_property $pin slew_max]] ns"
    }
  }
  set antennas [check_antennas]
  set drc 0
  if {[file exists $::env(REPORTS)/eco_drc.rpt]} {
    set f [open $::env(REPORTS)/eco_drc.rpt]
    set drc [regexp -all -line {^\s*violation type:} [read $f]]
    close $f
  }
  puts "$label: slew $slew, capacitance $cap, fanout $fanout, clock pins $clock_pins, antenna nets $antennas, routing violations $drc"
  foreach {name count} [list slew $slew capacitance $cap fanout $fanout "clock pins" $clock_pins antennas $antennas routing $drc] {
    if {$count > 0} { lappend misses "$name $count" }
  }
  if {$slew + $cap + $fanout > 0} {
    puts $electrical
  }
  puts "$label: [expr {[llength $misses] ? "misses: [join $misses {, }]" : "no misses"}],\
 [expr {$fill_misses ? "$fill_misses misses with the fill" : "none with the fill"}]"
  return [llength $misses]
}

set misses [check_round "routed, before the ECO"]
remove_fillers

# PORT BUFFERS
# Scan ports were stitched after the placement buffered the ports, so some meet a scan flop
# directly. Each port whose net reaches anything but buffers, delay cells and diodes gets its
# own buffer. The port keeps its net, whose name the netlist writer gives the port: the cells
# move to a new net behind the buffer. The new nets are routed here, ahead of the rounds: made
# inside a round, they leave the repair's estimate inconsistent (EST-0104).
source $::env(LAYERS)
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} continue
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf_|dlygate|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered $bterm
      break
    }
  }
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set port_buffers {}
if {[llength $unbuffered]} {
  global_route -start_incremental
}
foreach bterm $unbuffered {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set name [regsub -all {[\[\]]} [$bterm getName] _]
  set inst [odb::dbInst_create $block $buffer_master port_buffer_$name]
  set inner_net [odb::dbNet_create $block port_net_$name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner_net
  } else {
    [$inst findITerm A] connect $inner_net
    [$inst findITerm X] connect $net
  }
  set box [$bterm getBBox]
  $inst setLocation [expr {min([$box xMin], [[$block getCoreArea] xMax] - [$buffer_master getWidth])}] [$box yMin]
  $inst setPlacementStatus PLACED
  lappend port_buffers $inst
}
puts "port buffers added: [llength $port_buffers]"
if {[llength $port_buffers]} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $port_buffers} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $port_buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -droute_end_iter 30 -verbose 0
}

for {set round 1} {$round <= $max_rounds && ($round == 1 || $misses > 0 || $fill_misses > 0)} {incr round} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # The sizing pass times on the last check's extraction with the fill and takes no estimate
  # (FILL, above). From the second round the estimator's source is placement, so a resized
  # cell's nets would be estimated again without the fill: run 26's top sized on a fill slack of
  # +0.133 ns that read -0.388 ns once extracted. With detailed routing as the source a resized
  # net keeps its extraction.
  global_route -start_incremental
  est::set_parasitics_src detailed_routing
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORTS)/fill/fill_$corner.spef
  }

  # CLOCK PINS
  # The tree is built to meet the clock-pin slew. Should a routed sink still read over the limit,
  # its driving tree buffer is upsized here, ahead of hold repair, so that no buffer joins the
  # tree and hold is repaired on the arrivals that stay.
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $clock_pin_limit} continue
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[regexp {^sg13g2_buf_(\d+)$} [[$driver getMaster] getName] -> strength] && $strength < 16} {
        replace_cell [get_cells [$driver getName]] sg13g2_buf_[expr {$strength < 8 ? 8 : 16}]
        puts "round $round: clock buffer [$driver getName] upsized for [get_full_name $pin]"
      }
    }
  }

  # REPAIR
  # Setup first, on the extraction with the fill, by sizing cells and swapping pins only, so that
  # every net keeps its extraction. Design repair after it leaves the nets that it changes on
  # placement estimates, which read the partition's clock-gate test enable tree (from
  # reset_stage to every gate's SCE) 1.3 ns early in run 11: a setup repair after it found no
  # violation in three rounds, and extraction read -1.06 ns each time.
  # The rest of the round times on the extraction without the fill, as sign-off does, with
  # placement estimates for the nets that it changes: without an estimate, a new net falls back
  # to wire load models (EST-0027), as the first ECO did, and on global routes the repair stops
  # after an incremental route (RSZ-0074, run 11). The SPEF is read after the estimate, which it
  # then overrides on every net that it holds.
  # Slew, capacitance and fanout, hold and setup, and slew and capacitance again, since timing
  # repair resizes loads. The hold margin of 0.07 ns covers the 0.060 ns by which run 07's
  # reroute moved hold after its repair, and the 0.011 ns by which flat timing read a
  # partition's hold worse than the partition alone.
  # Pin swaps are left out, since a swapped pin takes its old net's extraction with it.
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORTS)/$corner.spef
  }
  repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 20
  repair_timing -hold -hold_margin 0.07 -skip_last_gasp
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 20

  # Only new and resized cells move in legalization.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # REROUTE
  # Every net on a new, resized or moved cell loses its wires and is routed again from the
  # incremental guides.
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "round $round: cells added or resized [llength $changed], nets rerouted [dict size $touched]"
  # A round's few new routes may cross edges that the spine's global routes already fill, and
  # the incremental router then stops (GRT-0116, the top's third round in run 25). The detailed
  # router resolves such overflow, and the round's routing check judges what it leaves.
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -droute_end_iter 30 -verbose 0

  # ANTENNAS
  # Rerouted nets can break the antenna rule again: repair on the routing just made.
  # With ANTENNA_MARGIN, nets within that many percent of the limit get a diode as well, because
  # the kit's deck adds the pin's own Metal1 to the cumulative ratio and check_antennas does not
  # (run 13's top: 200.23 against 199.31 at Metal4 on u_crossbar/net1206). repair_antennas
  # applies -ratio_margin to the partial ratios only (run 15 placed no diode on that net, at
  # 198.35 against 200 on Metal4), so the cumulative limits of the routing layers are lowered by
  # the same margin for this repair and set back to the kit's values before any check.
  if {$antenna_margin > 0} {
    set cells [llength [$block getInsts]]
    set kit_car {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if {[$layer hasDefaultAntennaRule] && [[$layer getDefaultAntennaRule] getCAR] > 0} {
        set rule [$layer getDefaultAntennaRule]
        lappend kit_car $rule [$rule getCAR]
        $rule setCAR [expr {[$rule getCAR] * (1.0 - $antenna_margin / 100.0)}]
      }
    }
    repair_antennas -ratio_margin $antenna_margin
    foreach {rule car} $kit_car {
      $rule setCAR $car
    }
    puts "round $round: diodes added within $antenna_margin% of the antenna limit: [expr {[llength [$block getInsts]] - $cells}]"
    if {[llength [$block getInsts]] > $cells} {
      detailed_placement
      detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -droute_end_iter 30 -verbose 0
    }
  }
  for {set pass 1} {$pass <= 3 && [check_antennas] > 0} {incr pass} {
    repair_antennas
    detailed_placement
    detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -droute_end_iter 30 -verbose 0
  }

  set misses [check_round "after round $round"]
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement
write_db $::env(ODB_OUT)

if {$fill_misses > 0} {
  puts "ECO: $fill_misses checks with the fill still miss after [expr {$round - 1}] rounds (judged by scripts/fill_timing.sh)"
}
if {$misses > 0} {
  puts "ECO: $misses checks still miss after [expr {$round - 1}] rounds"
  exit 1
}
puts "ECO: every check met after [expr {$round - 1}] rounds"

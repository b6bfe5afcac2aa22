# CHAINS
# The top keeps two chains of its own, one for each clock. Chain 16 holds the clk registers and
# chain 17 the hclk registers (chains 0 to 15 are the partitions'). execute_dft_plan numbers
# its chains from 0, so the top's are stitched here, in serpentine order across the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {20 * $dbu}]
set scan_enable [[$block findBTerm scan_en] getNet]

proc scan_flops {clock} {
  set found {}
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

set domains [dict create clk [scan_flops clk] hclk [scan_flops hclk]]

foreach {clock other chain} {clk hclk 16 hclk clk 17} {
  set flops [dict get $domains $clock]
  set foreign [dict get $domains $other]

  # Serpentine order: columns of 20 um, up one column and down the next. A synchronizer's
  # first stage (fed from the other clock, or a constant in the reset synchronizer) goes to
  # the front, so that it never ends the chain.
  set ranked {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    set driver [driver_of [$inst findITerm D]]
    set first_stage [expr {$driver in $foreign || ($driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]])}]
    lappend ranked [list [expr {!$first_stage}] $column $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $ranked]]] {
    lappend order [lindex $entry 3]
  }

  # The RTL ties the top's own scan outputs low until the chains exist.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  $scan_out disconnect
  odb::dbNet_destroy $tied

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [[$inst findITerm Q] getNet]
  }
  $scan_out connect $previous
  puts "Scan chain $chain ($clock): [llength $order] flops"
}

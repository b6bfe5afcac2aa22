# SPARE MODULES
# A module holds one cell of each kind, named spare_<module>_<kind>. Every input is tied low,
# at most 8 pins to a tie cell (the Liberty fanout limit), and every output stays open. The
# flop's clock pin goes on the core clock net, so that the tree builder takes it as an
# ordinary sink and an added register is already clocked and balanced.
set ::spare_masters {
  inv1 sg13g2_inv_1
  inv4 sg13g2_inv_4
  buf1 sg13g2_buf_1
  buf4 sg13g2_buf_4
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  and2 sg13g2_and2_1
  or2 sg13g2_or2_1
  xor2 sg13g2_xor2_1
  xnor2 sg13g2_xnor2_1
  mux2 sg13g2_mux2_1
  a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1
  dff sg13g2_sdfrbpq_1
}
set ::spare_tie_master sg13g2_tielo
set ::spare_tie_fanout 8
set ::spare_cluster_rows 3

proc spare_instance {block name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name is not in the libraries"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name exists already"
  }
  return [odb::dbInst_create $block $master $name]
}

# The cells stand in a few rows centred on the point (in database units), and the legalizer
# then moves them onto free sites.
proc spare_module {module x y clock} {
  set block [ord::get_db_block]
  set gates {}
  set flops {}
  set inputs {}
  foreach {kind master_name} $::spare_masters {
    set inst [spare_instance $block spare_${module}_$kind $master_name]
    # The flop's clock pin is of type CLOCK in the LEF, not SIGNAL.
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      if {$kind eq "dff" && [$mterm getName] eq "CLK"} {
        $iterm connect $clock
      } else {
        lappend inputs $iterm
      }
    }
    if {$kind eq "dff"} {
      lappend flops $inst
    } else {
      lappend gates $inst
    }
  }

  # Tie cells
  set tie_count [expr {([llength $inputs] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  set per_tie [expr {([llength $inputs] + $tie_count - 1) / $tie_count}]
  set ties {}
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie [spare_instance $block spare_${module}_tie$index $::spare_tie_master]
    set net [odb::dbNet_create $block spare_${module}_lo$index]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs [expr {$index * $per_tie}] [expr {($index + 1) * $per_tie - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }

  # Cluster
  # Each cell goes to the shortest row, widest cells first, and the rows are snapped to the
  # placement grid around the point.
  set cells [lsort -decreasing -command {apply {{a b} {
    expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
  }}} [concat $flops $gates $ties]]
  set row_cells [lrepeat $::spare_cluster_rows {}]
  set row_widths [lrepeat $::spare_cluster_rows 0]
  foreach inst $cells {
    set shortest [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
    lset row_cells $shortest [concat [lindex $row_cells $shortest] $inst]
    lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [[$inst getMaster] getWidth]}]
  }
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  lassign [$first_row getOrigin] origin_x origin_y
  set row_y [expr {$origin_y + round(($y - $origin_y) / double($row_height) - $::spare_cluster_rows / 2.0) * $row_height}]
  foreach members $row_cells width $row_widths {
    set cell_x [expr {$origin_x + round(($x - $width / 2.0 - $origin_x) / $site_width) * $site_width}]
    foreach inst $members {
      $inst setOrient R0
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
    }
    incr row_y $row_height
  }

  return $cells
}

# The supply pins join the grid before dont_touch is set, because global_connect skips dont_touch
# cells (ODB-0383). Gates, ties and tie nets are then dont_touch, so that no repair removes or
# resizes a spare and no repair buffers a tie net. Flops stay free, because the tree builder
# stops (ODB-0370) on a dont_touch sink.
proc finish_spares {pitch_x pitch_y distance} {
  global_connect

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set modules {}
  set held {}
  set tie_nets {}
  set cells 0
  set ties 0
  set area 0.0
  set all 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr all
    if {![regexp {^spare_(.+)_([a-z0-9]+)$} [$inst getName] -> module kind]} continue
    dict set modules $module 1
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[string match tie* $kind]} {
      incr ties
      lappend held [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend tie_nets [[$iterm getNet] getName]
        }
      }
    } else {
      incr cells
      if {$kind ne "dff"} {
        lappend held [$inst getName]
      }
    }
  }
  set_dont_touch [get_cells $held]
  set_dont_touch [get_nets $tie_nets]

  puts [format "spare modules %d, spare cells %d (%.2f%% of %d cells), tie cells %d" \
    [dict size $modules] $cells [expr {100.0 * $cells / $all}] $all $ties]
  puts [format "spare pitch %.2f x %.2f um, largest distance to a module centre %.1f um, spare area %.1f um2" \
    $pitch_x $pitch_y $distance $area]
}

#!/usr/bin/env bash
# The floorplan check must fail on a spares database with a spare moved into a keep-out, a spare
# unplaced, one module short of a kind or one module removed, and pass the database as written.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${OUT:-build/floorplan_spares_test}
bank_odb=${BANK_ODB:-build/mlc_bank_lane/placed.odb}
top_odb=${TOP_ODB:-build/mlc_top/results/ihp-sg13g2/mlc_top/base/6_final.odb}
rm -rf $out && mkdir -p $out

# FAULTS
cat > $out/fault.tcl <<'EOF'
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set fault $::env(FAULT)

set modules {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_[a-z0-9]+$} [$inst getName] -> module]} {
    dict lappend modules $module $inst
  }
}
if {[dict size $modules] == 0} {
  error "no spare modules in $::env(ODB)"
}
set names [lsort -dictionary [dict keys $modules]]
set centres {}
foreach module $names {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [dict get $modules $module] {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength [dict get $modules $module]]
  lappend centres [list $module [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] [$inst getBBox]
  }
}

# The spare that moves comes from the module nearest its new place, so that only the keep-out fails.
proc move {x y} {
  global modules centres dbu site_width
  set best Inf
  foreach entry $centres {
    lassign $entry module module_x module_y
    set length [expr {hypot($x - $module_x, $y - $module_y)}]
    if {$length < $best} {
      set best $length
      set inst [lindex [dict get $modules $module] 0]
    }
  }
  $inst setLocation [expr {$x / $site_width * $site_width}] $y
  $inst setPlacementStatus PLACED
  puts "made: [$inst getName] moved to [expr {$x / double($dbu)}], [expr {$y / double($dbu)}] um"
}

# Spares and their tie nets are do-not-touch, which a removal has to lift first.
proc remove {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

switch $fault {
  halo {
    set box [dict get $macros u_sram0/u_macro]
    move [expr {[$box xMin] + 100 * $dbu}] [expr {[$box yMin] - 2 * $row_height}]
  }
  capture {
    set box [dict get $macros u_sram0/u_macro]
    move [expr {[$box xMin] + 100 * $dbu}] [expr {[$box yMin] - round(17.28 * $dbu) - 2 * $row_height}]
  }
  channel {
    move [expr {200 * $dbu}] [expr {[[dict get $macros u_bank_lane2] yMax] + 2 * $row_height}]
  }
  partition {
    set box [dict get $macros u_bank_lane3]
    move [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  unplaced {
    set inst [lindex [dict get $modules [lindex $names 0]] 0]
    $inst setPlacementStatus NONE
    puts "made: [$inst getName] unplaced"
  }
  no_kind {
    set module [lindex $names [expr {[llength $names] / 2}]]
    set inst [$block findInst spare_${module}_nand2]
    if {$inst eq "NULL"} {
      error "spare_${module}_nand2 not found"
    }
    remove $inst
    puts "made: spare_${module}_nand2 removed"
  }
  no_module {
    # Remove the module whose cells' next module is farthest, which must be beyond the distance.
    set channel_ly -1
    set channel_uy -1
    set spine_lx 0
    set spine_ux 0
    if {[dict exists $macros u_bank_lane0] && [dict exists $macros u_bank_lane2]} {
      set channel_ly [[dict get $macros u_bank_lane2] yMax]
      set channel_uy [[dict get $macros u_bank_lane0] yMin]
      set spine_lx [[dict get $macros u_bank_lane0] xMax]
      set spine_ux [[dict get $macros u_bank_lane1] xMin]
    }
    set gap {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} continue
      if {[regexp {^sg13g2_(fill|decap|tiehi|tielo|antennanp)} [$master getName]]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$y >= $channel_ly && $y <= $channel_uy && ($x <= $spine_lx || $x >= $spine_ux)
          && [regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
      set best Inf
      set second Inf
      set nearest ""
      foreach entry $centres {
        lassign $entry module module_x module_y
        set length [expr {hypot($x - $module_x, $y - $module_y)}]
        if {$length < $best} {
          set second $best
          set best $length
          set nearest $module
        } elseif {$length < $second} {
          set second $length
        }
      }
      if {![dict exists $gap $nearest] || [dict get $gap $nearest] < $second} {
        dict set gap $nearest $second
      }
    }
    set module ""
    set widest -1
    dict for {name length} $gap {
      if {$length > $widest} {
        set widest $length
        set module $name
      }
    }
    if {$widest <= $::env(DISTANCE) * $dbu} {
      error [format "removing one module leaves every cell within %.1f um" [expr {$widest / $dbu}]]
    }
    foreach inst [dict get $modules $module] {
      remove $inst
    }
    puts [format "made: module %s removed, its cells' next module up to %.1f um away" $module [expr {$widest / $dbu}]]
  }
}
write_db $::env(OUT)
EOF

# CHECK RUNS
status=0
run_check() {
  LEVEL=$1 ODB=$2 SETUP=flow/$1/setup.mk SPARE_DISTANCE=$distance \
    openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl > $3 2>&1
}

for level in mlc_bank_lane mlc_top; do
  if [ $level = mlc_bank_lane ]; then
    odb=$bank_odb
    cases="halo:keep-outs capture:keep-outs unplaced:placed no_kind:modules no_module:distance"
  else
    odb=$top_odb
    cases="channel:keep-outs partition:keep-outs unplaced:placed no_kind:modules no_module:distance"
  fi
  distance=$(sed -n 's/^export SPARE_DISTANCE = \([^ ]*\).*/\1/p' flow/$level/setup.mk)
  distance=${distance:-${SPARE_DISTANCE:-}}
  if [ -z "$distance" ]; then
    echo "$level: SPARE_DISTANCE is in neither flow/$level/setup.mk nor the environment"; status=1; continue
  fi
  if [ ! -f $odb ]; then
    echo "$level: no database $odb"; status=1; continue
  fi
  cp $odb $out/${level}_good.odb
  if ! run_check $level $out/${level}_good.odb $out/${level}_good.log; then
    { grep -E "^FAIL|ERROR" $out/${level}_good.log || true; }; echo "GOOD INPUT FAILED: $level"; status=1
  elif ! grep -q "^PASS spare distance" $out/${level}_good.log; then
    tail -20 $out/${level}_good.log; echo "GOOD INPUT NOT CHECKED FOR SPARES: $level"; status=1
  else
    grep -E "^PASS spare" $out/${level}_good.log
  fi

  for entry in $cases; do
    case=${entry%%:*}
    verdict=${entry#*:}
    if ! ODB=$out/${level}_good.odb OUT=$out/${level}_$case.odb FAULT=$case DISTANCE=$distance \
      openroad -exit -no_init -no_splash -threads 1 $out/fault.tcl > $out/${level}_$case.make.log 2>&1 \
      || [ ! -f $out/${level}_$case.odb ]; then
      tail -5 $out/${level}_$case.make.log; echo "BAD INPUT $level $case NOT MADE"; status=1
    elif run_check $level $out/${level}_$case.odb $out/${level}_$case.log; then
      echo "BAD INPUT NOT CAUGHT: $level $case"; status=1
    elif ! grep -q "^FAIL spare[s]* $verdict" $out/${level}_$case.log; then
      { grep -E "^FAIL|ERROR" $out/${level}_$case.log || true; }; echo "BAD INPUT $level $case FAILED FOR ANOTHER REASON"; status=1
    else
      grep "^made:" $out/${level}_$case.make.log
      grep -E "^FAIL|ERROR" $out/${level}_$case.log
    fi
  done
done
[ $status = 0 ] && echo "floorplan spare bad inputs: caught, good inputs: passed"
exit $status

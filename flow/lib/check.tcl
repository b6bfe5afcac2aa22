# PLACED DESIGN CHECKS
# Placement stops here on what must not reach the later stages: an untimed endpoint or
# register, an illegal placement or macro, or a supply pin off the grid.
set block [ord::get_db_block]

# Cells that placement added (port and repair buffers) join the supply nets first.
global_connect

set report $::env(REPORTS_DIR)/3_checks.rpt
check_setup -unconstrained_endpoints -no_clock > $report
if {[file size $report] > 0} {
  error "endpoints or registers are left untimed, see $report"
}

check_placement -verbose
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro [$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    error "macro [$inst getName] is not fixed"
  }
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

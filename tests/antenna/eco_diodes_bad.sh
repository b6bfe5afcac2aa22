#!/usr/bin/env bash
# The diode stage after the top's ECO must fail on a routed top database with an antenna
# violation on a net that the stage does not touch.
set -euo pipefail
cd "$(dirname "$0")/../.."
source_odb=${SOURCE_ODB:-build/mlc_top/results/ihp-sg13g2/mlc_top/base/6_1_fill.odb}
out=${OUT:-build/eco_diodes_test}
threads=${THREADS:-4}
if [ ! -f "$source_odb" ]; then
  echo "BAD INPUT NOT MADE: no routed top database $source_odb"; exit 1
fi
mkdir -p $out

# BAD COPIES
cat > $out/make_bad.tcl <<'EOF'
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# A diode is taken off a net that reaches no partition pin, which the stage leaves as it is. Diodes whose net passes without them are put back.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set victim ""
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $diode_master} continue
  set net [[$inst findITerm A] getNet]
  set partition_pin 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set partition_pin 1
    }
  }
  if {$partition_pin || [check_antennas -net [$net getName]] > 0} continue
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set violations [check_antennas -net [$net getName]]
  if {$violations > 0} {
    set victim $net
    break
  }
  set inst [odb::dbInst_create $block $diode_master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
if {$victim eq ""} {
  error "no diode off a partition pin is needed by its net"
}
puts "BAD COPY antenna: diode $name taken off [$victim getName], antenna nets $violations"
write_db $::env(BAD_ODB)
EOF

# STAGE
rm -rf $out/stage && mkdir -p $out/stage
if ! SOURCE_ODB=$source_odb BAD_ODB=$out/bad.odb \
    openroad -no_init -no_splash -exit -threads $threads $out/make_bad.tcl > $out/make_bad.log 2>&1 \
    || [ ! -f $out/bad.odb ]; then
  tail -5 $out/make_bad.log; echo "BAD INPUT NOT MADE"; exit 1
fi
grep "^BAD COPY" $out/make_bad.log
if ODB=$out/bad.odb ODB_OUT=$out/stage/out.odb LAYERS=flow/mlc_top/route_layers.tcl REPORTS=$out/stage \
    openroad -no_init -no_splash -exit -threads $threads flow/mlc_top/eco_diodes.tcl > $out/stage/stage.log 2>&1; then
  tail -3 $out/stage/stage.log; echo "BAD INPUT NOT CAUGHT: the diode stage passed the copy without the diode"; exit 1
elif ! grep -q "^ERROR: the diode stage leaves" $out/stage/stage.log; then
  tail -5 $out/stage/stage.log; echo "BAD INPUT FAILED FOR ANOTHER REASON"; exit 1
fi
grep -E "^after the diodes|^ERROR" $out/stage/stage.log
echo "diode stage bad input: antenna violation caught"

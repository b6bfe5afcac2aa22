#!/usr/bin/env bash
# The abstract's antenna check must fail on a LEF with one input's gate area or one output's
# diffusion area removed, or one metal area changed, and pass the LEF as written.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/lef_antenna_test
odb=build/mlc_bank_lane/results/ihp-sg13g2/mlc_bank_lane/base/6_final.odb
rm -rf $out && mkdir -p $out/no_gate $out/no_diff $out/changed_metal
status=0
if ! ODB=$odb LEF_IN=build/mlc_bank_lane/abstract/mlc_bank_lane.lef LEF_OUT=$out/mlc_bank_lane.lef \
  openroad -no_init -no_splash -exit -threads 1 flow/handoff/lef_antenna.tcl > $out/good.log 2>&1; then
  tail -20 $out/good.log; echo "GOOD INPUT FAILED"; exit 1
fi
grep -E "signal pins|checked" $out/good.log

# One input without its gate area, one output without its diffusion area, one changed value
sed '0,/ANTENNAGATEAREA/{/ANTENNAGATEAREA/d}' $out/mlc_bank_lane.lef > $out/no_gate/mlc_bank_lane.lef
awk '/DIRECTION OUTPUT/ {output = 1} /ANTENNADIFFAREA/ && output && !done {done = 1; next} {print}' \
  $out/mlc_bank_lane.lef > $out/no_diff/mlc_bank_lane.lef
sed '0,/ANTENNAPARTIALMETALAREA/{s/ANTENNAPARTIALMETALAREA [0-9.]*/ANTENNAPARTIALMETALAREA 9.9/}' \
  $out/mlc_bank_lane.lef > $out/changed_metal/mlc_bank_lane.lef
for case in no_gate no_diff changed_metal; do
  if cmp -s $out/mlc_bank_lane.lef $out/$case/mlc_bank_lane.lef; then
    echo "BAD INPUT $case NOT MADE"; status=1
  elif ODB=$odb CHECK_LEF=$out/$case/mlc_bank_lane.lef \
    openroad -no_init -no_splash -exit -threads 1 flow/handoff/lef_antenna.tcl > $out/$case.log 2>&1; then
    echo "BAD INPUT NOT CAUGHT: $case"; status=1
  elif ! grep -q "^MISS " $out/$case.log; then
    tail -20 $out/$case.log; echo "BAD INPUT $case FAILED FOR ANOTHER REASON"; status=1
  else
    grep -E "^MISS |^ERROR" $out/$case.log
  fi
done
[ $status = 0 ] && echo "lef antenna bad inputs: caught, good input: passed"
exit $status

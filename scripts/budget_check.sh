#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/budget_check.sh [--tighter] [--fault missing-budget]" >&2
  echo "  --tighter checks against budgets 0.5 ns tighter than the partition's SDC sets" >&2
  echo "  --fault missing-budget reads a copy of the partition's SDC without its output delays" >&2
  exit 2
}

out=${OUT:-build/own_checks/budget_check}
export OUT=$out
mkdir -p "$out"
export TIGHTER=${TIGHTER:-0}
while [ $# -gt 0 ]; do
  case "$1" in
    --tighter) TIGHTER=0.5 ;;
    --fault)
      [ "${2:-}" = missing-budget ] || usage
      sed '/^ *set_output_delay/d' flow/mlc_bank_lane/mlc_bank_lane.sdc > "$out/missing_budget.sdc"
      export PARTITION_SDC=$out/missing_budget.sdc
      shift ;;
    *) usage ;;
  esac
  shift
done

# BUDGETS
if ! STEP=budgets sta -no_init -threads 1 -exit scripts/budget_check.tcl > "$out/budgets.log" 2>&1 \
    || [ ! -s "$out/partition_func.sdc" ]; then
  grep "^ERROR" "$out/budgets.log"
  echo "ERROR: the partition's budgets were not written, see $out/budgets.log"
  exit 2
fi

# CORNERS
# Setup at the slow corner and hold at the fast one, both at once on one thread each.
pids=""
for corner in slow fast; do
  STEP=flat CORNER=$corner sta -no_init -threads 1 -exit scripts/budget_check.tcl > "$out/$corner.log" 2>&1 &
  pids="$pids $!"
done
status=0
for pid in $pids; do
  wait $pid
  result=$?
  [ $result -gt $status ] && status=$result
done
for corner in slow fast; do
  if ! grep -E "^(BUDGET|LAUNCH|ERROR|  |    )" "$out/$corner.log"; then
    echo "ERROR: $corner printed no figure, see $out/$corner.log"
    status=2
  fi
  if ! grep -q "^  PASS\|^  FAIL" "$out/$corner.log"; then
    [ $status -lt 2 ] && status=2
  fi
done
echo "budget check: exit $status"
exit $status

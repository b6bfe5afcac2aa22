#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=${OUT:-build/own_checks/clock_offset}
mkdir -p "$out"
export OUT=$out

# A missing partition SPEF must stop both sessions.
case "${1:-}" in
  "") ;;
  --fault)
    [ "${2:-}" = missing-spef ] || { echo "usage: scripts/clock_offset.sh [--fault missing-spef]" >&2; exit 2; }
    export PARTITION_SPEF=$out/missing.spef ;;
  *) echo "usage: scripts/clock_offset.sh [--fault missing-spef]" >&2; exit 2 ;;
esac

# CORNERS
# One session for each corner, both at once on one thread each.
pids=""
for corner in slow fast; do
  CORNER=$corner sta -no_init -threads 1 -exit scripts/clock_offset.tcl > "$out/$corner.log" 2>&1 &
  pids="$pids $!"
done
status=0
for pid in $pids; do
  wait $pid || status=1
done
for corner in slow fast; do
  if ! grep -E "^(OFFSET|ERROR)" "$out/$corner.log"; then
    echo "ERROR: $corner printed no figure, see $out/$corner.log"
    status=1
  fi
  grep -q "^ERROR" "$out/$corner.log" && status=1
done
exit $status

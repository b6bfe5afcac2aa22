#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."

build=build/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=8.695

runs=(
  "+test=workload"
  "+test=backpressure +seed=2"
  "+test=core_reset +seed=3"
  "+test=ahb_reset +seed=4"
  "+test=tag_errors +seed=5"
  "+test=commit_under_backpressure +seed=6"
  "+test=core_reset_during_basis_writes +seed=7"
  "+test=ahb_errors +seed=8"
  "+test=second_commit +seed=9"
  "+test=test_mode +seed=10"
  "+test=projection_limits +seed=11"
  "+test=test_mode_reset +seed=12"
)

# BUILD
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module mlc_tb -Mdir "$build" -o mlc_tb \
  rtl/*.sv \
  tests/models/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/tb/*.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 30 "$build/build.log"
  echo "build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# RUNS
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "${run//+/}" | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/mlc_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own closing report starts with "- "; the bench's verdict is the line before it.
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figure=$(grep -o 'FIGURE .*' "$log" | head -n 1)
  printf '%-52s %s %6.1f s %s\n' "$name" "$verdict" "$seconds" "$figure"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/fill_timing.sh mlc_bank_lane|mlc_top [--fill GDS] [--fault delay]" >&2
  echo "  --fill takes the filled GDS, by default the level's 6_final.gds" >&2
  echo "  --fault delay adds 9 ns of setup uncertainty to the timing with fill" >&2
  exit 2
}

[ $# -ge 1 ] || usage
level=$1
shift
build=${BUILD:-build}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
case "$level" in
  mlc_bank_lane)
    slow_libs="$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib"
    fast_libs="$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib" ;;
  mlc_top)
    partition=${PARTITION_VIEWS:-$build/mlc_bank_lane/abstract}/mlc_bank_lane
    slow_libs="$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${partition}_slow.lib"
    fast_libs="$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${partition}_fast.lib" ;;
  *) usage ;;
esac
results=$build/$level/results/ihp-sg13g2/$level/base
fill=$results/6_final.gds
fake_delay=""
while [ $# -gt 0 ]; do
  case "$1" in
    --fill) fill=${2:-}; shift ;;
    --fault)
      [ "${2:-}" = delay ] || usage
      fake_delay=9.0
      shift ;;
    *) usage ;;
  esac
  shift
done

out=${OUT:-$build/own_checks/fill_timing/$level}
mkdir -p "$out"
threads=${THREADS:-1}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
for file in "$results/6_final.odb" "$fill" $slow_libs $fast_libs; do
  if [ ! -s "$file" ]; then
    echo "ERROR: missing $file"
    exit 2
  fi
done

# FILL SHAPES
# The metal fill of the design's own cell, datatype 22, as boxes in um.
if ! python3 flow/fill/fill_boxes.py "$fill" "$level" "$out/fill_boxes.txt" > "$out/boxes.log" 2>&1; then
  cat "$out/boxes.log"
  echo "ERROR: no metal fill read from $fill"
  exit 2
fi
cat "$out/boxes.log"

ODB=$results/6_final.odb BOXES=$out/fill_boxes.txt ODB_OUT=$out/filled.odb \
  openroad -no_init -no_splash -exit -threads "$threads" flow/fill/fill_insert.tcl > "$out/insert.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$out/filled.odb" ]; then
  tail -5 "$out/insert.log"
  echo "ERROR: the fill was not added to the database, see $out/insert.log"
  exit 2
fi
grep "^fill shapes" "$out/insert.log"

# EXTRACTION
# Both databases at both corners, as sign-off extracts them, as many at once as THREADS allows.
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do wait -n; done
}

for variant in base fill; do
  odb=$results/6_final.odb
  [ $variant = base ] || odb=$out/filled.odb
  for corner in slow fast; do
    throttle
    CORNER=$corner ODB=$odb SPEF=$out/${variant}_$corner.spef \
      openroad -no_init -no_splash -exit -threads 1 flow/handoff/extract.tcl \
      > "$out/extract_${variant}_$corner.log" 2>&1 &
  done
done
wait
for variant in base fill; do
  for corner in slow fast; do
    if [ ! -s "$out/${variant}_$corner.spef" ]; then
      tail -5 "$out/extract_${variant}_$corner.log"
      echo "ERROR: no parasitics for $variant at $corner"
      exit 2
    fi
  done
done

# TIMING
for variant in base fill; do
  delay=""
  [ $variant = base ] || delay=$fake_delay
  odb=$results/6_final.odb
  [ $variant = base ] || odb=$out/filled.odb
  throttle
  ODB=$odb SDC=flow/$level/$level.sdc SLOW_LIBS="$slow_libs" FAST_LIBS="$fast_libs" \
    SPEF_SLOW=$out/${variant}_slow.spef SPEF_FAST=$out/${variant}_fast.spef FAKE_DELAY=$delay \
    TABLE=$out/$variant.table openroad -no_init -no_splash -exit -threads 1 scripts/fill_timing.tcl \
    > "$out/time_$variant.log" 2>&1 &
done
wait
for variant in base fill; do
  if ! grep -q "^worst" "$out/$variant.table" 2>/dev/null || ! grep -q "^group" "$out/$variant.table"; then
    tail -5 "$out/time_$variant.log"
    echo "ERROR: no timing for $variant, see $out/time_$variant.log"
    exit 2
  fi
done

# COMPARISON
# Fails when the slack with fill is negative, or when a path group of one table is missing in
# the other.
awk -v level="$level" '
  FNR == 1 { variant = (FILENAME ~ /base.table$/) ? "base" : "fill" }
  $1 == "worst" { worst_setup[variant] = $2; worst_hold[variant] = $3 }
  $1 == "group" { setup[variant, $2] = $3; hold[variant, $2] = $4; groups[$2] = 1 }
  END {
    status = 0
    printf "%s worst setup %.3f ns without fill, %.3f ns with fill (%+.3f)\n", level,
      worst_setup["base"], worst_setup["fill"], worst_setup["fill"] - worst_setup["base"]
    printf "%s worst hold %.3f ns without fill, %.3f ns with fill (%+.3f)\n", level,
      worst_hold["base"], worst_hold["fill"], worst_hold["fill"] - worst_hold["base"]
    for (group in groups) {
      if (!(("base", group) in setup) || !(("fill", group) in setup)) {
        printf "ERROR: path group %s is in one table only\n", group
        status = 1
        continue
      }
      printf "  group %-24s setup %8.3f -> %8.3f (%+.3f)  hold %8.3f -> %8.3f (%+.3f)\n", group,
        setup["base", group], setup["fill", group], setup["fill", group] - setup["base", group],
        hold["base", group], hold["fill", group], hold["fill", group] - hold["base", group]
    }
    if (worst_setup["fill"] < 0 || worst_hold["fill"] < 0) {
      printf "FAIL: %s slack with fill is negative\n", level
      status = 1
    } else {
      printf "PASS: %s slack with fill is not negative\n", level
    }
    exit status
  }' "$out/base.table" "$out/fill.table" | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"

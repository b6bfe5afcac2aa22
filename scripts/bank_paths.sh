#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/bank_paths.sh [--development] [--fault missing-register]" >&2
  echo "  --development times netlists and placement-estimated SPEF written from each level's placed.odb," >&2
  echo "  with ideal clocks and half-perimeter wire lengths" >&2
  exit 2
}

development=0
fault=""
while [ $# -gt 0 ]; do
  case "$1" in
    --development) development=1 ;;
    --fault) fault="${2:-}"; shift ;;
    *) usage ;;
  esac
  shift
done
case "$fault" in
  ""|missing-register) ;;
  *) usage ;;
esac

# INPUTS
if [ $development = 1 ]; then
  out=build/own_checks/bank_paths/development
  partition_odb=build/mlc_bank_lane/placed.odb
  top_odb=build/mlc_top/placed.odb
else
  out=build/own_checks/bank_paths/final
  partition_odb=build/mlc_bank_lane/results/ihp-sg13g2/mlc_bank_lane/base/6_final.odb
  top_odb=build/mlc_top/results/ihp-sg13g2/mlc_top/base/6_final.odb
fi
mkdir -p "$out"
rm -f "$out"/stages_*.tcl "$out"/report.txt
for file in "$partition_odb" "$top_odb"; do
  if [ ! -s "$file" ]; then
    echo "ERROR: missing layout $file"
    exit 2
  fi
done

# NETLISTS
# Each level's netlist is written from the layout whose wires are measured. Development runs
# also estimate one SPEF from placement, which stands for both corners.
cat > "$out/export.tcl" <<'EOF'
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
if {[file exists build/mlc_bank_lane/abstract/mlc_bank_lane_typ.lib]} {
  read_liberty build/mlc_bank_lane/abstract/mlc_bank_lane_typ.lib
}
read_db $::env(ODB)
write_verilog $::env(STEM).v
if {$::env(ESTIMATE)} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(STEM).spef
}
EOF
for level in mlc_bank_lane mlc_top; do
  if [ $level = mlc_top ]; then odb=$top_odb; else odb=$partition_odb; fi
  rm -f "$out/$level.v" "$out/$level.spef"
  if ! ODB="$odb" STEM="$out/$level" ESTIMATE=$development openroad -no_init -threads 2 -exit "$out/export.tcl" \
      > "$out/export_$level.log" 2>&1 || [ ! -s "$out/$level.v" ]; then
    echo "ERROR: could not export $odb, see $out/export_$level.log"
    exit 2
  fi
done
export OUT=$out TOP_NETLIST=$out/mlc_top.v PARTITION_NETLIST=$out/mlc_bank_lane.v
export DEVELOPMENT=$development FAULT=$fault TOP_ODB=$top_odb PARTITION_ODB=$partition_odb

# TIMING
# Setup at the slow corner and hold at the fast one, each in a session of its own.
corners="slow fast"
[ -n "$fault" ] && corners=slow
pids=""
for corner in $corners; do
  if [ $development = 1 ]; then
    top_spef=$out/mlc_top.spef
    partition_spef=$out/mlc_bank_lane.spef
  else
    top_spef=build/mlc_top/abstract/mlc_top_$corner.spef
    partition_spef=build/mlc_bank_lane/abstract/mlc_bank_lane_$corner.spef
  fi
  STEP=timing CORNER=$corner TOP_SPEF=$top_spef PARTITION_SPEF=$partition_spef \
    sta -no_init -exit scripts/bank_paths.tcl > "$out/timing_$corner.log" 2>&1 &
  pids="$pids $!"
done
status=0
for pid in $pids; do
  wait "$pid"
  result=$?
  [ $result -gt $status ] && status=$result
done
for corner in $corners; do
  grep -E "^(ERROR|Error|[0-9]+ stages)" "$out/timing_$corner.log"
done
if [ $status != 0 ]; then
  echo "bank paths: timing failed with exit $status, logs $out/timing_*.log"
  exit $status
fi

# REPORT
STEP=report openroad -no_init -threads 2 -exit scripts/bank_paths.tcl > "$out/report.log" 2>&1
status=$?
grep -vE "^(OpenROAD |Features included|This program|Components of|\[INFO ORD)" "$out/report.log" | tee "$out/report.txt"
echo "bank paths: exit $status, log $out/report.log"
exit $status

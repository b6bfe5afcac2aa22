#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/view_check.sh [--fault shifted-arc|netlist-sdc|late-inputs|late-as-early] [--levels LEVELS] [--corners CORNERS]" >&2
  echo "  BUILD (default build) holds the level folders and signoff/, HANDOFF (default BUILD/handoff)" >&2
  echo "  the constraints for the views, OUT the tables and logs" >&2
  echo "  --fault shifted-arc moves one setup arc of each view by 0.1 ns, netlist-sdc reads the" >&2
  echo "  netlist's constraints onto the view, late-inputs adds 2.0 ns (about twice a mean arrival)" >&2
  echo "  to every input delay of the view's constraints, late-as-early reads the top's view in place" >&2
  echo "  of its early view" >&2
  exit 2
}

fault=""
levels="mlc_bank_lane mlc_top"
corners="slow typ fast"
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault="${2:-}"; shift ;;
    --levels) levels="${2:-}"; shift ;;
    --corners) corners="${2:-}"; shift ;;
    *) usage ;;
  esac
  shift
done
case "$fault" in "" | shifted-arc | netlist-sdc | late-inputs | late-as-early) ;; *) usage ;; esac

build=${BUILD:-build}
handoff=${HANDOFF:-$build/handoff}
out=${OUT:-build/own_checks/view_check}
threads=${THREADS:-2}
tolerance=${TOLERANCE:-0.020}
mkdir -p "$out"

kit=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
declare -A cell_lib=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A sram_lib=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)

# The view's figures come from the level's final netlist with the SPEF of the corner the view
# was written from. The top links its partitions to their views, as its sign-off and its own
# view step do.
libraries() {
  local level=$1 corner=$2
  if [ "$level" = mlc_top ]; then
    echo "$kit/sg13g2_stdcell_${cell_lib[$corner]}.lib $build/mlc_bank_lane/abstract/mlc_bank_lane_$corner.lib"
  else
    echo "$kit/sg13g2_stdcell_${cell_lib[$corner]}.lib ${sram}_${sram_lib[$corner]}.lib"
  fi
}

session() {
  local log=$1
  shift
  env "$@" sta -no_init -exit -threads 1 scripts/view_check.tcl > "$log" 2>&1
  local result=$?
  if [ $result != 0 ]; then
    grep -E "^(ERROR|Error)" "$log" | head -5
    echo "ERROR: session failed with exit $result, see $log"
    return 1
  fi
}

# NETLIST AND VIEW TABLES
jobs_failed=0
run_tables() {
  local level=$1 corner=$2 stem=$out/${1}_$2
  local view=$build/$level/abstract/${level}_$corner.lib
  # The top also has an early view, the minimum library for hold, with the earliest
  # clock-to-output at each output.
  local early=""
  if [ "$level" = mlc_top ]; then
    early=$build/$level/abstract/${level}_${corner}_early.lib
    [ "$fault" = late-as-early ] && early=$view
  fi
  local common=(LEVEL=$level NETLIST=$build/signoff/$level/layout/final.v SPEF=$build/$level/abstract/${level}_$corner.spef
    SDC=flow/$level/$level.sdc "LIBS=$(libraries "$level" "$corner")" EARLY_OUTPUTS=$([ -n "$early" ] && echo 1 || echo 0))
  session "$stem.netlist.log" STEP=netlist "${common[@]}" OUT="$stem.netlist.txt" || return 1
  session "$stem.underated.log" STEP=netlist DERATE=0 "${common[@]}" OUT="$stem.underated.txt" || return 1
  if [ "$fault" = shifted-arc ]; then
    # One setup arc shifted by 0.1 ns, the first in the file.
    awk '!done && /timing_type : setup_rising/ { armed = 1 }
      armed && /values\("/ { match($0, /-?[0-9.]+/); value = substr($0, RSTART, RLENGTH)
        sub(/-?[0-9.]+/, sprintf("%.5f", value + 0.1)); armed = 0; done = 1 } { print }' "$view" > "$stem.shifted.lib"
    diff "$view" "$stem.shifted.lib" | grep "^>"
    view=$stem.shifted.lib
  fi
  session "$stem.view.log" STEP=view LEVEL=$level VIEW="$view" NETLIST_TABLE="$stem.netlist.txt" OUT="$stem.view.txt" || return 1
  rm -f "$stem.early.txt"
  if [ -n "$early" ]; then
    session "$stem.early.log" STEP=view VIEW_KIND=early LEVEL=$level VIEW="$early" NETLIST_TABLE="$stem.netlist.txt" \
      OUT="$stem.early.txt" || return 1
  fi
  local early_env=()
  [ -z "$early" ] || early_env=(EARLY_VIEW="$early")

  # Constraints for the view, read with the view and the standard cells only, and the port
  # slacks that they give against those of the netlist with its own constraints
  local status=0 mode sdc
  for mode in func shift; do
    sdc=$handoff/$level/${level}_${mode}_${corner}_view.sdc
    [ "$fault" = netlist-sdc ] && sdc=$handoff/$level/${level}_$mode.sdc
    if [ "$fault" = late-inputs ]; then
      awk '$1 == "set_input_delay" && $2 ~ /^-?[0-9.]+$/ { $2 = sprintf("%.4f", $2 + 2.0) } { print }' "$sdc" > "$stem.$mode.late.sdc"
      sdc=$stem.$mode.late.sdc
    fi
    env PORT_STEP=view LEVEL=$level "LIBS=$kit/sg13g2_stdcell_${cell_lib[$corner]}.lib $view" "${early_env[@]}" VIEW_SDC="$sdc" \
      OUT="$stem.$mode.sdc.log" PORTS_OUT="$stem.$mode.view_ports.txt" \
      sta -no_init -exit scripts/view_ports.tcl 2>&1 | grep -E "^(/|ERROR|Warning|Error)"
    [ "${PIPESTATUS[0]}" = 0 ] || { echo "ERROR: $sdc does not stand with the view"; status=1; }
    env PORT_STEP=netlist "${common[@]}" NETLIST_SDC="$handoff/$level/${level}_$mode.sdc" \
      OUT="$stem.$mode.netlist_ports.txt" sta -no_init -exit -threads 1 scripts/view_ports.tcl \
      > "$stem.$mode.netlist_ports.log" 2>&1 || { echo "ERROR: netlist port slacks failed, see $stem.$mode.netlist_ports.log"; status=1; }
  done
  return $status
}

pairs=""
for level in $levels; do
  for corner in $corners; do
    pairs="$pairs $level:$corner"
  done
done

running=0
for pair in $pairs; do
  run_tables "${pair%:*}" "${pair#*:}" > "$out/${pair%:*}_${pair#*:}.tables.log" 2>&1 &
  running=$((running + 1))
  if [ $running -ge "$threads" ]; then
    wait -n || jobs_failed=1
    running=$((running - 1))
  fi
done
while [ $running -gt 0 ]; do
  wait -n || jobs_failed=1
  running=$((running - 1))
done

# COMPARISON
status=0
[ $jobs_failed = 0 ] || status=1
echo "tolerance $tolerance ns, view minus netlist (setup and hold derated, the rest underated)"
for pair in $pairs; do
  stem=$out/${pair%:*}_${pair#*:}
  cat "$stem.tables.log"
  label="${pair%:*} ${pair#*:}"
  if [ ! -s "$stem.netlist.txt" ] || [ ! -s "$stem.underated.txt" ] || [ ! -s "$stem.view.txt" ]; then
    echo "ERROR: $label has no table"
    status=1
    continue
  fi
  views="$stem.view.txt"
  [ ! -f "$stem.early.txt" ] || views="$views $stem.early.txt"
  STEP=compare LABEL="$label" TOLERANCE=$tolerance NETLIST_TABLE="$stem.netlist.txt" UNDERATED_TABLE="$stem.underated.txt" \
    VIEW_TABLE="$views" sta -no_init -exit scripts/view_check.tcl 2>&1 | grep -E "^(mlc_|MISSING|ERROR)"
  [ "${PIPESTATUS[0]}" = 0 ] || status=1
done
echo "port slacks, view with its constraints minus netlist with its own, bound $tolerance ns plus the registers' clock spread"
for pair in $pairs; do
  stem=$out/${pair%:*}_${pair#*:}
  for mode in func shift; do
    label="${pair%:*} ${pair#*:} $mode"
    if [ ! -s "$stem.$mode.netlist_ports.txt" ] || [ ! -s "$stem.$mode.view_ports.txt" ]; then
      echo "ERROR: $label has no port slacks"
      status=1
      continue
    fi
    PORT_STEP=compare LABEL="$label" TOLERANCE=$tolerance NETLIST_PORTS="$stem.$mode.netlist_ports.txt" \
      VIEW_PORTS="$stem.$mode.view_ports.txt" sta -no_init -exit scripts/view_ports.tcl 2>&1 | grep -E "^(mlc_|MISSING|ERROR)"
    [ "${PIPESTATUS[0]}" = 0 ] || status=1
  done
done
if [ $status = 0 ]; then echo "view-check: every figure within its bound"; else echo "view-check: FAIL"; fi
exit $status

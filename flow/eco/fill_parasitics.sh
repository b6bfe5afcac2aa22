#!/usr/bin/env bash
# PARASITICS WITH THE FILL
# The closing ECO's check calls this on the database it checks, so that each round repairs and
# checks on an extraction that holds the metal fill which the final GDS will carry. It streams
# the database as the final stage does (the flow's def2stream.py with the level's cell GDS),
# fills the stream with flow/fill/fill.py and the level's fill options, adds the fill to a copy
# of the database as grounded VSS shapes (flow/fill/fill_insert.tcl) and extracts both corners
# as sign-off extracts them (flow/handoff/extract.tcl).
# Environment: DEF (written from the database, in the level's results folder, since the
# KLayout technology file finds its LEF files relative to it), ODB, TOP (design name), LYT (the
# flow's klayout.lyt), GDS_IN (the cell GDS files), FILL_OPTIONS, OUT (folder), THREADS.
# Writes OUT/fill_slow.spef and OUT/fill_fast.spef; exits non-zero when any step fails.
set -u -o pipefail
cd "$(dirname "$0")/../.."
for name in DEF ODB TOP LYT GDS_IN OUT FLOW_HOME; do
  if [ -z "${!name:-}" ]; then
    echo "fill_parasitics: $name is not set" >&2
    exit 2
  fi
done
for file in "$DEF" "$ODB" "$LYT" $GDS_IN; do
  if [ ! -s "$file" ]; then
    echo "fill_parasitics: missing $file" >&2
    exit 2
  fi
done
# The technology file's LEF paths count from the DEF's real folder.
DEF=$(realpath "$DEF")
mkdir -p "$OUT"
rm -f "$OUT"/fill_*.spef "$OUT"/check.gds "$OUT"/check_filled.gds "$OUT"/check_filled.odb

# The SRAM's empty bit cells, as the platform allows them in its own stream.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name="$TOP" -rd in_def="$DEF" -rd in_files="$GDS_IN" -rd seal_file="" \
  -rd out_file="$OUT/check.gds" -rd tech_file="$LYT" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" > "$OUT/stream.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$OUT/check.gds" ]; then
  tail -5 "$OUT/stream.log" >&2
  echo "fill_parasitics: the stream failed, see $OUT/stream.log" >&2
  exit 1
fi
# shellcheck disable=SC2086
klayout -zz -r flow/fill/fill.py -rd in="$OUT/check.gds" -rd out="$OUT/check_filled.gds" -rd top="$TOP" \
  ${FILL_OPTIONS:-} > "$OUT/fill.log" 2>&1 || { tail -5 "$OUT/fill.log" >&2; exit 1; }
python3 flow/fill/fill_boxes.py "$OUT/check_filled.gds" "$TOP" "$OUT/fill_boxes.txt" > "$OUT/boxes.log" 2>&1 \
  || { cat "$OUT/boxes.log" >&2; exit 1; }
ODB=$ODB BOXES=$OUT/fill_boxes.txt ODB_OUT=$OUT/check_filled.odb \
  openroad -no_init -no_splash -exit -threads "${THREADS:-1}" flow/fill/fill_insert.tcl > "$OUT/insert.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$OUT/check_filled.odb" ]; then
  tail -5 "$OUT/insert.log" >&2
  exit 1
fi
for corner in slow fast; do
  CORNER=$corner ODB=$OUT/check_filled.odb SPEF=$OUT/fill_$corner.spef \
    openroad -no_init -no_splash -exit -threads 1 flow/handoff/extract.tcl > "$OUT/extract_fill_$corner.log" 2>&1 &
done
status=0
wait -n || status=1
wait -n || status=1
for corner in slow fast; do
  if [ $status -ne 0 ] || [ ! -s "$OUT/fill_$corner.spef" ]; then
    tail -5 "$OUT/extract_fill_$corner.log" >&2
    echo "fill_parasitics: no parasitics with fill at $corner" >&2
    exit 1
  fi
done
echo "fill_parasitics: $(cat "$OUT/boxes.log"), $(grep -c . "$OUT/fill_boxes.txt") shapes extracted at slow and fast"

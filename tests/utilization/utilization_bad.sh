#!/usr/bin/env bash
# The utilization script must measure the placed partition, and fail on copies without its
# SRAMs, with one cell unplaced, without its keep-outs, without rows or without cells.
set -euo pipefail
cd "$(dirname "$0")/../.."
source_odb=${SOURCE_ODB:-build/mlc_bank_lane/placed.odb}
out=${OUT:-build/utilization_test}
if [ ! -f "$source_odb" ]; then
  echo "BAD INPUT NOT MADE: no partition database $source_odb"; exit 1
fi
mkdir -p $out
status=0

# GOOD INPUT
if ! ODB=$source_odb LEVEL=mlc_bank_lane openroad -no_init -no_splash -exit scripts/utilization.tcl > $out/good.log 2>&1; then
  tail -5 $out/good.log; echo "GOOD INPUT FAILED"; status=1
elif [ "$(grep -cE '^UTILIZATION (cells_and_macros|cells_free_area) [0-9.]+ %' $out/good.log)" != 2 ]; then
  cat $out/good.log; echo "GOOD INPUT GAVE NO MEASURES"; status=1
else
  grep ^UTILIZATION $out/good.log
fi

# BAD COPIES
cat > $out/make_bad.tcl <<'EOF'
# A partition without standard cells is built from the views, because the scan chains hold
# on to the placed partition's flops.
if {$::env(CASE) eq "no_cells"} {
  set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $kit/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell.lef
  read_lef $kit/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  set db [ord::get_db]
  set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] mlc_bank_lane]
  $block setDieArea [odb::new_Rect 0 0 1000000 600000]
  set site [[$db findLib sg13g2_stdcell] findSite CoreSite]
  odb::dbRow_create $block row0 $site 7680 7560 R0 HORIZONTAL 2000 [$site getWidth]
  $block setCoreArea [odb::new_Rect 7680 7560 967680 590000]
  set sram [odb::dbInst_create $block [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] u_sram0]
  $sram setLocation 25000 7560
  $sram setPlacementStatus PLACED
  odb::dbBlockage_create $block 7680 7560 967680 300000
  write_db $::env(BAD_ODB)
  exit
}

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
switch $::env(CASE) {
  no_sram {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  unplaced {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus UNPLACED
        break
      }
    }
  }
  no_keep_out {
    foreach blockage [$block getBlockages] {
      odb::dbBlockage_destroy $blockage
    }
  }
  no_core {
    foreach row [$block getRows] {
      odb::dbRow_destroy $row
    }
    $block setCoreArea [odb::new_Rect 0 0 0 0]
  }
}
write_db $::env(BAD_ODB)
EOF

for case in no_sram unplaced no_keep_out no_core no_cells; do
  case $case in
    no_sram) reason="has no macro" ;;
    unplaced) reason="are not placed" ;;
    no_keep_out) reason="no hard placement blockage" ;;
    no_core) reason="has no core" ;;
    no_cells) reason="has no standard cells" ;;
  esac
  if ! CASE=$case SOURCE_ODB=$source_odb BAD_ODB=$out/$case.odb \
      openroad -no_init -no_splash -exit $out/make_bad.tcl > $out/$case.make.log 2>&1 || [ ! -f $out/$case.odb ]; then
    tail -5 $out/$case.make.log; echo "BAD INPUT NOT MADE: $case"; status=1; continue
  fi
  if ODB=$out/$case.odb LEVEL=mlc_bank_lane openroad -no_init -no_splash -exit scripts/utilization.tcl > $out/$case.log 2>&1; then
    grep ^UTILIZATION $out/$case.log || true; echo "BAD INPUT NOT CAUGHT: $case"; status=1
  elif ! grep -q "$reason" $out/$case.log; then
    tail -5 $out/$case.log; echo "BAD INPUT FAILED FOR ANOTHER REASON: $case"; status=1
  else
    echo "$case: $(grep -m1 "$reason" $out/$case.log)"
  fi
done
[ $status = 0 ] && echo "utilization bad inputs: all five caught, good input measured"
exit $status

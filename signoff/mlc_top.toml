include = "signoff/mlc_top.limits.toml"
design = "designs/mlc_top.json"

[files]
synth = "build/mlc_top/results/ihp-sg13g2/mlc_top/base/1_2_yosys.v"
odb = "build/mlc_top/results/ihp-sg13g2/mlc_top/base/6_final.odb"
gds = "build/mlc_top/results/ihp-sg13g2/mlc_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "mlc_bank_lane"
lef = "build/views/mlc_bank_lane.lef"
gds = "build/mlc_bank_lane/results/ihp-sg13g2/mlc_bank_lane/base/6_final.gds"
lib = { slow = "build/views/mlc_bank_lane_slow.lib", typical = "build/views/mlc_bank_lane_typ.lib", fast = "build/views/mlc_bank_lane_fast.lib" }

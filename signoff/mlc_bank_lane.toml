include = "signoff/mlc_bank_lane.limits.toml"
design = "designs/mlc_bank_lane.json"

[files]
synth = "build/mlc_bank_lane/results/ihp-sg13g2/mlc_bank_lane/base/1_2_yosys.v"
odb = "build/mlc_bank_lane/results/ihp-sg13g2/mlc_bank_lane/base/6_final.odb"
gds = "build/mlc_bank_lane/results/ihp-sg13g2/mlc_bank_lane/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

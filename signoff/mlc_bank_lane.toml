include = "signoff/mlc_bank_lane.limits.toml"
design = "designs/mlc_bank_lane.json"

[files]
synth = "build/mlc_bank_lane/synth.v"
odb = "build/mlc_bank_lane/results/ihp-sg13g2/mlc_bank_lane/base/6_final.odb"
gds = "build/mlc_bank_lane/results/ihp-sg13g2/mlc_bank_lane/base/6_final.gds"

# PARTITION BENCH
# The top's bench shows the partition only through the east port. This one drives the
# partition's own ports: bank writes and reads, and the lane with batches in more than one
# word order.
[[extra_bench]]
top = "mlc_bank_lane_tb"
files = ["tests/tb/mlc_bank_lane_tb.sv"]
plusargs = ["+test=banks +seed=1", "+test=lane +seed=2", "+test=lane_hold +seed=3 +order=3 +offset=e800",
            "+test=lane +seed=4 +order=1 +offset=7737"]

# DECKS
# The kit's whole deck, extra rules included, and its density rules on the filled GDS.
[decks]
extra_rules = true
density = true

[[mode]]
name = "func"
sdc = ["flow/mlc_bank_lane/mlc_bank_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mlc_bank_lane/mlc_bank_lane.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PORT BUDGETS
# One set for all four positions, from the top's worst paths in flat timing plus 0.2 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 1.85]
output_ns = [0.0, 2.2]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 2.15]
output_ns = [0.0, 2.2]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 2.15]
output_ns = [0.0, 3.35]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.35]

[[timing.port]]
name = "rd_valid"
modes = ["func"]
output_ns = [0.0, 4.65]

[[timing.port]]
name = "lane_out_i*"
modes = ["func"]
output_ns = [0.0, 5.25]

[[timing.port]]
name = "lane_out_q*"
modes = ["func"]
output_ns = [0.0, 5.25]

[[timing.port]]
name = "lane_out_valid"
modes = ["func"]
output_ns = [0.0, 7.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL declares the ports and ties scan_out low"

# Bank-and-lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # planned size: 33,465 at first synthesis with M = 6 (estimate 17,000)

[limits]
ir_drop_pct = 2.0              # the partition's share of the 3% static drop

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.26]

[[goal]]
figure = "die_area_um2"
max = 2640000                  # outline at 52% utilization, set at RTL freeze (2,628,750 placed)

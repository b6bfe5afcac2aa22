# PLACEMENT TIMING REPAIR
# The stock flow repairs setup only after the clock tree. Placement's fanout repair builds its
# trees from the smallest buffer, and those trees then dominate the placed slack, so setup is
# repaired once here, ahead of legalization.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_utilization 80 -skip_last_gasp
report_worst_slack -max -digits 3
report_tns -digits 3

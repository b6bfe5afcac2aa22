# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 8695
export POST_SYNTH_TCL = $(FLOW_DIR)/lib/scan_replace.tcl

# FLOORPLAN
# The stock outline only seeds the database. floorplan.tcl sets the real one at the fixed width.
export CORE_UTILIZATION = 52
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/lib/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/lib/routing.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# PLACEMENT
# Timing-driven global placement stays off with scan flops in the netlist.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan.tcl
export PRE_DETAIL_PLACE_TCL = $(BLOCK_DIR)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/lib/check.tcl
# Every logic cell within this distance of a full spare module, straight-line (floorplan check)
export SPARE_DISTANCE = 155

# CLOCK TREE
# Timing is repaired in post_cts.tcl, after the SDC has been read again against the built tree
# and the SRAMs have their early branch.
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export CLOCK_BRANCH_TCL = $(BLOCK_DIR)/sram_clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/lib/post_cts.tcl
export TREE_SDC_FILE = $(BLOCK_DIR)/mlc_bank_lane.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/lib/layer_rc.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/lib/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# The global-route estimate lacks the slow corner's 12% and the coupling of crowded Metal4 and
# Metal5 runs, which put routed slews up to 45% higher, so the repair after global routing works
# to three quarters of the slew and capacitance limits.
do-5_1_grt: export SLEW_MARGIN = 25
do-5_1_grt: export CAP_MARGIN = 25

# The fill step follows detailed routing, so it places fill only. Decap cells, where wanted,
# go in ahead of detailed routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

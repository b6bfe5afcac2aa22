# The partition's own sources, so that changes to the top's RTL leave it alone.
BANK_RTL = $(addprefix $(RTL_DIR)/,mlc_clock_gate.sv mlc_sram.sv mlc_lane_adder.sv mlc_mac.sv \
  mlc_cordic_vector.sv mlc_cordic_rotate.sv mlc_lane.sv mlc_bank_lane.sv)

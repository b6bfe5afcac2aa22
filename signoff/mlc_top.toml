include = "signoff/mlc_top.limits.toml"
design = "designs/mlc_top.json"
patience = 4

[files]
synth = "build/mlc_top/synth.v"
odb = "build/mlc_top/results/ihp-sg13g2/mlc_top/base/6_final.odb"
gds = "build/mlc_top/results/ihp-sg13g2/mlc_top/base/6_final.gds"

# DECKS
# The kit's whole deck, extra rules included, and its density rules on the filled GDS.
[decks]
extra_rules = true
density = true

[[mode]]
name = "func"
sdc = ["flow/mlc_top/mlc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mlc_top/mlc_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "mlc_bank_lane"
lef = "build/mlc_bank_lane/abstract/mlc_bank_lane.lef"
gds = "build/mlc_bank_lane/results/ihp-sg13g2/mlc_bank_lane/base/6_final.gds"
lib = { slow = "build/mlc_bank_lane/abstract/mlc_bank_lane_slow.lib", typical = "build/mlc_bank_lane/abstract/mlc_bank_lane_typ.lib", fast = "build/mlc_bank_lane/abstract/mlc_bank_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after synthesis; the RTL ties scan_out[17:16] low"

# STRUCTURE
# Interface, Register map: every register is 16 bits wide on the 32-bit AHB-Lite bus.
[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[22]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "the registers are 16 bits wide, and unused bits read 0 (Interface, AHB-Lite slave and Register map)"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]", "htrans[0]"]
reason = "the registers are 16 bits wide, so hwdata[31:16] is not stored; a transfer is taken when htrans[1] is high, so htrans[0] is not read (Interface, AHB-Lite slave and Register map)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_load.load_req"]
to = ["u_ahb_regs.u_request_sync.*"]
reason = "load request from the core into the AHB clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_write_dist.tag_error"]
to = ["u_ahb_regs.u_tag_error_sync.*"]
reason = "sticky tag error from the core into the AHB clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.load_ack"]
to = ["u_config_load.u_ack_sync.*"]
reason = "load acknowledge from the AHB clock into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.commit_pending"]
to = ["u_config_load.u_pending_sync.*"]
reason = "pending COMMIT from the AHB clock into the core"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.committed_*"]
reason = "the committed set is held still from the synchronized request's rise to its fall, and the core copies it only while the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizer and pipeline are bypassed, so the scan controller drives the core reset directly"

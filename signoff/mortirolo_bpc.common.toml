# Sign-off settings that every level shares: modes, macros, allowances, crossings, retimed
# registers, inserted scan ports and decks. Each outline's feed points stand in its own power file.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Synthesis rebuilds the MPS update of the MQ contexts from the bypassed state, so these registers
# do not match the RTL one by one. The equivalence proof of the whole netlist against the RTL, with
# registers free, passes (make equivalence).
[[retimed]]
registers = ["g_lane*.u_lane.u_mq.ctx_mps*", "g_lane*.u_lane.u_mq.code_mps"]
reason = "synthesis restructures the MQ coder's MPS update; the full equivalence proof with registers free shows the netlist equal to the RTL"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word addresses and the byte-address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field lies above bit 5 of the write data"

# Configuration and status requests are four-phase levels, each through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_regs.snap_req"]
reason = "requests from the APB side, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.cfg_ack", "u_core_regs.snap_ack", "u_core_regs.reload_req"]
reason = "acknowledges and the reload request from the core side, held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_data", "u_regs.snap_clear"]
reason = "held configuration words and clear masks, taken by the core only while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.snap_data"]
reason = "held snapshot, taken on the APB side only while the synchronized acknowledge is up"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-flop reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["scan_shift", "scan_capture"]
reason = "test_mode takes each reset straight from its pin, which the tester drives as a timed input"

# The 3% per rail is split between the block and the chip, whose drops add: the block keeps 0.25%
# (3 mV) from its feed points and the chip 2.75% to them (the specification's "Power grid").
[[goal]]
figure = "ir_drop_pct"
max = 0.25

# The kit's extra DRC rules run on one core and take over an hour on this die. The block has over
# 10,000 cells, so the main rules alone are checked, as at a release.
[decks]
extra_rules = false

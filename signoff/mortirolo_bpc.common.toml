# Sign-off settings that the base and the respin share: modes, macros, allowances, crossings,
# retimed registers, inserted scan ports, power sources and decks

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

# Feed points where an assumed chip TopMetal2 grid at 200 um pitch crosses the block's TopMetal1 straps.
[power]
mode = "func"
sources.VDD = [
  ["TopMetal1", 72.06, 114.90], ["TopMetal1", 147.66, 114.90], ["TopMetal1", 223.26, 114.90], ["TopMetal1", 298.86, 114.90],
  ["TopMetal1", 374.46, 114.90], ["TopMetal1", 450.06, 114.90], ["TopMetal1", 525.66, 114.90], ["TopMetal1", 601.26, 114.90],
  ["TopMetal1", 676.86, 114.90], ["TopMetal1", 752.46, 114.90], ["TopMetal1", 828.06, 114.90], ["TopMetal1", 903.66, 114.90],
  ["TopMetal1", 979.26, 114.90], ["TopMetal1", 1054.86, 114.90], ["TopMetal1", 1130.46, 114.90], ["TopMetal1", 1206.06, 114.90],
  ["TopMetal1", 1281.66, 114.90], ["TopMetal1", 1357.26, 114.90], ["TopMetal1", 1432.86, 114.90], ["TopMetal1", 1508.46, 114.90],
  ["TopMetal1", 1584.06, 114.90], ["TopMetal1", 1659.66, 114.90], ["TopMetal1", 1735.26, 114.90], ["TopMetal1", 1810.86, 114.90],
  ["TopMetal1", 1886.46, 114.90], ["TopMetal1", 1962.06, 114.90], ["TopMetal1", 2037.66, 114.90], ["TopMetal1", 2113.26, 114.90],
  ["TopMetal1", 2188.86, 114.90], ["TopMetal1", 2264.46, 114.90], ["TopMetal1", 2340.06, 114.90], ["TopMetal1", 2415.66, 114.90],
  ["TopMetal1", 2491.26, 114.90], ["TopMetal1", 2566.86, 114.90], ["TopMetal1", 2642.46, 114.90], ["TopMetal1", 2718.06, 114.90],
  ["TopMetal1", 2793.66, 114.90], ["TopMetal1", 2869.26, 114.90], ["TopMetal1", 2944.86, 114.90], ["TopMetal1", 3020.46, 114.90],
  ["TopMetal1", 3096.06, 114.90], ["TopMetal1", 3171.66, 114.90], ["TopMetal1", 3247.26, 114.90], ["TopMetal1", 3322.86, 114.90],
  ["TopMetal1", 3398.46, 114.90], ["TopMetal1", 3474.06, 114.90], ["TopMetal1", 72.06, 314.90], ["TopMetal1", 147.66, 314.90],
  ["TopMetal1", 223.26, 314.90], ["TopMetal1", 298.86, 314.90], ["TopMetal1", 374.46, 314.90], ["TopMetal1", 450.06, 314.90],
  ["TopMetal1", 525.66, 314.90], ["TopMetal1", 601.26, 314.90], ["TopMetal1", 676.86, 314.90], ["TopMetal1", 752.46, 314.90],
  ["TopMetal1", 828.06, 314.90], ["TopMetal1", 903.66, 314.90], ["TopMetal1", 979.26, 314.90], ["TopMetal1", 1054.86, 314.90],
  ["TopMetal1", 1130.46, 314.90], ["TopMetal1", 1206.06, 314.90], ["TopMetal1", 1281.66, 314.90], ["TopMetal1", 1357.26, 314.90],
  ["TopMetal1", 1432.86, 314.90], ["TopMetal1", 1508.46, 314.90], ["TopMetal1", 1584.06, 314.90], ["TopMetal1", 1659.66, 314.90],
  ["TopMetal1", 1735.26, 314.90], ["TopMetal1", 1810.86, 314.90], ["TopMetal1", 1886.46, 314.90], ["TopMetal1", 1962.06, 314.90],
  ["TopMetal1", 2037.66, 314.90], ["TopMetal1", 2113.26, 314.90], ["TopMetal1", 2188.86, 314.90], ["TopMetal1", 2264.46, 314.90],
  ["TopMetal1", 2340.06, 314.90], ["TopMetal1", 2415.66, 314.90], ["TopMetal1", 2491.26, 314.90], ["TopMetal1", 2566.86, 314.90],
  ["TopMetal1", 2642.46, 314.90], ["TopMetal1", 2718.06, 314.90], ["TopMetal1", 2793.66, 314.90], ["TopMetal1", 2869.26, 314.90],
  ["TopMetal1", 2944.86, 314.90], ["TopMetal1", 3020.46, 314.90], ["TopMetal1", 3096.06, 314.90], ["TopMetal1", 3171.66, 314.90],
  ["TopMetal1", 3247.26, 314.90], ["TopMetal1", 3322.86, 314.90], ["TopMetal1", 3398.46, 314.90], ["TopMetal1", 3474.06, 314.90],
  ["TopMetal1", 72.06, 514.90], ["TopMetal1", 147.66, 514.90], ["TopMetal1", 223.26, 514.90], ["TopMetal1", 298.86, 514.90],
  ["TopMetal1", 374.46, 514.90], ["TopMetal1", 450.06, 514.90], ["TopMetal1", 525.66, 514.90], ["TopMetal1", 601.26, 514.90],
  ["TopMetal1", 676.86, 514.90], ["TopMetal1", 752.46, 514.90], ["TopMetal1", 828.06, 514.90], ["TopMetal1", 903.66, 514.90],
  ["TopMetal1", 979.26, 514.90], ["TopMetal1", 1054.86, 514.90], ["TopMetal1", 1130.46, 514.90], ["TopMetal1", 1206.06, 514.90],
  ["TopMetal1", 1281.66, 514.90], ["TopMetal1", 1357.26, 514.90], ["TopMetal1", 1432.86, 514.90], ["TopMetal1", 1508.46, 514.90],
  ["TopMetal1", 1584.06, 514.90], ["TopMetal1", 1659.66, 514.90], ["TopMetal1", 1735.26, 514.90], ["TopMetal1", 1810.86, 514.90],
  ["TopMetal1", 1886.46, 514.90], ["TopMetal1", 1962.06, 514.90], ["TopMetal1", 2037.66, 514.90], ["TopMetal1", 2113.26, 514.90],
  ["TopMetal1", 2188.86, 514.90], ["TopMetal1", 2264.46, 514.90], ["TopMetal1", 2340.06, 514.90], ["TopMetal1", 2415.66, 514.90],
  ["TopMetal1", 2491.26, 514.90], ["TopMetal1", 2566.86, 514.90], ["TopMetal1", 2642.46, 514.90], ["TopMetal1", 2718.06, 514.90],
  ["TopMetal1", 2793.66, 514.90], ["TopMetal1", 2869.26, 514.90], ["TopMetal1", 2944.86, 514.90], ["TopMetal1", 3020.46, 514.90],
  ["TopMetal1", 3096.06, 514.90], ["TopMetal1", 3171.66, 514.90], ["TopMetal1", 3247.26, 514.90], ["TopMetal1", 3322.86, 514.90],
  ["TopMetal1", 3398.46, 514.90], ["TopMetal1", 3474.06, 514.90], ["TopMetal1", 72.06, 714.90], ["TopMetal1", 147.66, 714.90],
  ["TopMetal1", 223.26, 714.90], ["TopMetal1", 298.86, 714.90], ["TopMetal1", 374.46, 714.90], ["TopMetal1", 450.06, 714.90],
  ["TopMetal1", 525.66, 714.90], ["TopMetal1", 601.26, 714.90], ["TopMetal1", 676.86, 714.90], ["TopMetal1", 752.46, 714.90],
  ["TopMetal1", 828.06, 714.90], ["TopMetal1", 903.66, 714.90], ["TopMetal1", 979.26, 714.90], ["TopMetal1", 1054.86, 714.90],
  ["TopMetal1", 1130.46, 714.90], ["TopMetal1", 1206.06, 714.90], ["TopMetal1", 1281.66, 714.90], ["TopMetal1", 1357.26, 714.90],
  ["TopMetal1", 1432.86, 714.90], ["TopMetal1", 1508.46, 714.90], ["TopMetal1", 1584.06, 714.90], ["TopMetal1", 1659.66, 714.90],
  ["TopMetal1", 1735.26, 714.90], ["TopMetal1", 1810.86, 714.90], ["TopMetal1", 1886.46, 714.90], ["TopMetal1", 1962.06, 714.90],
  ["TopMetal1", 2037.66, 714.90], ["TopMetal1", 2113.26, 714.90], ["TopMetal1", 2188.86, 714.90], ["TopMetal1", 2264.46, 714.90],
  ["TopMetal1", 2340.06, 714.90], ["TopMetal1", 2415.66, 714.90], ["TopMetal1", 2491.26, 714.90], ["TopMetal1", 2566.86, 714.90],
  ["TopMetal1", 2642.46, 714.90], ["TopMetal1", 2718.06, 714.90], ["TopMetal1", 2793.66, 714.90], ["TopMetal1", 2869.26, 714.90],
  ["TopMetal1", 2944.86, 714.90], ["TopMetal1", 3020.46, 714.90], ["TopMetal1", 3096.06, 714.90], ["TopMetal1", 3171.66, 714.90],
  ["TopMetal1", 3247.26, 714.90], ["TopMetal1", 3322.86, 714.90], ["TopMetal1", 3398.46, 714.90], ["TopMetal1", 3474.06, 714.90],
  ["TopMetal1", 72.06, 914.90], ["TopMetal1", 147.66, 914.90], ["TopMetal1", 223.26, 914.90], ["TopMetal1", 298.86, 914.90],
  ["TopMetal1", 374.46, 914.90], ["TopMetal1", 450.06, 914.90], ["TopMetal1", 525.66, 914.90], ["TopMetal1", 601.26, 914.90],
  ["TopMetal1", 676.86, 914.90], ["TopMetal1", 752.46, 914.90], ["TopMetal1", 828.06, 914.90], ["TopMetal1", 903.66, 914.90],
  ["TopMetal1", 979.26, 914.90], ["TopMetal1", 1054.86, 914.90], ["TopMetal1", 1130.46, 914.90], ["TopMetal1", 1206.06, 914.90],
  ["TopMetal1", 1281.66, 914.90], ["TopMetal1", 1357.26, 914.90], ["TopMetal1", 1432.86, 914.90], ["TopMetal1", 1508.46, 914.90],
  ["TopMetal1", 1584.06, 914.90], ["TopMetal1", 1659.66, 914.90], ["TopMetal1", 1735.26, 914.90], ["TopMetal1", 1810.86, 914.90],
  ["TopMetal1", 1886.46, 914.90], ["TopMetal1", 1962.06, 914.90], ["TopMetal1", 2037.66, 914.90], ["TopMetal1", 2113.26, 914.90],
  ["TopMetal1", 2188.86, 914.90], ["TopMetal1", 2264.46, 914.90], ["TopMetal1", 2340.06, 914.90], ["TopMetal1", 2415.66, 914.90],
  ["TopMetal1", 2491.26, 914.90], ["TopMetal1", 2566.86, 914.90], ["TopMetal1", 2642.46, 914.90], ["TopMetal1", 2718.06, 914.90],
  ["TopMetal1", 2793.66, 914.90], ["TopMetal1", 2869.26, 914.90], ["TopMetal1", 2944.86, 914.90], ["TopMetal1", 3020.46, 914.90],
  ["TopMetal1", 3096.06, 914.90], ["TopMetal1", 3171.66, 914.90], ["TopMetal1", 3247.26, 914.90], ["TopMetal1", 3322.86, 914.90],
  ["TopMetal1", 3398.46, 914.90], ["TopMetal1", 3474.06, 914.90], ["TopMetal1", 72.06, 1114.90], ["TopMetal1", 147.66, 1114.90],
  ["TopMetal1", 223.26, 1114.90], ["TopMetal1", 298.86, 1114.90], ["TopMetal1", 374.46, 1114.90], ["TopMetal1", 450.06, 1114.90],
  ["TopMetal1", 525.66, 1114.90], ["TopMetal1", 601.26, 1114.90], ["TopMetal1", 676.86, 1114.90], ["TopMetal1", 752.46, 1114.90],
  ["TopMetal1", 828.06, 1114.90], ["TopMetal1", 903.66, 1114.90], ["TopMetal1", 979.26, 1114.90], ["TopMetal1", 1054.86, 1114.90],
  ["TopMetal1", 1130.46, 1114.90], ["TopMetal1", 1206.06, 1114.90], ["TopMetal1", 1281.66, 1114.90], ["TopMetal1", 1357.26, 1114.90],
  ["TopMetal1", 1432.86, 1114.90], ["TopMetal1", 1508.46, 1114.90], ["TopMetal1", 1584.06, 1114.90], ["TopMetal1", 1659.66, 1114.90],
  ["TopMetal1", 1735.26, 1114.90], ["TopMetal1", 1810.86, 1114.90], ["TopMetal1", 1886.46, 1114.90], ["TopMetal1", 1962.06, 1114.90],
  ["TopMetal1", 2037.66, 1114.90], ["TopMetal1", 2113.26, 1114.90], ["TopMetal1", 2188.86, 1114.90], ["TopMetal1", 2264.46, 1114.90],
  ["TopMetal1", 2340.06, 1114.90], ["TopMetal1", 2415.66, 1114.90], ["TopMetal1", 2491.26, 1114.90], ["TopMetal1", 2566.86, 1114.90],
  ["TopMetal1", 2642.46, 1114.90], ["TopMetal1", 2718.06, 1114.90], ["TopMetal1", 2793.66, 1114.90], ["TopMetal1", 2869.26, 1114.90],
  ["TopMetal1", 2944.86, 1114.90], ["TopMetal1", 3020.46, 1114.90], ["TopMetal1", 3096.06, 1114.90], ["TopMetal1", 3171.66, 1114.90],
  ["TopMetal1", 3247.26, 1114.90], ["TopMetal1", 3322.86, 1114.90], ["TopMetal1", 3398.46, 1114.90], ["TopMetal1", 3474.06, 1114.90],
]
sources.VSS = [
  ["TopMetal1", 34.26, 114.90], ["TopMetal1", 109.86, 114.90], ["TopMetal1", 185.46, 114.90], ["TopMetal1", 261.06, 114.90],
  ["TopMetal1", 336.66, 114.90], ["TopMetal1", 412.26, 114.90], ["TopMetal1", 487.86, 114.90], ["TopMetal1", 563.46, 114.90],
  ["TopMetal1", 639.06, 114.90], ["TopMetal1", 714.66, 114.90], ["TopMetal1", 790.26, 114.90], ["TopMetal1", 865.86, 114.90],
  ["TopMetal1", 941.46, 114.90], ["TopMetal1", 1017.06, 114.90], ["TopMetal1", 1092.66, 114.90], ["TopMetal1", 1168.26, 114.90],
  ["TopMetal1", 1243.86, 114.90], ["TopMetal1", 1319.46, 114.90], ["TopMetal1", 1395.06, 114.90], ["TopMetal1", 1470.66, 114.90],
  ["TopMetal1", 1546.26, 114.90], ["TopMetal1", 1621.86, 114.90], ["TopMetal1", 1697.46, 114.90], ["TopMetal1", 1773.06, 114.90],
  ["TopMetal1", 1848.66, 114.90], ["TopMetal1", 1924.26, 114.90], ["TopMetal1", 1999.86, 114.90], ["TopMetal1", 2075.46, 114.90],
  ["TopMetal1", 2151.06, 114.90], ["TopMetal1", 2226.66, 114.90], ["TopMetal1", 2302.26, 114.90], ["TopMetal1", 2377.86, 114.90],
  ["TopMetal1", 2453.46, 114.90], ["TopMetal1", 2529.06, 114.90], ["TopMetal1", 2604.66, 114.90], ["TopMetal1", 2680.26, 114.90],
  ["TopMetal1", 2755.86, 114.90], ["TopMetal1", 2831.46, 114.90], ["TopMetal1", 2907.06, 114.90], ["TopMetal1", 2982.66, 114.90],
  ["TopMetal1", 3058.26, 114.90], ["TopMetal1", 3133.86, 114.90], ["TopMetal1", 3209.46, 114.90], ["TopMetal1", 3285.06, 114.90],
  ["TopMetal1", 3360.66, 114.90], ["TopMetal1", 3436.26, 114.90], ["TopMetal1", 34.26, 314.90], ["TopMetal1", 109.86, 314.90],
  ["TopMetal1", 185.46, 314.90], ["TopMetal1", 261.06, 314.90], ["TopMetal1", 336.66, 314.90], ["TopMetal1", 412.26, 314.90],
  ["TopMetal1", 487.86, 314.90], ["TopMetal1", 563.46, 314.90], ["TopMetal1", 639.06, 314.90], ["TopMetal1", 714.66, 314.90],
  ["TopMetal1", 790.26, 314.90], ["TopMetal1", 865.86, 314.90], ["TopMetal1", 941.46, 314.90], ["TopMetal1", 1017.06, 314.90],
  ["TopMetal1", 1092.66, 314.90], ["TopMetal1", 1168.26, 314.90], ["TopMetal1", 1243.86, 314.90], ["TopMetal1", 1319.46, 314.90],
  ["TopMetal1", 1395.06, 314.90], ["TopMetal1", 1470.66, 314.90], ["TopMetal1", 1546.26, 314.90], ["TopMetal1", 1621.86, 314.90],
  ["TopMetal1", 1697.46, 314.90], ["TopMetal1", 1773.06, 314.90], ["TopMetal1", 1848.66, 314.90], ["TopMetal1", 1924.26, 314.90],
  ["TopMetal1", 1999.86, 314.90], ["TopMetal1", 2075.46, 314.90], ["TopMetal1", 2151.06, 314.90], ["TopMetal1", 2226.66, 314.90],
  ["TopMetal1", 2302.26, 314.90], ["TopMetal1", 2377.86, 314.90], ["TopMetal1", 2453.46, 314.90], ["TopMetal1", 2529.06, 314.90],
  ["TopMetal1", 2604.66, 314.90], ["TopMetal1", 2680.26, 314.90], ["TopMetal1", 2755.86, 314.90], ["TopMetal1", 2831.46, 314.90],
  ["TopMetal1", 2907.06, 314.90], ["TopMetal1", 2982.66, 314.90], ["TopMetal1", 3058.26, 314.90], ["TopMetal1", 3133.86, 314.90],
  ["TopMetal1", 3209.46, 314.90], ["TopMetal1", 3285.06, 314.90], ["TopMetal1", 3360.66, 314.90], ["TopMetal1", 3436.26, 314.90],
  ["TopMetal1", 34.26, 514.90], ["TopMetal1", 109.86, 514.90], ["TopMetal1", 185.46, 514.90], ["TopMetal1", 261.06, 514.90],
  ["TopMetal1", 336.66, 514.90], ["TopMetal1", 412.26, 514.90], ["TopMetal1", 487.86, 514.90], ["TopMetal1", 563.46, 514.90],
  ["TopMetal1", 639.06, 514.90], ["TopMetal1", 714.66, 514.90], ["TopMetal1", 790.26, 514.90], ["TopMetal1", 865.86, 514.90],
  ["TopMetal1", 941.46, 514.90], ["TopMetal1", 1017.06, 514.90], ["TopMetal1", 1092.66, 514.90], ["TopMetal1", 1168.26, 514.90],
  ["TopMetal1", 1243.86, 514.90], ["TopMetal1", 1319.46, 514.90], ["TopMetal1", 1395.06, 514.90], ["TopMetal1", 1470.66, 514.90],
  ["TopMetal1", 1546.26, 514.90], ["TopMetal1", 1621.86, 514.90], ["TopMetal1", 1697.46, 514.90], ["TopMetal1", 1773.06, 514.90],
  ["TopMetal1", 1848.66, 514.90], ["TopMetal1", 1924.26, 514.90], ["TopMetal1", 1999.86, 514.90], ["TopMetal1", 2075.46, 514.90],
  ["TopMetal1", 2151.06, 514.90], ["TopMetal1", 2226.66, 514.90], ["TopMetal1", 2302.26, 514.90], ["TopMetal1", 2377.86, 514.90],
  ["TopMetal1", 2453.46, 514.90], ["TopMetal1", 2529.06, 514.90], ["TopMetal1", 2604.66, 514.90], ["TopMetal1", 2680.26, 514.90],
  ["TopMetal1", 2755.86, 514.90], ["TopMetal1", 2831.46, 514.90], ["TopMetal1", 2907.06, 514.90], ["TopMetal1", 2982.66, 514.90],
  ["TopMetal1", 3058.26, 514.90], ["TopMetal1", 3133.86, 514.90], ["TopMetal1", 3209.46, 514.90], ["TopMetal1", 3285.06, 514.90],
  ["TopMetal1", 3360.66, 514.90], ["TopMetal1", 3436.26, 514.90], ["TopMetal1", 34.26, 714.90], ["TopMetal1", 109.86, 714.90],
  ["TopMetal1", 185.46, 714.90], ["TopMetal1", 261.06, 714.90], ["TopMetal1", 336.66, 714.90], ["TopMetal1", 412.26, 714.90],
  ["TopMetal1", 487.86, 714.90], ["TopMetal1", 563.46, 714.90], ["TopMetal1", 639.06, 714.90], ["TopMetal1", 714.66, 714.90],
  ["TopMetal1", 790.26, 714.90], ["TopMetal1", 865.86, 714.90], ["TopMetal1", 941.46, 714.90], ["TopMetal1", 1017.06, 714.90],
  ["TopMetal1", 1092.66, 714.90], ["TopMetal1", 1168.26, 714.90], ["TopMetal1", 1243.86, 714.90], ["TopMetal1", 1319.46, 714.90],
  ["TopMetal1", 1395.06, 714.90], ["TopMetal1", 1470.66, 714.90], ["TopMetal1", 1546.26, 714.90], ["TopMetal1", 1621.86, 714.90],
  ["TopMetal1", 1697.46, 714.90], ["TopMetal1", 1773.06, 714.90], ["TopMetal1", 1848.66, 714.90], ["TopMetal1", 1924.26, 714.90],
  ["TopMetal1", 1999.86, 714.90], ["TopMetal1", 2075.46, 714.90], ["TopMetal1", 2151.06, 714.90], ["TopMetal1", 2226.66, 714.90],
  ["TopMetal1", 2302.26, 714.90], ["TopMetal1", 2377.86, 714.90], ["TopMetal1", 2453.46, 714.90], ["TopMetal1", 2529.06, 714.90],
  ["TopMetal1", 2604.66, 714.90], ["TopMetal1", 2680.26, 714.90], ["TopMetal1", 2755.86, 714.90], ["TopMetal1", 2831.46, 714.90],
  ["TopMetal1", 2907.06, 714.90], ["TopMetal1", 2982.66, 714.90], ["TopMetal1", 3058.26, 714.90], ["TopMetal1", 3133.86, 714.90],
  ["TopMetal1", 3209.46, 714.90], ["TopMetal1", 3285.06, 714.90], ["TopMetal1", 3360.66, 714.90], ["TopMetal1", 3436.26, 714.90],
  ["TopMetal1", 34.26, 914.90], ["TopMetal1", 109.86, 914.90], ["TopMetal1", 185.46, 914.90], ["TopMetal1", 261.06, 914.90],
  ["TopMetal1", 336.66, 914.90], ["TopMetal1", 412.26, 914.90], ["TopMetal1", 487.86, 914.90], ["TopMetal1", 563.46, 914.90],
  ["TopMetal1", 639.06, 914.90], ["TopMetal1", 714.66, 914.90], ["TopMetal1", 790.26, 914.90], ["TopMetal1", 865.86, 914.90],
  ["TopMetal1", 941.46, 914.90], ["TopMetal1", 1017.06, 914.90], ["TopMetal1", 1092.66, 914.90], ["TopMetal1", 1168.26, 914.90],
  ["TopMetal1", 1243.86, 914.90], ["TopMetal1", 1319.46, 914.90], ["TopMetal1", 1395.06, 914.90], ["TopMetal1", 1470.66, 914.90],
  ["TopMetal1", 1546.26, 914.90], ["TopMetal1", 1621.86, 914.90], ["TopMetal1", 1697.46, 914.90], ["TopMetal1", 1773.06, 914.90],
  ["TopMetal1", 1848.66, 914.90], ["TopMetal1", 1924.26, 914.90], ["TopMetal1", 1999.86, 914.90], ["TopMetal1", 2075.46, 914.90],
  ["TopMetal1", 2151.06, 914.90], ["TopMetal1", 2226.66, 914.90], ["TopMetal1", 2302.26, 914.90], ["TopMetal1", 2377.86, 914.90],
  ["TopMetal1", 2453.46, 914.90], ["TopMetal1", 2529.06, 914.90], ["TopMetal1", 2604.66, 914.90], ["TopMetal1", 2680.26, 914.90],
  ["TopMetal1", 2755.86, 914.90], ["TopMetal1", 2831.46, 914.90], ["TopMetal1", 2907.06, 914.90], ["TopMetal1", 2982.66, 914.90],
  ["TopMetal1", 3058.26, 914.90], ["TopMetal1", 3133.86, 914.90], ["TopMetal1", 3209.46, 914.90], ["TopMetal1", 3285.06, 914.90],
  ["TopMetal1", 3360.66, 914.90], ["TopMetal1", 3436.26, 914.90], ["TopMetal1", 34.26, 1114.90], ["TopMetal1", 109.86, 1114.90],
  ["TopMetal1", 185.46, 1114.90], ["TopMetal1", 261.06, 1114.90], ["TopMetal1", 336.66, 1114.90], ["TopMetal1", 412.26, 1114.90],
  ["TopMetal1", 487.86, 1114.90], ["TopMetal1", 563.46, 1114.90], ["TopMetal1", 639.06, 1114.90], ["TopMetal1", 714.66, 1114.90],
  ["TopMetal1", 790.26, 1114.90], ["TopMetal1", 865.86, 1114.90], ["TopMetal1", 941.46, 1114.90], ["TopMetal1", 1017.06, 1114.90],
  ["TopMetal1", 1092.66, 1114.90], ["TopMetal1", 1168.26, 1114.90], ["TopMetal1", 1243.86, 1114.90], ["TopMetal1", 1319.46, 1114.90],
  ["TopMetal1", 1395.06, 1114.90], ["TopMetal1", 1470.66, 1114.90], ["TopMetal1", 1546.26, 1114.90], ["TopMetal1", 1621.86, 1114.90],
  ["TopMetal1", 1697.46, 1114.90], ["TopMetal1", 1773.06, 1114.90], ["TopMetal1", 1848.66, 1114.90], ["TopMetal1", 1924.26, 1114.90],
  ["TopMetal1", 1999.86, 1114.90], ["TopMetal1", 2075.46, 1114.90], ["TopMetal1", 2151.06, 1114.90], ["TopMetal1", 2226.66, 1114.90],
  ["TopMetal1", 2302.26, 1114.90], ["TopMetal1", 2377.86, 1114.90], ["TopMetal1", 2453.46, 1114.90], ["TopMetal1", 2529.06, 1114.90],
  ["TopMetal1", 2604.66, 1114.90], ["TopMetal1", 2680.26, 1114.90], ["TopMetal1", 2755.86, 1114.90], ["TopMetal1", 2831.46, 1114.90],
  ["TopMetal1", 2907.06, 1114.90], ["TopMetal1", 2982.66, 1114.90], ["TopMetal1", 3058.26, 1114.90], ["TopMetal1", 3133.86, 1114.90],
  ["TopMetal1", 3209.46, 1114.90], ["TopMetal1", 3285.06, 1114.90], ["TopMetal1", 3360.66, 1114.90], ["TopMetal1", 3436.26, 1114.90],
]

# The kit's extra DRC rules run on one core and take over an hour on this die. The block has over
# 10,000 cells, so the main rules alone are checked, as at a release.
[decks]
extra_rules = false

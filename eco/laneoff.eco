# Lane isolation: CTRL bits 2:1 (LANE_OFF) on pclk, sent in cfg_data bits 13:12, the core copy on
# the ungated clk, and the gating of each lane's two free flags at the output of half_free_seen.

# Nets of the base netlist, found by their function of ports P() and registers R().
tap ctrl_addr    ~(P('apb_paddr[2]') | P('apb_paddr[3]') | P('apb_paddr[4]') | P('apb_paddr[5]') | P('apb_paddr[6]') | P('apb_paddr[7]') | P('apb_paddr[8]') | P('apb_paddr[9]') | P('apb_paddr[10]') | P('apb_paddr[11]'))
# the complement of the start of an access: the start's own net is at the fanout limit
tap no_start     ~(P('apb_psel') & P('apb_penable') & ~R('u_regs.state[0]') & ~R('u_regs.state[1]'))
tap ctrl_write   P('apb_psel') & P('apb_penable') & ~R('u_regs.state[0]') & ~R('u_regs.state[1]') & P('apb_pwrite') & ~(P('apb_paddr[2]') | P('apb_paddr[3]') | P('apb_paddr[4]') | P('apb_paddr[5]') | P('apb_paddr[6]') | P('apb_paddr[7]') | P('apb_paddr[8]') | P('apb_paddr[9]') | P('apb_paddr[10]') | P('apb_paddr[11]'))
tap write_bit1   P('apb_pwdata[1]')
tap write_bit2   P('apb_pwdata[2]')
# the complement of cfg_start, the load enable of cfg_data, whose own net is at the fanout limit:
# cfg_pending and the acknowledge synchronizer reset to 1, so their flops hold the complement
# (registers.tsv of synthesis)
tap no_cfg_start ~(~R('u_regs.cfg_pending') & ~R('u_regs.cfg_loading') & ~R('u_regs.cfg_req') & R('u_regs.u_cfg_ack_sync.stage2'))
# the complement of cfg_take, the load enable of the core copy, whose own net is at the fanout limit
tap no_take      ~(R('u_core_regs.u_cfg_req_sync.stage2') & ~R('u_core_regs.cfg_ack'))

# CTRL.LANE_OFF on the APB side, reset by presetn
hold_off0 mux2 new:lane_off_next0 S=tap:ctrl_write A0=new:u_regs.ctrl_lane_off[0] A1=tap:write_bit1
lane_off0 flop new:u_regs.ctrl_lane_off[0] D=new:lane_off_next0 RESET_B=pin:u_regs.ctrl_enable/RESET_B CLK=pin:u_regs.ctrl_enable/CLK
hold_off1 mux2 new:lane_off_next1 S=tap:ctrl_write A0=new:u_regs.ctrl_lane_off[1] A1=tap:write_bit2
lane_off1 flop new:u_regs.ctrl_lane_off[1] D=new:lane_off_next1 RESET_B=pin:u_regs.ctrl_enable/RESET_B CLK=pin:u_regs.ctrl_enable/CLK

# read-back: prdata bits 2:1 load 0 for a CTRL access in the base, so the field is ORed into
# their D pins in the cycle in which an access to CTRL starts
ctrl_read  mux2 new:ctrl_read S=tap:no_start A0=tap:ctrl_addr A1=low
read1      a21o pin:u_regs.prdata[1]/D A1=new:ctrl_read A2=new:u_regs.ctrl_lane_off[0] B1=pin:u_regs.prdata[1]/D
read2      a21o pin:u_regs.prdata[2]/D A1=new:ctrl_read A2=new:u_regs.ctrl_lane_off[1] B1=pin:u_regs.prdata[2]/D

# the configuration word's bits 13:12, loaded at cfg_start and held without reset
send0 mux2 new:cfg_data_next12 S=tap:no_cfg_start A0=new:u_regs.ctrl_lane_off[0] A1=new:u_regs.cfg_data[12]
word0 flop new:u_regs.cfg_data[12] D=new:cfg_data_next12 RESET_B=high CLK=pin:u_regs.cfg_data[0]/CLK
send1 mux2 new:cfg_data_next13 S=tap:no_cfg_start A0=new:u_regs.ctrl_lane_off[1] A1=new:u_regs.cfg_data[13]
word1 flop new:u_regs.cfg_data[13] D=new:cfg_data_next13 RESET_B=high CLK=pin:u_regs.cfg_data[0]/CLK

# The core copy sits beside the scaler, so that the lane choice starts from a register next to
# it. The configuration word's two bits and the load enable cfg_take therefore cross about
# 1.3 mm from the west end, more than a spare's output can drive within its slew and capacitance
# limits, and each takes an inverting repeater half way. The decode takes the inverted bits.
repeat12 nand2 new:cfg_data_n12 A=new:u_regs.cfg_data[12] B=high near=cell:word0,q:u_scaler.half_free_seen[2]
repeat13 nand2 new:cfg_data_n13 A=new:u_regs.cfg_data[13] B=high near=cell:word1,q:u_scaler.half_free_seen[3]
repeat_take nand2 new:cfg_take A=tap:no_take B=high near=q:u_core_regs.cfg_ack,q:u_scaler.half_free_seen[2]

# core copy on the ungated clk, one bit a lane, reset by rst_n; each sits by its lane's free
# flags, and the gating takes the nearest multiplexers before the rest of the change
copy0 flop new:u_core_regs.cfg_lane_out[0] D=new:copy_next0 RESET_B=pin:u_scaler.half_free_seen[0]/RESET_B CLK=pin:u_core_regs.cfg_shift[0]/CLK near=q:u_scaler.half_free_seen[0],q:u_scaler.half_free_seen[1]
copy1 flop new:u_core_regs.cfg_lane_out[1] D=new:copy_next1 RESET_B=pin:u_scaler.half_free_seen[2]/RESET_B CLK=pin:u_core_regs.cfg_shift[0]/CLK near=q:u_scaler.half_free_seen[2],q:u_scaler.half_free_seen[3]
copy2 flop new:u_core_regs.cfg_lane_out[2] D=new:copy_next2 RESET_B=pin:u_scaler.half_free_seen[4]/RESET_B CLK=pin:u_core_regs.cfg_shift[0]/CLK near=q:u_scaler.half_free_seen[4],q:u_scaler.half_free_seen[5]

# Each free flag is forced low behind its register while its lane is out. half_free_seen bit
# 2 x lane + half.
lane0_half0 mux2 loads:q:u_scaler.half_free_seen[0] S=new:u_core_regs.cfg_lane_out[0] A0=q:u_scaler.half_free_seen[0] A1=low
lane0_half1 mux2 loads:q:u_scaler.half_free_seen[1] S=new:u_core_regs.cfg_lane_out[0] A0=q:u_scaler.half_free_seen[1] A1=low
lane1_half0 mux2 loads:q:u_scaler.half_free_seen[2] S=new:u_core_regs.cfg_lane_out[1] A0=q:u_scaler.half_free_seen[2] A1=low
lane1_half1 mux2 loads:q:u_scaler.half_free_seen[3] S=new:u_core_regs.cfg_lane_out[1] A0=q:u_scaler.half_free_seen[3] A1=low
lane2_half0 mux2 loads:q:u_scaler.half_free_seen[4] S=new:u_core_regs.cfg_lane_out[2] A0=q:u_scaler.half_free_seen[4] A1=low
lane2_half1 mux2 loads:q:u_scaler.half_free_seen[5] S=new:u_core_regs.cfg_lane_out[2] A0=q:u_scaler.half_free_seen[5] A1=low

# loaded at cfg_take, beside each copy flop, so that the flop's output stays short
take0 mux2 new:copy_next0 S=new:cfg_take A0=new:u_core_regs.cfg_lane_out[0] A1=new:lane0_out near=cell:copy0
take1 mux2 new:copy_next1 S=new:cfg_take A0=new:u_core_regs.cfg_lane_out[1] A1=new:lane1_out near=cell:copy1
take2 mux2 new:copy_next2 S=new:cfg_take A0=new:u_core_regs.cfg_lane_out[2] A1=new:lane2_out near=cell:copy2

# decode of the lane that is out, from the inverted bits: 1 takes lane 0, 2 lane 1, 3 lane 2
decode0 mux2 new:lane0_out S=new:cfg_data_n12 A0=new:cfg_data_n13 A1=low near=cell:copy0,cell:repeat12
decode1 mux2 new:lane1_out S=new:cfg_data_n13 A0=new:cfg_data_n12 A1=low near=cell:copy1,cell:repeat12
decode2 nor2 new:lane2_out A=new:cfg_data_n12 B=new:cfg_data_n13 near=cell:copy2,cell:repeat13

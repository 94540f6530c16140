# Shift-underrun flag: STATUS bit 3, set from a dispatched block's bg_msb and bg_nonzero,
# cleared by a W1C write and read back through the snapshot.

# Nets of the base netlist, found by their function of ports P() and registers R().
# the STATUS address decode: the base builds the write decode with pwrite only inside
# wider terms, so the change ANDs pwrite in itself
tap status_addr  P('apb_paddr[2]') & P('apb_paddr[3]') & ~(P('apb_paddr[4]') | P('apb_paddr[5]') | P('apb_paddr[6]') | P('apb_paddr[7]') | P('apb_paddr[8]') | P('apb_paddr[9]') | P('apb_paddr[10]') | P('apb_paddr[11]'))
tap write_enable P('apb_pwrite')
tap access_start P('apb_psel') & P('apb_penable') & ~R('u_regs.state[0]') & ~R('u_regs.state[1]')
tap write_bit3   P('apb_pwdata[3]')
# the snapshot wait with STATUS addressed and the core up, as synthesis built it for BUSY
tap status_read  R('u_regs.state[1]') & ~R('u_regs.u_reload_sync.stage2') & P('apb_paddr[2]') & P('apb_paddr[3]') & ~(P('apb_paddr[4]') | P('apb_paddr[5]') | P('apb_paddr[6]') | P('apb_paddr[7]') | P('apb_paddr[8]') | P('apb_paddr[9]') | P('apb_paddr[10]') | P('apb_paddr[11]'))

# bg_msb >= s, least significant bit first: each stage passes the lower bits' answer on
# where the bits are equal
compare0 mux2 new:compare0 S=q:u_scaler.dsp_desc[13] A0=high A1=q:u_scaler.bg_msb[0]
and1     a21o new:and1 A1=q:u_scaler.bg_msb[1] A2=new:compare0 B1=low
or1      a21o new:or1 A1=q:u_scaler.bg_msb[1] A2=q:u_scaler.bg_msb[1] B1=new:compare0
compare1 mux2 new:compare1 S=q:u_scaler.dsp_desc[14] A0=new:or1 A1=new:and1
and2     a21o new:and2 A1=q:u_scaler.bg_msb[2] A2=new:compare1 B1=low
or2      a21o new:or2 A1=q:u_scaler.bg_msb[2] A2=q:u_scaler.bg_msb[2] B1=new:compare1
compare2 mux2 new:compare2 S=q:u_scaler.dsp_desc[15] A0=new:or2 A1=new:and2
and3     a21o new:and3 A1=q:u_scaler.bg_msb[3] A2=new:compare2 B1=low
or3      a21o new:or3 A1=q:u_scaler.bg_msb[3] A2=q:u_scaler.bg_msb[3] B1=new:compare2
compare3 mux2 new:compare3 S=q:u_scaler.dsp_desc[16] A0=new:or3 A1=new:and3

# a block dispatched to any lane with a nonzero background
idle01   nor2 new:idle01 A=q:u_scaler.dsp_valid[0] B=q:u_scaler.dsp_valid[1]
idle     mux2 new:idle S=q:u_scaler.dsp_valid[2] A0=new:idle01 A1=low
reached  nand2 new:reached_n A=q:u_scaler.bg_nonzero B=new:compare3
underrun nor2 new:underrun A=new:idle B=new:reached_n

# sticky flag in the core, cleared by the snapshot that carries a W1C of bit 3; its reset comes
# from a branch of the core reset with a load to spare (the branch of status[0] has 8)
# The base's own snapshot-take net has no load to spare, so the change forms its own: a request
# seen after the core reset's synchronizers refilled, with no acknowledge up.
fresh    a21o new:snap_fresh A1=q:u_core_regs.u_snap_req_sync.stage2 A2=q:u_core_regs.snap_req_fresh B1=low
take     mux2 new:snap_take S=q:u_core_regs.snap_ack A0=new:snap_fresh A1=low
keep     nand2 new:keep A=new:snap_take B=new:u_regs.snap_clear[3]
next     a21o new:status_next A1=new:u_core_regs.status[3] A2=new:keep B1=new:underrun
status   flop new:u_core_regs.status[3] D=new:status_next RESET_B=pin:u_core_regs.block_count[3]/RESET_B CLK=pin:u_core_regs.status[0]/CLK
snap     mux2 new:snap_next S=new:snap_take A0=new:u_core_regs.snap_data[36] A1=new:u_core_regs.status[3]
snapshot flop new:u_core_regs.snap_data[36] D=new:snap_next RESET_B=high CLK=pin:u_core_regs.snap_data[0]/CLK

# clear mask bit on the APB side, loaded as a transfer starts
write    mux2 new:clear_write S=tap:write_enable A0=low A1=tap:write_bit3
clear    mux2 new:clear_data S=tap:status_addr A0=low A1=new:clear_write
hold     mux2 new:clear_next S=tap:access_start A0=new:u_regs.snap_clear[3] A1=new:clear_data
mask     flop new:u_regs.snap_clear[3] D=new:clear_next RESET_B=high CLK=pin:u_regs.snap_clear[0]/CLK

# read-back: prdata[3] loads STATUS bit 3 as 0 in the base, so the flag is ORed into its D pin
# in the cycle in which the snapshot of a STATUS read is taken (wait state, acknowledge seen,
# core up). That cycle is formed from registers, since the base's own load enable lies behind
# repair buffers that move from one layout to the next. The acknowledge synchronizer resets to
# 1, so its flop holds the complement (registers.tsv of synthesis), and a NOR takes it as is.
ack_wait nor2 new:ack_wait A=q:u_regs.state[0] B=q:u_regs.u_snap_ack_sync.stage2
load     a21o new:status_load A1=tap:status_read A2=new:ack_wait B1=low
read     a21o pin:u_regs.prdata[3]/D A1=new:status_load A2=new:u_core_regs.snap_data[36] B1=pin:u_regs.prdata[3]/D
